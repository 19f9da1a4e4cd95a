r11: make signoff from an empty build
=====================================

A clean checkout of commit a8be150 with an empty build folder, then::

  make signoff

which builds both levels from the RTL to GDS and the hand-off views, runs
sign-off on each level (the partition first, since the top's ``levels``
check reads its newest run), the sustained workload's power at both levels
and IR at the top, the power ratio, and the project's own checks. It took
105 minutes on 8 threads. The checkout had no lock beside it, so ``lock``
was not compared in this run (it passes in the working tree, r10).

Verdicts
--------

::

  SIGNOFF PASS eq_band: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL tabla_eq (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, faults

The top's one failure::

  FAIL  record       17 of 18 items passed
          fail cell_area_um2: 1452.3, recorded as 1485.8 (within 29.7)

``runs/signoff.csv`` held r09's figures. The designed clock trunk took 408
hold buffers out of the top, so its cell area fell by 2.3%, just past the
2% that the check allows. The figures are rewritten by a whole run of the
top at the same commit with ``--record``, below.

The project's own checks::

  PASS ratio 1.355 (at least 1.3)
  equiv-final-eq_band: equivalent in 22 s
  equiv-final-tabla_eq: equivalent in 4 s
  scan-eq_band: 8 chains flushed in 1 s
  scan-tabla_eq: 9 chains flushed in 22 s
  xprop: tck stopped at 0, no control unknown after reset, 1 s
  xprop: tck stopped at 1, no control unknown after reset, 0 s
  func  SS setup WNS     19.6 ps    hold WNS     24.4 ps   (flat timing)
  func  FF setup WNS    186.6 ps    hold WNS     10.6 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_band
     - tabla_eq
   * - setup slack (sign-off)
     - +23.8 ps
     - +12.3 ps
   * - hold slack (sign-off)
     - +10.0 ps
     - +11.2 ps
   * - static drop at virus power, VDD / VSS
     - 0.511% / 0.488%
     - 0.587% / 0.718%
   * - power at virus activity
     - 46.45 mW
     - 283.96 mW
   * - coverage, lines / branches
     - 99.2% / 99.2%
     - 99.6% / 99.6%
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20 (1 and 2 proved equivalent)
     - 27 of 30 / 19 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - DRC windows judged
     - 36 of 121
     - 182 of 910
   * - bench runs together
     - under 40 s
     - 42 s (over the 40 s note)
   * - die area
     - 11,276 um2 (goal 11,277)
     - 85,901 um2 (goal 85,902)

Worst paths by mode and corner at the top (sign-off's ``slack`` check; the
shift and mbist modes give the same paths where they share them with func):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, func and mbist, SS
     - +12.3 ps
     - ``smp_b4_data[24]`` to ``u_band4/smp_data[24]``
   * - setup, func and mbist, FF
     - +187.9 ps
     - ``u_band5/scan_out[4]`` to ``scan_chain4_lockup_return/D``
   * - setup, shift, SS
     - +4.65 ns
     - ``tms`` to ``u_tap.state[1]``
   * - output setup, func, SS
     - +144.1 ps
     - ``u_band4/llr_data[18]`` to ``llr_b4_data[18]``
   * - hold, every mode, SS
     - +32.0 ps
     - ``u_bridge.u_req_sync.sync_out`` to ``u_bridge.write_data[15]`` (SI)
   * - hold, every mode, FF
     - +11.2 ps
     - ``smp_b2_valid`` to ``u_band2/smp_valid``
   * - output hold, FF
     - +55.7 ps
     - ``u_reg_port.reg_rdata[9]`` to ``reg_rdata[9]``

The clock report at SS: all registers 505.1 to 539.9 ps (34.9 ps), the
bands' registers within 17.4 ps each, ``reg_clk`` 12.6 ps, ``tck`` 1.6 ps.
At FF: 310.8 to 339.4 ps (28.6 ps).

IR maps
-------

``doc/images/ir_tabla_eq_virus.png``, ``ir_tabla_eq_sustained.png``,
``ir_eq_band_virus.png`` and ``ir_eq_band_sustained.png`` are drawn by
``scripts/ir_map.py`` from this run's pin voltages (VDD above, VSS below;
the colour scale runs to seven times the level's limit, 11.9 mV at the top
and 4.9 mV in the partition). The partition's sustained map comes from a
separate run on the same layout (``--only power,ir -D
workload=test=sustained``: 0.389% and 0.424%). The top's hot spots:

.. list-table::
   :header-rows: 1

   * - Place
     - VDD / VSS at virus power
     - Cause
   * - ``clk_half_0``, (192.6, 3.0) um, channel under band 1
     - 0.587% / 0.569%
     - a trunk buffer beside band 1's tap, in the channel, whose VDD is one
       M6 strap under a 0.6 um M8 strap
   * - ``clkbuf_7_1__f_clk_tap_1``, (225.4, 6.5) um
     - 0.536% / 0.718%
     - a buffer of band 1's tap tree in the channel
   * - ``clk_middle``, (354.6, 3.0) um
     - 0.560% / 0.543%
     - the trunk's middle buffer
   * - port strip buffers (``input851``, ``input880``), y = 122.8 um
     - 0.536% / 0.296%
     - sample-port buffers under the strip's own M8 pair
   * - partitions
     - 0.26 to 0.31% / 0.31 to 0.38%
     - each partition's node, fed along every row of its pin pieces

Every spot is a clock buffer in the channel or a port buffer in the strip,
well under 1.7%. The partitions themselves read under 0.4%.

The top's sustained solve reads 0.587% and 0.721%, as high as the virus:
its worst spots are the clock buffers, whose power does not depend on the
data, and sign-off counts each partition at the 46.45 mW of the
partition's own whole run in both solves.

Record run
----------

::

  signoff run signoff/tabla_eq.toml -j 6 --record --out /var/cache/tabla/rel/record_top

in the same checkout, after ``make signoff``, took 64 minutes on 6 threads
and wrote the top's figures to ``runs/signoff.csv``::

  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tabla_eq: 29 passed; not applicable: lock, frozen, antenna, faults, record

Its figures equal those of the ``make signoff`` run (setup +12.3 ps, hold
+11.2 ps, 0.587% and 0.718% of drop, 283.96 mW).
