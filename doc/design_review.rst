Design review
=============

The plan was reviewed against the requirements before design work, each
reviewer working concrete cases through it. A second review of the plan
followed (rows S1 to S5), a third one covered release 1.1's change of
the carrier loop's phase detector (rows T1 to T4), and a fourth one the plan
of release 1.3, which fixes T3 as a metal-only ECO of the top (rows E1 to
E14), and a fifth one the plan of release 2.0, which folds that fix into the
RTL and recovers power at both workloads (rows P1 to P10), and a sixth one
the plan of release 2.1, which mends three faults of release 2.0 (rows V1
to V7), and a seventh one the plan of release 2.2, which mends the register
bridge's handshake across a core reset (rows W1 to W3). Every finding
below was fixed in the plan or, where the fix column says so, kept as a
stated limit, and the last column names the test or run that covers it.
The E rows' make steps are those of release 1.3's commit (115a7e1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The spine ran east on M7 over the partitions, but M7 is vertical and
       the partitions own M1 to M6, so 150 to 300 top nets had about 250 raw
       tracks and would overflow.
     - high
     - A 10 um channel south of the row carries every east-west net of the
       top on M4 and M6 (about 360 tracks), with a narrow spine.
     - top global route and congestion map in ``runs/``, floorplan check in CI
   * - R2
     - The multi-modulus error in one stage (subtract, 12 x 10 multiply,
       shift, saturation) needed 700 to 900 ps against about 585 ps.
     - high
     - Loop re-budgeted to 14 of 15 cycles with two stages per multiply.
     - loop latency assertions in the RTL, placed timing at SS
   * - R3
     - Registered ``scan_en`` and ``test_mode`` inside the chains would load
       shifted data, and each band's enable would follow the chain.
     - high
     - Clock and scan ports are not registered. ``scan_en`` and
       ``test_mode`` reach the flops through buffer trees.
     - scan shift simulation through every chain
   * - R4
     - Band 5 leaves reset seven cycles after the top, so a first-cycle
       acquisition could see a stale done, a read could take an old reply,
       and BIST done could rise before band 5's flag returned.
     - high
     - The top's core logic leaves reset 24 cycles after the synchronizer.
       Core accesses are held while the core is in reset or draining. BIST
       done waits for the round trip.
     - bench runs ``reset_core``, ``reset_reg``, ``reset_tap``, ``bist``
   * - R5
     - With only synchronous scan flops the TAP could not reach
       Test-Logic-Reset with ``tck`` stopped, and a random BIST request could
       take the SRAMs.
     - medium
     - The TAP's state, instruction and request registers reset
       asynchronously from ``trst_n`` and stay out of the chains.
     - four-state simulation with ``tck`` stopped, ``reset_tap`` run
   * - R6
     - A band without input held up the sequencer, and a window counted in
       symbols never closed.
     - medium
     - Capture gives up after 4,096 cycles. Bands step on their own
       completion. A 1,024-cycle window with fewer than 512 symbols reports
       loss of input.
     - bench run ``noinput``
   * - R7
     - An inverted sample word every cycle is a tone that the equalizer fits,
       after which the arrays stop switching.
     - medium
     - Full-scale pseudo-random symbols, inverted on alternate cycles, step
       held at its largest, replay restarted every 128 cycles.
     - bench run ``virus`` (toggle rate and error power checks), power ratio
       in ``runs/``
   * - R8
     - Trials shared the step size and updates in flight, so they were not
       independent.
     - medium
     - Each trial drains, then restarts taps, loop and smoother. One to four
       passes per trial.
     - bench run ``acq16`` against the model
   * - R9
     - A throughput window that included acquisition read about 27 Gb/s.
     - medium
     - Only the sustained run prints ``lane_gbps``, over a window that opens
       once every band is locked.
     - bench run ``sustained``, goal ``bench_lane_gbps``
   * - R10
     - Sending every band's error power each cycle needed about 100 more
       spine nets.
     - medium
     - Each band sends one sum per window on the shared return bus.
     - MSE checks in the bench
   * - R11
     - Two SRAMs side by side with pins west left the east one's pins against
       the west one's back.
     - medium
     - Both SRAMs stacked on the east edge, pins facing west.
     - floorplan check in CI, partition route
   * - R12
     - Rows in the narrow channel got no well taps from the stock step.
     - medium
     - Taps placed by script in every channel row.
     - early sign-off of the top's placed layout in CI
   * - R13
     - Adding 4 mW to each SRAM's Liberty power counted it twice.
     - medium
     - ``power.macro_mw`` adds only the difference to 4 mW.
     - partition sign-off power report
   * - S1
     - A band turned by 60 degrees settles 90 degrees off, since both the
       multi-modulus error and the phase detector are blind to a quarter
       turn, and sends LLRs of the wrong points with good lock status.
     - high
     - ``MODE.quadrant`` turns the demapper input by a multiple of 90
       degrees outside both loops, set by software from FEC
       synchronization.
     - bench run ``quadrant,windows`` (all four turns)
   * - S2
     - A window sum of band 5 and a read reply of band 1 can need the shared
       return bus in one cycle, and one would be lost.
     - high
     - Each spine stage holds one message of each kind of its own band until
       a free cycle, and passing traffic goes first.
     - bench run ``collide``, overwrite assertion in the spine stage
   * - S3
     - A trial with every output in the innermost region has a small
       region-based cost and could beat a converged trial.
     - high
     - The trial cost uses one fixed modulus per constellation.
     - bench run ``acq16`` with a low-gain starting set
   * - S4
     - A window during replay can cross the lock threshold, so the band is
       marked locked and left in blind mode after resume.
     - medium
     - Lock is cleared at acquisition start, and only windows that begin
       after resume count.
     - bench run ``lockreplay``
   * - S5
     - With 600 valid symbols in 1,024 cycles the window sum falls by 40%
       and the band locks falsely.
     - medium
     - Windows count 1,024 valid symbols. A separate cycle window keeps the
       loss-of-input rule.
     - bench run ``noinput``
   * - T1
     - With the outer ring at a fixed radius, a 64-QAM block captured at a
       carrier phase of 40 degrees left blind acquisition at a gain of
       about 0.83, no token reached the ring, the detector gave 0 and the
       loop stood still at a window sum near 175,000.
     - high
     - The ring is taken against the running mean of the squared radius,
       so it holds at any gain.
     - bench run ``pullin`` (capture at up to 40 degrees), capture sweep of
       ``model/pull_in.py``
   * - T2
     - With one threshold of 192, 16-QAM at 16 dB had ``h`` at or above it
       for most symbols and tracked on the pull-in detector, with a symbol
       error rate about 30% over release 1.0's.
     - medium
     - ``PULL_IN_T`` follows the decision spacing: 192 at 64-QAM, 384 at
       16-QAM.
     - ``model/pull_in.py --tracking`` (``plan.rst``, Phase detector and
       pull-in)
   * - T3
     - A 64-QAM step of 10 to 12 degrees, just past the tracking detector's
       range, can raise one window over the unlock threshold, since the
       pull-in detector is about seven times slower, so the band runs one
       window in blind mode where release 1.0 sometimes stayed locked.
     - low
     - None in the loop gain: a faster pull-in detector failed larger
       steps. Release 1.3 unlocks a band only on the second live window in
       a row over the threshold, made in metal with the west block's spares
       (``plan.rst``, MSE and lock, Second window in metal). No sampled step
       unlocks a band at the bench's thresholds. At the reset thresholds a
       step in the last 80 or so symbols of a window still unlocks it in 4
       of 3,072 cases (2,230 in release 1.2), which stays a stated limit.
     - bench run ``t3step`` (48 steps of 10 to 12 degrees over a window's
       offsets: fails on release 1.2's RTL, passes on 1.3's and on the
       ECO'd netlist), ``model/unlock_margin.py``, ``runs/r18_t3_cases.rst``
   * - T4
     - The bench started every band at phase 0 at one SNR, so it could not
       see T1.
     - low
     - The ``pullin`` run captures its 64-QAM bands at 0, 30 and -30
       degrees and its 16-QAM bands at 40, -40 and 30, and the ``acq30``
       run captures all six bands at 64-QAM from 20 to 30 degrees of either
       sign at 32 to 36 dB; low SNR is covered in the model.
     - bench runs ``lockreplay,pullin,t3step`` and ``acq16,acq30``
   * - E1
     - The plan put the change on main's RTL, so make would synthesize a new
       top rather than rebuild the base.
     - high
     - ``rtl/``, ``model/``, ``tb/``, constraints and flow stay as 1.2's;
       the change is ``eco/second_window.patch``, applied to a copy, whose
       synthesis and design file are the ECO configuration's.
     - ``make eco-base`` (r17), sign-off ``equiv`` and ``rtl`` on the ECO
       configuration
   * - E2
     - A 12 degree step late in a window spreads its excess over two
       windows, and the bench's changes all met one window offset.
     - high
     - The plan derives the excess at every offset from the model; the
       ``t3step`` case spreads its steps over offsets 8 to 1,010.
     - ``model/unlock_margin.py``, bench run ``t3step``
   * - E3
     - With two windows the stated recovery bound no longer held at the
       worst offset, and at the lowest input rate a window lasts about
       2,000 cycles.
     - high
     - The plan gives the bound before and after, at full and lowest rate:
       decision-directed off within 3,072 + 22 and 6,144 + 22 cycles.
     - bench run ``t3rise`` at both rates
   * - E4
     - The scan flush read the placement's netlist and chain report, so it
       would never shift the stitched spares.
     - high
     - The ECO writes its netlist and chain description; the flush runs on
       those and fails on a copy with one spare bypassed. The four-state
       reset run takes the ECO'd netlist as well as the patched RTL.
     - ``make eco-scan``, ``make eco-scan-fault``, ``make eco-xprop``,
       ``make eco-xprop-rtl``
   * - E5
     - A new scan link between registers on different leaves, one behind a
       clock gate, could miss shift-mode hold at FF by about 20 ps.
     - high
     - Each spare flop is stitched between two registers on its own clock
       leaf, so every new link sees one clock.
     - sign-off ``slack`` (shift mode, FF hold) on the ECO'd top, ECO's
       chain description
   * - E6
     - ``clock_tree`` compares clock cells, places and sinks, not wires, and
       the incremental router moves clock trunks.
     - medium
     - Every other net, clock nets included, is held as special wiring
       while the fix routes; every register's clock arrival is compared
       before and after at SS and FF.
     - ``make eco-clock-arrivals`` (r19), sign-off ``frozen``
   * - E7
     - A via counts on every layer it joins, and every spare pin is on M1
       under a V1 via.
     - medium
     - The fix may change M1, V1, M2, V2 and M3; ``frozen.layers`` keeps V0
       and V3 to Pad.
     - sign-off ``frozen`` (layers) on the ECO configuration
   * - E8
     - ``cells_added`` goes by instance name, and an unused tie-high has no
       connection, so using one counts as an added cell.
     - medium
     - Used spares keep their names and their function is in the spare
       list; the fix inverts with a NOR on one net instead of a tie-high.
     - sign-off goals ``cells_added`` to ``cells_moved`` at 0 (r19)
   * - E9
     - The spare checks would flag every used spare, and a faulty-layout
       case could pick a spare that the fix uses.
     - medium
     - The checks read the used spares from the ECO's list; the fault rule
       stops if its spares are in it.
     - ``make eco-spare-faults``, floorplan check on the ECO'd top
   * - E10
     - The register port's group is about 43 um from the lock unit's
       registers, beyond the 35 um reach.
     - low
     - Sized per band from the netlist's cones and the groups in the west
       block; band 3 takes that group, whose paths keep over 300 ps of
       setup slack at SS.
     - ``build/tabla_eq_eco/over_paths_SS.rpt`` (r19)
   * - E11
     - A real loss of lock is now seen one window later.
     - low
     - Stated in the plan with its bound; a loss-of-input message still
       unlocks at once.
     - bench run ``t3rise`` (decision-directed off after a loss of input
       within the 16 cycles allowed, to the bench's read resolution of
       about 160 cycles)
   * - E12
     - A window over the threshold followed by a band start or a new
       acquisition could leave ``over`` set for the next lock.
     - medium
     - Any live window while the band is unlocked clears ``over``, and a
       band locks only on a live window.
     - bench run ``t3rise`` (one window over, then ``ACQ_START``: one
       window over after relock does not unlock)
   * - E13
     - The new register has no reset pin.
     - medium
     - The reset is a gate in front of ``D``: the clock gate's enable
       carries ``!rst_n``, which loads zero.
     - bench run ``t3rise`` (reset after a window over), ``make
       eco-xprop``, sign-off ``equiv`` (resets)
   * - E14
     - Scan shift and capture must reach the new registers.
     - medium
     - Stitched in the chains in metal; in capture mode ``D`` is the
       function's.
     - ``make eco-scan`` (shift), sign-off ``equiv`` (capture logic, with
       ``scan_en`` low)
   * - P1
     - The multi-modulus registers load every cycle and are read only in
       blind mode. Gated on ``dd_mode`` alone, they would hand two stale
       errors to every tap in the first blind cycles after a band unlocks,
       which the bench's bit-error and unlock checks would not see.
     - high
     - Each stage wakes a pipeline depth ahead of its use (``blind_in_two``
       and ``blind_in_one`` from the band's boundary registers and pins).
       2.0's RTL gives the same value on every port of ``tabla_eq`` in every
       cycle as 1.3's.
     - ``make port-compare`` over every bench run (passes), and on
       ``tests/faults/late_wake.patch`` (fails)
   * - P2
     - An SRAM behind its own gate is alone on the gate's output, so the
       clock-tree stage, which hangs each SRAM on a leaf with the registers
       of its net, stops; left to the tree builder the SRAM is clocked about
       150 ps early. The gate's delay also moves the BIST compare path and
       the SRAM pins' hold.
     - medium
     - The gate sits at the SRAM's clock pin; its clock input is held off
       the tree with the registers of its net, and once the tree stands it
       joins the tree net one gate delay ahead of their leaf, with the gate
       sized up to ``ICGx8DC`` (``flow/cts.tcl``), so the SRAM is clocked
       with its registers. The SRAM pins' hold and the BIST path are timed
       again by sign-off.
     - sign-off ``slack`` in ``func``, ``mbist`` and ``shift`` at both
       levels, ``make flat-timing``, bench runs ``bist`` on the RTL and in
       ``gatesim``; ``runs/r23_record.rst`` (the gate on the leaf clocked
       the SRAM 106 ps late and broke the top's setup)
   * - P3
     - A missed power target listed as a sign-off item fails the release
       bars, and a goal on ``power_mw`` is read by the virus run too.
     - medium
     - Both targets stand in the project's power script
       (``scripts/power_ratio.py``, keys ``power_virus`` and
       ``power_sustained``).
     - ``make power-figures``
   * - P4
     - The bench cannot count the SRAM's enable, and short trials make the
       virus's access rate about 0.22, not 0.25.
     - medium
     - The rate is counted from the power run's activity on each SRAM's
       enable over the window that power is taken from; the rule is 4 mW
       times that rate, an estimate.
     - ``make power-figures`` (key ``sram_estimate``)
   * - P5
     - Folding the tests alone turns CI red, and the partition never runs
       the T3 cases.
     - medium
     - The lock, the fold into ``rtl/``, ``model/``, ``tb/`` and both
       design files, and the removal of the ECO's steps land as one change.
     - CI; sign-off ``bench`` and ``gatesim`` at both levels (T3 runs)
   * - P6
     - The SRAM gate alone saves about 43.6 mW of the block's sustained
       power, short of the 47.9 mW that the target needs.
     - medium
     - Registers that hold their value in sustained traffic are gated at
       both levels (``doc/plan.rst``, Clock gating).
     - ``make power-figures``, ``runs/r22_breakdown.rst``
   * - P7
     - A cut that acts at the virus alone lowers the power ratio, whose
       margin is about 3.9 mW of the block's virus switching power.
     - medium
     - The ratio is checked after each fix; every cut acts in sustained
       traffic at least as much as at the virus.
     - ``runs/r22_breakdown.rst``, ``make power-figures``
   * - P8
     - The lock's pending list, copied into the project beside
       ``signoff/pending``, makes sign-off refuse to run.
     - low
     - ``tb/`` is copied without it.
     - sign-off ``lock``
   * - P9
     - Power moves by more than the ``record`` check's 2%.
     - low
     - ``runs/signoff.csv`` is renewed by ``--record`` and committed before
       the release run.
     - sign-off ``record`` in the release run
   * - P10
     - CI took about 32 minutes at 1.3.
     - low
     - The ECO's steps leave CI.
     - CI
   * - V1
     - After a run that failed, a core reset cleared done and fail on one
       edge, so a ``tck`` capture between their arrivals read busy 0,
       done 1 and fail 0: a failed run read as a pass.
     - medium
     - Reset clears done at once and fail two cycles later (``doc/plan.rst``,
       The top level).
     - RTL assertion in ``eq_bist``, bench runs that reset the core
   * - V2
     - The port held its request level until the master dropped
       ``reg_req``. After a core reset that followed an acknowledge the port
       had caught, a master still holding ``reg_req`` when the core left
       the drain had the access taken again: a write of ``LOCK_THRESH``
       ended at the written value instead of the reset value.
     - medium
     - Release 2.2: the bridge keeps an acknowledge that it has raised
       through a core reset until the port's request falls, so the access
       is not taken again; an access not yet acknowledged is taken after
       the drain (``interface.rst``, Collisions).
     - bench run ``reset_core,reset_ack,reset_once``
   * - V3
     - The pull-in table and the gating section still gave results measured
       before the region change (every acquisition up to 30 degrees locks,
       false gains at 35 and 40 degrees, every port as in 1.3).
     - medium
     - Model figures measured again (``model/pull_in.py``), the comparison
       with 1.3 takes the mends as a patch.
     - ``make pull-in``, ``make port-compare``
   * - V4
     - The reset row said both that an access is held, not acknowledged,
       and that a caught read is acknowledged at once.
     - low
     - One rule for an access whose acknowledge the port caught, then the
       rest.
     - bench run ``reset_core,reset_ack``
   * - V5
     - A negative rail exactly on a boundary (-32, -64, -96) took the outer
       region, where the slicer takes the inner one, so at nominal gain the
       region decision was not the slicer's.
     - low
     - A negative rail's magnitude is its ones' complement, which matches
       the slicer at every value.
     - model (bit-exact), every bench run with blind adaptation
   * - V6
     - The plan did not say whether the level mean ``L`` is gated or
       restarted.
     - low
     - ``L`` loads on every valid token, ungated, and every restart sets it.
     - bench run ``acq16,acq30`` (restarts between trials)
   * - V7
     - The TAP text promised that a capture straight after the starting
       Update-DR reads busy 0, but it can already read 1, and a start in a
       core reset is served after the drain. The plan gave done at 37 and at
       38 cycles.
     - low
     - The interface says the capture can still read busy 0 and names the
       reset case; done rises at 38 cycles, busy falls at 40.
     - bench runs ``bist``, ``reset_tap``
   * - W1
     - A TAP BIST start had V2's fault: a core reset cleared BIST's
       acknowledge while the TAP still held its request, so a start taken
       just before the reset ran again after the drain.
     - medium
     - During a core reset BIST keeps its TAP acknowledge while the request
       is up, and takes a request only after the drain.
     - bench run ``reset_core,reset_ack,reset_once`` (TAP starts before and
       during a reset)
   * - W2
     - A kept acknowledge that outlived its request would hang the port or
       swallow the next access, and one that powers up high would block the
       first access.
     - medium
     - In reset the acknowledge falls with the request exactly as outside
       it, and a register port reset drops the request, so the port's reset
       also clears it. All resets are asserted together at power-up
       (``plan.rst``, Clocks, resets and modes).
     - bench runs ``reset_reg`` and ``reset_core,reset_ack,reset_once`` (one
       ``reg_ack`` for each access), four-state reset check
   * - W3
     - Release 2.1's fault shows for a prompt master only when the reset
       falls in a window about 1 ns wide, 13.75 to 14.75 ns after
       ``reg_req``, which a coarse sweep steps over.
     - low
     - The sweep steps by 0.25 ns from 12 to 18 ns and by 2 ns elsewhere.
       The fine band follows the present access timing (6 ``reg_clk``
       edges for a top register) and must move with it (README).
     - bench run ``reset_core,reset_ack,reset_once`` fails on release 2.1
