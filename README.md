# Tabla-EQ

Tabla-EQ is the receive equalizer of one lane of a four-lane short-reach
optical DSP, in ASAP7 at 1.35 GHz. The lane arrives as six CAP bands, each
equalized by its own partition, `eq_band`: a T/2-spaced complex FIR of seven
taps with delayed-LMS adaptation, multi-modulus and decision-directed error,
a carrier-phase loop, a 4-bit soft demapper and a 1,024-symbol acquisition
block in two SRAMs. The partition is hardened once and placed six times under
the top level, `tabla_eq`, which holds the register port, the acquisition
sequencer, MSE and lock status, memory BIST, the TAP and the spine along the
channel.

![Routed top level: west block, six partitions, channel (r28)](doc/images/tabla_eq.png)

![Routed partition: FIR blue, tap update orange, rotator and carrier loop green, error unit red, band control brown, capture and SRAM collars purple, demapper pink, boundary registers olive, clock, scan and port trees grey, spare cell groups black, SRAMs light grey on the east edge, M5 and M6 supply straps dark (r28)](doc/images/eq_band.png)

**Release 2.2 is commit 5ea402e.** It mends one fault of release 2.1 in
the top's RTL (`runs/r27_once.rst`). A register write acknowledged around
a core reset was done a second time after the drain, and a TAP BIST start
taken just before a core reset ran again. The register bridge and the
BIST controller now keep a raised acknowledge through a core reset until
its request falls, so every access and every start is done exactly once
(`doc/interface.rst`, Collisions). The bench's `reset_once` test (run
`reset_core,reset_ack,reset_once`) fails on release 2.1 and passes now.
Only the top is laid out again; the partition's layout is release 2.1's.
`make signoff` on a clean checkout of that commit, from an empty build
folder, is r28 (`runs/r28_release.rst`). No ECO or metal change is
carried: every layout is built from the RTL. `doc/releases.rst` lists the
releases and how an earlier one is built again (2.1 is ce4eca4, 2.0 is
67a49c4, 1.3 is 115a7e1), `doc/plan.rst` is the specification,
`doc/integration.rst` is for chip integration.

The mend changes what the ports show in one run. Against release 2.1's
RTL (`make port-compare PORT_COMPARE_REF=ce4eca4 PORT_COMPARE_REF_PATCH=`,
r27), 11 of the 12 runs are the same and `reset_core,reset_ack,reset_once`
differs: 2.1 fails its `reset_once` part, and in its `reset_ack` part 8
of 128 reads of ID whose acknowledge 2.1's reset cleared before the port
caught it are now acknowledged at once, with the same data, instead of
after the drain. With the mends of 2.1 and 2.2 applied to release 1.3's
RTL as the reference (`make port-compare`,
`tests/port_compare/reference_mends.patch`), every port is the same in
every cycle of every run, so release 2.0's clock gates still change no
port. Against release 1.3's RTL alone, r26 found 8 of 12 runs different
(`runs/r26_release.rst`), through 2.1's mends.

RTL freeze: commit 935836c. Release 1.1 changed the carrier loop's phase
detector (`runs/r13_pull_in_miss.rst`), release 1.2 added spare cell
groups at both levels (`runs/r15_spares.rst`), release 1.3 changed the
unlock rule in metal (`runs/r19_eco.rst`), release 2.0 folds that rule
into the RTL and gates clocks (`runs/r22_breakdown.rst`,
`runs/r23_record.rst`), release 2.1 mends three faults
(`runs/r25_mends.rst`), and release 2.2 the bridge's handshake across a
core reset (`runs/r27_once.rst`).

## Targets and results

Every figure in the result column comes from r28: `make signoff` from an
empty build folder on a clean checkout of commit 5ea402e
(`runs/r28_release.rst`). Release 1.3's figures are r21's. Rows that r28
did not measure again say which run gave them.

| Target | Limit | Result | Release 1.3 (r21) | Source in r28 |
|---|---|---|---|---|
| power in sustained traffic, whole block | <= 191.54 mW (80% of 1.3's) | 184.69 mW (partition 30.28 mW) | 239.43 mW (39.03) | power script, `power_sustained` |
| power at the virus, whole block | <= 261.82 mW (90% of 1.3's) | 249.22 mW (partition 41.01 mW) | 290.91 mW (47.60) | power script, `power_virus` |
| virus to sustained switching power | >= 1.3 | 1.393 | 1.353 | power script, `power_ratio` |
| each SRAM's charge against 4 mW x its access rate (estimate) | not below | virus 1.15 mW against 0.87 (rate 0.216), sustained 0.354 mW against 0 | 4.00 mW, clock on every cycle | power script, `sram_estimate` |
| registers behind a clock gate closed in sustained traffic | (recovery) | partition 22.2% (1,390 of 6,267), top 70.6% (1,453 of 2,058), r24 | 16.4%, 16.9% | r24, `make power-breakdown` |
| setup slack, every mode, SS and FF, extracted, 5% OCV | >= 0, and >= +10 ps at SS for recovery | band +29.4 ps, top +27.2 ps | +28.3, +32.2 | `slack` |
| hold slack, every mode, FF and SS | >= 0 | band +9.6 ps, top +10.6 ps | +8.6, +10.6 | `slack` |
| flat timing across the hierarchy | >= 0 | setup +25.4 ps, hold +10.1 ps | +22.1, +9.0 | `make flat-timing` |
| same port values as release 1.3's RTL with the 2.1 and 2.2 mends | every port, every cycle, every bench run | the same; the comparison fails on a gate that wakes a cycle late | | `make port-compare` |
| lane throughput `lane_gbps` | >= 48.6 Gb/s | 48.60 | 48.60 | `bench`, run `sustained` |
| adaptation loop latency | <= 15 cycles | 14 | 14 | `bench`, RTL assertion |
| carrier loop latency | <= 11 cycles | 9 | 9 | `bench`, RTL assertion |
| tap accumulate with saturation | one cycle | one cycle | one cycle | `bench`, RTL assertion |
| carrier pull-in after lock, both orders | +-30 degrees, no quarter-turn slip | held | held | `bench`, run `lockreplay,pullin,t3step` |
| T3: 64-QAM steps of 10 to 12 degrees | no band leaves decision-directed mode | none of 48, on the RTL and both levels' netlists | the same, on the ECO'd top | `bench`, `gatesim` (both levels) |
| static IR drop, partition, virus power | <= 0.7% | 0.471% VDD, 0.449% VSS | 0.499% / 0.522% | `ir`, partition |
| static IR drop, top, virus power | <= 1.7% | 0.561% VDD, 0.656% VSS | 0.600% / 0.679% | `ir`, top |
| partition and top together at 1.25 times virus power | <= 3% | 1.409% (0.471% + 0.656%, scaled by 1.25) | 1.501% | `ir`, both levels |
| SLVT share of cells, final layouts | <= 35% | band 18.4%, top 5.8% | 18.6%, 6.5% | flow report |
| outlines, pins, pin orders | as released (partition 1.0, top 1.1) | unchanged | unchanged | `frozen`, both levels |
| outline | band <= 11,277 um2, top <= 85,902 um2 | 11,276 and 85,901 um2 | the same | `goals` |
| coverage, lines and branches | >= 90% | top 99.6% and 99.2%, band 99.2% and 99.2% | 99.6%, 99.2% | `coverage` |
| mutants caught | 85% of all, 70% of control | top 26 of 30 and 19 of 20, band 29 of 30 and 18 of 20 | 28 of 30 and 19 of 20, 29 of 30 and 18 of 20 | `mutants` |
| DRC and LVS, partition and top | clean | clean (the deck on sampled windows) | clean | `drc`, `lvs` |
| gate-level bench, each level | every run, four starts | band 24 of 24, top 24 of 24 | 24 of 24 each | `gatesim` |
| equivalence of the routed netlists, scan flush, four-state reset | pass | pass at both levels | pass | own checks |
| spare groups as planned, routed layouts | every type in every region, inputs tied, outputs open, reach | 42 groups in the partition, 18 at the top, all unused | 41 and 18, 50 top spares used | floorplan check, `make spare-faults` |
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `--release` | SIGNOFF PASS | whole run |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 32 checks, `--release` | SIGNOFF PASS (ECO configuration) | whole run |

The power targets stand in the project's power script
(`scripts/power_ratio.py`, `make power-figures`), since a sign-off goal on
`power_mw` would be read by the virus and the sustained run alike. `make
since-1.3` gives every figure before and after by kind and unit, drop,
slack by mode and corner, SLVT share and counts; `runs/r24_release.rst`
explains each that moved at 2.0, `runs/r26_release.rst` gives 2.1
against 2.0, and `runs/r28_release.rst` gives 2.2 against 2.1.

## What is closed and what is open

Closed: the specification, interface and review tables (rows P1 to P10 for
release 2.0, V1 to V7 for 2.1, W1 to W3 for 2.2); the reference model and
a self-checking bench of twelve runs, locked; the RTL of both levels with release 1.3's unlock rule and
release 2.0's clock gates; synthesis with equivalence proved at both levels
for the synthesized and the routed netlists; scan chains stitched and
flushed at both levels; placement, the clock trunk, routing and GDS at both
levels with no router violation; timing in every mode at SS, TT and FF;
static IR drop at both levels under both workloads, with maps; both power
targets and the power ratio; the hand-off views and pin orders (`make
handoff`, against 1.3 by `make handoff-since-1.3`); the three mends of
release 2.1 with their tests (rows V1 to V7); release 2.2's mend, an
access or TAP start done once across a core reset, with its test (rows V2
and W1 to W3); the release run (r28).

Open, none of them a miss of a stated target:

- T3 at the reset thresholds: at the bench's thresholds (0x4000, 0x8000) no
  sampled step unlocks a band, but at the reset thresholds a step in the
  last 80 or so symbols of a window spreads more than twice the margin over
  two windows and still unlocks it in 4 of 3,072 model cases (2,230 in
  release 1.2; `doc/plan.rst`, MSE and lock). A real loss of lock is now
  seen one window later, within the stated bound.
- A pull-in of +-40 degrees, the goal beyond the stated +-30, is not held.
  Single 40-degree steps pass in the model, but after the steps before it a
  -40-degree step slips a quarter turn in 1 of 28 model schedules at 64-QAM,
  and the bench saw one slip at each order in earlier sequences
  (`doc/plan.rst`, Phase detector and pull-in).
- Clock buffers under one strap pair: several strap-pair cells hold two or
  more clock buffers, up to nine at the foot of the west block. The top's
  worst drop is at clock buffers in the channel, 0.654% against
  its 1.7% share.
- The SRAM's power (4 mW times its access rate) is an estimate and its
  timing model is typical only, so every power and drop figure, and the
  timing of paths that touch an SRAM, rest on estimates in that part.
- Release 2.0's own limits: the SRAM's gate reaches its target arrival
  only to the nearest tree net (within 11.5 ps); flat timing leaves
  +1.7 ps of hold at FF inside the tap update, where the partition
  alone reads more; the error unit's region squares still switch in
  decision-directed mode, since isolating them would sit in the region
  decision's path; the FIR, tap update and carrier loop registers and
  enables under eight bits stay ungated, because they load nearly every
  cycle or cost what they save. Each fix's saving was measured with
  sign-off's power on its own routed build, not the flow's power at
  placement (`runs/r22_breakdown.rst`). The port comparison samples the
  ports at clock edges, so a reset pulse between edges is seen by its
  effects, and counted from the reset nets.
- Sign-off's DRC ran the kit's deck on a sample of windows (36 of 121 and
  182 of 910); ASAP7 has no LVS deck, so LVS traced metal and vias to the
  cells' pins and extracted no device. Sign-off's `rtl` check rests part of
  the partition's compare points on random cycles (r16: 1,268 of 18,702);
  the routed-netlist equivalence proves the whole partition.
- The stated acquisition range stays +-30 degrees. The model now locks
  every capture from 0 to 85 degrees at both orders (8 seeds each 5
  degrees), but the bench checks 64-QAM at 0, +-30 and 20 to 30 degrees
  only, with one seed in `acq30`.
- Weaknesses found on the way: the bench's register master drives
  `reg_req` so that the port takes it on the edge that raises it, so its
  accesses are one `reg_clk` edge shorter than the interface's count
  (only `reset_ack` and `reset_once` launch 1 ns after the edge); the
  prompt master of `reset_once` sweeps the reset by 0.25 ns only from 12 to
  18 ns after `reg_req`, where release 2.1's fault lay, a band tied to the
  present access timing (review row W3); the bench predicts a clean
  stream's LLRs from the centre tap alone, which holds only while the
  pull-in detector's mean `R` stays near nominal, so a change of access
  timing alone can shift a stream onto a run of inner points and fail
  `reset_reg` and `reset_tap` with no fault of the design (release 2.1's
  discarded port change did so, `runs/r27_once.rst`); the meeting BIST starts
  of the `bist` run find the first March cycle by a fixed window of
  register offsets, set for the present RTL's latencies; the scan flush runs in zero delay, so a
  lockup latch of the wrong polarity would pass it (shift-mode hold timing
  covers it); the T3 cases read the design through the register port, so
  they place a change of the decision-directed state only to within about
  160 cycles; mutants survive that change nothing at a port or defined
  register (`doc/plan.rst`, Mutants that no port shows).
- The partition has 35,197 cells against the plan's first estimate of
  50,000 at seven taps, the largest setting; the Sizing section of
  `doc/plan.rst` corrects the planned size from release 1.0's layouts.

Every miss of a check that CI or `make signoff` runs is listed here; in
r28 there is none.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

    make ci          # the landing checks (.ci/run calls this)
    make signoff     # both levels from the sources, whole sign-off, own checks, pictures, hand-off, comparisons with 1.3
    make handoff     # GDS, LEF, Liberty, netlists, SPEF, SDC, pin orders and spare lists
    make power-figures   # power targets, power ratio and SRAM estimate (after make signoff)
    make power-breakdown # each level's power by unit and kind (after make signoff)
    make since-1.3   # both levels against release 1.3 (after make signoff)
    make handoff-since-1.3   # hand-off files against release 1.3's, by hash
    make port-compare    # every port in every cycle against release 1.3's RTL
    make pull-in     # the pullin schedule in the reference model (make pull-in-sweep for its range)
    make unlock-margin   # T3's step excess and the unlock delays in the model
    make -f tb/bench.mk bench   # the twelve bench runs

`build/` holds every result; make it a link to a folder outside the
checkout.

CI runs sign-off's source checks of both levels (lock, design, bench,
coverage, mutants) side by side. It then builds both levels at full size
through routing, and runs the floorplan and spare checks on each routed
level and the faulty layouts, early sign-off on each placed level,
sign-off's layout checks on each routed level, equivalence of the
synthesized and routed netlists, the scan flushes and the four-state reset
run. Each level's mutants are drawn from the RTL under its own top, so
about 30 of the top's 50 land in the six band instances.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | bench, bit-exact reference model, generated cases, scan and reset benches, port comparison, faults |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | own checks (floorplan and spares, Vt mix, flat timing, clocks, power figures), power breakdown, comparison with release 1.3, pictures, IR maps, bumps, pin orders, slack tables, abstracts, spare lists and faulty layouts, GDS merge |
| `signoff/`, `designs/` | sign-off configurations, locked limits, the released abstracts (partition 1.0, top 1.1), design descriptions |
| `tools/` | everything specific to the installed tools |
| `doc/` | plan, interface, design review, integration notes, releases, pin orders, pictures |
| `runs/` | table of runs, their records, release 1.3's figures |
