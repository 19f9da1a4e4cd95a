Integration notes
=================

Tabla-EQ is handed over as one hard block, ``tabla_eq``, with the six
``eq_band`` partitions already placed inside it. This note covers what chip
integration needs to place, connect and time it. Ports and registers are in
``interface.rst``.

Views
-----

``make handoff`` builds every hand-off view from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``tabla_eq.gds`` (the partition's GDS merged in)
   * - abstract
     - ``tabla_eq.lef``
   * - timing
     - ``tabla_eq_SS.lib``, ``tabla_eq_FF.lib``, ``tabla_eq_TT.lib``
   * - netlist
     - ``tabla_eq.v`` and ``eq_band.v``
   * - parasitics
     - ``tabla_eq.spef`` and ``eq_band.spef`` (each copy of the band reads
       the same file under its instance path)
   * - constraints
     - ``tabla_eq.func.sdc``, ``tabla_eq.shift.sdc``, ``tabla_eq.mbist.sdc``
       and the shared ``tabla_eq.common.sdc`` that they source

The timing views are written in one session per corner, from constraints
without a driving cell, so the fast view keeps the fast clock-to-output.

Placement and pins
------------------

The block is a strip of about 6:1. Its west edge carries the clocks, the
resets, the register port, the TAP and the scan pins. Each band's sample
pins sit on the north edge over that band, facing the band-split front end,
and its LLR pins on the south edge under it, facing the FEC decoder. The pin
orders for both neighbours are written from the routed layout by
``scripts/pin_order.tcl`` into ``build/handoff/``, and the current ones are
kept in ``doc/pins/``: ``pins_north.csv`` for the band-split front end and
``pins_south.csv`` for the FEC decoder, each pin with its centre and layer,
west to east, and ``pins_west.csv`` for the clock, reset, register, TAP and
scan pins, south to north. Sign-off's ``rebuilt`` check holds the kept copies to the
layout.

Signals use M1 to M7. M8 and M9 carry power only.

Power
-----

Supply comes from bumps on a 50 um pitch over the whole outline, VDD and VSS
alternating, landing on M9: 14 columns from x = 22.328 um and 3 rows at
y = 11.83, 61.83 and 111.83 um on the 694.656 x 123.660 um outline, VDD at
the south-west bump, with 16 um pads. The block's own grid is M9 vertical and M8
horizontal straps. The static drop bound is 3% of 0.7 V at 1.25 times the
virus power. Static drop is linear in current, so that is 2.4% at the virus
power itself, which we share as 0.7% inside each partition (from its M6
pins) and 1.7% from the bumps to the partition pins and in the top's logic,
both at the virus power. The partitions' supply pins are M6 rows cut into
5.4 um pieces, one for each of the partition's M5 straps.

Clocks and resets
-----------------

``clk`` (1.35 GHz), ``reg_clk`` (250 MHz) and ``tck`` (100 MHz) are
asynchronous to each other. ``clk`` enters on the west edge and runs along
the channel on a balanced trunk with a tap at each band, which clocks the
partitions' registers and the top's within about 35 ps of each other at SS
(insertion about 520 ps at SS and 325 ps at FF). The sample and LLR budgets
(300 ps in, 330 ps out) are counted from the mean arrival of ``clk`` at the
top's registers, which the trunk keeps with the partitions' boundary
registers. ``rst_n`` and ``reg_rst_n``
may be asserted at any time but must be held for at least two cycles of
their own running clock. ``trst_n`` works with ``tck`` stopped.

Test
----

Scan shift runs ``clk`` and ``reg_clk`` at 100 MHz with ``scan_en`` and
``test_mode`` high. There are nine chains: 0 to 7 on ``clk`` (about 4,800
flops each) and 8 on ``reg_clk`` (88 flops). Scan flops in ASAP7 have only
an inverted output, so each flop inverts the chain data. Memory BIST is
started and read through the TAP (instruction 1000) or the register port.
