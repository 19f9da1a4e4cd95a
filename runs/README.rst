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

   * - r05
     - 3d31ea9
     - tabla_eq
     - power and IR
     - +19.4
     - 0
     - +6.6 (FF)
     - 1 / 0 / 3
     - 0
     - 1,473 (own)
   * - r06
     - a55c48d
     - tabla_eq
     - DRC
     - +7.9
     - 0
     - +9.0
     - 0
     - 0
     - 1,473 (own)
   * - r07
     - 935836c
     - eq_band
     - whole sign-off
     - +23.8
     - 0
     - +10.0
     - 0
     - 0
     - 5,897

   * - r08
     - 7b9f051
     - tabla_eq
     - DRC and IR
     - +18.3
     - 0
     - +5.2 (FF)
     - 1 / 0 / 1
     - 0
     - 1,486 (own)
   * - r09
     - da7c8af
     - eq_band
     - whole sign-off
     - +23.8
     - 0
     - +10.0
     - 0
     - 0
     - 5,897
   * - r09
     - da7c8af
     - tabla_eq
     - whole sign-off
     - +8.9
     - 0
     - +5.4
     - 1 / 0 / 1
     - 0
     - 1,486 (own)
   * - r10
     - 0d832dd to a8be150
     - both
     - pin pieces, clock trunk, channel (attempts)
     - see record
     -
     -
     -
     -
     - see record
   * - r11
     - a8be150
     - eq_band
     - make signoff, empty build
     - +23.8
     - 0
     - +10.0
     - 0
     - 0
     - 5,897
   * - r11
     - a8be150
     - tabla_eq
     - make signoff, empty build
     - +12.3
     - 0
     - +11.2
     - 0
     - 0
     - 1,452 (own)
   * - r12
     - 2c3540d
     - eq_band
     - release: make signoff, empty build
     - +23.8
     - 0
     - +10.0
     - 0
     - 0
     - 5,897
   * - r12
     - 2c3540d
     - tabla_eq
     - release: make signoff, empty build
     - +12.3
     - 0
     - +11.2
     - 0
     - 0
     - 1,452

   * - r13
     - 083e58a
     - eq_band
     - bench and model on release 1.0's RTL: the carrier pull-in miss
     - see record
     -
     -
     -
     -
     -
   * - r14
     - ce0b403
     - eq_band
     - release 1.1: make signoff, empty build
     - +29.1
     - 0
     - +9.2
     - 0
     - 0
     - 5,991
   * - r14
     - ce0b403
     - tabla_eq
     - release 1.1: make signoff, empty build
     - +36.3
     - 0
     - +11.7
     - 4 edges, 1 track each
     - 0
     - 1,467
   * - r15
     - 3b5dbe5
     - eq_band
     - spare groups: routed, whole sign-off with --record
     - +28.3
     - 0
     - +8.6
     - 0
     - 0
     - 6,073
   * - r15
     - 3b5dbe5
     - tabla_eq
     - spare groups: routed, whole sign-off with --record
     - +32.2
     - 0
     - +10.6
     - 0
     - 0
     - 1,461
   * - r16
     - 2a083e5
     - eq_band
     - release 1.2: make signoff, empty build
     - +28.3
     - 0
     - +8.6
     - 0
     - 0
     - 6,073
   * - r16
     - 2a083e5
     - tabla_eq
     - release 1.2: make signoff, empty build
     - +32.2
     - 0
     - +10.6
     - 0
     - 0
     - 1,461
   * - r17
     - 2a083e5
     - both
     - rebuild from an empty build folder, held to r16 by hash
     - +34.9 (top, flow)
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 1,461
   * - r18
     - 115a7e1
     - tabla_eq
     - bench: T3 cases on 1.2's and 1.3's lock unit
     - n/a
     -
     -
     -
     -
     -
   * - r19
     - 115a7e1
     - tabla_eq (ECO)
     - metal ECO routed in M2 and M3, every other wire held
     - +34.9 (flow)
     - 0
     - +11.1 (FF)
     - n/a
     - 0
     - 1,461
   * - r20
     - 0c964bd
     - tabla_eq (ECO)
     - whole sign-off with ``--record``
     - +32.2
     - 0
     - +10.6
     - n/a
     - 0
     - 1,461
   * - r21
     - 115a7e1
     - both (top through the ECO)
     - release 1.3: make signoff, empty build
     - +28.3 / +32.2
     - 0
     - +8.6 / +10.6
     - 0 / n/a
     - 0
     - 6,073 / 1,461
   * - r22
     - a9b080c to 8dc0fb6
     - both, one build a fix
     - routed, sign-off power of each fix
     - see record
     -
     -
     -
     -
     - see record
   * - r23
     - f5af05f (record 67a49c4)
     - both
     - whole sign-off, record
     - +20.5 / +42.2
     - 0
     - +10.5 / +10.3
     - 0 / n/a
     - 0
     - 6,094 / 1,448
   * - r24
     - 67a49c4
     - both
     - release 2.0: make signoff, empty build
     - +20.5 / +42.2
     - 0
     - +10.5 / +10.3
     - 0 / n/a
     - 0
     - 6,094 / 1,448
   * - r25
     - d32ace0
     - both
     - release 2.1's mends: whole runs with ``--record``
     - +29.4 / +30.8
     - 0
     - +9.6 / +5.2
     - 0 / n/a
     - 0
     - 6,173 / 1,475
   * - r26
     - ce4eca4
     - both
     - release 2.1: make signoff, empty build
     - +29.4 / +30.8
     - 0
     - +9.6 / +5.2
     - 0 / n/a
     - 0
     - 6,173 / 1,475
   * - r27
     - 61df5c3
     - both
     - release 2.2's mend: whole runs with ``--record``
     - +29.4 / +27.2
     - 0
     - +9.6 / +10.6
     - 0 / n/a
     - 0
     - 6,173 / 1,464
   * - r28
     - 5ea402e
     - both
     - release 2.2: make signoff, empty build
     - +29.4 / +27.2
     - 0
     - +9.6 / +10.6
     - 0 / n/a
     - 0
     - 6,173 / 1,464

Records: ``r01_sizing.rst``, ``r02_first_placement.rst``,
``r03_routing.rst``, ``r04_band_signoff.rst``, ``r05_bump_feed.rst``,
``r06_top_drc.rst``, ``r07_band_whole_signoff.rst``, ``r08_top_grid.rst``,
``r09_whole_signoff.rst``, ``r10_closure.rst``, ``r11_signoff.rst``, ``r12_release.rst``,
``r13_pull_in_miss.rst``, ``r14_release.rst``, ``r15_spares.rst``, ``r16_release.rst``,
``r17_base.rst``, ``r18_t3_cases.rst``, ``r19_eco.rst``, ``r20_record.rst``, ``r21_release.rst``,
``r22_breakdown.rst``, ``r23_record.rst``, ``r24_release.rst``, ``r25_mends.rst``, ``r26_release.rst``,
``r27_once.rst``, ``r28_release.rst``.
