r25: three faults of release 2.0 mended, tests before and after, the record
==========================================================================

Release 2.0 gave wrong data on legal input in two cases and had one
crossing that could be captured torn. Each fault now has a bench test that
fails on release 2.0's RTL (commit 67a49c4) and passes on the mended RTL,
and both levels were laid out again once.

64-QAM acquisition at a false gain
----------------------------------

From a carrier phase of 20 to 30 degrees the best trial often ended with
the equalizer at about 0.85 of the nominal gain. The outer level then
arrives near 95, inside the region of the next level (boundary 96), and
the blind error, whose region decision used the slicer's fixed boundaries,
held the gain there: window sums stayed near 170,000 and the band never
locked. The region decision now compares the rail magnitude with 1/2, 1
and 3/2 of a running mean of the rail magnitudes (``doc/plan.rst``, Error
unit), so every level falls in its own region at any gain.

In the reference model (``model/pull_in.py --capture-draws 16``, 96 bands
at 20 to 30 degrees of either sign, 0.78 of the levels, 32 to 36 dB)::

  fixed boundaries (release 2.0): 18 never lock within 16384 symbols;
    (degrees, last window) [(-27, 168455), (-24, 165280), (25, 170198), ...]
  scaled boundaries:               0 never lock within 16384 symbols

The capture sweep (``--capture-sweep --seeds 8``, 0 to 85 degrees in steps
of 5) now locks every case at both orders; with the old model 73 of 200
random cases at 31 to 40 degrees failed. The bench's new ``acq30`` test
(run ``acq16,acq30``) sends the same kind of input to all six bands::

  release 2.0: BENCH FAIL acq30: bands 0 1 4 never locked within 16384 symbols of their first captured symbol
               (last window sums 172,123, 153,583 and 152,848)
  mended:      all six bands lock 6,394 to 6,459 symbols after the first captured one

The ``pullin`` run's 64-QAM bands capture at 0, +30 and -30 degrees again.
On release 2.0 band 2 (+30 degrees) fails at first lock with an MSE of
155,098 and 767 of 1,023 symbols wrong; mended, every band passes.

A design review of the change (``doc/design_review.rst``, V5) showed that a
negative rail exactly on a boundary took the outer region where the slicer
takes the inner one; the magnitude of a negative rail is now its ones'
complement, which matches the slicer at every value at nominal gain. The
16-QAM case of band 4 in ``tests/cases`` needed a new post-cursor (0.1
instead of 0.05), since set 0 then won its trial by 21 of 63,856 and the
case needs set 1 to win.

Read data cleared by a core reset
---------------------------------

A core reset cleared the bridge's read data on the edge that also cleared
the core's acknowledge, while the port's synchronized copy still showed the
acknowledge. The read data register now has no reset and loads only when
an access is decoded. The bench's new ``reset_ack`` test (run
``reset_core,reset_ack``) reads ID 150 times with ``rst_n`` falling 6.5 to
30 ns after ``reg_req``::

  release 2.0: 95 of 126 reads in the 13.5 to 21.5 ns window return 00000000,
               acknowledged 23.0 ns after reg_req
  mended:      every read returns 7AB1E006, 105 acknowledged at once, 21 after the drain

The review found that the port holds its request until it has seen
``reg_req`` low, so an acknowledged access can be taken again when the
core leaves the drain (V2). Dropping the port's request at the acknowledge
(7e510da) made every core-side handshake end earlier, and with that the
bench's ``reset_reg`` and ``reset_tap`` runs failed on band 5's LLRs after
its second acquisition, from live symbol 75 on (532 LLRs); the bench passes
with the port as before and every other mend in place. The cause was not
found in time, so that change was taken out again and the case is a stated
limit of the interface.

BIST status torn in the TAP
---------------------------

``eq_tap`` synchronizes busy, done and fail bit by bit, and one ``clk`` edge
changed busy together with done and fail at a start and at the end, so a
capture between two arrivals could read busy 0 and done 0 for a run that
had passed, or done 1 with part of the old fail vector. busy now changes
alone and two cycles away from done and fail, which change only while busy
is high, and a core reset clears fail two cycles after done (review V1).
Three assertions in ``eq_bist`` check the order. On release 2.0's RTL with
those assertions added, the ``bist`` run fails at once::

  FAIL  test=bist  [8655.0 ns] %Error: eq_bist.sv:182: Assertion failed in tabla_eq_tb.dut.u_bist

Layout and the record
---------------------

Both levels were built again from the mended RTL on the released
floorplans. The first whole partition run failed ``equiv`` and ``rtl`` on
one register::

  fail registers: 1 of 6205 registers' next states differ from the synthesised netlist: g_sram[1].u_sram.u_ram_gate.u_icg
  fail macros: 1 of 150 macro inputs differ from the synthesised netlist: g_sram[1].u_sram.u_ram/clk

The clock-tree stage had moved that SRAM gate's clock input to a buffer of
a gated branch (``clknet_0__06336_``), whose arrival came nearest its target
on the new placement, so the SRAM's clock also needed that branch's enable.
Buffers behind a clock gate no longer qualify (d0b648e); the gate now taps
``clknet_leaf_12_clk``, 9.3 ps from its target, and both checks pass.

The record runs (``signoff run ... --record`` at both levels on commit
d32ace0's build inputs, with the bench before the new tests, whose
workload runs are unchanged) renewed ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r24)
     - Now
   * - partition power at the virus (mW)
     - 40.42
     - 41.01
   * - partition setup / hold slack (ps)
     - +20.5 / +10.5
     - +29.4 / +9.6
   * - partition synthesized cells
     - 35,022
     - 35,563
   * - partition cell area (um2)
     - 6,094
     - 6,173
   * - top power at the virus (mW)
     - 245.77
     - 249.38
   * - top setup / hold slack (ps)
     - +42.2 / +10.3
     - +30.8 / +5.2
   * - top synthesized cells
     - 4,783
     - 4,824

The partition's run passed every check. The top's failed two::

  FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
        note: survivor 15 (all): rtl/eq_bist.sv:73: u_bist.state[1] stuck at 0 in 'state == IDLE', in the logic of u_bist.go
  ERROR rebuilt      error run: rebuilt.built: there is no file build/handoff/pins_*.csv

``rebuilt`` needs the hand-off folder, which only ``make signoff`` writes
before its sign-off runs. Mutant 15 lets a start count in the March state.
The March never reads the start, so the run is not restarted; the only
effect is that a start landing exactly in the run's first March cycle
takes priority over the clearing of done and fail, so the last run's done
reads 1 through the whole March. No bench run placed two starts two cycles
apart. The ``bist`` run now has two more steps: a second start from each
source well inside the March, which must give one run, and starts from the
TAP and the register port that meet at the start of a run, with the core
clock at 4.1 ns while they cross, so that six register offsets 4 ns apart
move the register start by about one core cycle each against the TAP's.
With the mutant, the offset of 164 ns lands in the first March cycle::

  MEET step 1 (register start 164.0 ns after the TAP's first edge): BIST_CTRL 3
  BENCH FAIL [16146.0 ns, cycle 21224] BIST_CTRL in the March after starts that meet, step 1: read 3, expected 1

and with the RTL every step reads 1. The other four survivors are release
2.0's (r24).

The partition's power at the virus rose by 0.59 mW (1.5%), within the
record's 2% but not explained here by unit; the release run's power
breakdown gives it by unit (``runs/r26_release.rst``).

