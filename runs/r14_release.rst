r14: release 1.1 run, make signoff from an empty build
=======================================================

A clean checkout of commit ce0b403, with the lock beside it and an empty
build folder, then::

  make signoff

It built both levels from the RTL to GDS and the hand-off views, ran the
whole sign-off of each level with ``--release``, the sustained workload at
both levels, the power ratio, the project's own checks, the pictures and the
partition's comparison with release 1.0 (``make since-1.0``). It took 55
minutes on 8 threads, beside a CI run on another checkout, and exited 0.

Verdicts
--------

::

  SIGNOFF PASS eq_band: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tabla_eq: 31 passed; not applicable: frozen, antenna, faults
  PASS  frozen       4 of 4 items passed (eq_band: ports, pins, pin_order, outline against 1.0's abstract)
  PASS  record       17 of 17 items passed (eq_band), 18 of 18 (tabla_eq)

The project's own checks::

  virus     6 x 16.383 + 1.291 = 99.589 mW switching
  sustained 6 x 12.054 + 1.267 = 73.588 mW switching
  PASS ratio 1.353 (at least 1.3)
  equiv-final-eq_band: equivalent in 9 s
  equiv-final-tabla_eq: equivalent in 1 s
  scan-eq_band: 8 chains flushed in 1 s
  scan-tabla_eq: 9 chains flushed in 10 s
  xprop: tck stopped at 0, no control unknown after reset, 0 s
  xprop: tck stopped at 1, no control unknown after reset, 0 s
  flat-timing: no negative slack, 29 s
  func  SS setup WNS     23.3 ps   hold WNS 26.7 ps   FF setup 195.9 ps   hold 10.8 ps

The routed-netlist equivalence proves the new RTL, pull-in logic included,
against both routed netlists.

How the partition was implemented
---------------------------------

The partition was built again from the same floorplan, grid and region
scripts, not changed on 1.0's routed database. The change adds about 900
cells in synthesis (35,197 against 34,257), most inside the carrier loop, between the slicer register and the loop
filter, in the middle of the rotator and error logic, and the loop may not
grow past 11 cycles. An incremental change would have had to fit them into
placed and routed rows at 67% utilization, while the scripted build gives
the same floorplan from committed files in a few minutes. What the top
sees is held by the abstract: every signal pin is placed from
``signoff/eq_band_1.0_abstract.def`` (written from 1.0's routed partition by
``scripts/abstract_def.tcl``), the outline, rows, SRAM places and grid
scripts are 1.0's, and sign-off's ``frozen`` check finds no change in
ports, pins, pin order or outline.

Against 1.0's routed partition, built again from 2c3540d by
``make since-1.0``::

  figures: cells_added=4769 cells_removed=4248 cells_resized=25435 cells_moved=33830 nets_rerouted=45545

Two flow changes came with it. The sample pins keep two delay cells instead
of three, because the new tree clocks the sample registers earlier and
three left the top's sample setup 24 ps short at SS with 59 ps of hold at FF
(``flow/settings_eq_band.tcl``). Each SRAM clock pin now joins a leaf of the
registers that shared its net before the tree: in the first build SRAM 1
had joined a leaf behind a clock gate, which sign-off's ``equiv`` check
failed (``flow/cts.tcl``).

Slack by mode and corner
------------------------

Sign-off's own figures (``setup_slack_MODE_CORNER_ns``,
``hold_slack_MODE_CORNER_ns``), which take every path it times, port paths
included, written by ``scripts/slack_table.py``::

  level     mode   corner     setup_ps      hold_ps
  eq_band   func   SS            +29.1        +26.4
  eq_band   func   TT           +213.4        +18.5
  eq_band   func   FF           +249.3         +9.2
  eq_band   mbist  SS            +29.1        +26.4
  eq_band   mbist  FF           +249.3         +9.2
  eq_band   shift  SS         +4,784.8        +26.4
  eq_band   shift  FF         +4,879.0         +9.2
  tabla_eq  func   SS            +36.3        +33.0
  tabla_eq  func   TT           +135.7        +18.9
  tabla_eq  func   FF           +192.1        +11.7
  tabla_eq  mbist  SS            +36.3        +33.0
  tabla_eq  mbist  FF           +192.1        +11.7
  tabla_eq  shift  SS         +2,302.4        +33.0
  tabla_eq  shift  FF         +2,397.7        +11.7

The top's shift setup is set by ``tdo``, launched on the falling edge against
its 2.5 ns output delay. Before the change, r12 kept only the worst
register-to-register setup items and the worst hold: the partition +23.8 /
+10.0 ps (func, SS and FF), the top +12.3 / +11.2 ps. Since sign-off's figures
are no higher than its register-to-register items, the worst setup at SS
grew by at least 5 ps in the partition and 24 ps at the top, and the worst
hold moved by under 1 ps.

What changed at the top
-----------------------

The top's RTL, floorplan, grid and pins did not change; it was built again
on the partition's new timing views. Its flow report gives 10,315 cells
(1,467.3 um2) against 10,164 (1,452.3 um2) for 1.0 built again from
2c3540d. Counted from the component sections of the two routed DEFs, with
fill, tap and decap cells left out, 1,160 cells were added, 1,009 removed,
2,024 resized and 3,400 moved, nearly all of them repair buffers and
resized cells along the spine and the port strip, where timing repair
follows the partition's views. This count is not part of ``make``. The
top's LEF, pin orders and SDC are the same files as 1.0's, and its
GDS, netlists, parasitics and timing views changed (``doc/releases.rst``).

Flat timing across the hierarchy (``make flat-timing``), in every mode::

  func  SS setup +23.3 ps, hold +26.7 ps;  FF setup +195.9 ps, hold +10.8 ps
  shift SS setup +2,290.9 ps;              FF setup +2,392.1 ps
  mbist as func

Global route left no overflow in the partition. At the top, 3 to 4 gcell
edges at the corner of the west block and the channel (x = 46 um, y = 4 to
9 um) exceed the derated capacity by one track each, with free tracks
beside them; 1.0 had the same spot at 112% of what detailed routing can
fill with no edge over. Detailed routing left no violation at either level.

Power, IR drop and clocks
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_band
     - tabla_eq
   * - power at virus activity
     - 47.39 mW
     - 289.65 mW
   * - power, sustained traffic
     - 38.83 mW
     - 238.29 mW
   * - static drop at virus power, VDD / VSS
     - 0.471% / 0.505%
     - 0.690% / 0.649%
   * - static drop, sustained, VDD / VSS
     - 0.431% / 0.452%
     - 0.633% / 0.588%
   * - SLVT share
     - 18.9%
     - 5.9%
   * - coverage, lines / branches
     - 99.2% / 99.2%
     - 99.6% / 99.6%
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
   * - gate-level bench
     - 24 of 24
     - 24 of 24
   * - DRC windows
     - 36 of 121
     - 182 of 910
   * - bench simulation
     - 24.1 s
     - 23.2 s

Worst partition plus worst top at virus power: 0.505% + 0.690% = 1.195%,
or 1.494% at 1.25 times, against 3%. The top's worst spots are clock
buffers of band 1's tap tree in the channel (``clkbuf_2_0_0_clk_tap_11081``
at 181.9 um, ``clkbuf_leaf_3_clk_tap_11081`` at 230.5 um) and the trunk's
``clk_middle`` (354.6 um), as in r12; the partition's are clock buffers at
its north edge (``clkbuf_leaf_114_clk`` at (84.4, 96.7) um).

Clock report at SS: all 38,772 registers 509.1 to 552.7 ps (43.6 ps), each
band within 19.9 ps, ``reg_clk`` 12.1 ps, ``tck`` 1.4 ps. At FF 312.7 to
343.7 ps (30.9 ps). The partition alone: 183.9 to 203.8 ps at SS.

Carrier pull-in
---------------

The bench's ``pullin`` run (after ``lockreplay``) passed in both whole runs
and in the gate-level runs, at every band: lock from capture phases of 0,
+-20, +-40 and 30 degrees, steps of +-10 to +-30 degrees, and offsets of
+-0.001 turn per symbol, with no quarter-turn slip. ``make pull-in`` (in
CI) passed the same schedule in the model. The pull-in logic's own draw
(``scripts/mutate_pull_in.py``, on the same commit's bench) caught 18 of 18
mutants; limited to the ``bist`` run it caught none of the first three,
which shows that it fails where the bench cannot see a change.

A step of 40 degrees is not held (``doc/plan.rst``, Phase detector and
pull-in). With the bench built from this commit, ``+steps=40`` passed at
every band on its own and after ``lockreplay``, but in two sequences of the
bench's earlier versions, with steps of 10 to 40 degrees in turn, a band
slipped a quarter turn at 40 degrees, once at 64-QAM and once at 16-QAM.

Not checked
-----------

DRC ran on the sampled windows above, LVS by tracing metal and vias to the
cells' pins (ASAP7 has no LVS deck), and the SRAM's power and timing rest on
the 4 mW estimate and its typical model, as in r12.
