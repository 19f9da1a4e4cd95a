r13: carrier pull-in of release 1.0
====================================

Release 1.0 lists one functional limit: the carrier loop acquires a phase
offset of only about 8 degrees, because the decision-directed phase detector
has a false zero. The bench's new ``pullin`` run (``doc/plan.rst``, Carrier
pull-in run) and ``model/pull_in.py`` test the loop after lock, and this
record runs them on release 1.0 (commit 2c3540d) to show the miss before the
change. The bench is that of commit 083e58a, built against 1.0's RTL with
the same simulator options as ``tb/bench.mk``; its ``pullin`` run then
captured at 0, 40, -40, 30, 35 and -20 degrees and stepped by 10 to 40
degrees (the release's run keeps the stated 30 degrees, ``doc/plan.rst``,
Phase detector and pull-in). Each band runs its own random
symbols at three quarters of the nominal levels with noise of -2 to 2 on each
rail (about 32 dB).

Bench
-----

.. list-table::
   :header-rows: 1

   * - Run on 1.0's RTL
     - Result
     - What fails
   * - ``+test=pullin`` (capture phases 0, 40, -40, 30, 35, -20 degrees)
     - FAIL, 13 checks
     - Bands 1 to 4 never lock in 16,384 cycles: the 16-QAM bands at 40 and
       30 degrees hold a window sum near 600,000, the 64-QAM bands at -40
       and 35 degrees near 175,000. Bands 0 and 5 (0 and -20 degrees) lock,
       and band 0 slips a quarter turn at the -40 degree step.
   * - ``+capture=0 +steps=10``
     - PASS
     - every band returns to lock after +-10 degrees and the three offsets
   * - ``+capture=0 +steps=20``
     - FAIL, 2 checks
     - 16-QAM only: band 1 relocks a quarter turn off after +20 (2,048 of
       2,048 wrong, none at turn 1), band 3 loses lock at +20 and band 5 at
       -20 (window sums near 610,000)
   * - ``+capture=0 +steps=30``
     - FAIL, 3 checks
     - every 16-QAM band loses lock at +30, band 1 again at -30, and band 1
       stays out of lock at the first offset
   * - ``+capture=0 +steps=40``
     - FAIL, 5 checks
     - every 16-QAM band loses lock at +40 and band 1 again at -40, and the
       64-QAM bands 0 and 4 slip a quarter turn at -40 (locked, window sums
       8,339 and 8,402, every decision wrong) and stay slipped
   * - ``+capture=0``, all four sizes in turn
     - FAIL, 8 checks
     - the first miss is at -20 degrees, in all three 16-QAM bands and the
       64-QAM band 0

Lines of the 40-degree run::

  PULLIN band 1 16-QAM +40 deg: not locked in decision-directed mode, MSE 594571 above the lock threshold, unlocked in the hold, 2048 of 2048 wrong
  PULLIN band 0 64-QAM -40 deg: locked, MSE 8339, 2048 of 2048 wrong, slipped to turn 3 (0 wrong there)
  PULLIN band 4 64-QAM -40 deg: locked, MSE 8402, 2048 of 2048 wrong, slipped to turn 3 (0 wrong there)

What the loop settles to: after a 16-QAM step of 20 degrees or more the
loop holds a phase near the detector's false zero, the window sum stays
about 75 times the locked value and the top switches the band to blind mode,
where it stays. At 64-QAM the taps turn with the decision-directed error and
carry most of a step, so steps up to 30 degrees came back, but at 40 degrees
two of three bands settled a quarter turn off with a good window sum, which
the lock status cannot see.

Model
-----

The reference model with the pull-in detector held off (``--pull-in-threshold
8192``, above the range of ``h``) stands for 1.0::

  $ python3 model/pull_in.py --sweep --seeds 3 --workers 6 --pull-in-threshold 8192
  64-QAM: every step of 1 to 12 degrees passes in 3 seeds; failing steps [13, 15, 16, 18, 24, 25, -27, ...]
  16-QAM: every step of 1 to 19 degrees passes in 3 seeds; failing steps [20, -20, -20, 21, 21, ...]
  $ python3 model/pull_in.py --capture-sweep --seeds 2 --workers 7 --pull-in-threshold 8192
  64-QAM: ... no lock at (seed, degrees) [(400, 20), (400, 25), ... (401, 75)]
  16-QAM: ... no lock at (seed, degrees) [(400, 25), (400, 30), ... (401, 65)]

The schedule of the bench run on three seeds at each order ends
``PULL-IN FAIL (26)``: at 16-QAM every seed misses from a 20-degree step on,
and at 64-QAM seed 1 slips a quarter turn at -40 degrees with a window sum
of 8,168. Release 1.0 therefore holds every step only up to 12 degrees at
64-QAM and 19 degrees at 16-QAM, and acquires only from carrier phases up to
about 15 to 20 degrees. The model and the bench agree, and both show that a
quarter-turn slip at 64-QAM leaves the band locked with a good window sum, so
the lock status alone can't see it.

These misses are the reason for release 1.1's change of the phase detector
(``doc/plan.rst``, Phase detector and pull-in).
