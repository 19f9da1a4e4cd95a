r01: sizing the band
====================

We synthesized ``eq_band`` at 740.7 ps with three settings of ``NUM_TAPS``
to choose the one nearest 50,000 cells, as the plan asks.

.. list-table::
   :header-rows: 1

   * - NUM_TAPS
     - Cells
     - Registers
     - Area (um2)
     - SLVT
   * - 3
     - 19,946
     - 3,791
     - 4,344
     - 13.8%
   * - 5
     - 27,021
     - 5,079
     - 5,437
     - 14.7%
   * - 7
     - 34,609
     - 6,087
     - 6,518
     - 19.8%

Seven taps, the top of the range, comes nearest, and the partition stays
about 15,000 cells below the estimate of 50,000. We took 7 and left the
function as it is, since the estimate assumed wider multipliers than the
formats in the plan need. After the boundary register on the partition's
reset was added (commit 1e1112b), synthesis gives 34,441 cells and 6,088
registers with an estimated slack of +12 ps. The top's own logic is 6,034
cells against the estimate of 30,000, for about 213,000 cells in all.

Synthesis reported the partition's reset pin as the worst path (-91 ps before
buffering), because it fed about 6,000 synchronous-reset flops straight from
a spine register in the channel. The boundary register fixed that.
