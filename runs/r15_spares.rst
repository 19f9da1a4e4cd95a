r15: spare cell groups at both levels
=====================================

Release 1.1 held no spare cell, so any later change, even a flop and two
gates, would have rebuilt the partition and every mask. This run adds the
groups that ``doc/plan.rst`` (Spare cells) derives, places them with
``flow/spares.tcl`` after global placement and scan stitching, and takes
both levels through routing and sign-off with them. The figures are from
commit 3b5dbe5's flow and the record runs of both levels (``--record``)
made on it, before the release run r16.

Placement
---------

The first placement had 40 groups in the partition: a 6 x 5 grid over the
logic west of the SRAMs and 10 by the carrier loop, the error unit and the
band control. The floorplan check then read::

  FAIL spare reach                  farthest logic cell 30.3 um from a group (Manhattan), at most 30.0

The far cells were the capture logic and SRAM collars between the two
SRAMs, east of the grid's span. A 41st group by those registers brought the
farthest cell to 19.5 um, and the check's bound was set to 20 um. The same
change took the partition's global route from 2 overflowed gcell edges to
none. At the top, 18 groups (one by each west-block unit, two by the MSE
and lock unit, two in the channel under each partition) leave the farthest
cell of the west block and the channel 31.6 um from a group, against a
bound of 35 um. The port strip's buffers are up to 125 um from one; the
plan says how a change there is made.

.. list-table:: The flow's own figures after detailed route and extraction
   :header-rows: 1

   * - Level
     - Release
     - SS setup
     - FF hold
     - Overflow
     - Cells (with spares)
     - Utilization
   * - ``eq_band``
     - 1.1 (r14)
     - +23.3 ps
     - +10.3 ps
     - 0
     - 38,600
     - 67.0%
   * - ``eq_band``
     - 1.2
     - +22.1 ps
     - +8.5 ps
     - 0
     - 39,266
     - 67.7%
   * - ``tabla_eq``
     - 1.1 (r14)
     - +36.3 ps
     - +11.8 ps
     - 4
     - 10,315
     - 81.3%
   * - ``tabla_eq``
     - 1.2
     - +34.9 ps
     - +11.1 ps
     - 0
     - 10,058
     - 81.3%

Every stage kept the groups fixed, tied and whole: the flow report of each
stage counts them, and the floorplan check on the routed layouts reads::

  ok   spare cells                  574 of 574 in 41 groups, 0 missing , 0 of another type , 0 unplanned , 0 not fixed
       spare groups by region: carrier 4, error 3, control 3, capture 1, grid 30
  ok   spare inputs tied            0 inputs off their group's tie , 0 flop clocks off the tree
  ok   spare outputs open           0 used
  ok   spare reach                  farthest logic cell 19.5 um from a group (Manhattan), at most 20.0
  ok   spare cells                  252 of 252 in 18 groups, 0 missing , 0 of another type , 0 unplanned , 0 not fixed
       spare groups by region: sequencer 1, lock 2, reg_port 1, bist 1, tap 1, channel0 2, channel1 2, channel2 2, channel3 2, channel4 2, channel5 2
  ok   spare reach                  farthest logic cell 31.6 um from a group (Manhattan), at most 35.0; port strip 125.2 um

The top's own cells fell by 509 once the 252 spares are taken off (9,806
against 10,315). Hold repair after global route added 386 buffers against
839 in 1.1: the partition's tree came out with 10.8 ps of skew at FF
against 15.0, and the top's registers with 25.4 ps against 30.7, so fewer
paths across the channel needed hold buffers. An earlier build of the top
with spares, made while the spare scripts were still being edited, gave
+39.8 ps, +11.8 ps, 4 overflowed edges and 10,351 cells. We did not trace
which of its inputs differed; the record runs here and the release run r16,
each from its own build of the committed flow, agree to the last digit.

The spare checks on faulty layouts
----------------------------------

``make spare-faults`` writes two copies of each routed level, one without a
spare cell and one with a spare input taken off its tie, and runs the
floorplan check on each. Both fail on their own line at both levels::

  removed: FAIL spare cells 573 of 574 in 41 groups, 1 missing spare_grid_0_nand0, ...
  open: FAIL spare inputs tied 1 inputs off their group's tie spare_carrier_1_nor1/B, ...
  removed: FAIL spare cells 251 of 252 in 18 groups, 1 missing spare_channel0_0_nand0, ...
  open: FAIL spare inputs tied 1 inputs off their group's tie spare_lock_1_nor1/B, ...

Sign-off and own checks with the spares in
-------------------------------------------

A whole run of the partition first, then the record runs of both levels,
passed every check. Sign-off's ``rtl`` and ``equiv`` compare the netlists
with the spare flops in, whose inputs are constant and whose outputs are
open, with no setting for them. The routed-netlist equivalence, the scan
flush of every chain, the four-state reset run and flat timing passed too::

  SIGNOFF PASS eq_band: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS eq_band: 29 passed; not applicable: antenna, rebuilt, levels, faults, record    (--record)
  SIGNOFF PASS tabla_eq: 31 passed; not applicable: antenna, faults, record                    (--record)
  PASS ratio 1.353 (at least 1.3)
  equiv-final-eq_band: equivalent in 12 s
  equiv-final-tabla_eq: equivalent in 2 s
  scan-eq_band: 8 chains flushed in 1 s
  scan-tabla_eq: 9 chains flushed in 15 s
  xprop: tck stopped at 0, no control unknown after reset, 0 s
  flat-timing: no negative slack, 35 s

The record runs renewed ``runs/signoff.csv``: partition setup +28.3 ps,
hold +8.6 ps, 47.60 mW; top +32.2 ps, +10.6 ps, 290.91 mW. The top's
``frozen`` check passed against release 1.1's abstract in the same run.
The clock report shows a spare flop in the channel as the top's earliest
register at FF (312.7 ps), within the top's 25.4 ps of skew.

Hand-off
--------

``make handoff-since-1.1`` compares every file of ``make handoff`` with
1.1's by hash. The LEF, the three pin orders and the four SDC files are
the same files. The GDS, both netlists, both SPEF files and the three
timing views changed, and the two spare lists are new.
