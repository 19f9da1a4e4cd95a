r07: whole sign-off of the band
===============================

``signoff run signoff/eq_band.toml -j 8 --record`` on the band rebuilt from
the RTL of commit 935836c, with the bench of commit 2cb441a. 26 checks
passed, and the figures went to ``runs/signoff.csv``::

  PASS  bench        15 of 15 items passed
  PASS  coverage     6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        54 of 54 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  FAIL  gatesim      0 of 24 items passed
  figures: setup_slack_ns=0.023806 hold_slack_ns=0.010021 power_mw=46.4461

Every gate-level run failed in its first cycle::

  BENCH FAIL [0.4 ns, cycle 0] band 4: llr_valid without a live symbol

Gate simulation starts every register at random, and the bench's LLR
monitor judged ``llr_valid`` before the power-on reset had acted. The
monitor now waits for the reset, as its unknown-bit check already did; all
twelve runs then passed from a random start in the two-state simulator. The
gate-level check was run again alone afterwards (``gatesim_band``), and the
whole run has not been repeated.

The whole run was then repeated with the mended monitor and gave the
partition's first pass, with its figures recorded in ``runs/signoff.csv``::

  signoff run signoff/eq_band.toml -j 6 --record
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS eq_band: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
