# written by scripts/since_release.py --write-before from run r21
level,workload,unit,kind,mW
tabla_eq,virus,sequencer,clock tree,0.000000
tabla_eq,virus,sequencer,clock gates,0.000000
tabla_eq,virus,sequencer,registers,0.092070
tabla_eq,virus,sequencer,combinational,0.000189
tabla_eq,virus,sequencer,partitions,0.000000
tabla_eq,virus,sequencer,leakage,0.000255
tabla_eq,virus,lock unit,clock tree,0.032493
tabla_eq,virus,lock unit,clock gates,0.003715
tabla_eq,virus,lock unit,registers,0.095772
tabla_eq,virus,lock unit,combinational,0.001881
tabla_eq,virus,lock unit,partitions,0.000000
tabla_eq,virus,lock unit,leakage,0.003069
tabla_eq,virus,BIST,clock tree,0.000000
tabla_eq,virus,BIST,clock gates,0.000000
tabla_eq,virus,BIST,registers,0.085234
tabla_eq,virus,BIST,combinational,0.000000
tabla_eq,virus,BIST,partitions,0.000000
tabla_eq,virus,BIST,leakage,0.000408
tabla_eq,virus,register port and bridge,clock tree,0.004425
tabla_eq,virus,register port and bridge,clock gates,0.000692
tabla_eq,virus,register port and bridge,registers,0.161911
tabla_eq,virus,register port and bridge,combinational,0.008322
tabla_eq,virus,register port and bridge,partitions,0.000000
tabla_eq,virus,register port and bridge,leakage,0.002843
tabla_eq,virus,TAP,clock tree,0.005672
tabla_eq,virus,TAP,clock gates,0.000000
tabla_eq,virus,TAP,registers,0.009637
tabla_eq,virus,TAP,combinational,0.000000
tabla_eq,virus,TAP,partitions,0.000000
tabla_eq,virus,TAP,leakage,0.000319
tabla_eq,virus,spine arbiter,clock tree,0.000000
tabla_eq,virus,spine arbiter,clock gates,0.000000
tabla_eq,virus,spine arbiter,registers,0.077876
tabla_eq,virus,spine arbiter,combinational,0.001437
tabla_eq,virus,spine arbiter,partitions,0.000000
tabla_eq,virus,spine arbiter,leakage,0.000454
tabla_eq,virus,spine stages,clock tree,0.673018
tabla_eq,virus,spine stages,clock gates,0.000000
tabla_eq,virus,spine stages,registers,1.973928
tabla_eq,virus,spine stages,combinational,0.024477
tabla_eq,virus,spine stages,partitions,0.000000
tabla_eq,virus,spine stages,leakage,0.009308
tabla_eq,virus,resets,clock tree,0.000000
tabla_eq,virus,resets,clock gates,0.000000
tabla_eq,virus,resets,registers,0.014580
tabla_eq,virus,resets,combinational,0.000000
tabla_eq,virus,resets,partitions,0.000000
tabla_eq,virus,resets,leakage,0.000062
tabla_eq,virus,scan lockup latches,clock tree,0.078675
tabla_eq,virus,scan lockup latches,clock gates,0.000000
tabla_eq,virus,scan lockup latches,registers,0.075176
tabla_eq,virus,scan lockup latches,combinational,0.000000
tabla_eq,virus,scan lockup latches,partitions,0.000000
tabla_eq,virus,scan lockup latches,leakage,0.000559
tabla_eq,virus,eq_band x6 (own runs),clock tree,0.000000
tabla_eq,virus,eq_band x6 (own runs),clock gates,0.000000
tabla_eq,virus,eq_band x6 (own runs),registers,0.000000
tabla_eq,virus,eq_band x6 (own runs),combinational,0.000000
tabla_eq,virus,eq_band x6 (own runs),partitions,283.493512
tabla_eq,virus,eq_band x6 (own runs),leakage,2.096002
tabla_eq,virus,spare cells,clock tree,0.000000
tabla_eq,virus,spare cells,clock gates,0.000000
tabla_eq,virus,spare cells,registers,0.061024
tabla_eq,virus,spare cells,combinational,0.000004
tabla_eq,virus,spare cells,partitions,0.000000
tabla_eq,virus,spare cells,leakage,0.000290
tabla_eq,virus,"other (trees, pin buffers)",clock tree,1.440545
tabla_eq,virus,"other (trees, pin buffers)",clock gates,0.000000
tabla_eq,virus,"other (trees, pin buffers)",registers,0.000000
tabla_eq,virus,"other (trees, pin buffers)",combinational,0.375977
tabla_eq,virus,"other (trees, pin buffers)",partitions,0.000000
tabla_eq,virus,"other (trees, pin buffers)",leakage,0.000655
tabla_eq,sustained,sequencer,clock tree,0.000000
tabla_eq,sustained,sequencer,clock gates,0.000000
tabla_eq,sustained,sequencer,registers,0.092067
tabla_eq,sustained,sequencer,combinational,0.000054
tabla_eq,sustained,sequencer,partitions,0.000000
tabla_eq,sustained,sequencer,leakage,0.000255
tabla_eq,sustained,lock unit,clock tree,0.032750
tabla_eq,sustained,lock unit,clock gates,0.003752
tabla_eq,sustained,lock unit,registers,0.098447
tabla_eq,sustained,lock unit,combinational,0.000481
tabla_eq,sustained,lock unit,partitions,0.000000
tabla_eq,sustained,lock unit,leakage,0.003284
tabla_eq,sustained,BIST,clock tree,0.000000
tabla_eq,sustained,BIST,clock gates,0.000000
tabla_eq,sustained,BIST,registers,0.085242
tabla_eq,sustained,BIST,combinational,0.000000
tabla_eq,sustained,BIST,partitions,0.000000
tabla_eq,sustained,BIST,leakage,0.000408
tabla_eq,sustained,register port and bridge,clock tree,0.003165
tabla_eq,sustained,register port and bridge,clock gates,0.000549
tabla_eq,sustained,register port and bridge,registers,0.162980
tabla_eq,sustained,register port and bridge,combinational,0.000043
tabla_eq,sustained,register port and bridge,partitions,0.000000
tabla_eq,sustained,register port and bridge,leakage,0.002942
tabla_eq,sustained,TAP,clock tree,0.005675
tabla_eq,sustained,TAP,clock gates,0.000000
tabla_eq,sustained,TAP,registers,0.009641
tabla_eq,sustained,TAP,combinational,0.000000
tabla_eq,sustained,TAP,partitions,0.000000
tabla_eq,sustained,TAP,leakage,0.000319
tabla_eq,sustained,spine arbiter,clock tree,0.000000
tabla_eq,sustained,spine arbiter,clock gates,0.000000
tabla_eq,sustained,spine arbiter,registers,0.078182
tabla_eq,sustained,spine arbiter,combinational,0.000000
tabla_eq,sustained,spine arbiter,partitions,0.000000
tabla_eq,sustained,spine arbiter,leakage,0.000457
tabla_eq,sustained,spine stages,clock tree,0.673105
tabla_eq,sustained,spine stages,clock gates,0.000000
tabla_eq,sustained,spine stages,registers,2.006112
tabla_eq,sustained,spine stages,combinational,0.002556
tabla_eq,sustained,spine stages,partitions,0.000000
tabla_eq,sustained,spine stages,leakage,0.009641
tabla_eq,sustained,resets,clock tree,0.000000
tabla_eq,sustained,resets,clock gates,0.000000
tabla_eq,sustained,resets,registers,0.014581
tabla_eq,sustained,resets,combinational,0.000000
tabla_eq,sustained,resets,partitions,0.000000
tabla_eq,sustained,resets,leakage,0.000062
tabla_eq,sustained,scan lockup latches,clock tree,0.078685
tabla_eq,sustained,scan lockup latches,clock gates,0.000000
tabla_eq,sustained,scan lockup latches,registers,0.075759
tabla_eq,sustained,scan lockup latches,combinational,0.000000
tabla_eq,sustained,scan lockup latches,partitions,0.000000
tabla_eq,sustained,scan lockup latches,leakage,0.000559
tabla_eq,sustained,eq_band x6 (own runs),clock tree,0.000000
tabla_eq,sustained,eq_band x6 (own runs),clock gates,0.000000
tabla_eq,sustained,eq_band x6 (own runs),registers,0.000000
tabla_eq,sustained,eq_band x6 (own runs),combinational,0.000000
tabla_eq,sustained,eq_band x6 (own runs),partitions,231.979480
tabla_eq,sustained,eq_band x6 (own runs),leakage,2.173629
tabla_eq,sustained,spare cells,clock tree,0.000000
tabla_eq,sustained,spare cells,clock gates,0.000000
tabla_eq,sustained,spare cells,registers,0.061032
tabla_eq,sustained,spare cells,combinational,0.000009
tabla_eq,sustained,spare cells,partitions,0.000000
tabla_eq,sustained,spare cells,leakage,0.000292
tabla_eq,sustained,"other (trees, pin buffers)",clock tree,1.440716
tabla_eq,sustained,"other (trees, pin buffers)",clock gates,0.000000
tabla_eq,sustained,"other (trees, pin buffers)",registers,0.000000
tabla_eq,sustained,"other (trees, pin buffers)",combinational,0.331464
tabla_eq,sustained,"other (trees, pin buffers)",partitions,0.000000
tabla_eq,sustained,"other (trees, pin buffers)",leakage,0.000653
tabla_eq,virus,(coverage),registers,2052
tabla_eq,virus,(coverage),gated registers,346
tabla_eq,virus,(coverage),registers behind a closed gate,256
tabla_eq,virus,(coverage),closed gates,8
tabla_eq,virus,(coverage),gates,10
tabla_eq,sustained,(coverage),registers,2052
tabla_eq,sustained,(coverage),gated registers,346
tabla_eq,sustained,(coverage),registers behind a closed gate,346
tabla_eq,sustained,(coverage),closed gates,10
tabla_eq,sustained,(coverage),gates,10
