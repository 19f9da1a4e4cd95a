r26: release 2.1 run, make signoff from an empty build
======================================================

A clean checkout of commit ce4eca4, with the lock beside it and an empty
build folder, then ``make signoff``. It built both levels from the RTL,
wrote the hand-off, ran the whole sign-off of both levels with
``--release``, both sustained runs, the power script and every own check.
It took 76 minutes on 8 threads (beside a CI run of the same commit, which
passed in 33 minutes) and exited 0.

::

  SIGNOFF PASS eq_band: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tabla_eq: 32 passed; not applicable: antenna, faults
  figures (partition): power_mw=41.013 setup_slack_ns=0.029434 hold_slack_ns=0.009584 cell_area_um2=6173.4
  figures (top): power_mw=249.38 setup_slack_ns=0.0308 hold_slack_ns=0.0052 cell_area_um2=1475.5
  mutants: partition 96.7% (29 of 30), control 90%; top 86.7% (26 of 30), control 95%
  PASS power_ratio 1.392 (at least 1.3)
  PASS power_virus 249.38 mW for the block, at most 261.82; each partition 41.01 mW
  PASS power_sustained 184.89 mW for the block, at most 191.54; each partition 30.28 mW
  PASS sram_estimate virus: charged 1.151 mW, estimate 4 mW x 0.2164 = 0.865 mW
  equiv-final-eq_band: equivalent in 11 s; equiv-final-tabla_eq: equivalent in 2 s
  scan-eq_band: 8 chains flushed; scan-tabla_eq: 9 chains flushed
  xprop: tck stopped at 0 and at 1, no control unknown after reset
  flat-timing: no negative slack (setup +25.4 ps at SS, hold +5.3 ps at FF)
  PORT COMPARE PASS: 12 runs, every port in every cycle (reference: 1.3 with the mends)

Static drop at the virus power: partition 0.471% VDD, 0.449% VSS; top
0.542% VDD, 0.580% VSS; together 1.314% at 1.25 times the virus power
((0.471% + 0.580%) x 1.25), against 3%. In sustained traffic: partition
0.493% VDD, top 0.499% VSS. SLVT share: partition 18.4% of 39,927 cells,
top 7.8% of 10,058.

Against release 2.0 (r24): the block draws 249.38 against 245.77 mW at the
virus and 184.89 against 182.05 mW in sustained traffic; the partition's
setup at SS is +29.4 against +20.5 ps and the top's +30.8 against +42.2;
hold +9.6 and +5.2 against +10.5 and +10.3 ps; flat hold at FF +5.3
against +1.7 ps. The breakdown by unit of the power rise
(``make power-breakdown``, ``build/power``) was not read for this record.

Against release 1.3's RTL alone (``make port-compare
PORT_COMPARE_REF_PATCH=``, run on the same commit's sources in the working
tree), 8 of the 12 runs differ, as the README says.
