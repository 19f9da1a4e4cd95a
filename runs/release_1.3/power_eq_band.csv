# written by scripts/since_release.py --write-before from run r21
level,workload,unit,kind,mW
eq_band,virus,FIR,clock tree,0.191223
eq_band,virus,FIR,clock gates,0.000000
eq_band,virus,FIR,registers,2.554033
eq_band,virus,FIR,combinational,7.471615
eq_band,virus,FIR,SRAM,0.000000
eq_band,virus,FIR,leakage,0.023334
eq_band,virus,tap update,clock tree,1.008521
eq_band,virus,tap update,clock gates,0.002453
eq_band,virus,tap update,registers,9.092763
eq_band,virus,tap update,combinational,7.263366
eq_band,virus,tap update,SRAM,0.000000
eq_band,virus,tap update,leakage,0.035632
eq_band,virus,rotator and carrier loop,clock tree,0.119303
eq_band,virus,rotator and carrier loop,clock gates,0.000000
eq_band,virus,rotator and carrier loop,registers,1.647832
eq_band,virus,rotator and carrier loop,combinational,2.469869
eq_band,virus,rotator and carrier loop,SRAM,0.000000
eq_band,virus,rotator and carrier loop,leakage,0.012997
eq_band,virus,error unit,clock tree,0.000000
eq_band,virus,error unit,clock gates,0.000000
eq_band,virus,error unit,registers,0.962438
eq_band,virus,error unit,combinational,0.948945
eq_band,virus,error unit,SRAM,0.000000
eq_band,virus,error unit,leakage,0.005186
eq_band,virus,capture and SRAM collars,clock tree,0.056847
eq_band,virus,capture and SRAM collars,clock gates,0.003290
eq_band,virus,capture and SRAM collars,registers,0.233174
eq_band,virus,capture and SRAM collars,combinational,0.317235
eq_band,virus,capture and SRAM collars,SRAM,7.742117
eq_band,virus,capture and SRAM collars,leakage,0.258993
eq_band,virus,band control,clock tree,0.079859
eq_band,virus,band control,clock gates,0.010138
eq_band,virus,band control,registers,0.725343
eq_band,virus,band control,combinational,0.800437
eq_band,virus,band control,SRAM,0.000000
eq_band,virus,band control,leakage,0.009781
eq_band,virus,demapper,clock tree,0.000000
eq_band,virus,demapper,clock gates,0.000000
eq_band,virus,demapper,registers,0.178224
eq_band,virus,demapper,combinational,0.194496
eq_band,virus,demapper,SRAM,0.000000
eq_band,virus,demapper,leakage,0.000482
eq_band,virus,boundary registers,clock tree,0.000000
eq_band,virus,boundary registers,clock gates,0.000000
eq_band,virus,boundary registers,registers,0.426670
eq_band,virus,boundary registers,combinational,0.088214
eq_band,virus,boundary registers,SRAM,0.000000
eq_band,virus,boundary registers,leakage,0.001630
eq_band,virus,spare cells,clock tree,0.000000
eq_band,virus,spare cells,clock gates,0.000000
eq_band,virus,spare cells,registers,0.139322
eq_band,virus,spare cells,combinational,0.000000
eq_band,virus,spare cells,SRAM,0.000000
eq_band,virus,spare cells,leakage,0.000642
eq_band,virus,"other (trees, pin buffers)",clock tree,2.277416
eq_band,virus,"other (trees, pin buffers)",clock gates,0.000000
eq_band,virus,"other (trees, pin buffers)",registers,0.000000
eq_band,virus,"other (trees, pin buffers)",combinational,0.243775
eq_band,virus,"other (trees, pin buffers)",SRAM,0.000000
eq_band,virus,"other (trees, pin buffers)",leakage,0.000657
eq_band,sustained,FIR,clock tree,0.191248
eq_band,sustained,FIR,clock gates,0.000000
eq_band,sustained,FIR,registers,2.377153
eq_band,sustained,FIR,combinational,6.536273
eq_band,sustained,FIR,SRAM,0.000000
eq_band,sustained,FIR,leakage,0.022861
eq_band,sustained,tap update,clock tree,1.031936
eq_band,sustained,tap update,clock gates,0.002601
eq_band,sustained,tap update,registers,7.208974
eq_band,sustained,tap update,combinational,4.795485
eq_band,sustained,tap update,SRAM,0.000000
eq_band,sustained,tap update,leakage,0.042280
eq_band,sustained,rotator and carrier loop,clock tree,0.119318
eq_band,sustained,rotator and carrier loop,clock gates,0.000000
eq_band,sustained,rotator and carrier loop,registers,1.403203
eq_band,sustained,rotator and carrier loop,combinational,1.345723
eq_band,sustained,rotator and carrier loop,SRAM,0.000000
eq_band,sustained,rotator and carrier loop,leakage,0.016995
eq_band,sustained,error unit,clock tree,0.000000
eq_band,sustained,error unit,clock gates,0.000000
eq_band,sustained,error unit,registers,0.845799
eq_band,sustained,error unit,combinational,0.585994
eq_band,sustained,error unit,SRAM,0.000000
eq_band,sustained,error unit,leakage,0.006299
eq_band,sustained,capture and SRAM collars,clock tree,0.038598
eq_band,sustained,capture and SRAM collars,clock gates,0.000948
eq_band,sustained,capture and SRAM collars,registers,0.164752
eq_band,sustained,capture and SRAM collars,combinational,0.152003
eq_band,sustained,capture and SRAM collars,SRAM,7.720264
eq_band,sustained,capture and SRAM collars,leakage,0.259057
eq_band,sustained,band control,clock tree,0.079869
eq_band,sustained,band control,clock gates,0.010139
eq_band,sustained,band control,registers,0.641485
eq_band,sustained,band control,combinational,0.081532
eq_band,sustained,band control,SRAM,0.000000
eq_band,sustained,band control,leakage,0.011355
eq_band,sustained,demapper,clock tree,0.000000
eq_band,sustained,demapper,clock gates,0.000000
eq_band,sustained,demapper,registers,0.169924
eq_band,sustained,demapper,combinational,0.153091
eq_band,sustained,demapper,SRAM,0.000000
eq_band,sustained,demapper,leakage,0.000489
eq_band,sustained,boundary registers,clock tree,0.000000
eq_band,sustained,boundary registers,clock gates,0.000000
eq_band,sustained,boundary registers,registers,0.375347
eq_band,sustained,boundary registers,combinational,0.050988
eq_band,sustained,boundary registers,SRAM,0.000000
eq_band,sustained,boundary registers,leakage,0.001622
eq_band,sustained,spare cells,clock tree,0.000000
eq_band,sustained,spare cells,clock gates,0.000000
eq_band,sustained,spare cells,registers,0.139340
eq_band,sustained,spare cells,combinational,0.000000
eq_band,sustained,spare cells,SRAM,0.000000
eq_band,sustained,spare cells,leakage,0.000642
eq_band,sustained,"other (trees, pin buffers)",clock tree,2.277711
eq_band,sustained,"other (trees, pin buffers)",clock gates,0.000000
eq_band,sustained,"other (trees, pin buffers)",registers,0.000000
eq_band,sustained,"other (trees, pin buffers)",combinational,0.163548
eq_band,sustained,"other (trees, pin buffers)",SRAM,0.000000
eq_band,sustained,"other (trees, pin buffers)",leakage,0.000673
eq_band,virus,(coverage),registers,6245
eq_band,virus,(coverage),gated registers,1248
eq_band,virus,(coverage),registers behind a closed gate,896
eq_band,virus,(coverage),closed gates,22
eq_band,virus,(coverage),gates,25
eq_band,sustained,(coverage),registers,6245
eq_band,sustained,(coverage),gated registers,1248
eq_band,sustained,(coverage),registers behind a closed gate,1024
eq_band,sustained,(coverage),closed gates,24
eq_band,sustained,(coverage),gates,25
