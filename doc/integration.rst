Integration notes
=================

Tabla-EQ is handed over as one hard block, ``tabla_eq``, with the six
``eq_band`` partitions already placed inside it. This note covers what chip
integration needs to place, connect, feed, time and test it. Ports and
registers are in ``interface.rst``; the design itself is in ``plan.rst``.
Figures come from release 2.0's run r24 (``runs/r24_release.rst``, commit
67a49c4) unless they name another. ``releases.rst`` lists what changed
from release to release and which views to take again.

Views and corners
-----------------

``make handoff`` builds every hand-off view from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``tabla_eq.gds`` (the partition's GDS merged in)
   * - abstract
     - ``tabla_eq.lef``: pins, and an obstruction over the whole outline on
       M1 to M9, so nothing of the chip routes over the block
   * - timing
     - ``tabla_eq_SS.lib`` (0.63 V, 100 C), ``tabla_eq_TT.lib`` (0.70 V,
       25 C), ``tabla_eq_FF.lib`` (0.77 V, 0 C)
   * - netlist
     - ``tabla_eq.v`` and ``eq_band.v``
   * - parasitics
     - ``tabla_eq.spef`` and ``eq_band.spef`` (each copy of the band reads
       the same file under its instance path), extracted with the kit's one
       set of RC rules, which serves every corner
   * - constraints
     - ``tabla_eq.func.sdc``, ``tabla_eq.shift.sdc``, ``tabla_eq.mbist.sdc``
       and the shared ``tabla_eq.common.sdc`` that they source
   * - pin orders
     - ``pins_north.csv``, ``pins_south.csv``, ``pins_west.csv``
   * - spare cells
     - ``eq_band_spares.csv`` and ``tabla_eq_spares.csv``

The timing views are written in one session per corner, from constraints
without a driving cell, so the fast view keeps the fast clock-to-output.
They time the block as a whole, its partitions included. Setup is signed
at SS and FF and hold at FF and SS, with 5% OCV on cells and nets and 10%
on the SRAM, whose only model is typical. A flat run over the hierarchy
(``make flat-timing``), with each partition's own netlist and parasitics,
finds no negative slack either.

Placement and pins
------------------

The block is a strip of 694.656 x 123.660 um, about 6:1. Its west edge
carries the clocks, the resets, the register port, the TAP and the scan
pins. Each band's sample pins sit on the north edge over that band, facing
the band-split front end, and its LLR pins on the south edge under it,
facing the FEC decoder. The pin orders for both neighbours are written from
the routed layout by ``scripts/pin_order.tcl`` into ``build/handoff/``, and
the current ones are kept in ``doc/pins/``: ``pins_north.csv`` for the
band-split front end and ``pins_south.csv`` for the FEC decoder, each pin
with its centre and layer, west to east, and ``pins_west.csv`` for the
clock, reset, register, TAP and scan pins, south to north. Sign-off's
``rebuilt`` check holds the kept copies to the layout.

Signals use M1 to M7. M8 and M9 carry power only. The sample and LLR
budgets assume the neighbours abut: 300 ps of input delay on ``smp_*`` and
330 ps of output delay on ``llr_*``, each with a 5 fF load, counted from the
mean arrival of ``clk`` at the block's registers (about 564 ps after the
``clk`` pin at SS, 356 ps at FF). The register port takes 2.0 ns each way in
``reg_clk``.

Power
-----

Bump feed
~~~~~~~~~

Supply comes from bumps on a 50 um pitch over the whole outline, VDD and
VSS alternating, landing on the block's M9 supply pins: 14 columns from
x = 22.328 um and 3 rows at y = 11.83, 61.83 and 111.83 um, VDD at the
south-west bump, 21 bumps on each rail, with 16 um pads. The block's M9
straps repeat every 5.4 um for each net, 1.7 um wide, so a 16 um pad covers
at least two whole straps of its own net wherever the array falls; the drop
figures below hold for these positions, and an array registered elsewhere
on the same pitch needs the sign-off IR run again with its positions
(``signoff/tabla_eq.bumps.toml``, written by ``scripts/bumps.tcl``).

What the chip's grid must give
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- 0.7 V at every bump pad of the block at the typical corner: sign-off
  takes each bump as an ideal supply, so the drop in the package, the bumps
  and the chip's grid above them is not in the block's budget.
- The block's current: 245.77 mW at the virus workload, 351 mA on
  each rail (439 mA at 1.25 times the virus power); 182.05 mW
  and 260 mA in sustained traffic. The six partitions take 99%
  of it. Release 1.3 drew 290.9 and 239.4 mW, so a grid sized for it has
  room.
- Nothing over the block: the abstract obstructs M1 to M9.

Shares of the drop
~~~~~~~~~~~~~~~~~~

The requirement bounds static drop at 3% of 0.7 V per rail at 1.25 times
the virus power. Static drop is linear in current, so that is 2.4% at the
virus power itself, which sign-off measures, and it is shared at the virus
power as 0.7% inside each partition (from its M6 pins) and 1.7% from the
bumps to the partition pins and in the top's logic. At virus power the
partition reads 0.469% VDD, 0.489% VSS and the top 0.569% VDD, 0.654% VSS, so partition and top
together read 1.143%, or 1.429% (0.489% + 0.654%, scaled by 1.25) at 1.25 times the virus power,
against 3%. The partitions' supply pins are M6 rows cut
into 5.4 um pieces, one for each of the partition's M5 straps. The top's
worst spots are clock buffers in the channel and sample-port buffers in the
port strip (``plan.rst``, Power grid and IR drop).

The SRAMs count at 4 mW times their access rate, an estimate, and their
model is typical only. Since release 2.0 an SRAM's clock runs only in
cycles with an access, so sign-off charges each 1.15 mW at the virus
(rate 0.216) and 0.354 mW in sustained traffic, and every power
and drop figure rests on that estimate for about 2.3 mW of each
partition's 40.42 mW.

Clocks and resets
-----------------

``clk`` (1.35 GHz), ``reg_clk`` (250 MHz) and ``tck`` (100 MHz) are
asynchronous to each other. ``clk`` enters on the west edge and runs along
the channel on a balanced trunk with a tap at each band, which clocks the
partitions' registers and the top's within 43 ps of each other at SS
(insertion 508 to 551 ps at SS, 313 to 344 ps at FF). Setup uncertainty is
22 ps and hold uncertainty 8 ps on every clock; the jitter of the chip's
clocks at the block's pins must fit within them. ``reg_clk`` and ``tck`` have small trees of
their own in the west block.

``rst_n`` (core) and ``reg_rst_n`` (register port) are asserted
asynchronously and released through two stages of their own clock; hold
each low for at least two cycles of its running clock. The core's logic
leaves reset at least 16 cycles after the partitions', once the spine has
drained, and the register port waits for it. ``trst_n`` resets the TAP at
once, also with ``tck`` stopped; release it with ``tck`` stopped or ``tms``
high.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Clocks
   * - ``func``
     - ``scan_en`` and ``test_mode`` low
     - ``clk`` 1.35 GHz, ``reg_clk`` 250 MHz, ``tck`` 100 MHz
   * - ``shift``
     - ``scan_en`` and ``test_mode`` high
     - ``clk`` and ``reg_clk`` at 100 MHz
   * - ``mbist``
     - as ``func``; the BIST controller drives every SRAM
     - as ``func``

There are nine scan chains, from ``scan_in[i]`` to ``scan_out[i]``: 0 to 7
on ``clk`` (about 4,800 flops each, through chain i of each band from west
to east, with a lockup latch at each band boundary and on the way back),
and 8 on ``reg_clk`` (88 flops). Scan flops in ASAP7 have only an inverted
output, so each flop inverts the chain data. The reset synchronizers' own
stages and the TAP's registers, which need an asynchronous reset, are the
only flops outside the chains. Every clock gate is an ICG cell whose test
enable is driven by ``test_mode`` or ``scan_en``.

Spare cells
-----------

Since release 1.2 both levels carry groups of spare cells, so that a fix
found after the base layers are made can be made in metal alone: 41 groups
in each partition and 18 in the top's own area, each with two scan flops,
two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, two inverters, a BUFx4 and
a tie-high, all LVT, and a tie-low that holds the group's inputs
(``plan.rst``, Spare cells). ``make handoff`` lists every spare cell of each
level, one row a cell:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``instance``
     - ``spare_REGION_N_KIND`` (for example ``spare_carrier_2_flop0``); in
       the partition the path is ``u_bandB/`` and this name
   * - ``cell``
     - the library cell
   * - ``region``, ``group``
     - the unit or grid area that the group serves, and the group
   * - ``status``, ``x_um``, ``y_um``, ``orientation``
     - ``FIXED``, and the lower-left corner in the level's own coordinates
       (add the partition's place for a band's spares)

Every input of an unused spare is on its group's tie net
(``spare_REGION_N_tie``) and every output is open. Spare flops are clocked by ``clk`` from their
nearest ungated leaf, hold zero, and are in no scan chain. Spare cells are
not function logic: equivalence, the bench and the timing views are those of
the design, and the spares' leakage is in the power figures. A metal-only
fix keeps every cell where it is, and a later release holds it to the base
layers with sign-off's ``frozen`` check.

Release 2.2: one mend, the top built again
------------------------------------------

Release 2.2 mends the register bridge's handshake across a core reset in
the top's RTL and builds the top again on the same floorplan. The
partition is not changed. For the chip this means:

- ``tabla_eq.gds``, ``tabla_eq.v``, ``tabla_eq.spef``, the three timing
  views and ``tabla_eq_spares.csv`` are new. The partition's netlist,
  parasitics and spare lists, ``tabla_eq.lef``, the three pin orders, the
  four SDC files and ``tabla_eq_spare_groups.csv`` are the same files as
  in 2.1.
- A core reset neither repeats nor loses a register access or a TAP BIST
  start (``interface.rst``, Collisions and TAP). A write that the master
  saw acknowledged before the core left the drain was done before the
  reset, which undoes it, so software writes its configuration again after
  a core reset, as for any other reset. Release 2.1 could do such a write a
  second time after the drain.
- All three resets are asserted together at power-up.

Release 2.1: three mends, both levels built again
-------------------------------------------------

Release 2.1 mends three faults of 2.0 in the RTL and builds both levels
again on the same floorplans. For the chip this means:

- Every GDS, netlist, parasitics file, timing view and spare list is new.
  ``tabla_eq.lef``, the three pin orders and the four SDC files are the
  same files as in 1.3 and 2.0 (``make handoff-since-1.3``).
- 64-QAM bands now lock from every carrier phase up to the stated 30
  degrees; LLRs, costs and window sums differ from 2.0's wherever a band
  adapts blind on real input.
- A register read acknowledged just before a core reset returns its value.
- The TAP's BIST register never reads a torn status; done and fail count
  only when busy reads 0 (``interface.rst``, TAP).

Release 2.0: both levels built again
-------------------------------------

Release 2.0 is a full-layer respin. Release 1.3's unlock rule, made in
metal there, is ordinary logic of the top, and clock gates cut the block's
power (``plan.rst``, Clock gating). Every port shows the same value in every
cycle as in release 1.3. Every mask of both levels changes. For the chip
this means:

- Every GDS, netlist, parasitics file and timing view is new, and so are
  both spare lists: the top's 18 groups are all unused again, and the
  partition has a 42nd group between its SRAMs. ``tabla_eq.lef``, the
  three pin orders and the four SDC files are the same files as in 1.3
  (``make handoff-since-1.3`` compares every file by hash with r21's).
- Scan chains are those of release 1.2 in number and stitching rule; their
  lengths follow the new netlist and the test program takes them from each
  level's chain description (``build/LEVEL/scan_chains.rpt``). Every clock
  gate is open in shift through ``test_mode | scan_en``.
- The block's power falls to 182.05 mW in sustained traffic and
  245.77 mW at the virus (What the chip's grid must give, above).

Release 1.3 changed the top in metal alone, with 50 spare cells, and
``releases.rst`` keeps what it changed.

BIST and TAP
------------

Memory BIST runs March C- on all twelve SRAMs at the core clock, broadcast
along the spine, and reports done only after the last band's fail flags
have come back. It is started and read through the TAP or the register
port:

- TAP: IEEE 1149.1, 4-bit instruction register. ``IDCODE`` (0001, selected
  after reset) reads 0x07AB10AF; ``BIST`` (1000) selects a 14-bit register
  that captures {fail[11:0], done, busy}, and an update with bit 0 high
  starts BIST; every other code is ``BYPASS``.
- Register port: ``BIST_CTRL`` and ``BIST_FAIL`` in the top's register map
  (``interface.rst``, Register map).

Known limits
------------

- DRC: the kit's deck ran on a sample of windows (36 of 121 in the
  partition, 182 of 910 at the top), and 14 rules that stock blocks also
  break are not judged. ASAP7 has no LVS deck: the metal and vias of the
  GDS were traced to the cells' pins, and no device was extracted. The kit
  has no antenna rules.
- The SRAM's power is an estimate (4 mW each) and its timing model is
  typical only (10% OCV instead).
- Static drop only: no dynamic drop or electromigration run was made.
- Several clock buffers share one M9 strap pair at the foot of the west
  block (up to nine); the top's worst drops are at clock buffers (0.679%
  against 1.7%).
- The carrier loop pulls in from a phase step of up to +-30 degrees after
  lock at both orders, and holds a carrier offset of +-0.001 turn per
  symbol (+-1.35 MHz), with no quarter-turn slip; release 1.0 held 12
  degrees at 64-QAM and 19 at 16-QAM. Steps of 40 degrees slip a quarter
  turn in a few sequences at either order, and such a slip leaves the band
  locked with a good MSE, so the quadrant must be checked again by the FEC
  decoder's frame synchronization after a large phase event
  (``plan.rst``, Phase detector and pull-in).
- Acquisition is stated from a carrier phase of up to +-30 degrees at both
  orders, and every such acquisition locks within 16,384 symbols of the
  first captured symbol. The bench captures 64-QAM at 0 and +-30 degrees and
  six bands at 20 to 30 degrees of either sign. In the model every
  acquisition from 0 to 85 degrees locked at both orders (8 seeds for each 5
  degrees), but only +-30 degrees is stated.
- Since release 1.3 a 64-QAM step of 10 to 12 degrees no longer unlocks a
  band at the bench's thresholds (0x4000, 0x8000). At the reset thresholds
  a step in the last 80 or so symbols of a window still can (4 of 3,072
  model cases), and a real loss of lock is seen one window later than in
  1.2 (``plan.rst``, MSE and lock).
- The scan flush runs in zero delay; the lockup latches' polarity is
  covered by shift-mode hold timing.
- Six mutants of the RTL survive that change nothing at a port or a
  defined register (``plan.rst``, Mutants that no port shows).
