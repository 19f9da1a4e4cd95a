r24: release 2.0 run, make signoff from an empty build
======================================================

A clean checkout of commit 67a49c4, with the lock beside it and an empty
build folder, then::

  make signoff

It built both levels from the RTL, wrote the hand-off, ran the whole
sign-off of the partition and of the top with ``--release``, both
sustained runs, the power script and every own check, the port comparison
with release 1.3's RTL, the pictures, the power breakdown and the
comparisons with release 1.3. It took 69 minutes on 8 threads and
exited 0.

Verdicts
--------

::

  SIGNOFF PASS eq_band: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tabla_eq: 32 passed; not applicable: antenna, faults
  figures (partition): power_mw=40.419 setup_slack_ns=0.020502 hold_slack_ns=0.010514 cell_area_um2=6094
  figures (top): power_mw=245.77 setup_slack_ns=0.042168 hold_slack_ns=0.010342 cell_area_um2=1448.5
  sustained runs: partition power_mw=29.817, top power_mw=182.05

The project's own checks::

  PASS power_ratio 1.393 (at least 1.3)
  PASS power_virus 245.77 mW for the block, at most 261.82; each partition 40.42 mW
  PASS power_sustained 182.05 mW for the block, at most 191.54; each partition 29.82 mW
  PASS sram_estimate virus g_sram[0]: charged 1.150 mW, estimate 4 mW x 0.2164 = 0.865 mW (g_sram[1] 1.154 / 0.867)
  PASS sram_estimate sustained: charged 0.354 mW each, estimate 0
  equiv-final-eq_band: equivalent in 12 s; equiv-final-tabla_eq: equivalent in 2 s
  scan-eq_band: 8 chains flushed; scan-tabla_eq: 9 chains flushed
  xprop: tck stopped at 0 and at 1, no control unknown after reset
  flat-timing: no negative slack (setup +15.8 ps at SS, hold +1.7 ps at FF in func and mbist)
  spare faults: each faulty layout fails its line at both levels
  PORT COMPARE PASS: 12 runs, every port in every cycle
  handoff-since-1.3: tabla_eq.lef, pins_north/south/west.csv and the four SDC files the same;
    GDS, netlists, parasitics, timing views and spare lists changed

Against release 1.3
-------------------

``make since-1.3`` (``build/since_1.3.txt``), release 1.3 from r21::

  power (mW)              partition virus / sustained     block virus / sustained
    release 1.3 (r21)     47.598 / 39.026                 290.906 / 239.429
    release 2.0 (r24)     40.419 / 29.817                 245.766 / 182.050
  by kind, partition sustained: SRAM 7.720 -> 0.450, registers 13.326 -> 12.440
  by kind, top own: registers 2.647 -> 0.842 (virus), 2.684 -> 0.830 (sustained)
  drop at virus: partition 0.522% -> 0.489%, top 0.679% -> 0.654%; top sustained 0.614% -> 0.577%
  slack func SS setup: partition +28.3 -> +20.5 ps, top +32.2 -> +42.2 ps; hold FF +8.6 -> +10.5, +10.6 -> +10.3 ps
  SLVT share: partition 18.6% -> 16.3%, top 6.5% -> 9.2%
  clock gates: partition 25 -> 39, top 10 -> 49; registers behind a gate closed in
    sustained traffic: partition 16.4% -> 22.2%, top 16.9% -> 70.6%

Every figure that moved beyond its noise band, and why:

``build/since_1.3.txt`` flags 179 figures beyond their noise bands; they
fall into these groups.

- Power by kind and unit, both levels and workloads: the clock gates
  (``runs/r22_breakdown.rst`` gives each fix's share). The SRAM kind falls
  most, from 7.72 to 0.45 mW a partition in sustained traffic. Clock gates
  rise from 0.016 to 0.039 mW at the partition, the cost of 14 more gates
  and the larger SRAM gate. The top's leakage rises from 0.018 to
  0.032 mW with its 39 new gates and the test-enable buffers.
- Static drop falls at both levels with the current (partition 0.522% to
  0.489%, top 0.679% to 0.654% at the virus).
- Slack: the partition's setup at SS falls from +28.3 to +20.5 ps (the
  error power adder, whose placement the gates moved) and its TT and FF
  setup by 45 to 57 ps, as the clock tree changed around the gated
  branches and the SRAMs' earlier tap; hold at FF rises from +8.6 to
  +10.5 ps. The top's setup at SS rises by 10 ps, since its taps no longer
  balance against the 1.3 partition's SRAM leaf. Every figure stays above
  +10 ps of setup at SS.
- SLVT share: the partition falls from 18.6% to 16.3% and the top rises
  from 6.5% to 9.2% of fewer cells (9,536 against 10,002) with its repair
  at 16 loads.
- Counts: 22 more registers in the partition (the error unit's copy of
  ``z`` for the product stage), 14 more clock gates and a 42nd spare group;
  the top has 6 more registers (the lock unit's ``over`` in RTL) and 39 more
  clock gates, with 18 unused spare groups.

Not checked, or weak
--------------------

- The top's mutants: 26 of 30 caught (at least 85%) and 19 of 20 of
  control. Survivor 13 (``acq_valid & (acq_cmd != ACQ_DD_ON)`` stuck at 0
  in ``blind_in_two``) is the wake term of review row P1; the locked bench
  cannot see it, and ``make port-compare`` fails on it
  (``tests/faults/blind_pin_term.patch``). Survivor 23 (``scan_en`` stuck
  at 0 in a spine gate's test enable) changes nothing while ``test_mode``
  is high, as it is in shift. The others are of the kinds that
  ``doc/plan.rst`` (Mutants that no port shows) already lists.
- Flat hold at FF is +1.7 ps inside the tap update, where the partition's
  own sign-off reads +10.5 ps.
- ``make since-1.3`` reads release 1.3 from the committed figures of r21,
  not from a build of 115a7e1.
- DRC ran on sampled windows and LVS by tracing, as in every release. CI
  was not rehearsed on a clean checkout of this commit in full.
