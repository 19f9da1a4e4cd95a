r02: first placement of both levels
===================================

Both levels were placed at full size at 740.7 ps from commit adc48a9 (seven
taps), with scan flops swapped in, the SRAM derate and 22 ps of uncertainty in
the constraints.

The partition's core came out at 105.4 x 105.3 um from 63% utilization:
(5,135.7 um2 of cells + 443.8 um2 for the scan flops + 1,404.5 um2 of SRAM) /
0.63 = 11,086 um2. The top is 697.2 x 117.7 um, a strip of 5.92 to 1, with a
47.1 um west block and a 10.0 um channel (365 tracks on M4 and M6).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS
     - TNS
     - Hold WNS
     - SLVT share
   * - eq_band
     - +7.7
     - 0
     - +5.4
     - 19.3%
   * - tabla_eq
     - +77.0
     - 0
     - +6.0
     - 2.4%

The worst partition paths run from the tap registers into the FIR's first
stage and through the error product::

     7.7  u_equalizer.u_tap_update -> u_equalizer.u_fir   (tap gate to stage1_q)
     8.3  u_equalizer.u_error      -> u_equalizer.u_error (zg_high_i to e_i)

At the top the worst path is the westbound spine into the lock compare
(+77 ps), which has room for the channel's wire after routing. Early sign-off
passed sdc, constrained, exceptions and the tap rule at both levels, and the
floorplan check passed every item. Not yet checked: clock tree, routing and
anything that needs parasitics.
