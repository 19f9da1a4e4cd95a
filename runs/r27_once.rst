r27: an access done once across a core reset, tests before and after, the record
================================================================================

Release 2.1 did a register write a second time when a core reset met it.
The bridge cleared its side of the handshake on the core reset, but the
register port kept its request level up until it had seen ``reg_req`` low.
When the core left the drain it found the bridge idle and the request still
high, and took the access again: every write strobe fired once more, and
its acknowledge went nowhere, because the port was already past it. A
master that holds ``reg_req`` a few cycles after ``reg_ack`` met it at
every reset just after the acknowledge, and a prompt master when the reset
fell about 14 ns after ``reg_req``. The TAP's BIST start had the same
cause: BIST's acknowledge was cleared by the reset while the TAP still held
its request, so a start taken just before the reset ran again after the
drain (review rows V2 and W1).

The mend
--------

The bridge keeps an acknowledge that it has raised through a core reset,
with its state and busy level, until the request falls, and clears them
then, in reset or out of it (77eadd7). An access that it had not yet
acknowledged is still cut off and taken after the drain. BIST keeps its TAP
acknowledge in a reset while the request is up, and takes a new request
only after the drain. Release 2.1's attempt dropped the port's request at
the acknowledge instead (7e510da, taken out again at e220426); this mend
leaves the port alone, so its timing and the master's view of an ordinary
access do not change.

The acknowledge kept through a reset now reaches the port in every case
where the core raised it before the reset reached the bridge. The master
sees it at most about 14 ns after ``rst_n`` falls, and the core leaves the
drain no earlier than about 21 ns after, so the rule of the interface holds
at the ports: an access acknowledged before the drain ends was done before
the reset, and any other is done after the drain.

The same commit drops the declaration initializer of ``busy_history``, a
register that only ``eq_bist``'s assertions read: ``make lint`` had failed
on it (PROCASSINIT) since release 2.1. Synthesis gives the same netlist
with or without it.

Tests before and after
----------------------

The bench's new ``reset_once`` test (run ``reset_core,reset_ack,reset_once``,
7bc64ae) makes threshold writes and BIST starts with a core reset of 3
cycles and reads the register after the drain. It decides the expected
value from when ``reg_ack`` rose against the drain's end (the
synchronizer's second edge after ``rst_n`` rises, plus 24 cycles), and
counts one ``reg_ack`` for each access. On release 2.1's RTL (ce4eca4) with
the new bench::

  BENCH FAIL reset_once: LOCK_THRESH write of b3fad08f with rst_n low 1.20 ns after the master saw reg_ack:
             reg_ack at 23.0 ns, drain's end at 49.6 ns, LOCK_THRESH read b3fad08f, expected 00002000
  BENCH FAIL reset_once: 12 misses in 12 accesses of a master that holds reg_req
  BENCH FAIL reset_once: BIST start with rst_n low 13.75 ns after reg_req rose:
             reg_ack at 23.0 ns, drain's end at 35.1 ns, BIST_CTRL read 00000001, expected 00000000
  BENCH FAIL reset_once: 8 misses in 84 accesses of a prompt master
  BENCH FAIL BIST_CTRL after a TAP start taken before a core reset (006): read 1, expected 0

The prompt master's misses lie between 13.75 and 14.75 ns after
``reg_req``, where the sweep steps by 0.25 ns (review row W3). With the
mend the run passes::

  RESETONCE threshold writes: 31 acknowledged before the drain's end, 11 after it
  RESETONCE BIST starts: 32 acknowledged before the drain's end, 10 after it
  BENCH PASS

Every other run passes on the mended RTL, ``reset_reg`` and ``reset_tap``
among them, and so does the four-state reset run (``make xprop``).

What the ports show
-------------------

``make port-compare`` (release 1.3's function with the mends of 2.1 and
2.2 as its reference patch) finds every port the same in every cycle of
all 12 runs. Against release 2.1's RTL (``make port-compare
PORT_COMPARE_REF=ce4eca4 PORT_COMPARE_REF_PATCH=``) 11 runs are the same
and ``reset_core,reset_ack,reset_once`` differs. In its ``reset_once``
part release 2.1 fails. In its ``reset_ack`` part, 8 of the 128 reads of
ID around a core reset are now acknowledged at once, 23 ns after
``reg_req``, where 2.1 acknowledged them after the drain (47 to 51 ns):
the core had raised its acknowledge, and 2.1's reset cleared it before the
port had caught it. Both read 7AB1E006::

  release 2.1: RESETACK rst_n low at 13.5 ns for 2 cycles: reg_ack 47.0 ns after reg_req, after the drain, reg_rdata 7ab1e006
  now:         RESETACK rst_n low at 13.5 ns for 2 cycles: reg_ack 23.0 ns after reg_req, at once, reg_rdata 7ab1e006
  reads at once / after the drain: release 2.1 106 / 22, now 114 / 14

Why release 2.1's attempt failed two runs
-----------------------------------------

With 7e510da's port (request dropped at the acknowledge), ``reset_reg``
and ``reset_tap`` failed on band 5's LLRs from live symbol 75. The cause
lies in the bench, not the design. Every access ended two ``reg_clk``
cycles sooner, so the bench stopped band 5's clean source 81 symbols
earlier, and its random generator stood in another state when band 5 went
live the second time (``291687b7`` against ``e7efcf08``). That stream ran
``R`` down to 9,250, and the pull-in detector then took a next-ring point
as a corner (``doc/plan.rst``, Phase detector and pull-in)::

  cycle 16798 band 5: pull_in 1, z (-80, -112), r 18944, R 9250, detector 0
  cycle 16799 band 5: detector 3584
  cycle 16801 band 5: phase 228
  BENCH FAIL [12439.0 ns, cycle 16809] band 5: LLR of live symbol 75 is 1d712a, expected 2e722a

The phase moved by about 1.3 degrees, the blind error left zero and the
taps adapted, while the bench predicts a clean stream's LLRs from the
centre tap alone, on the assumption that nothing moves. Swapping the
generator's state at that moment (in a scratch copy of the bench, with
monitors) moves the failure with the stream:

.. list-table::
   :header-rows: 1

   * - Register port
     - Stream
     - ``reset_reg``
     - ``reset_tap``
   * - as released
     - ``e7efcf08`` (its own)
     - pass
     - pass
   * - as released
     - ``291687b7``
     - fail, symbol 75
     - fail, symbol 75
   * - request dropped at the acknowledge
     - ``291687b7`` (its own)
     - fail, symbol 75
     - fail, symbol 75
   * - request dropped at the acknowledge
     - ``e7efcf08``
     - pass
     - pass

Band 5 got the same acquisition commands in the same order in every case,
and no access reached it between ``RESUME`` and the failure. The bench's
exact check of clean-stream LLRs therefore holds only for streams that
keep ``R`` near its mean, and a change of access timing alone can break
it. It stays as it is, a stated weakness (README), and the plan now says
when the detector admits a next-ring point. This mend does not move any
access of an ordinary run, and every run passes.

Layout and the record
---------------------

Only the top's RTL changed, so only the top was laid out again, on its
released floorplan; the partition's content-hashed stages did not rerun and
its DEF is release 2.1's, hash for hash. The flow's own figures for the
top: SS setup +43.9 ps and hold +31.7 ps, FF setup +190.7 ps and hold
+7.6 ps, 9,923 cells. Dropping ``busy_history``'s initializer left the
synthesized netlist the same, and no later stage ran again.

The record runs (``signoff run ... --record`` at both levels on commit
61df5c3's build inputs) passed every check and renewed
``runs/signoff.csv``; the partition's figures were written unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r26)
     - Now
   * - top power at the virus (mW)
     - 249.38
     - 249.22
   * - top setup / hold slack (ps)
     - +30.8 / +5.2
     - +27.2 / +10.6
   * - top synthesized cells
     - 4,824
     - 4,825
   * - top cell area (um2)
     - 1,475
     - 1,464
   * - top wire length (um)
     - 115,379
     - 117,373

The top's mutants are caught as in 2.1 (26 of 30, 19 of 20 of control,
the same survivors). One lands in the changed reset branch of the bridge
(mutant 5, its condition inverted) and is caught by ``reset_reg``.
