r22: where release 1.3's power goes, and each fix's saving
==========================================================

Release 2.0 recovers power that release 1.3 spent without need, at both
workloads. We broke 1.3's power down first, from sign-off's per-instance
power of the release run r21 (``power/instances.tsv`` of the four power
runs), which is the build of the current main before any change: commit
1d7d3de changes no build input since 115a7e1. ``scripts/power_breakdown.py``
assigns every cell to a unit (a register by its name, a gate by the first
register or SRAM input that it feeds, a clock buffer by the registers below
it) and to a kind, and fails unless the table sums to sign-off's total. The
command, which also wrote ``runs/release_1.3/``::

  R=/var/cache/tabla/release13/build      # r21's build folder
  python3 scripts/power_breakdown.py --def $R/eq_band/final.def --lefs "$(layout_lefs_eq_band)" \
    --run $R/signoff/eq_band --run $R/signoff/eq_band_sustained --csv eq_band.csv
  python3 scripts/power_breakdown.py --def $R/tabla_eq_eco/final.def --lefs "$LEFS_TOP" \
    --run $R/signoff/tabla_eq_eco --run $R/signoff/tabla_eq_eco_sustained \
    --partition-run $R/signoff/eq_band --partition-run $R/signoff/eq_band_sustained --csv tabla_eq.csv
  python3 scripts/since_release.py --write-before runs/release_1.3 --source r21 --handoff $R/handoff \
    --band-run $R/signoff/eq_band --band-sustained-run $R/signoff/eq_band_sustained \
    --top-run $R/signoff/tabla_eq_eco --top-sustained-run $R/signoff/tabla_eq_eco_sustained \
    --band-def $R/eq_band/final.def --top-def $R/tabla_eq_eco/final.def \
    --band-vt-mix $R/eq_band/vt_mix_final.rpt --top-vt-mix $R/tabla_eq_eco/vt_mix_final.rpt \
    --band-breakdown eq_band.csv --top-breakdown tabla_eq.csv

A copy of the sustained run's table with one number made unreadable
stopped the script (``FAIL ...instances.tsv:5000: ... '2.5e-9x' is not a
number``, exit 1), and so did a wrong SRAM adder, since the sum then missed
sign-off's total.

Release 1.3, partition (mW, leakage apart)
------------------------------------------

::

                                  | virus                                                 | sustained
  unit                       regs | tree  gate  registers  comb   SRAM  leak   total      | tree  gate  registers  comb   SRAM  leak   total
  FIR                         813 | 0.191 0.000   2.554    7.472  0.000 0.023 10.240      | 0.191 0.000   2.377    6.536  0.000 0.023  9.128
  tap update                 2729 | 1.009 0.002   9.093    7.263  0.000 0.036 17.403      | 1.032 0.003   7.209    4.795  0.000 0.042 13.081
  rotator and carrier loop    610 | 0.119 0.000   1.648    2.470  0.000 0.013  4.250      | 0.119 0.000   1.403    1.346  0.000 0.017  2.885
  error unit                  315 | 0.000 0.000   0.962    0.949  0.000 0.005  1.917      | 0.000 0.000   0.846    0.586  0.000 0.006  1.438
  capture and SRAM collars    224 | 0.057 0.003   0.233    0.317  7.742 0.259  8.612      | 0.039 0.001   0.165    0.152  7.720 0.259  8.336
  band control               1253 | 0.080 0.010   0.725    0.800  0.000 0.010  1.626      | 0.080 0.010   0.641    0.082  0.000 0.011  0.824
  demapper                     63 | 0.000 0.000   0.178    0.194  0.000 0.000  0.373      | 0.000 0.000   0.170    0.153  0.000 0.000  0.324
  boundary registers          156 | 0.000 0.000   0.427    0.088  0.000 0.002  0.517      | 0.000 0.000   0.375    0.051  0.000 0.002  0.428
  spare cells                  82 | 0.000 0.000   0.139    0.000  0.000 0.001  0.140      | 0.000 0.000   0.139    0.000  0.000 0.001  0.140
  other (trees, pin buffers)    0 | 2.277 0.000   0.000    0.244  0.000 0.001  2.522      | 2.278 0.000   0.000    0.164  0.000 0.001  2.442
  total                      6245 | 3.733 0.016  15.960   19.798  7.742 0.349 47.598      | 3.739 0.014  13.326   13.865  7.720 0.362 39.026

  clock gating: 1248 of 6245 registers behind a gate (20.0%); behind a gate closed
  in the workload: 896 (14.3%) at the virus, 1024 (16.4%) in sustained traffic

Release 1.3, top (mW; each partition counts with its own run)
-------------------------------------------------------------

::

  unit                       regs | virus total | sustained total (registers)
  sequencer                    54 |   0.093     |   0.092 (0.092)
  lock unit                   314 |   0.137     |   0.139 (0.098)
  BIST                         50 |   0.086     |   0.086 (0.085)
  register port and bridge    221 |   0.178     |   0.170 (0.163)
  TAP                          76 |   0.016     |   0.016 (0.010)
  spine arbiter                46 |   0.080     |   0.079 (0.078)
  spine stages               1189 |   2.681     |   2.691 (2.006, and 0.673 of clock tree)
  resets, lockup latches, spares  |   0.230     |   0.231
  eq_band x6 (own runs)           | 285.590     | 234.153
  other (trees, pin buffers)      |   1.817     |   1.773
  total                      2052 | 290.906     | 239.429

  clock gating: 346 of 2052 registers behind a gate (16.9%); closed: 256 at the
  virus, 346 in sustained traffic

What is clocked or switching without need
-----------------------------------------

- The SRAMs: 7.72 mW of the partition's sustained 39.03 mW, although no
  SRAM is accessed in sustained traffic. Their clock runs on every cycle and
  the Liberty charges 1.345 pJ on each edge. At the virus, a replay reads
  each SRAM on about 0.216 of the cycles of the power window (the duty of
  its enable in the run's activity), and it is charged as if on every one.
- Registers that hold their value. A held register costs 1.70 uW here, its
  clock pin alone. In the partition: the three trial costs, the cost sum,
  the window value and the cost term register in the band control
  (0.31 mW), and the capture's held symbol (0.06 mW). At the top: the spine
  stages' message and slot registers (768 flops of east, read, west and
  window data alone, 1.3 mW, and 2.0 mW with the rest), the arbiter's and
  the bridge's message registers (0.18 mW), all holding between rare
  messages. The BIST collars' read registers were already gated.
- Registers that recompute a value that nobody reads: the error unit's
  region and product stages (92 flops and four multipliers) in
  decision-directed mode, and its squares, deviations and cost term
  outside a trial's cost pass.
- Multipliers whose result is unused: the product multipliers above, whose
  operands keep changing with ``z`` while the stage's result is not read.

Fixes and their savings
-----------------------

Each fix was built on its own, from a folder of its own at the commit
named, through routing (the whole partition flow takes two minutes), and
measured with sign-off's power check on the routed layout and the locked
bench's two workloads (``signoff run signoff/eq_band.toml --only power``,
with ``-D workload=test=sustained`` for the second). That is the flow's
layout and sign-off's own activity, so each saving is the one that the
release will show. The block's figures count six partitions and the top's
own power of r21 until the top's fix, which was measured the same way on
the routed top (``signoff/tabla_eq.toml --only power``).

.. list-table:: Partition power after each fix (mW)
   :header-rows: 1

   * - Step
     - Commit
     - Virus
     - Sustained
     - Saving, sustained
     - Block, virus / sustained
     - Switching ratio
   * - release 1.3's function in the RTL
     - a9b080c
     - 47.598
     - 39.026
     -
     - 290.91 / 239.43
     - 1.353
   * - SRAM clock gates
     - 3240104
     - 42.002
     - 31.832
     - 7.194
     - 257.33 / 196.27
     - 1.355
   * - error unit stages
     - a9af40a
     - 41.521
     - 30.800
     - 1.032
     - 254.44 / 190.08
     - 1.388
   * - band control and capture
     - 9fa7d94
     - 41.015
     - 30.179
     - 0.621
     - 251.41 / 186.35
     - 1.393
   * - top: spine, arbiter and bridge gates (the top's own power:
       5.316 / 5.276 before, 3.991 / 3.958 after)
     - 8dc0fb6 (with ffbe8fa)
     - 41.015
     - 30.179
     - 1.318 at the top
     - 250.08 / 185.03
     - 1.394

The SRAM gate brings each SRAM's charge in sustained traffic from 3.99 mW
to 0.354 mW (its leakage and the 0.225 mW adder) and at the virus to
1.152 mW, against the estimate of 4 mW x 0.216 = 0.866 mW. It costs 0.3 mW
of clock power, because the gates and the two leaves moved. The error
unit's gates save 1.03 mW in sustained traffic, more than the registers'
own 0.25 mW, because the product multipliers' operands stop switching.
Every fix cuts sustained power at least as much as the virus's, so the
switching ratio rose at each step.

Clock gating in the partition after the last of these (s3): 1614 of 6267
registers behind a gate (25.8%); behind a closed gate 1160 (18.5%) at the
virus and 1390 (22.2%) in sustained traffic.

Also seen
---------

The first builds of the SRAM gate failed the floorplan check's spare reach
(20.8 um against 20 um): the collar registers, and with them the capture
group, moved 4 um west. A group between the two SRAMs fixed it (commit
ffbe8fa, 18.2 um), and every step after the first was built with it.
Not measured at placement or global route: the flow's own power at those
stages has no activity from the bench, and the routed layout took two
minutes, so sign-off's figure was the cheaper and the truer one.
