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

![Routed top level: west block, six partitions, channel (r16)](doc/images/tabla_eq.png)

![Routed partition: FIR blue, tap update orange, rotator and carrier loop green, error unit red, band control brown, capture and SRAM collars purple, demapper pink, boundary registers olive, clock, scan and port trees grey, spare cell groups black, SRAMs light grey on the east edge, M5 and M6 supply straps dark (r16)](doc/images/eq_band.png)

**Release 1.2 is commit 2a083e5.** `make signoff` on a clean checkout of
that commit, from an empty build folder, gave SIGNOFF PASS at both levels
with sign-off's release bars (every check, nothing open), both `frozen`
checks passing (the partition against release 1.0's abstract, the top
against release 1.1's), and every own check passed, the spare checks and
their faulty layouts among them (r16, `runs/r16_release.rst`). Nothing
stands in `signoff/pending`. Later commits change records and documents
only. `doc/releases.rst` lists the releases (1.0 is commit 2c3540d, 1.1 is
ce0b403), `doc/plan.rst` is the specification, `doc/integration.rst` is for
chip integration.

RTL freeze: commit 935836c. Since the freeze, f21f0cc and ebaf349 qualify
the band's assertions to count only after a reset that has held for 16
cycles, because the top's gate-level runs start every flop from random
values and a band's reset comes down the spine; the netlists did not
change. Release 1.1 changes the carrier loop's phase detector (01ed09b),
because the bench's new `pullin` run failed on release 1.0's RTL: 16-QAM
bands lost lock or slipped a quarter turn after steps of 20 degrees and
more, 64-QAM bands slipped at 40 degrees, and bands captured at 30 to 40
degrees never locked (`runs/r13_pull_in_miss.rst`). Release 1.2 changes no
RTL. It adds spare cell groups at both levels, so that a fix found after
the base layers are made can be made in metal alone (`doc/plan.rst`, Spare
cells; `runs/r15_spares.rst`).

## Targets and results

Every figure comes from r16: `make signoff` from an empty build folder on a
clean checkout of commit 2a083e5 (`runs/r16_release.rst`). The last column
names the report or check within that run.

| Target | Limit | Result | Source in r16 |
|---|---|---|---|
| setup slack, every mode, SS and FF, extracted, 5% OCV | >= 0 | band +28.3 ps, top +32.2 ps | `slack` |
| hold slack, every mode, FF and SS | >= 0 | band +8.6 ps, top +10.6 ps | `slack` |
| flat timing across the hierarchy | >= 0 | setup +22.1 ps, hold +9.0 ps | `make flat-timing` |
| lane throughput `lane_gbps` | >= 48.6 Gb/s | 48.60 | `bench`, run `sustained` |
| adaptation loop latency | <= 15 cycles | 14 | `bench`, RTL assertion |
| carrier loop latency | <= 11 cycles | 9 | `bench`, RTL assertion |
| tap accumulate with saturation | one cycle | one cycle | `bench`, RTL assertion |
| carrier pull-in after lock, both orders | +-30 degrees, no quarter-turn slip | every band back in lock within 4,096 cycles after steps of +-10 to +-30 degrees and offsets of +-0.001 turn per symbol | `bench`, run `lockreplay,pullin` |
| carrier pull-in, +-40 degrees if the design allows | (goal) | not held: slips a quarter turn in a few sequences at either order | `doc/plan.rst`, Phase detector and pull-in |
| partition abstract of release 1.0 | ports, pins, pin order, outline unchanged | 0 changes | `frozen`, partition |
| top abstract of release 1.1 | ports, pins, pin order, outline unchanged | 0 changes | `frozen`, top |
| spare groups as planned, routed layouts | every type in every region, inputs tied, outputs open | 41 groups (574 cells) in the partition, 18 (252) at the top; farthest logic cell 19.5 um and 31.6 um from a group | floorplan check; fails on both faulty layouts (`make spare-faults`) |
| LEF, pin orders, SDC against release 1.1 | unchanged | the same files | `make handoff-since-1.1` |
| static IR drop, partition, virus power | <= 0.7% | 0.499% VDD, 0.522% VSS | `ir`, partition |
| static IR drop, top, virus power | <= 1.7% | 0.600% VDD, 0.679% VSS, at clock buffers in the channel | `ir`, top |
| partition and top together at 1.25 times virus power | <= 3% | 1.501% (0.522% + 0.679%, scaled by 1.25) | `ir`, both levels |
| static IR drop, sustained traffic | (virus bounds it) | partition 0.456% / 0.463%, top 0.548% / 0.614% | sustained runs |
| virus to sustained switching power | >= 1.3 | 1.353 | `scripts/power_ratio.py` |
| power at virus activity, spares included | (feeds the grid) | partition 47.60 mW, top 290.91 mW (estimate: SRAMs at 4 mW each) | `power` |
| SLVT share of cells, final layouts | <= 35% | band 18.6%, top 6.5% | flow report |
| outline | band <= 11,277 um2, top <= 85,902 um2 | 11,276 and 85,901 um2 | `goals` |
| channel | <= 10 um, plain | 9.984 um, 364 tracks on M4 and M6 | floorplan check |
| clock skew, all registers at SS | small | 43.0 ps (508.1 to 551.1 ps) | clock report |
| coverage, lines and branches | >= 90% | top 99.6% and 99.6%, band 99.2% and 99.2% | `coverage` |
| mutants caught | 85% of all, 70% of control | top 28 of 30 and 19 of 20, band 29 of 30 and 18 of 20 | `mutants` |
| DRC and LVS, partition and top | clean | clean (the deck on 36 of 121 and 182 of 910 windows) | `drc`, `lvs` |
| gate-level bench, each level | every run, four starts | band 24 of 24, top 24 of 24 | `gatesim` |
| equivalence of the routed netlists, scan flush, four-state reset | pass | pass at both levels, spares in; the reset run at the top | own checks |
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `--release` | whole run |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 32 checks, `--release` | whole run |
| partition cells | about 50,000 (Sizing) | 35,197 at seven taps, the largest setting; 38,692 placed, and 574 spare cells | synthesis, layout |

Against release 1.1 (`make since-1.1`, sign-off's `frozen` figures), the
partition added 1,617 cells (574 of them spares), removed 992, resized
1,587 and moved 7,201; the top added 377 (252 spares), removed 652,
resized 2,128 and moved 5,492. The other figures that moved are explained
in r16.

## What is closed and what is open

Closed: the specification, interface and review tables; the reference model
and a self-checking bench of twelve runs checked against it; the RTL of both
levels; synthesis with equivalence proved at both levels for the synthesized
and the routed netlists; scan chains stitched and flushed at both levels;
placement, the designed clock trunk at the top, routing and GDS at both
levels with no router violation; timing in every mode at SS, TT and FF;
static IR drop at both levels under the virus and the sustained workloads,
with maps and hot spots (`doc/plan.rst`, Power grid and IR drop); the power
ratio; the hand-off views and pin orders (`make handoff`); release 1.1's
carrier pull-in of +-30 degrees under release 1.0's partition abstract;
release 1.2's spare cell groups at both levels, held to their plan by the
floorplan check on each routed level, with the partition under release
1.0's abstract and the top under release 1.1's; the release run.

Open, none of them a miss of a stated target:

- A pull-in of +-40 degrees, the goal beyond the stated +-30, is not held.
  Single 40-degree steps pass in the model, but after the steps before it a
  40-degree step slips a quarter turn in 2 of 28 model schedules at 64-QAM,
  and the bench saw one slip at each order in earlier sequences. The
  tracking detector and the loop's integrator turn the NCO the wrong way
  before pull-in starts; three changes were tried (`doc/plan.rst`, Phase
  detector and pull-in).
- Acquisition from a carrier phase of 35 degrees or more at 64-QAM can end
  at a false gain (2 and 9 of 48 model cases at 35 and 40 degrees), because
  the multi-modulus error adapts the taps on the turned constellation
  before the loop turns it back. Up to 30 degrees every model case locks;
  the bench captures 64-QAM bands at 0 and +-20 degrees. Release 1.0 could
  not acquire from about 20 to 70 degrees.
- A 64-QAM step of 10 to 12 degrees can raise one window over the unlock
  threshold, so the band spends a window in blind mode before relocking
  (`doc/design_review.rst`, T3). Its fix, a second window over the
  threshold before the band unlocks, fits the spare groups by the lock
  unit and could be made in metal alone; it is not made in this release.
- Spare cells: a spare flop that a later fix uses is in no scan chain
  unless the fix stitches it in by metal. The port strip over the
  partitions holds no group, and its buffers are up to 125 um from the
  channel's groups. No metal-only fix has been made yet, so sign-off's
  `base_layers` item has not yet held one to these layers.
- Clock buffers under one strap pair: the trunk's chains are laid out one
  M9 pitch a buffer, but several strap-pair cells still hold two or more
  clock buffers, up to nine at the foot of the west block where the MSE
  registers' gated trees sit. Spreading them further cost skew and setup
  (five settings in `runs/r10_closure.rst`). The top's worst drop is at
  clock buffers in the channel, 0.679% against its 1.7% share.
- The SRAM's power (4 mW each) is an estimate and its timing model is
  typical only, so every power and drop figure, and the timing of paths
  that touch an SRAM, rest on estimates in that part.
- Sign-off's DRC ran the kit's deck on a sample of windows (36 of 121 and
  182 of 910); ASAP7 has no LVS deck, so LVS traced metal and vias to the
  cells' pins and extracted no device. Sign-off's `rtl` check rests 1,268
  of 18,702 compare points of the partition (the carrier loop's corner
  cross products and squared radius among them) on 20,000 random cycles
  rather than a full proof in r16, against 66 in r15's record run on the
  same netlist and 76 in r14. The netlists are the same, so the difference
  lies in how far the proofs got, with a CI run beside r16. The
  routed-netlist equivalence (own check) proves the whole partition.
- Weaknesses found on the way: the scan flush runs in zero delay, so a
  lockup latch of the wrong polarity would pass it (shift-mode hold timing
  covers it); six mutants survive that change nothing at a port or defined
  register (three at each level; `doc/plan.rst`, Mutants that no port
  shows). The bench's runs took 25.8 s (partition) and 30.2 s (top) of
  simulation in r16, under the 40 s that sign-off notes.
- The partition has 35,197 cells against the plan's first estimate of
  50,000 at seven taps, the largest setting; the Sizing section of
  `doc/plan.rst` corrects the planned size from release 1.0's layouts.

Every miss of a check that CI or `make signoff` runs is listed here; in r16
there is none.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

    make ci          # the landing checks (.ci/run calls this)
    make signoff     # every level from the sources to GDS, whole sign-off, own checks, pictures
    make handoff     # GDS, LEF, Liberty, netlists, SPEF, SDC, pin orders and spare lists
    make spare-faults   # the spare checks on a layout with one spare removed and one input left open
    make since-1.1   # cells added, removed, resized and moved at both levels since release 1.1
    make pull-in     # the pullin schedule in the reference model (make pull-in-sweep for its range)
    make -f tb/bench.mk bench   # the twelve bench runs

`build/` holds every result; make it a link to a folder outside the
checkout.

CI runs sign-off's source checks with coverage and mutants at both levels,
the two levels' runs side by side, then the flow at full size through
routing, the floorplan and spare checks on each routed level and on the two
faulty layouts, early sign-off on each placed level, sign-off's layout
checks on each routed level, equivalence of the synthesized and routed
netlists, the scan flushes and the four-state reset run. Each level's
mutants are drawn from the RTL under its own top: the partition's from the
15 files of `designs/eq_band.json`, the top's from all 26 files of
`designs/tabla_eq.json`, which hold the partition's, so about 30 of the
top's 50 mutants land in the six band instances. The partition's own draw
ran only in `make signoff` until release 1.1; it now runs in CI beside the
top's, and CI on commit 2a083e5 took 30 minutes 44 seconds with a release
run beside it, as long as the last CI run without it (30 minutes 42
seconds).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | bench, bit-exact reference model, generated cases, scan and reset benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | own checks (floorplan and spares, Vt mix, flat timing, clocks, power ratio, pull-in mutants), pictures, IR maps, bumps, pin orders, slack tables, abstracts, spare lists and faulty layouts, GDS merge |
| `signoff/`, `designs/` | sign-off configurations, locked limits, the released abstracts (partition 1.0, top 1.1), design descriptions |
| `tools/` | everything specific to the installed tools |
| `doc/` | plan, interface, design review, integration notes, releases, pin orders, pictures |
| `runs/` | table of runs and their records |
