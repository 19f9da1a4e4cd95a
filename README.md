# Tabla-EQ

Tabla-EQ is the receive equalizer of one lane of a four-lane short-reach
optical DSP, in ASAP7 at 1.35 GHz. The lane arrives as six CAP bands, each
equalized by its own partition, `eq_band`: a T/2-spaced complex FIR of seven
taps with delayed-LMS adaptation, multi-modulus and decision-directed error,
a carrier-phase loop, a 4-bit soft demapper and a 1,024-symbol acquisition
block in two SRAMs. The partition is hardened once and placed six times under
the top level, `tabla_eq`, which holds the register port, the acquisition
sequencer, MSE and lock status, memory BIST, the TAP and the spine along the
strip.

![Routed top level: west block, six partitions, channel](doc/images/tabla_eq.png)

**Status.** Both levels reach GDS from a clean build with `make signoff`
(r11, commit a8be150). The partition `eq_band` gives SIGNOFF PASS. The top
`tabla_eq` passes 29 checks, including static IR drop (0.72% at worst
against 1.7%), and failed one: `record`, whose cell area was recorded in
r09, before the designed clock tree took 408 hold buffers out (1,452 um2
against 1,486 um2, 2% allowed). A whole run of the top at the same commit
with `--record` gives SIGNOFF PASS (29 checks) and wrote the new figures to
`runs/signoff.csv` (r11). The
static drop at the top is now sign-off's own figure: the partition's supply
pins are cut into the pieces through which its straps draw current, and the
'tool:' rows are gone. `doc/plan.rst` is the specification.

RTL freeze: commit 935836c. Later RTL changes need a reason from a report, a
review or a failing test. Since the freeze: f21f0cc and ebaf349 qualify the
band's assertions to count only after a reset that has held for 16 cycles,
because the top's gate-level runs start every flop from random values and a
band's reset comes down the spine (whole top sign-off, gatesim); the
netlists did not change.

## Targets and results

Figures come from r11, `make signoff` from an empty build folder on a clean
checkout of commit a8be150 (`runs/r11_signoff.rst`), unless the last column
names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup slack, every mode, SS and FF, extracted, 5% OCV | >= 0 | band +23.8 ps, top +12.3 ps | r11 |
| hold slack, every mode, FF and SS | >= 0 | band +10.0 ps, top +11.2 ps | r11 |
| flat timing across the hierarchy | >= 0 | setup +19.6 ps, hold +10.6 ps | r11, `make flat-timing` |
| lane throughput `lane_gbps` | >= 48.6 Gb/s | 48.60 | r11, bench `sustained` |
| adaptation loop latency | <= 15 cycles | 14 (RTL assertion) | every bench run |
| carrier loop latency | <= 11 cycles | 9 (RTL assertion) | every bench run |
| tap accumulate with saturation | one cycle | one cycle | plan, RTL assertion |
| static IR drop, partition, virus power | <= 0.7% | 0.511% VDD, 0.488% VSS | r11 |
| static IR drop, top, virus power | <= 1.7% | 0.587% VDD, 0.718% VSS, at clock buffers in the channel | r11 |
| partition and top together at 1.25 times virus power | <= 3% | 1.54% (0.511% + 0.718%, scaled) | r11 |
| virus to sustained switching power | >= 1.3 | 1.355 | r11 |
| SLVT share of cells, final layouts | <= 35% | band 18.1%, top 7.8% | r11 |
| partition utilization | 63% at the outline | 63.0% at the outline, 66.1% routed | r11 |
| outline | band <= 11,277 um2, top <= 85,902 um2 | 11,276 and 85,901 um2 | r11 |
| channel | <= 10 um, plain | 9.984 um, 364 tracks on M4 and M6 | r11 |
| clock skew, all registers at SS | small | 34.9 ps (505 to 540 ps) | r11, clock report |
| coverage, lines and branches | >= 90% | top 99.6% and 99.6%, band 99.2% and 99.2% | r11 |
| mutants caught | 85% of all, 70% of control | top 27 of 30 and 19 of 20, band 29 of 30 and 18 of 20 | r11 |
| DRC and LVS, partition and top | clean | clean (the deck on 36 of 121 and 182 of 910 windows) | r11 |
| gate-level bench, each level | every run, four starts | band 24 of 24, top 24 of 24 | r11 |
| equivalence of the routed netlists, scan flush, four-state reset | pass | pass (equivalence and scan at both levels, the reset run at the top) | r11 |
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | r11 |
| whole sign-off, top | SIGNOFF PASS | 29 checks pass in `make signoff`, `record` failed on the r09 cell area; SIGNOFF PASS in the `--record` run at the same commit | r11 |
| partition cells | about 50,000 | 34,257 at seven taps, the largest setting (238,462 placed in all) | r11, plan Sizing |

The virus figures come from the strengthened virus of commit 2cb441a.

## What is closed and what is open

Closed: the specification, interface and review tables; the reference model
and a self-checking bench of twelve runs checked against it; the RTL of both
levels; synthesis with equivalence proved at both levels, for the
synthesized and the routed netlists; scan chains stitched and flushed at both
levels; placement, the designed clock trunk at the top, routing and GDS at
both levels with no router violation and no global-route overflow; static
IR drop at both levels from sign-off; flat timing; the power ratio; the IR
maps; the hand-off views and pin orders; the channel within 10 um.

Open:

- The top's `record` check in r11's `make signoff` failed on a figure
  recorded before the clock trunk; the whole run with `--record` at the same
  commit passed and rewrote `runs/signoff.csv`. No `make signoff` from an
  empty build has yet compared against the new record.
- Clock buffers under one strap pair: the trunk's chains are laid out one
  M9 pitch a buffer, but 38 of 105 strap-pair cells still hold two or more
  clock buffers, at most nine at the foot of the west block where the MSE
  registers' gated trees sit. Spreading them further cost skew and setup
  (five settings in `runs/r10_closure.rst`). The top's worst drop is at such
  buffers, 0.72% against 1.7%.
- The top's sustained IR solve counts each partition at its virus power
  (46.45 mW), since sign-off takes the partition's own whole run, so its
  figure (0.72%) is an upper bound; the partition's own sustained solve
  reads 0.42%.
- Weaknesses found on the way: the scan flush runs in zero delay, so a
  lockup latch of the wrong polarity would pass it (shift-mode hold timing
  covers it); the carrier loop acquires a phase offset of about 8 degrees at
  most, because the 64-QAM decision-directed detector has a false zero near
  9 degrees; seven mutants survive that change nothing at a port or defined
  register (four at the top, three in the partition; the argument and the
  sequences tried are in `doc/plan.rst`, Mutants that no port shows); the
  top's twelve bench runs take 42 s together, against the 40 s that
  sign-off asks for.

Every miss of a check that CI or `make signoff` runs is listed here.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

    make ci          # the landing checks (.ci/run calls this)
    make signoff     # every level from the sources to GDS, whole sign-off, own checks
    make handoff     # GDS, LEF, Liberty, netlists, SPEF, SDC and pin orders
    make -f tb/bench.mk bench   # the twelve bench runs

`build/` holds every result; make it a link to a folder outside the
checkout. `doc/integration.rst` is for chip integration.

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
