r20: whole sign-off of the ECO'd top, and its record
=====================================================

A whole run of the ECO's configuration on the layout of r19 and the
patched copy's bench, with ``--record``, before the release run::

  signoff run signoff/tabla_eq_eco.toml -j 8 --record
  SIGNOFF PASS tabla_eq_eco: 31 passed; not applicable: antenna, faults, record

It took 25 minutes and wrote the configuration's 16 figures to
``runs/signoff.csv`` under ``tabla_eq_eco``. The partition's row is r15's,
since the partition did not change. Lines from the report::

  PASS  frozen       21 of 21 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        6 of 6 items passed
  figures: ... power_mw=290.91 ... setup_slack_ns=0.032178 hold_slack_ns=0.010622 ...

``equiv`` and ``rtl`` proved the ECO'd netlist equal to the patched RTL's
synthesis and to the patched RTL, register by register, with the used
spare flops under their own names. The goals of no cell added, removed,
resized or moved read 0 from ``frozen``, which counted 92 nets rerouted.

.. list-table:: The top before and after the ECO
   :header-rows: 1

   * - Figure
     - Release 1.2 (r16)
     - ECO'd top (r20)
   * - setup slack, SS
     - +32.2 ps
     - +32.2 ps
   * - hold slack, FF
     - +10.6 ps
     - +10.6 ps
   * - power at virus activity
     - 290.91 mW
     - 290.91 mW
   * - IR drop at virus power, VDD / VSS
     - 0.600% / 0.679%
     - 0.600% / 0.679%
   * - coverage, lines and branches
     - 99.6% and 99.6%
     - 99.6% and 99.6%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The fix's 50 cells were in both layouts, so the power, which counts the
spares' leakage, did not move. The new registers load once a window, and
their switching is below the figures' last digit. Hold at FF reads +10.622
ps against +10.573 ps in a run of the same layout before the last cut
rules (r19), within the extraction's noise, and the worst hold path is not
in the west block.

The three surviving mutants are in the band control and the spine arbiter
(``eq_band_ctrl.sv`` lines 290 and 444, ``eq_spine_arbiter.sv`` line 61),
as in release 1.2's draw. Two of the 50 mutants fall in the lock unit
(its threshold clock gate's enable and the live-window strobe), both
caught; none falls on the lines of the new rule, which the draw did not
reach. The T3 cases fail on release 1.2's lock unit (r18), which is the new
rule taken away.
