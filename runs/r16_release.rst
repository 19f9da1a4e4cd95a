r16: release 1.2 run, make signoff from an empty build
=======================================================

A clean checkout of commit 2a083e5, with the lock beside it and an empty
build folder, then::

  make signoff

It built both levels from the RTL to GDS with the spare groups, wrote the
hand-off views and spare lists, ran the whole sign-off of each level with
``--release``, the sustained workload at both levels, the power ratio, the
project's own checks, the spare checks on the faulty layouts, the pictures,
the partition's comparison with release 1.0 and both levels' comparison with
release 1.1 (``make since-1.0``, ``make since-1.1``,
``make handoff-since-1.1``). It took 73 minutes on 8 threads, beside a CI
run on another checkout of the same commit, and exited 0. Both levels'
figures equal those of the record runs in r15 to the last digit.

Verdicts
--------

::

  SIGNOFF PASS eq_band: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tabla_eq: 32 passed; not applicable: antenna, faults
  PASS  frozen       4 of 4 items passed (eq_band: ports, pins, pin_order, outline against 1.0's abstract)
  PASS  frozen       4 of 4 items passed (tabla_eq: the same against 1.1's abstract)
  PASS  record       within 2% of runs/signoff.csv at both levels

The project's own checks::

  virus     6 x 16.444 + 1.286 = 99.950 mW switching
  sustained 6 x 12.103 + 1.256 = 73.877 mW switching
  PASS ratio 1.353 (at least 1.3)
  equiv-final-eq_band: equivalent in 14 s
  equiv-final-tabla_eq: equivalent in 2 s
  scan-eq_band: 8 chains flushed in 1 s
  scan-tabla_eq: 9 chains flushed in 12 s
  xprop: tck stopped at 0, no control unknown after reset, 1 s
  xprop: tck stopped at 1, no control unknown after reset, 0 s
  flat-timing: no negative slack, 39 s
  ok   spare cells                  574 of 574 in 41 groups, 0 missing , 0 of another type , 0 unplanned , 0 not fixed
  ok   spare reach                  farthest logic cell 19.5 um from a group (Manhattan), at most 20.0
  ok   spare cells                  252 of 252 in 18 groups, 0 missing , 0 of another type , 0 unplanned , 0 not fixed
  ok   spare reach                  farthest logic cell 31.6 um from a group (Manhattan), at most 35.0; port strip 125.2 um
  removed: FAIL spare cells 573 of 574 in 41 groups, 1 missing spare_grid_0_nand0, ...
  open: FAIL spare inputs tied 1 inputs off their group's tie spare_carrier_1_nor1/B, ...
  removed: FAIL spare cells 251 of 252 in 18 groups, 1 missing spare_channel0_0_nand0, ...
  open: FAIL spare inputs tied 1 inputs off their group's tie spare_lock_1_nor1/B, ...

The last four lines are the spare checks failing, as they must, on the
faulty copies of each routed level (``make spare-faults``). Every stage's
flow report counts the spares: 574 and 252 at placement, after the tree,
global route, detailed route, the ECO and fill, each time all fixed and
none off its tie.

Against release 1.1
-------------------

Sign-off's ``frozen`` figures against 1.1's routed layouts, built again from
ce0b403 by ``make since-1.1``::

  eq_band   cells_added=1617 cells_removed=992 cells_resized=1587 cells_moved=7201 nets_rerouted=25909
  tabla_eq  cells_added=377 cells_removed=652 cells_resized=2128 cells_moved=5492 nets_rerouted=9743

Of the partition's 1,617 added cells, 574 are spares; the rest, and the 992
removed, are repair and tree buffers, which follow the changed placement.
The groups are fixed after global placement, so the legalizer moves the
cells under them aside, and repair, the tree and routing then differ from
1.1's: 7,201 of the partition's 38,600 cells moved. The top added its 252
spares and removed 527 more cells than it added otherwise, nearly all hold
and repair buffers (below). Against 1.0 (``make since-1.0``) the partition
reads 5,576 added, 4,430 removed, 25,355 resized and 33,648 moved.

``make handoff-since-1.1`` compares every hand-off file with 1.1's by its
hash: ``tabla_eq.lef``, the three pin orders and the four SDC files are the
same files; the GDS, both netlists, both SPEF files and the three timing
views changed; ``eq_band_spares.csv`` and ``tabla_eq_spares.csv`` are new.

.. list-table:: Before and after (1.1 from r14, 1.2 from this run)
   :header-rows: 1

   * - Figure
     - eq_band 1.1
     - eq_band 1.2
     - tabla_eq 1.1
     - tabla_eq 1.2
   * - cells, flow report (spares included)
     - 38,600
     - 39,266
     - 10,315
     - 10,058
   * - utilization, cells and macros over the core
     - 67.0%
     - 67.7%
     - 81.3%
     - 81.3%
   * - global route overflow, gcell edges
     - 0
     - 0
     - 4
     - 0
   * - setup, worst mode and corner
     - +29.1 ps
     - +28.3 ps
     - +36.3 ps
     - +32.2 ps
   * - hold, worst mode and corner
     - +9.2 ps
     - +8.6 ps
     - +11.7 ps
     - +10.6 ps
   * - static drop at virus power, VDD / VSS
     - 0.471% / 0.505%
     - 0.499% / 0.522%
     - 0.690% / 0.649%
     - 0.600% / 0.679%
   * - static drop, sustained, VDD / VSS
     - 0.431% / 0.452%
     - 0.456% / 0.463%
     - 0.633% / 0.588%
     - 0.548% / 0.614%
   * - power at virus activity
     - 47.39 mW
     - 47.60 mW
     - 289.65 mW
     - 290.91 mW
   * - power, sustained traffic
     - 38.83 mW
     - 39.03 mW
     - 238.29 mW
     - 239.43 mW
   * - leakage (TT)
     - 0.3490 mW
     - 0.3493 mW
     - 0.0178 mW
     - 0.0182 mW
   * - clock power
     - 3.709 mW
     - 3.750 mW
     - 2.221 mW
     - 2.241 mW
   * - SLVT share
     - 18.9%
     - 18.6%
     - 5.9%
     - 6.5%

The whole block's virus to sustained switching power ratio is 1.353 in both
releases.

What moved, and why:

- Power. The partition draws 0.21 mW more at virus activity. Its 82 spare
  flops sit on leaves of the clock tree, so their clock pins toggle every
  cycle: clock power rose by 0.04 mW and sequential power by 0.13 mW. The
  spares' leakage is 9.3 nW a group at TT by the library, 0.38 uW in the
  partition and 0.17 uW at the top, against a rise of 0.3 and 0.4 uW in
  the leakage figures. The top counts each partition with its own run, so six times the
  partition's 0.21 mW is the top's rise of 1.26 mW. Switching power moved
  by the same share under both workloads, so the ratio stayed at 1.353.
- Drop. The partition's worst spot is still the clock buffer at its north
  edge (``clkbuf_leaf_103_clk``), 0.017 points higher with the tree's extra
  load. The top's worst VDD spot moved off band 1's tap tree to the
  trunk's half buffer (``clk_half_01095``, 192.6 um), and its worst VSS
  spot is band 1's tap tree (``clkbuf_leaf_7_clk_tap_11081``, 226.4 um);
  the VDD figure fell by 0.09 points and the VSS figure rose by 0.03 with
  the tree's new buffer places. Worst partition plus worst top at virus
  power: 0.522% + 0.679% = 1.201%, or 1.501% at 1.25 times, against 3%.
- Top cells and overflow. The top's hold repair after global route added
  386 buffers against 839 in 1.1: the partition's tree came out with
  10.8 ps of skew at FF against 15.0, and the top's registers with 25.4 ps
  against 30.7, so fewer paths across the channel needed them. With fewer
  buffers in the channel, global route left no overflowed edge where 1.1
  left 4 at the corner of the west block and the channel. SLVT share rose
  at the top because the buffers that went were RVT.
- Slack moved by under 5 ps at either level, within what repair gives from
  one placement to the next.

Slack by mode and corner
------------------------

Sign-off's own figures, written by ``scripts/slack_table.py``::

  level     mode   corner     setup_ps      hold_ps
  eq_band   func   SS            +28.3        +22.6
  eq_band   func   TT           +210.9        +14.3
  eq_band   func   FF           +248.0         +8.6
  eq_band   shift  SS         +4,771.0        +22.6
  eq_band   shift  FF         +4,877.7         +8.6
  tabla_eq  func   SS            +32.2        +33.3
  tabla_eq  func   TT           +138.1        +19.8
  tabla_eq  func   FF           +192.7        +10.6
  tabla_eq  shift  SS         +2,300.7        +33.3
  tabla_eq  shift  FF         +2,397.1        +10.6

``mbist`` equals ``func`` at every corner. 1.1's figures are in r14.

Flat timing across the hierarchy (``make flat-timing``)::

  func  SS setup +22.1 ps, hold +23.3 ps;  FF setup +196.5 ps, hold +9.0 ps
  shift SS setup +2,290.0 ps;              FF setup +2,391.6 ps
  mbist as func

Clock report at SS: all 39,300 registers (spares included) 508.1 to
551.1 ps (43.0 ps); the partition alone 189.0 to 208.0 ps. At FF 312.7 to
343.5 ps (30.8 ps), where the earliest register is a spare flop in the
channel under band 4.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_band
     - tabla_eq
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
     - 25.8 s
     - 30.2 s

The CI run beside it, on a clean clone of 2a083e5 (``.ci/run``), passed in
30 minutes 44 seconds, with the partition's coverage and mutants now in it.

Not checked
-----------

DRC ran on the sampled windows above, and LVS traced metal and vias to the
cells' pins, as in every earlier release. Sign-off's ``rtl`` check rested
1,268 of the partition's 18,702 compare points on 20,000 random cycles
rather than a proof, against 66 in r15's record run on the same netlist;
the routed-netlist equivalence proves the whole partition. No metal-only change was made in
this release, so sign-off's ``base_layers`` item has not yet held a fix to
these layers; a later release that uses the spares is where it does.
