r23: whole sign-off of release 2.0's layouts, and the record
============================================================

The first whole run of the partition on the gated RTL (commit e9c4592's
layout, ``signoff run signoff/eq_band.toml --record``) failed one check::

  FAIL  electrical   16 of 19 items passed
        fail slew/func/SS: 39 pins over; worst g_sram[0].u_sram.u_ram_gate.u_icg/SE 0.3819 ns (at most 0.32),
             u_capture.u_held_gate.u_icg/SE 0.381 ns (at most 0.32)
  SIGNOFF FAIL eq_band (not signed off): 28 passed; failed: electrical

Every clock gate's test enable (``test_mode | scan_en``) is one net from
one ``OR2x2``, now with 39 gates on it across the partition. The flow's
function-mode SDC holds both inputs at 0, so the net is a constant and
repair passes it over, while sign-off judges its slew in every mode. The
clock-tree stage now splits each such net into groups of at most eight
nearby gates, each behind a ``BUFx4`` at the group's centre (350b38e); the
check then passed.

A trial of the top's ``electrical`` and ``slack`` on the same layouts then
missed setup in ``func`` and ``mbist`` at SS::

  fail setup/func/SS: -0.089146 ns (at least 0), scan_chain0_lockup_u_band3/Q to u_band3/scan_in[0];
       54 of 4551 endpoints miss, by 1.671 ns in all

The 54 are the scan lockup latches into the bands' scan inputs (-89 to
-20 ps, +32 ps in r21) and sample ports into bands 1 and 4 (-8 ps, +123 ps
in r21). The latches' clock came 85 ps later than in r21, and the bands'
pins as before. The top's tree builder balances each band's clock pin by
the insertion delay of the partition's timing view, and that had grown:
its latest clock-tree path was 287 ps at SS against 216 in r21. It was the
SRAMs' clock pins. Their gate, on the collar's leaf, drove the macro's
25 fF pin in 106 ps, so the SRAMs were clocked at 302 ps against the
registers' 180 to 202::

  g_sram[0].u_sram.u_ram_gate.u_icg/CLK   (clk ^) r 190.573:201.839
  g_sram[0].u_sram.u_ram_gate.u_icg/GCLK  (clk ^) r 296.458:309.441
  g_sram[0].u_sram.u_ram/clk              (clk ^) r 301.893:314.876

The partition's own sign-off had passed with that, since its SRAM paths
had room, but the top balanced its registers to the late SRAMs. The stage
now sizes the gate up to ``ICGx8DC`` (51 ps) and moves its clock input to
the tree net within 30 um that arrives one gate delay ahead of the leaf
(a8b2a86)::

  g_sram[0].u_sram.u_ram_gate.u_icg/CLK on clknet_leaf_12_clk, 23.9 um away: gate 51.0 ps, leaf 233.6 ps, tap 11.5 ps from its target
  g_sram[1].u_sram.u_ram_gate.u_icg/CLK on clknet_3_9__f_clk, 4.6 um away: gate 51.4 ps, leaf 228.3 ps, tap 3.2 ps from its target

The SRAMs are now clocked at 190 to 205 ps (their view's latest path
232 ps at the largest slew, 188 at the smallest), the top's taps reach
their registers at about 245 ps against 345 before, and the trial passed:
partition setup +20.5 ps and hold +10.5 ps, top +35.3 ps and +9.4 ps.
Flat timing found no negative slack (setup +15.8 ps, hold +1.7 ps at FF,
inside the tap update). The hold buffers at the SRAMs' pins went with the
late clock, so the partition has 359 cells fewer.

Whole runs with ``--record`` (commit f5af05f, and 67a49c4 for the record)
-------------------------------------------------------------------------

::

  SIGNOFF PASS eq_band: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: ... power_mw=40.419 ... setup_slack_ns=0.020502 hold_slack_ns=0.010514

The top's first whole run at a8b2a86 failed ``frozen``: 98 west pins had
moved (``clk`` from M6 at y = 7.104 um to M4 at 3.888, for one). The top's
west pins were put by the pin placer, which follows the netlist, and the
clock gates changed it. They now come from release 1.1's abstract, as the
partition's come from 1.0's (548f544), made from the abstract's own
rectangles, since a pin placed by its centre moved an odd-width M6 pin by
one nanometre, which ``frozen`` also counted (69c0a80). The partition's
layout came out the same file. The next run failed ``electrical`` on the
scan enable: a splitting buffer of the constant net took 39 flops of spine
stage 4 (0.3475 ns against 0.32 with a 20% slew margin tried on the way,
0.3236 ns with 10%). Repair now keeps every net of the top to 16 loads
(f5af05f), and the next whole run of the top passed every check but
``levels``::

  SIGNOFF FAIL tabla_eq (not signed off): 30 passed; failed: levels
        fail eq_band: no run of its own has judged this GDS
  figures: ... setup_slack_ns=0.042168 hold_slack_ns=0.010342 ... power_mw=3.2494

The partition's layout had been written again in between with the same
DEF, but its GDS carries its date, so the partition's run no longer judged
that file, and the top counted no partition power. The partition's whole
run was made again on it (SIGNOFF PASS, 29 checks, the same figures), and
the top's ``power`` and ``levels`` with ``--record``, which renews only
those figures::

  SIGNOFF PARTIAL tabla_eq: 2 passed (power, levels)
  power_mw 245.766

No build input changed after these runs; the release run r24 makes all of
it again from an empty build folder.

``runs/signoff.csv`` took these figures and was committed before the
release run; the rows of release 1.3's ECO configuration, which no longer
exists, were dropped.
