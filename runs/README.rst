Runs
====

Each row is a run of the flow that decided something. The record beside it
gives the failing paths or report lines, the diagnosis and the fix. Slacks are
at SS in ps. Placement rows use ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - 6270338
     - eq_band
     - synthesis (3, 5 and 7 taps)
     - see record
     -
     -
     -
     -
     - 4,344 to 6,518
   * - r02
     - adc48a9
     - eq_band
     - detailed placement
     - +7.7
     - 0
     - +5.4
     - not routed
     -
     - 5,675
   * - r02
     - adc48a9
     - tabla_eq
     - detailed placement
     - +77.0
     - 0
     - +6.0
     - not routed
     -
     - see record

   * - r03
     - cb68a36
     - eq_band
     - GDS
     - +25.8
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 5,896
   * - r03
     - cb68a36
     - tabla_eq
     - GDS
     - 0.0
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 1,502 (own)
   * - r04
     - 965ba48
     - eq_band
     - sign-off
     - +31.0
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 5,896

Records: ``r01_sizing.rst``, ``r02_first_placement.rst``,
``r03_routing.rst``, ``r04_band_signoff.rst``.
