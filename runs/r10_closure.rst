r10: pin pieces, the clock trunk and the channel
================================================

Work between r09 (commit da7c8af) and commit a8be150, the layout of the
whole sign-off in ``runs/r11_signoff.rst``. Slacks are the flow's at SS
after detailed routing unless sign-off's are named.

Partition supply pins in pieces
-------------------------------

r09 left the top's static drop at sign-off at 2.808% (VDD) and 2.849% (VSS)
at ``u_band0``, against 1.7%. Three grids had been tried against it
(``runs/r08_top_grid.rst``). The fourth attempt works on the partition's
abstract: ``flow/pin_pieces.tcl`` cuts each M6 supply pin shape, in the
partition's grid stage, into abutting pieces, one for each M5 strap of the
same net that crosses it (20 a row, 3.0 to 5.4 um wide, centred on their
straps). The partition's netlist came out byte for byte the same; its own
whole run passed with its drop unchanged (0.511%, 0.51% in r09).

The top's first run on the cut pins read worse::

  fail drop/VDD: 3.1633 % (at most 1.7), 22.1 mV at u_band1 (207.452, 63.492)
  fail drop/VSS: 3.2399 % (at most 1.7), 22.7 mV at u_band0 (99.269, 63.108)

The top's grid had lost most of its vias onto the partition pins:

.. list-table::
   :header-rows: 1

   * - Via onto the partition pins
     - r09
     - first run on pieces
   * - ``via6_7_104868`` (a whole row)
     - 209,520
     - 0
   * - ``via6_7_5400`` (one piece)
     - 0
     - 10,800

The grid generator lands its vias on one shape of a pin row only, here the
piece at about 96 um in each partition. Each row is one piece of metal from
end to end, so the top's own database now reads a copy of the abstract in
which each row of pieces is also whole (``scripts/pin_rows.py``, made by
``tools/layout.mk``), and the vias land along every row again. Sign-off and
the hand-off read the pieces. ``pin_rows.py`` stops on an abstract without
pieces, as on r09's.

.. list-table:: Static drop at the top at virus power, sign-off
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - worst place
   * - r09, whole pins
     - 2.808%
     - 2.849%
     - ``u_band0``
   * - pieces, vias on one piece a row
     - 3.163%
     - 3.240%
     - ``u_band1``, ``u_band0``
   * - pieces, vias along every row
     - 0.589%
     - 0.728%
     - clock buffers in the channel (``clk_half_0``, ``clkbuf_7_1__f_clk_tap_1``)

The last row is a scratch build of the same grid (``--only power,ir``);
``runs/r11_signoff.rst`` gives the whole run's figures. The two 'tool:' rows
left ``signoff/pending`` (sign-off noted that nothing failed under them), and
the spread-current stand-in, ``make ir-spread``, left ``make signoff`` with
its scripts, which r08 and r09 describe.

The top's placement
-------------------

The clock trunk wants each spine stage beside its band, but the placer had
spread the top's logic and the spine stages over the first half of the
channel (the last stage from x = 243 to 628 um) and left the west block
empty. Regions for the west block and for each spine stage, by module, took
four tries:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
     - Cause
   * - regions made before the scan swap
     - ignored
     - the swap makes the flops again, and they left their groups
   * - regions after the swap, registers only
     - -2,390 ps, 9,404 cells in the port strip
     - the placer keeps cells that are in no group out of every region, and
       synthesis names only the registers by module
   * - logic joined to the nearest register's group (``flow/groups.tcl``)
     - -925 ps
     - the timing-driven placer's own buffers join no group and went to the
       strip
   * - placement without the timing-driven mode at the top, regions
       dropped after legalization
     - -245 ps at placement (ideal clocks), met after the tree
     -

Dropping the regions once the cells are legal lets later buffers go where
there is room; port buffers had gone to the strip while the west block was
a region.

The clock trunk
---------------

r09's tree was the tool's own: up to 14 levels, the partitions' clock pins
on the nearest register leaf, registers over all 457 to 505 ps at SS
(48 ps), and 1,424 hold buffers. ``flow/clock_trunk.tcl`` builds a trunk by
query, and the tree builder builds only below its taps. The tries:

.. list-table::
   :header-rows: 1

   * - Trunk
     - Finding
   * - a chain along the channel, one buffer under each band's pin
     - each 108 um segment took about 80 ps: band pins at 182 to 568 ps
       after the tree
   * - a balanced tree: feeder to the middle, two branches, a buffer for
       each pair of bands, a tap at each band
     - bands 4 and 5 60 ps early after routing: slew repair had split the
       west branch with two buffers. The trunk's nets now take a double
       rule and are left alone by repair; 16 to 18 ps remained, since the
       east branch drove one pair and the west two, and a half-strength
       east branch did not close it
   * - a buffer for each half of the row, by the clock pin of its middle
       band, driving three taps
     - band pins within 15 ps of each other, +10.3 ps
   * - the nets behind the clock gates listed with the taps
     - the gated registers 70 ps late (``u_lock``, 610 against 537 ps)
   * - the taps alone
     - balanced through the gates, but each gate drove its 32 to 45
       registers unbuffered: sign-off's clock slew failed at TT (137 ps
       against 60 at ``u_reg_port``)
   * - the gated nets first, then the taps
     - registers 505 to 540 ps, +12.5 ps, hold +32.1 ps (SS) and +11.4 ps
       (FF)

The tree builder meets each band's insertion (about 205 ps at SS) with a
chain of up to eight buffers at the root of each tap's tree, all within
3 um. Spreading them was weighed against skew; the first two rows are from
before the gated trees were built first, the others after:

.. list-table::
   :header-rows: 1

   * - Spreading
     - SS setup
     - Skew, all registers
     - Strap-pair cells with 1 / 2 / 3 / more buffers
   * - none
     - +0.8 ps
     - 32.4 ps
     - not counted; chains of 5 under one pair
   * - chains laid out, any buffer up to six cells along the row
     - -7.9 ps
     - 45.9 ps
     - 22 cells with two or more
   * - chains laid out one M9 pitch a buffer, the rest up to two cells
       along the row (kept)
     - +12.5 ps
     - 34.9 ps
     - 67 / 23 / 9 / 6 (up to 9)
   * - the same, up to three cells along and up
     - -5.3 ps
     - 61.5 ps
     - 91 / 24 / 10 / 1
   * - the same, up to two cells along and up
     - +8.0 ps
     - 42.0 ps
     - 74 / 24 / 11 / 4 (up to 7)

The kept setting leaves 38 of 105 strap-pair cells with more than one clock
buffer, at most nine in one cell at the foot of the west block, where the
MSE registers' clock gates and their trees sit. Moving them further cost
skew and setup; the IR maps of r11 show what they cost in drop.

Timing repair after the tree then hung the TAP's reset registers straight
on ``trst_n``, which sign-off's electrical check failed (a port meeting
logic with no buffer). Port nets other than the clocks' are now left alone
by repair.

.. list-table:: The top's clock before and after, at SS
   :header-rows: 1

   * - Figure
     - r09
     - a8be150
   * - levels from the pin to a register
     - up to 14
     - 6 in the trunk, up to 9 below a tap
   * - registers over all (partitions' by their views)
     - 457.0 to 505.0 ps, 48.0 ps
     - 505.1 to 539.9 ps, 34.9 ps
   * - the top's registers
     - 465.9 to 490.8 ps, 24.9 ps
     - 505.1 to 539.9 ps, 34.9 ps
   * - at FF, all registers
     - not recorded
     - 310.8 to 339.4 ps, 28.6 ps
   * - ``reg_clk``
     - 83.7 ps setup skew
     - 12.6 ps
   * - hold buffers at the top
     - 1,424
     - 1,016
   * - flow's slack after routing, setup / hold SS / hold FF
     - +18.3 / +24.5 / +5.2 ps
     - +12.5 / +32.1 / +11.4 ps
   * - sign-off's slack, setup / hold
     - +8.9 / +5.4 ps
     - +12.3 / +11.2 ps

Where the 1,016 hold buffers sit, by what each drives: 282 the D pins of
spine registers (from the bands' outputs), 203 further hold buffers in a
chain, 157 scan inputs in the MSE unit, 58 scan inputs of spine registers,
46 D pins of the register port (from the bridge, across ``reg_clk``), 22
scan inputs of the bridge, and 15 others. r09 had 507 in chains and about
140 on the LLR ports, which now need none.

The channel and the figures
---------------------------

The floorplan rounded the row origin up, to a 10.032 um channel. It now
rounds down to the grid (9.984 um, 364 tracks on M4 and M6); the port strip
takes a 23rd row, so the outline stays 694.656 x 123.660 um as frozen. The
floorplan check held the channel to at least 10 um; it now holds it to at
most 10 um with at least 360 tracks, and fails r09's 10.032 um. The bump
feed came out the same, and the west edge's pin order changed with the new
placement (``doc/pins/pins_west.csv``). Global routing of the top now ends
with no overflow.

SLVT share and utilization now come from the final routed layouts
(``build/<level>/vt_mix_final.rpt``, the layout report):

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT, cells
     - Utilization
   * - ``eq_band``
     - 18.1% of 38,053
     - 66.1% (cells and SRAMs over the core)
   * - ``tabla_eq``
     - 7.8% of 10,144
     - 81.3% with the partitions; the top's own cells 1,452 um2

Mutants
-------

Of the nine survivors in r09's draws (four at the top, one in the
partition's draw of all and four in its control draw), the bench's
new ``windows`` test, chained after ``quadrant`` in one run since the bench
holds twelve runs at most, kills the partition's 103 and 106::

  band 0 MSE after a live window that closed with a loss message: read 0, expected 29b6
  band 0 MSE after a step command cut its first live window: read 80000, expected 0

(each on the RTL with the change made by hand). The other seven change
nothing at a port or defined register; ``doc/plan.rst`` (Mutants that no
port shows) gives the argument and the sequences tried. The RTL is
unchanged.
