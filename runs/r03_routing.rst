r03: clock trees and routing of both levels
===========================================

Both levels were taken from scan-stitched placement to GDS at commit cb68a36
(``make final-eq_band final-tabla_eq``). Figures are after detailed routing,
with extracted parasitics.

The first routing of the top overflowed by 3,259 in global route and missed
setup by up to 106 ps. The congestion sat in the 1 um margin above the
partitions: the top's sample ports had been spread evenly along the north
edge, so each net ran sideways to reach its partition pin. Sign-off's
electrical check also failed 198 ports, because no row above the partitions
could hold a port buffer. We placed each top port straight over or under the
partition pin that it feeds and added a 1.62 um strip of rows along the north
edge. Overflow went to 0.

At the fast corner the partitions' boundary registers are clocked up to 50 ps
after the top's registers, and hold failed by 31 ps at the sample data pins.
Three delay cells on each sample data input inside the band fixed it. Slew on
38 scan-enable pins at the east end of the channel was 0.336 ns against
0.32 ns, because repair skipped nets fixed by case analysis; it now includes
them.

.. list-table::
   :header-rows: 1

   * - Level
     - SS setup WNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
     - Overflow
     - Router DRC
     - Cells
   * - eq_band
     - +25.8
     - +27.4
     - +220.5
     - +9.8
     - 0
     - 0
     - 38,239
   * - tabla_eq
     - 0.0
     - +22.9
     - +170.6
     - +4.3
     - 0
     - 0
     - 10,766

The top's 0.0 ps is a lockup latch borrowing time; the worst flop endpoint
has 23 ps. The band's clock tree has 218 to 227 ps of insertion and 9 ps of
skew. The top's tree spans 310 to 575 ps, because the partitions' clock pins
must be reached well ahead of the top's own registers, and it put 1,425 hold
buffers in at global route. A trunk along the channel built by script and
balanced against the partitions' insertion delay is the planned structure and
has not been tried yet. The ECO stage found nothing to fix on either level.
