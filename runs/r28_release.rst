r28: release 2.2 run, make signoff from an empty build
======================================================

A clean checkout of commit 5ea402e, with the lock beside it and an empty
build folder, then ``make signoff``. It built both levels from the RTL,
wrote the hand-off, ran the whole sign-off of both levels with
``--release``, both sustained runs, the power script and every own check.
It took 82 minutes on 8 threads (beside a CI run of the same commit, which
passed in 38 minutes) and exited 0.

::

  SIGNOFF PASS eq_band: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tabla_eq: 32 passed; not applicable: antenna, faults
  figures (partition): power_mw=41.013 setup_slack_ns=0.029434 hold_slack_ns=0.009584 cell_area_um2=6173.4
  figures (top): power_mw=249.22 setup_slack_ns=0.027243 hold_slack_ns=0.010629 cell_area_um2=1464
  mutants: partition 96.7% (29 of 30), control 90%; top 86.7% (26 of 30), control 95%
  PASS power_ratio 1.393 (at least 1.3)
  PASS power_virus 249.22 mW for the block, at most 261.82; each partition 41.01 mW
  PASS power_sustained 184.69 mW for the block, at most 191.54; each partition 30.28 mW
  PASS sram_estimate virus: charged 1.151 mW, estimate 4 mW x 0.2164 = 0.865 mW
  equiv-final-eq_band: equivalent in 14 s; equiv-final-tabla_eq: equivalent in 2 s
  scan-eq_band: 8 chains flushed; scan-tabla_eq: 9 chains flushed
  xprop: tck stopped at 0 and at 1, no control unknown after reset
  flat-timing: no negative slack (setup +25.4 ps at SS, hold +10.1 ps at FF)
  PORT COMPARE PASS: 12 runs, every port in every cycle (reference: 1.3 with the mends of 2.1 and 2.2)

Static drop at the virus power: partition 0.471% VDD, 0.449% VSS; top
0.561% VDD, 0.656% VSS; together 1.409% at 1.25 times the virus power
((0.471% + 0.656%) x 1.25), against 3%. In sustained traffic: partition
0.493% VDD, top 0.573% VSS. SLVT share: partition 18.4%, top 5.8% of
9,867 cells.

Against release 2.1 (r26): the partition is the same layout (same DEF,
same figures). The block draws 249.22 against 249.38 mW at the virus and
184.69 against 184.89 mW in sustained traffic. The top's setup at SS is
+27.2 against +30.8 ps and its hold +10.6 against +5.2 ps; flat hold at
FF is +10.1 against +5.3 ps. The top's worst VSS drop rose from 0.580% to
0.656% of its 1.7% share, now at (230.5, 7.6) um in the channel; the
cause in the new placement was not studied.

Hand-off against r26's, every file by its SHA-256 hash: ``tabla_eq.gds``,
``tabla_eq.v``, ``tabla_eq.spef``, ``tabla_eq_SS.lib``, ``tabla_eq_TT.lib``,
``tabla_eq_FF.lib`` and ``tabla_eq_spares.csv`` changed; ``eq_band.v``,
``eq_band.spef``, both partition spare lists, ``tabla_eq.lef``, the three
pin orders, the four SDC files and ``tabla_eq_spare_groups.csv`` are the
same.
