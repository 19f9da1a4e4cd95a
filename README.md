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

![Routed top level: west block, six partitions, channel (r12)](doc/images/tabla_eq.png)

**Release 1.0 is commit 2c3540d (tag `v1.0`).** `make signoff` on a clean
checkout of that commit, from an empty build folder, gave SIGNOFF PASS at
both levels with sign-off's release bars (every check, nothing open), and
every own check passed (r12, `runs/r12_release.rst`). Nothing stands in
`signoff/pending`. Later commits change records and documents only, and no
input of the build. `doc/plan.rst` is the specification,
`doc/integration.rst` is for chip integration.

RTL freeze: commit 935836c. Since the freeze, f21f0cc and ebaf349 qualify
the band's assertions to count only after a reset that has held for 16
cycles, because the top's gate-level runs start every flop from random
values and a band's reset comes down the spine; the netlists did not
change.

## Targets and results

Every figure comes from r12: `make signoff` from an empty build folder on a
clean checkout of commit 2c3540d (`runs/r12_release.rst`). The last column
names the report or check within that run.

| Target | Limit | Result | Source in r12 |
|---|---|---|---|
| setup slack, every mode, SS and FF, extracted, 5% OCV | >= 0 | band +23.8 ps, top +12.3 ps | `slack` |
| hold slack, every mode, FF and SS | >= 0 | band +10.0 ps, top +11.2 ps | `slack` |
| flat timing across the hierarchy | >= 0 | setup +19.6 ps, hold +10.6 ps | `make flat-timing` |
| lane throughput `lane_gbps` | >= 48.6 Gb/s | 48.60 | `bench`, run `sustained` |
| adaptation loop latency | <= 15 cycles | 14 | `bench`, RTL assertion |
| carrier loop latency | <= 11 cycles | 9 | `bench`, RTL assertion |
| tap accumulate with saturation | one cycle | one cycle | `bench`, RTL assertion |
| static IR drop, partition, virus power | <= 0.7% | 0.511% VDD, 0.488% VSS | `ir`, partition |
| static IR drop, top, virus power | <= 1.7% | 0.587% VDD, 0.718% VSS, at clock buffers in the channel | `ir`, top |
| partition and top together at 1.25 times virus power | <= 3% | 1.536% (0.511% + 0.718%, scaled by 1.25) | `ir`, both levels |
| static IR drop, sustained traffic | (virus bounds it) | partition 0.389% / 0.424%, top 0.536% / 0.656% | sustained runs |
| virus to sustained switching power | >= 1.3 | 1.355 | `scripts/power_ratio.py` |
| power at virus activity | (feeds the grid) | partition 46.45 mW, top 283.96 mW (estimate: SRAMs at 4 mW each) | `power` |
| SLVT share of cells, final layouts | <= 35% | band 18.1%, top 7.8% | flow report |
| outline | band <= 11,277 um2, top <= 85,902 um2 | 11,276 and 85,901 um2 | `goals` |
| channel | <= 10 um, plain | 9.984 um, 364 tracks on M4 and M6 | floorplan check |
| clock skew, all registers at SS | small | 34.9 ps (505.1 to 539.9 ps) | clock report |
| coverage, lines and branches | >= 90% | top 99.6% and 99.6%, band 99.2% and 99.2% | `coverage` |
| mutants caught | 85% of all, 70% of control | top 27 of 30 and 19 of 20, band 29 of 30 and 18 of 20 | `mutants` |
| DRC and LVS, partition and top | clean | clean (the deck on 36 of 121 and 182 of 910 windows) | `drc`, `lvs` |
| gate-level bench, each level | every run, four starts | band 24 of 24, top 24 of 24 | `gatesim` |
| equivalence of the routed netlists, scan flush, four-state reset | pass | pass at both levels; the reset run at the top | own checks |
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, `--release` | whole run |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, `--release` | whole run |
| partition cells | about 50,000 (Sizing) | 34,257 at seven taps, the largest setting; 238,462 placed in all | synthesis, plan Sizing |

## What is closed and what is open

Closed: the specification, interface and review tables; the reference model
and a self-checking bench of twelve runs checked against it; the RTL of both
levels; synthesis with equivalence proved at both levels for the synthesized
and the routed netlists; scan chains stitched and flushed at both levels;
placement, the designed clock trunk at the top, routing and GDS at both
levels with no router violation and no global-route overflow; timing in
every mode at SS, TT and FF; static IR drop at both levels under the virus
and the sustained workloads, with maps and hot spots (`doc/plan.rst`, Power
grid and IR drop); the power ratio; the hand-off views and pin orders
(`make handoff`); the release run.

Open, none of them a miss of a target:

- Clock buffers under one strap pair: the trunk's chains are laid out one
  M9 pitch a buffer, but 38 of 105 strap-pair cells still hold two or more
  clock buffers, at most nine at the foot of the west block where the MSE
  registers' gated trees sit. Spreading them further cost skew and setup
  (five settings in `runs/r10_closure.rst`). The top's worst drop is at
  such buffers, 0.718% against its 1.7% share.
- The SRAM's power (4 mW each) is an estimate and its timing model is
  typical only, so every power and drop figure, and the timing of paths
  that touch an SRAM, rest on estimates in that part.
- Sign-off's DRC ran the kit's deck on a sample of windows (36 of 121 and
  182 of 910); ASAP7 has no LVS deck, so LVS traced metal and vias to the
  cells' pins and extracted no device. Sign-off's `rtl` check rests 61 of
  18,498 compare points of the partition on 20,000 random cycles rather
  than a full proof; the routed-netlist equivalence (own check) proves
  the whole partition.
- Weaknesses found on the way: the scan flush runs in zero delay, so a
  lockup latch of the wrong polarity would pass it (shift-mode hold timing
  covers it); the carrier loop acquires a phase offset of about 8 degrees at
  most, because the 64-QAM decision-directed detector has a false zero near
  9 degrees; seven mutants survive that change nothing at a port or defined
  register (four at the top, three in the partition; the argument and the
  sequences tried are in `doc/plan.rst`, Mutants that no port shows). The
  top's twelve bench runs took 42 s on an earlier machine, over the 40 s
  that sign-off notes; in r12 they took 21.3 s of simulation and sign-off
  printed no note.
- The partition has 34,257 cells against the plan's first estimate of
  50,000 at seven taps, the largest setting; the Sizing section of
  `doc/plan.rst` corrects the planned size from the final layouts.

Every miss of a check that CI or `make signoff` runs is listed here; in r12
there is none.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

    make ci          # the landing checks (.ci/run calls this)
    make signoff     # every level from the sources to GDS, whole sign-off, own checks, pictures
    make handoff     # GDS, LEF, Liberty, netlists, SPEF, SDC and pin orders
    make -f tb/bench.mk bench   # the twelve bench runs

`build/` holds every result; make it a link to a folder outside the
checkout.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | bench, bit-exact reference model, generated cases, scan and reset benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | own checks (floorplan, Vt mix, flat timing, clocks, power ratio), pictures, IR maps, bumps, pin orders, GDS merge |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions |
| `tools/` | everything specific to the installed tools |
| `doc/` | plan, interface, design review, integration notes, pin orders, pictures |
| `runs/` | table of runs and their records |
