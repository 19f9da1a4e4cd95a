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

![Routed top level after release 1.3's metal ECO: west block, six partitions, channel (r21)](doc/images/tabla_eq.png)

![Routed partition: FIR blue, tap update orange, rotator and carrier loop green, error unit red, band control brown, capture and SRAM collars purple, demapper pink, boundary registers olive, clock, scan and port trees grey, spare cell groups black, SRAMs light grey on the east edge, M5 and M6 supply straps dark (r21)](doc/images/eq_band.png)

**Release 1.3 is commit 115a7e1.** It fixes review row T3 (a 64-QAM step
of 10 to 12 degrees could unlock a band for a window) as a metal-only ECO
of release 1.2's routed top: a band now unlocks only on the second live MSE
window in a row over the unlock threshold, built from 50 spare cells of the
west block and routed in M1 to M3, with every other mask, every cell and
the clock tree of release 1.2 kept. The partition is unchanged, file for
file. `make signoff` on a clean checkout of that commit, from an empty
build folder, gave SIGNOFF PASS at both levels with sign-off's release bars
(the top through the ECO's configuration, `signoff/tabla_eq_eco.toml`),
the ECO's `frozen` check passing with `base_layers` and the held layers,
and every own check passed (r21, `runs/r21_release.rst`). Nothing stands
in `signoff/pending`. Later commits add `make since-1.2`'s table of the
new registers' paths and a fix of CI's ECO step, neither of which changes a
build input, and change records, pictures and documents. `doc/releases.rst` lists
the releases (1.0 is 2c3540d, 1.1 ce0b403, 1.2 2a083e5), `doc/plan.rst` is
the specification, `doc/integration.rst` is for chip integration.

![West block after the ECO: used spare flops red, used spare gates orange, unused spares dark grey, the ECO's M2 wires blue and M3 wires green (r21)](doc/images/tabla_eq_west.png)

RTL freeze: commit 935836c. Since the freeze, f21f0cc and ebaf349 qualify
the band's assertions to count only after a reset that has held for 16
cycles, because the top's gate-level runs start every flop from random
values and a band's reset comes down the spine; the netlists did not
change. Release 1.1 changes the carrier loop's phase detector (01ed09b),
because the bench's new `pullin` run failed on release 1.0's RTL
(`runs/r13_pull_in_miss.rst`). Release 1.2 adds spare cell groups at both
levels (`runs/r15_spares.rst`). Release 1.3 keeps `rtl/`, `model/` and
`tb/` as 1.2's, so that make rebuilds the base, and holds its change as
`eco/second_window.patch`, which make applies to a copy of the project
(`doc/plan.rst`, MSE and lock, Second window in metal). Make stops before
the ECO unless the rebuilt base hashes as r16's (`make eco-base`, r17).

## Targets and results

Every figure comes from r21: `make signoff` from an empty build folder on a
clean checkout of commit 115a7e1 (`runs/r21_release.rst`), with the
comparison with release 1.2 by `make since-1.2` at the same commit. The top
is the ECO'd top. The last column names the report or check within that
run.

| Target | Limit | Result | Source in r21 |
|---|---|---|---|
| setup slack, every mode, SS and FF, extracted, 5% OCV | >= 0 | band +28.3 ps, top +32.2 ps | `slack` |
| hold slack, every mode, FF and SS | >= 0 | band +8.6 ps, top +10.6 ps | `slack` |
| flat timing across the hierarchy | >= 0 | setup +22.1 ps, hold +9.0 ps | `make eco-flat-timing` |
| lane throughput `lane_gbps` | >= 48.6 Gb/s | 48.60 | `bench`, run `sustained` |
| adaptation loop latency | <= 15 cycles | 14 | `bench`, RTL assertion |
| carrier loop latency | <= 11 cycles | 9 | `bench`, RTL assertion |
| tap accumulate with saturation | one cycle | one cycle | `bench`, RTL assertion |
| carrier pull-in after lock, both orders | +-30 degrees, no quarter-turn slip | every band back in lock within 4,096 cycles after steps of +-10 to +-30 degrees and offsets of +-0.001 turn per symbol | `bench`, run `lockreplay,pullin,t3step` |
| carrier pull-in, +-40 degrees if the design allows | (goal) | not held: slips a quarter turn in a few sequences at either order | `doc/plan.rst`, Phase detector and pull-in |
| T3: 64-QAM steps of 10 to 12 degrees over a window's offsets | no band leaves decision-directed mode | none of 48 steps; release 1.2's lock unit fails the same case (4 of 48) | `bench`, `gatesim`, `make eco-t3-on-1.2` |
| unlock after a sustained rise, relock after it | within 3,072 + 22 and 6,144 + 22 cycles (full, lowest rate); relock within 2 windows | worst 2,343 and 4,378 cycles, read every 50 to 100 cycles | `bench`, run `quadrant,windows,t3rise` |
| metal-only ECO of the top | no cell added, removed, resized or moved; base layers, clock tree, ports, pins, pin order, outline kept; only M1 to M3 and V1, V2 change | 0, 0, 0, 0; every kept item and V0, V3 to Pad unchanged; 92 nets rerouted | `frozen` and `goals`, ECO configuration |
| clock arrivals, every register, SS and FF | unchanged | largest change 0.25 ps at SS, 0.14 ps at FF | `make eco-clock-arrivals` |
| partition unchanged | GDS, LEF, netlist, parasitics, timing views as 1.2's | the same, by hash | `make eco-base` |
| partition abstract of release 1.0 | ports, pins, pin order, outline unchanged | 0 changes | `frozen`, partition |
| spare groups as planned, routed layouts | every type in every region, unused inputs tied, outputs open | 41 groups in the partition, 18 at the top, 50 top spares used by the fix (read from its list) | floorplan check; fails on both faulty layouts at both levels (`make spare-faults`, `make eco-spare-faults`) |
| LEF, pin orders, SDC against release 1.2 | unchanged | the same files | `make handoff-since-1.2` |
| static IR drop, partition, virus power | <= 0.7% | 0.499% VDD, 0.522% VSS | `ir`, partition |
| static IR drop, top, virus power | <= 1.7% | 0.600% VDD, 0.679% VSS, at clock buffers in the channel | `ir`, top |
| partition and top together at 1.25 times virus power | <= 3% | 1.501% (0.522% + 0.679%, scaled by 1.25) | `ir`, both levels |
| static IR drop, sustained traffic | (virus bounds it) | partition 0.456% / 0.463%, top 0.548% / 0.614% | sustained runs |
| virus to sustained switching power | >= 1.3 | 1.353 | `scripts/power_ratio.py` |
| power at virus activity, spares included | (feeds the grid) | partition 47.60 mW, top 290.91 mW (estimate: SRAMs at 4 mW each) | `power` |
| SLVT share of cells, final layouts | <= 35% | band 18.6%, top 6.5% | flow report |
| outline | band <= 11,277 um2, top <= 85,902 um2 | 11,276 and 85,901 um2 | `goals` |
| channel | <= 10 um, plain | 9.984 um, 364 tracks on M4 and M6 | floorplan check |
| coverage, lines and branches | >= 90% | top 99.6% and 99.6%, band 99.2% and 99.2% | `coverage` |
| mutants caught | 85% of all, 70% of control | top 28 of 30 and 19 of 20, band 29 of 30 and 18 of 20 | `mutants` |
| DRC and LVS, partition and top | clean | clean (the deck on 36 of 121 and 182 of 910 windows) | `drc`, `lvs` |
| gate-level bench, each level | every run, four starts | band 24 of 24, top 24 of 24 (the T3 cases among them) | `gatesim` |
| equivalence of the routed netlists, scan flush, four-state reset | pass | pass at both levels; the top's on the ECO'd netlist and its chain description, and the flush fails with one spare bypassed | own checks |
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `--release` | whole run |
| whole sign-off, top (ECO configuration) | SIGNOFF PASS | SIGNOFF PASS, 31 checks, `--release` | whole run |
| partition cells | about 50,000 (Sizing) | 35,197 at seven taps, the largest setting; 38,692 placed, and 574 spare cells | synthesis, layout |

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
carrier pull-in of +-30 degrees; release 1.2's spare cell groups; release
1.3's fix of review row T3 as a metal-only ECO of the top, with the cases
that fail on release 1.2's lock unit (r18), the base rebuilt and held to
r16 (r17), the ECO routed with every other wire held (r19), its scan chains
flushed, and its `frozen` check; the release run (r21).

Open, none of them a miss of a stated target:

- T3 at the reset thresholds: at the bench's thresholds (0x4000, 0x8000) no
  sampled step unlocks a band, but at the reset thresholds a step in the
  last 80 or so symbols of a window spreads more than twice the margin over
  two windows and still unlocks it in 4 of 3,072 model cases (2,230 in
  release 1.2; `doc/plan.rst`, MSE and lock). A real loss of lock is now
  seen one window later, within the stated bound.
- A pull-in of +-40 degrees, the goal beyond the stated +-30, is not held.
  Single 40-degree steps pass in the model, but after the steps before it a
  40-degree step slips a quarter turn in 2 of 28 model schedules at 64-QAM,
  and the bench saw one slip at each order in earlier sequences
  (`doc/plan.rst`, Phase detector and pull-in).
- Acquisition from a carrier phase of 35 degrees or more at 64-QAM can end
  at a false gain (2 and 9 of 48 model cases at 35 and 40 degrees). Up to
  30 degrees every model case locks.
- The ECO's own limits: band 3's group is 42.8 um from the band's lock
  registers, beyond the plan's 35 um reach, with over 300 ps of setup slack
  on its paths; the used spares' names stay `spare_*`, so the routed-netlist
  equivalence names the six flops after their registers for the proof; the
  top's LEF and pin orders in the hand-off are written from the base, which
  the ECO keeps, since a LEF written from the ECO's database lists the
  supply pins in another order. The port strip over the partitions holds no
  spare group.
- Clock buffers under one strap pair: several strap-pair cells hold two or
  more clock buffers, up to nine at the foot of the west block. The top's
  worst drop is at clock buffers in the channel, 0.679% against its 1.7%
  share.
- The SRAM's power (4 mW each) is an estimate and its timing model is
  typical only, so every power and drop figure, and the timing of paths
  that touch an SRAM, rest on estimates in that part.
- Sign-off's DRC ran the kit's deck on a sample of windows (36 of 121 and
  182 of 910); ASAP7 has no LVS deck, so LVS traced metal and vias to the
  cells' pins and extracted no device. Sign-off's `rtl` check rests part of
  the partition's compare points on random cycles (r16: 1,268 of 18,702);
  the routed-netlist equivalence proves the whole partition.
- Weaknesses found on the way: the scan flush runs in zero delay, so a
  lockup latch of the wrong polarity would pass it (shift-mode hold timing
  covers it); the T3 cases read the design through the register port, so
  they place a change of the decision-directed state only to within about
  160 cycles; mutants survive that change nothing at a port or defined
  register (`doc/plan.rst`, Mutants that no port shows).
- The partition has 35,197 cells against the plan's first estimate of
  50,000 at seven taps, the largest setting; the Sizing section of
  `doc/plan.rst` corrects the planned size from release 1.0's layouts.

Every miss of a check that CI or `make signoff` runs is listed here; in r21
there is none.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

    make ci          # the landing checks (.ci/run calls this)
    make signoff     # both levels from the sources, the ECO, whole sign-off, own checks, pictures, hand-off
    make handoff     # GDS, LEF, Liberty, netlists, SPEF, SDC, pin orders and spare lists of release 1.3
    make eco-base    # the rebuilt base against release 1.2's hashes
    make eco-layout  # the ECO on the base's routed top, with its checks
    make eco-t3-on-1.2   # the T3 cases on release 1.2's lock unit, which must fail
    make since-1.2   # the ECO'd top against release 1.2 (after make signoff)
    make handoff-since-1.2   # hand-off files against release 1.2's, by hash
    make pull-in     # the pullin schedule in the reference model (make pull-in-sweep for its range)
    make unlock-margin   # T3's step excess and the unlock delays in the model
    make -f tb/bench.mk bench   # the twelve bench runs of the base RTL

`build/` holds every result; make it a link to a folder outside the
checkout.

CI runs sign-off's source checks: the partition's with coverage and
mutants, the base top's bench, and the ECO configuration's bench, coverage
and mutants on the patched RTL, side by side. It then builds both levels
at full size through routing, checks the base against release 1.2's
hashes, applies the patch and the ECO, and runs the floorplan and spare
checks on each routed level and the faulty layouts, early sign-off on each
placed level, sign-off's layout checks on each routed level and the ECO's
routed, `frozen` and goal checks, equivalence of the synthesized and routed
netlists (the ECO'd one against the patched RTL), the scan flushes (the
ECO's on its own netlist and chain description, and its bypassed copy that
must fail) and the four-state reset runs. Each level's mutants are drawn
from the RTL under its own top, so about 30 of the top's 50 land in the
six band instances.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | bench, bit-exact reference model, generated cases, scan and reset benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO and view scripts |
| `eco/` | release 1.3's patch, the metal ECO on the routed top, its routing session and splice, release 1.2's hashes |
| `scripts/` | own checks (floorplan and spares, Vt mix, flat timing, clocks, power ratio, pull-in mutants), pictures, IR maps, bumps, pin orders, slack tables, abstracts, spare lists and faulty layouts, GDS merge |
| `signoff/`, `designs/` | sign-off configurations (the top's, its ECO's and their common part), locked limits, the released abstracts (partition 1.0, top 1.1), design descriptions |
| `tools/` | everything specific to the installed tools |
| `doc/` | plan, interface, design review, integration notes, releases, pin orders, pictures |
| `runs/` | table of runs and their records |
