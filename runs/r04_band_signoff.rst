r04: first sign-off of the band
===============================

``signoff run signoff/eq_band.toml --only logic,timing,layout,decks,project``
on the routed band of commit 965ba48. Every check passed except ``record``,
which wants a first recorded run. The function group (bench, gate
simulation, coverage, mutants) was left out of this run and is judged
separately.

::

  PASS  slack        54 of 54 items passed
  PASS  rtl          7 of 7 items passed
  PASS  power        3 of 3 items passed      total 42.97 mW on the run test=virus
  PASS  ir           2 of 2 items passed      drop/VSS 0.468 % (at most 0.7)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  figures: setup_slack_ns=0.031011 hold_slack_ns=0.009828 clock_skew_ns=0.0193

Each SRAM came out at 3.775 mW in ``power/instances.tsv`` (3.642 mW
internal, 0.129 mW leakage and under 0.01 mW on its outputs), so
``power.macro_mw`` was set to 0.225 mW, which brings each to 4 mW.

The sustained run's power on the same layout
(``-D workload=test=sustained``) gave 38.86 mW with 12.00 mW of switching,
against 14.01 mW of switching in the virus: a ratio of 1.17, short of 1.3.
The clock tree's 2.45 mW of switching is the same in both, and the FIR's
power is the same in both, because its taps sit near a single spike in both
runs. The virus is being strengthened in the bench.

The IR map of the virus run is ``doc/images/ir_eq_band_virus.png`` (VDD
above, VSS below, full scale at the 0.7% limit). The worst drop sits in the
clock leaf buffers over the tap-update rows in the north half, at 0.47%.
