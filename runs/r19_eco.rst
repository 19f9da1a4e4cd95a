r19: the second-window ECO on release 1.2's routed top
=======================================================

The ECO (``eco/second_window.tcl``) takes the rebuilt 1.2 top of r17,
connects 50 spare cells of the six west-block groups as the lock unit's
``over`` registers and their gates, stitches the six flops into scan
chains, and routes the changed nets. The figures below are from the flow at
the commit of this record and sign-off runs on its layout with
``signoff/tabla_eq_eco.toml``, before the record and release runs.

Connections
-----------

The script found the unlock input of each band as the one pin of
``locked[b]``'s next-state cone that ``sum_above`` reaches (``net1808``, the
buffered inverse, fans out to exactly one gate in each band's cone and to a
scan input). It then gave each band the group with the least total
distance, and put each new flop between two registers on its own clock
leaf::

  band 0: spare_bist_0, 9.0 um from the band's sources
  band 1: spare_tap_0, 8.9 um from the band's sources
  band 2: spare_lock_0, 16.0 um from the band's sources
  band 3: spare_reg_port_0, 42.8 um from the band's sources
  band 4: spare_lock_1, 10.3 um from the band's sources
  band 5: spare_sequencer_0, 7.0 um from the band's sources
  scan: spare_bist_0_flop0 into chain 0 between u_bist.second$_DFFE_PP_ and u_bist.busy$_DFFE_PP_ on clknet_leaf_8_clk_tap_01080 (2.3 um)
  scan: spare_reg_port_0_flop0 into chain 5 between u_bridge.core_rdata\[3\]$_DFFE_PP_ and u_bridge.core_rdata\[9\]$_DFFE_PP_ on clknet_leaf_14_clk_tap_01080 (21.1 um)
  ECO connected: 168 pin changes, 50 new nets, 36 base nets gain pins, 13 lose pins

Before routing, the connected netlist was proved equal to the patched RTL
(the routed-netlist equivalence in the patched copy, with each used spare
flop named after its register: EQUIVALENT), and sign-off's ``equiv`` and
``rtl`` passed on it.

Routing: three ways
-------------------

1. Every changed net's wiring destroyed and the nets routed again by the
   flow's router. Sign-off's ``frozen`` check on that layout::

     fail layer/V3: 20 changes ... fail layer/M4: 20 changes
     fail layer/V4: 4 changes ... fail layer/M7: 1 changes
     figures: cells_added=1 ... nets_rerouted=42

   The changed nets of the base reached M7, so their old wires went from
   every layer. ``cells_added=1`` was the tie-high used as the inverter's
   constant: unused, it had no connection at all in the base, and the check
   counts such a cell as added. The inverter became a NOR with both inputs
   on one net.

2. Every other net held as special wiring in a scratch session from the
   DEF, each changed base net holding its own wire as fixed wiring of the
   same net, with its pins kept. The router stopped at once::

     [ERROR DRT-0073] No access point for _08583_/C (AO331x1_ASAP7_75t_R). 9 pins have none

   A pin of a regular net under fixed wiring, even its own, has no access
   point for the router.

3. Each changed base net held like every other net, and a net of the
   session that joins its new pins to a pin placed on its own M2 or M3
   wire, with the wire held with a gap there (``eco/route_changed.tcl``).
   The vias onto lost pins and what led only to them are cut first
   (``eco/splice_def.py cut``). Two traps on the way: ``set_routing_layers``
   alone did not bind the detailed router, whose branches reached M4 and M5
   until ``detailed_route`` got the layer range too; and a branch started
   0.2 um from its spare flop broke the line-end rule against the flop's
   new data net in sign-off's routing check. Base nets wired in M1 to M3
   alone (22 of 42) are therefore routed again whole, and only the 17 that
   reach higher take a branch, which starts at least a micron from its new
   pins' cells. Pruning keeps every shape above M3 and whatever meets it,
   and keeps a patch as long as something is left at its point: an earlier
   rule cut M5 patches and left pieces under the minimum area.

The last way routed with no marker on a routed net::

  nets routed: 89, of them branches: 17
  markers on routed nets: 0
  609 wiring elements cut on 42 nets, 22 of them to be routed again whole
  spliced 50 new nets, 22 base nets routed again and branches of 17 base nets

Sign-off's ``frozen`` check against the rebuilt 1.2 top::

  PASS  frozen       21 of 21 items passed
  pass base_layers: 0 changes
  pass clock_tree: 0 changes
  pass layer/V3 ... pass layer/Pad: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=92

Timing and clocks
-----------------

The flow's own timing of the ECO'd top equals the base's, since no path
through the fix is near the worst::

  SS  setup WNS    34.9 ps   hold WNS    33.5 ps
  FF  setup WNS   196.5 ps   hold WNS    11.1 ps

The paths through the new registers (``over_paths_SS.rpt``) keep 398.6 ps
of setup slack from ``spare_reg_port_0_flop0`` to ``locked[3]``, 42 um away,
and 52.8 ps of hold at SS on the new scan link out of
``spare_bist_0_flop0``. Every register's clock arrival against the base
(``make eco-clock-arrivals``)::

  SS: 39478 registers compared, 0 only in the first list, 0 only in the second
  SS: largest change +0.296 ps at u_lock.g_mse[3].value[0]$_DFF_P_/CLK (clk)
  FF: largest change +0.162 ps at u_lock.g_mse[3].value[0]$_DFF_P_/CLK (clk)
  clock arrivals: unchanged

The largest change is at the MSE register of band 3, whose clock gate's
enable net now also drives the new register's selection: the tree's wires
are the base's, and the fraction of a picosecond is the coupling of the new
M2 and M3 wires beside them in the extraction.

Checks
------

::

  eco-scan: 9 chains flushed in 17 s
  eco-scan-fault: spare_bist_0_flop0 bypassed, the flush fails on chain 0 alone, 17 s
    ERROR: tests/scan/scan_flush.sv:145: scan flush: chain 0, 64 mismatches in 131 bits
  eco-xprop: tck stopped at 0, no control unknown after reset, 6 s
  eco-xprop: tck stopped at 1, no control unknown after reset, 6 s
  equiv-final-tabla_eq: equivalent (in the patched copy, spare flops under their registers' names)

The floorplan check on the ECO'd top passes with the fix's 50 spares read
from its list. Without the list the same layout fails, as it must::

  FAIL scan enable tree             1886 of 1880 SE pins through 106 buffers, 1 loads on the pin net
  FAIL spare inputs tied            106 inputs off their group's tie spare_sequencer_0_flop0/D ...
  FAIL spare outputs open           50 used spare_sequencer_0_flop0/QN spare_sequencer_0_nand0/Y ...
