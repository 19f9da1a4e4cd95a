r18: the T3 cases, failing on release 1.2 and passing on 1.3
=============================================================

Review row T3 (a 64-QAM step of 10 to 12 degrees can unlock a band for a
window) needed cases that meet every window offset, which the bench's
pull-in changes did not: they come every 6,144 cycles, six windows at full
rate, so each met the same offset. Two cases were written from the plan
(MSE and lock) and put in the ECO's patch, which also changes the lock unit:

- ``t3step``: every band at 64-QAM takes 8 steps of alternating sign, 16
  each of 10, 11 and 12 degrees in all, at offsets 64m + 21 x size + 8
  (8 to 1,010 symbols into a window), four windows apart. No band's
  decision-directed bit may fall, every step's window must be read, and at
  least one window must go over ``UNLOCK_THRESH``.
- ``t3rise``: noise of -8 to 8 for 4,096 symbols at offsets 100, 800 and
  1,000, bands 0 to 2 at full rate and bands 3 to 5 at the lowest rate
  (512 valid in 1,024 cycles), judged against the plan's bounds with the
  bench's read resolution. It also holds the review points: one window over
  and then ``ACQ_START``, then one window over after relock; loss of input
  right after a window over; one window over and then a core reset.

Both run inside existing entries (``quadrant,windows,t3rise`` and
``lockreplay,pullin,t3step``), since sign-off's twelve runs must stay under
40 s together (23.5 s). They see the design only at its ports, through the
register port, so the same bench runs on the netlists.

On release 1.2's lock unit
--------------------------

``make eco-t3-on-1.2`` runs them with the patched bench and 1.2's
``rtl/eq_lock.sv``::

  FAIL  test=t3step   2.5 s  BENCH FAIL [31322.3 ns, cycle 42327] t3step band 2: a -11 degree step at offset 29 unlocked it, windows 33334 and 8457, decision-directed off between cycles 23068 and 23165
  FAIL  test=t3rise   3.6 s  BENCH FAIL [17546.5 ns, cycle 23711] band 0: decision-directed off with no cause between cycles 10743 and 10841, before any second live window in a row above UNLOCK_THRESH 32768

In ``t3step`` 4 of 48 steps unlocked their band (all 11 degrees, windows of
33,334 to 39,307 against 32,768, and about 8,200 to 8,900 in the window
after); in the longer ``lockreplay,pullin,t3step`` entry 10 of 48 did. In
``t3rise`` every band unlocked on the first window over, and the checks
after the band start and after the reset failed too. The other ten entries
pass on 1.2's RTL with the new bench.

On release 1.3
--------------

With the patched lock unit all twelve entries pass, 23.5 s together; the
T3 entries take 5.3 s and 7.6 s. In ``t3step`` 6 of the 48 steps put a
window over the threshold and none unlocked. In ``t3rise`` decision-directed
off came 1,964 to 2,343 cycles after the rise at full rate and up to 4,378
at the lowest rate, against 3,392 and 6,464 allowed. On the ECO'd routed
netlist, built with the bench in the simulator (17.6 minutes to build, zero
delay), both T3 entries passed with the same figures as on the RTL, and
sign-off's ``gatesim`` passed all 24 runs on the synthesized and the ECO'd
netlists (r20).

The model
---------

``model/unlock_margin.py`` (in the patch) gives the excess of each step at
every 16th offset of a window over 8 seeds, against the same symbols
without it, and the unlock and relock delays of both rules; the plan's
tables come from it. At the bench's thresholds no sampled step unlocks a
band under the new rule; at the reset thresholds 4 of 3,072 still do (steps
in the last 80 or so symbols of a window), and that stays listed under T3.
``model/pull_in.py`` follows the new rule, with a flag for 1.2's; its
pull-in ranges are unchanged (every step to 40 degrees at 64-QAM and to 43
at 16-QAM in 3 seeds).
