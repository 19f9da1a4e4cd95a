# written by scripts/since_release.py --write-before from run r21
level,workload,topic,figure,value
eq_band,virus,power,power_mw,47.5982523691
eq_band,virus,power,internal_power_mw,30.3549971924
eq_band,virus,power,switching_power_mw,16.4439217101
eq_band,virus,power,leakage_power_mw,0.34933373395
eq_band,virus,ir,ir_drop_pct,0.522
eq_band,virus,ir,ir_drop_mv,3.654
eq_band,virus,slack,setup func SS,28.309
eq_band,virus,slack,hold func SS,22.562
eq_band,virus,slack,setup func TT,210.869
eq_band,virus,slack,hold func TT,14.324
eq_band,virus,slack,setup func FF,248.043
eq_band,virus,slack,hold func FF,8.594
eq_band,virus,slack,setup shift SS,4770.963
eq_band,virus,slack,hold shift SS,22.562
eq_band,virus,slack,setup shift TT,4840.518
eq_band,virus,slack,hold shift TT,14.324
eq_band,virus,slack,setup shift FF,4877.693
eq_band,virus,slack,hold shift FF,8.594
eq_band,virus,slack,setup mbist SS,28.309
eq_band,virus,slack,hold mbist SS,22.562
eq_band,virus,slack,setup mbist TT,210.869
eq_band,virus,slack,hold mbist TT,14.324
eq_band,virus,slack,setup mbist FF,248.043
eq_band,virus,slack,hold mbist FF,8.594
eq_band,sustained,power,power_mw,39.0255183157
eq_band,sustained,power,internal_power_mw,26.1098520778
eq_band,sustained,power,switching_power_mw,12.1033948131
eq_band,sustained,power,leakage_power_mw,0.362271577859
eq_band,sustained,ir,ir_drop_pct,0.463142857143
eq_band,sustained,ir,ir_drop_mv,3.242
eq_band,,cells,cells,39268
eq_band,,cells,registers,6245
eq_band,,cells,clock gates,25
eq_band,,cells,SRAMs,2
eq_band,,cells,partitions,0
eq_band,,vt,R cells,7279
eq_band,,vt,L cells,24578
eq_band,,vt,SL cells,7301
eq_band,,vt,SLVT share %,18.6449767608
eq_band,,vt,cells,39158
tabla_eq,virus,power,power_mw,290.906466905
tabla_eq,virus,power,internal_power_mw,4.01153604968
tabla_eq,virus,power,switching_power_mw,1.28719426782
tabla_eq,virus,power,leakage_power_mw,0.018222380003
tabla_eq,virus,ir,ir_drop_pct,0.678571428571
tabla_eq,virus,ir,ir_drop_mv,4.75
tabla_eq,virus,slack,setup func SS,32.178
tabla_eq,virus,slack,hold func SS,33.305
tabla_eq,virus,slack,setup func TT,138.049
tabla_eq,virus,slack,hold func TT,19.814
tabla_eq,virus,slack,setup func FF,192.745
tabla_eq,virus,slack,hold func FF,10.622
tabla_eq,virus,slack,setup shift SS,2300.664
tabla_eq,virus,slack,hold shift SS,33.305
tabla_eq,virus,slack,setup shift TT,2363.072
tabla_eq,virus,slack,hold shift TT,19.814
tabla_eq,virus,slack,setup shift FF,2397.123
tabla_eq,virus,slack,hold shift FF,10.622
tabla_eq,virus,slack,setup mbist SS,32.178
tabla_eq,virus,slack,hold mbist SS,33.305
tabla_eq,virus,slack,setup mbist TT,138.049
tabla_eq,virus,slack,hold mbist TT,19.814
tabla_eq,virus,slack,setup mbist FF,192.745
tabla_eq,virus,slack,hold mbist FF,10.622
tabla_eq,sustained,power,power_mw,239.429030861
tabla_eq,sustained,power,internal_power_mw,3.99975133518
tabla_eq,sustained,power,switching_power_mw,1.25729753646
tabla_eq,sustained,power,leakage_power_mw,0.0188721419533
tabla_eq,sustained,ir,ir_drop_pct,0.614
tabla_eq,sustained,ir,ir_drop_mv,4.298
tabla_eq,,cells,cells,10064
tabla_eq,,cells,registers,2052
tabla_eq,,cells,clock gates,10
tabla_eq,,cells,SRAMs,0
tabla_eq,,cells,partitions,6
tabla_eq,,vt,R cells,6107
tabla_eq,,vt,L cells,3241
tabla_eq,,vt,SL cells,654
tabla_eq,,vt,SLVT share %,6.53869226155
tabla_eq,,vt,cells,10002
