r21: release 1.3 run, make signoff from an empty build
=======================================================

A clean checkout of commit 115a7e1, with the lock beside it and an empty
build folder, then::

  make signoff

It rebuilt both levels of release 1.2 from the sources, checked them
against r16's hashes, applied the patch in a copy and synthesized it, ran
the ECO on the rebuilt top, wrote the hand-off, ran the whole sign-off of
the partition and of the ECO'd top (``signoff/tabla_eq_eco.toml``) with
``--release``, both sustained runs, the power ratio and every own check,
the T3 cases on release 1.2's lock unit, the pictures and the hand-off
comparison with 1.2. It took 71 minutes on 8 threads, beside a CI run of a
later commit, and exited 0. ``make since-1.2`` followed in the same build
folder at commit d64255a, which adds its table of the new registers' paths
and changes no build input.

Verdicts
--------

::

  SIGNOFF PASS eq_band: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tabla_eq_eco: 32 passed; not applicable: antenna, faults
  PASS  frozen       21 of 21 items passed (base_layers, clock_tree, ports, pins, pin_order, outline, 15 layers)
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=92
  PASS  record       within 2% of runs/signoff.csv (the ECO's row from r20)

The project's own checks::

  eco base: every file the same as r16's (both DEFs, both GDS contents, the partition's views)
  equiv-final-eq_band: equivalent in 12 s
  equiv-final-tabla_eq: equivalent in 2 s   (the ECO'd top against the patched RTL)
  scan-eq_band: 8 chains flushed in 1 s
  eco-scan: 9 chains flushed in 17 s
  eco-scan-fault: spare_bist_0_flop0 bypassed, the flush fails on chain 0 alone, 17 s
  eco-xprop: tck stopped at 0 and at 1, no control unknown after reset (the ECO'd netlist)
  xprop: tck stopped at 0 and at 1, no control unknown after reset (the patched RTL)
  flat-timing: no negative slack (setup +22.1 ps in mbist at SS, hold +9.0 ps at FF)
  clock arrivals: unchanged (largest change +0.250 ps at SS, +0.144 ps at FF, of 39,478)
  PASS ratio 1.353 (at least 1.3)
  spare faults: each faulty layout fails its line at both levels and on the ECO'd top
    (ECO: spare_channel0_0_nand0 removed, spare_lock_1_xor0/B open)
  FAIL  test=t3step  ... t3step band 2: a -11 degree step at offset 29 unlocked it (release 1.2's lock unit, as required)
  FAIL  test=t3rise  ... band 0: decision-directed off with no cause (release 1.2's lock unit, as required)
  handoff-since-1.2: tabla_eq.lef, the pin orders, the SDC files and every partition file the same

Against release 1.2
-------------------

.. list-table:: The top before (release 1.2, the rebuilt base) and after the ECO (r21, make since-1.2)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 92, in M1 to M3 and V1, V2
   * - setup slack, func SS / hold slack, func FF
     - +32.2 / +10.6 ps
     - +32.2 / +10.6 ps
   * - IR drop at virus power, VDD / VSS
     - 0.600% / 0.679%
     - 0.600% / 0.679%
   * - IR drop at sustained power, VDD / VSS
     - 0.548% / 0.614%
     - 0.548% / 0.614%
   * - power, virus / sustained
     - 290.91 / 239.43 mW
     - 290.91 / 239.43 mW
   * - SLVT share
     - 6.5% of 10,002
     - 6.5% of 10,002
   * - power ratio
     - 1.353
     - 1.353
   * - scan chain lengths
     - chain 0 of 4,850 flops
     - chains 0, 3 and 5 one longer, chain 1 three longer

No figure moved by more than its noise: setup at TT reads +138.0 ps
against +138.1 ps, and every other slack of every mode and corner is the
same to the tenth. The fix's cells were in the base
already, so power and leakage are the same, and the new registers, which
load once a window, switch too little to show in the last digit. The
clock tree is held, and the largest arrival change, a quarter of a
picosecond at the MSE registers of band 0, is the coupling of the new M2
and M3 wires beside the tree's leaves. ``build/since_1.2.md`` gives the
full table by mode and corner and the spares left in each group.

The worst paths into and out of each new register, read flat::

  instance                 register       mode  corner   setup in  setup out    hold in   hold out
  spare_reg_port_0_flop0   u_lock.over[3] func  SS      +332.8     +400.1      +56.9      +61.0
  spare_bist_0_flop0       u_lock.over[0] func  FF      +530.2     +589.2      +14.9      +21.6
  spare_bist_0_flop0       u_lock.over[0] shift FF     +9789.5    +9848.5      +14.9      +21.6

The least hold is +14.9 ps into the band 0 register at FF, above the top's
worst of +10.6 ps; the longest wire, to band 3's group, leaves 332.8 ps of
setup.

Other figures
-------------

The partition's figures equal r16's to the last digit (setup +28.3 ps,
hold +8.6 ps, 0.499% and 0.522% of drop, 47.60 mW, coverage 99.2% and
99.2%, mutants 29 of 30 and 18 of 20), as its files do by hash. The top's
coverage is 99.6% and 99.6%, its mutants 28 of 30 and 19 of 20, and its
gate-level bench 24 of 24 with the T3 cases among them.

Not checked: the ECO'd top's LEF is not written from its own database; the
hand-off takes the base's, which the ``frozen`` check holds the same in
outline, ports, pins and pin order (``doc/integration.rst``). DRC ran the
kit's deck on 182 of the top's 910 windows, as in every release.
