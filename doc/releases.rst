Releases
========

A release is one commit of this repository on ``main``. Its sign-off run,
``make signoff`` from an empty build folder on a clean checkout of that
commit, is recorded in ``runs/``, and ``make handoff`` at the same commit
gives its views. The README names the current release.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 10 30 28

   * - Release
     - Commit
     - Date
     - Sign-off run
     - Change
     - To take again
   * - 1.0
     - 2c3540d
     - 2026-12-22
     - r12 (``runs/r12_release.rst``)
     - The first release: both levels signed off with sign-off's release
       bars.
     - Every view.
   * - 1.1
     - ce0b403
     - 2026-12-22
     - r14 (``runs/r14_release.rst``)
     - The carrier loop gains a pull-in form of its phase detector, which
       takes only the outer ring and decides it to the quadrant's corner
       (``plan.rst``, Phase detector and pull-in). The stated pull-in is
       +-30 degrees at both orders, where release 1.0 held steps of 12
       degrees at 64-QAM and 19 at 16-QAM (``runs/r13_pull_in_miss.rst``);
       40 degrees is not held. The partition is
       built again on 1.0's floorplan under 1.0's abstract (sign-off's
       ``frozen`` check), and the top on the partition's new views.
     - ``tabla_eq.gds``, the netlists ``tabla_eq.v`` and ``eq_band.v``, the
       parasitics ``tabla_eq.spef`` and ``eq_band.spef``, and the timing
       views ``tabla_eq_SS.lib``, ``tabla_eq_TT.lib`` and
       ``tabla_eq_FF.lib``. ``tabla_eq.lef``, the three pin orders and the
       four SDC files are the same files as in 1.0.

   * - 1.2
     - 2a083e5
     - 2026-12-22
     - r16 (``runs/r16_release.rst``)
     - Spare cells at both levels, with no change of function: 41 groups in
       the partition and 18 at the top, fixed, inputs tied, outputs open
       (``plan.rst``, Spare cells). Both levels are built again under their
       released abstracts (sign-off's ``frozen`` check: the partition
       against 1.0's, the top against 1.1's). ``make handoff`` adds a list
       of each level's spare cells.
     - ``tabla_eq.gds``, the netlists, the parasitics and the three timing
       views, as for 1.1, and the new ``eq_band_spares.csv`` and
       ``tabla_eq_spares.csv``. ``tabla_eq.lef``, the three pin orders and
       the four SDC files are the same files as in 1.1 and 1.0.

   * - 1.3
     - 115a7e1
     - 2026-12-23
     - r21 (``runs/r21_release.rst``)
     - Review row T3 fixed as a metal-only ECO of the top: a band unlocks
       only on the second live window in a row over ``UNLOCK_THRESH``
       (``plan.rst``, MSE and lock). 50 of the west
       block's spare cells are wired by ``eco/second_window.tcl`` on release
       1.2's routed top, rebuilt and held to r16 by hash; no cell is added,
       removed, resized or moved. The masks that change are M1, V1, M2, V2
       and M3; V0, V3 to V9, M4 to M9 and the base layers are 1.2's
       (sign-off's ``frozen`` check on ``signoff/tabla_eq_eco.toml``). Scan
       chains 0, 3 and 5 are one flop longer and chain 1 three. The
       partition does not change.
     - ``tabla_eq.gds``, ``tabla_eq.v``, ``tabla_eq.spef``, the three
       ``tabla_eq`` timing views, ``tabla_eq_spares.csv`` (used spares
       marked) and the new ``tabla_eq_spare_groups.csv``, and the chains'
       new lengths for the test program. ``tabla_eq.lef``, the three pin
       orders, the four SDC files and every partition file (``eq_band.v``,
       ``eq_band.spef``, ``eq_band_spares.csv``, and the partition's GDS
       inside the top's) are the same as 1.2's (``make
       handoff-since-1.2``, ``make eco-base``).

   * - 2.0
     - 67a49c4
     - 2026-12-23
     - r24 (``runs/r24_release.rst``)
     - A full-layer respin of both levels. Release 1.3's unlock rule is RTL
       of the top (``plan.rst``, MSE and lock), and clock gates recover
       power (``plan.rst``, Clock gating): each SRAM's clock runs only for
       an access, and registers that hold their value or recompute one
       that nobody reads load through gates. The function is 1.3's, port
       for port and cycle for cycle (``make port-compare``). Every mask of
       both levels changes; the outlines, pins and pin orders are those of
       1.0's and 1.1's abstracts (sign-off's ``frozen`` check). The block
       draws 182.05 mW in sustained traffic and 245.77 mW at the
       virus, against 239.43 and 290.91 mW.
     - Every GDS, netlist, parasitics file and timing view, and both spare
       lists (the top's groups all unused again, a 42nd group in the
       partition). ``tabla_eq.lef``, the three pin orders and the four SDC
       files are the same files as in 1.3 (``make handoff-since-1.3``).

   * - 2.1
     - ce4eca4
     - 2026-12-24
     - r26 (``runs/r26_release.rst``)
     - Three faults of 2.0 mended in one new layout of both levels
       (``runs/r25_mends.rst``): 64-QAM acquisition from 20 to 30 degrees
       no longer ends at a false gain (the blind error's region boundaries
       follow the mean rail magnitude, ``plan.rst``, Error unit); a read
       acknowledged just before a core reset returns its value, not zero;
       the BIST status crosses into ``tck`` one bit at a time. The function
       changes where these act, so the ports differ from 1.3's and 2.0's in
       the runs that use them (README). The outlines, pins and pin orders
       are 1.0's and 1.1's (sign-off's ``frozen`` check).
     - Every GDS, netlist, parasitics file, timing view and spare list.
       ``tabla_eq.lef``, the three pin orders and the four SDC files are
       the same files as in 1.3 and 2.0 (``make handoff-since-1.3``).

   * - 2.2
     - 5ea402e
     - 2026-12-24
     - r28 (``runs/r28_release.rst``)
     - One fault of 2.1 mended in the top's RTL (``runs/r27_once.rst``): a
       register access or a TAP BIST start that the core took just before
       a core reset is no longer done again after the drain, since the
       bridge and BIST keep a raised acknowledge through the reset until
       its request falls. Only the top is laid out again; the partition is
       2.1's layout. The ports differ from 2.1's only around a core reset
       (README).
     - ``tabla_eq.gds``, ``tabla_eq.v``, ``tabla_eq.spef``, the three timing
       views and ``tabla_eq_spares.csv``. Every other file of ``make
       handoff`` is the same as in 2.1.

Release 1.0 has no tag on ``main``; its commit above is the reference.
What to take again was found by comparing every file of ``make handoff`` at
2c3540d and at ce0b403 by its SHA-256 hash, and for 1.2 by
``make handoff-since-1.1``, which does the same against a build of ce0b403,
for 1.3 by ``make handoff-since-1.2``, against the hand-off of the
rebuilt 1.2 top (GDS by its date-free hash), and for 2.0 by ``make
handoff-since-1.3``, against the hashes of r21's hand-off, as for 2.1.
For 2.2 every file of r28's hand-off was compared by its hash with r26's
(``runs/r28_release.rst``).

An earlier release is built again from its own commit: a clean checkout
of that commit, with ``build/`` empty or a link to an empty folder, and
``make signoff`` there. For release 1.3 that is commit 115a7e1, whose make
rebuilds release 1.2's top, checks it against r16's hashes, applies
``eco/second_window.patch`` to a copy and runs the metal ECO
(``eco/second_window.tcl``) with its own sign-off configuration; the
ECO's scripts, patch and make steps are only at that commit. Release 2.0's
``make since-1.3`` and ``make handoff-since-1.3`` compare with 1.3's
figures and hand-off hashes from r21, kept in ``runs/release_1.3/``, so
they need no build of 1.3.
