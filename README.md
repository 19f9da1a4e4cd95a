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

**The design is not signed off.** Both levels reach GDS with timing closed
and DRC and LVS clean. The partition `eq_band` is signed off: its whole
sign-off run gives SIGNOFF PASS (r07). At the top,
static IR drop from the bumps is far over its share. Both are listed in
`signoff/pending` and below. `doc/plan.rst` is the
specification.

RTL freeze: commit 935836c. Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`,
on the RTL of commit 935836c unless the run says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup slack, every mode, SS and FF, extracted, 5% OCV | >= 0 | band +23.8 ps, top +7.9 ps | r07, r06 |
| hold slack, every mode, FF and SS | >= 0 | band +10.0 ps, top +9.0 ps | r07, r06 |
| flat timing across the hierarchy | >= 0 | setup 0.0 ps (a lockup latch borrowing), hold +4.8 ps | `make flat-timing` |
| lane throughput `lane_gbps` | >= 48.6 Gb/s | 48.60 | bench `sustained` |
| adaptation loop latency | <= 15 cycles | 14 (RTL assertion) | every bench run |
| carrier loop latency | <= 11 cycles | 9 (RTL assertion) | every bench run |
| tap accumulate with saturation | one cycle | one cycle | plan, RTL assertion |
| static IR drop, partition, virus power | <= 0.7% | 0.51% | r05 |
| static IR drop, top, virus power | <= 1.7% | **22.6% (open)** | r05 |
| virus to sustained switching power | >= 1.3 | 1.354 | r05 |
| SLVT share of cells | <= 35% | band 19.3%, top 2.4% | r02 |
| partition utilization | 63% at the outline | 63.0%, 66% placed with scan, repair and clock tree | r04 |
| channel | <= 10 um, plain | 10.03 um, 365 tracks on M4 and M6 | r02 |
| coverage, lines and branches | >= 90% | 99.6% and 99.6% | CI |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | CI |
| DRC and LVS, partition | clean | clean | r07 |
| DRC and LVS, top | clean | clean (DRC on 168 of 840 windows) | r06, sign-off `full_top` |
| gate-level bench, partition | every run, four starts | 24 of 24 | r07 |
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r07 |
| partition cells | about 50,000 | 34,257 at seven taps, the largest setting | r07 |

The virus figures of r05 come from the strengthened virus of commit 2cb441a.

## What is closed and what is open

Closed: the specification, interface and review tables; the reference model
and a self-checking bench of twelve runs checked against it; the RTL of both
levels; synthesis with equivalence proved at both levels, for the
synthesized and the routed netlists; scan chains stitched and flushed at both
levels; placement, clock trees, routing and GDS at both levels with no
overflow and no router violation; the partition's whole sign-off apart from
the recorded figures; flat timing; the power ratio; the hand-off views and
pin orders.

Open:

- Static IR drop at the top: 22.6% at the north port strip, whose M6 pair has
  no M8 over it, and about 3% at the partitions' pins, where M8 carries the
  current sideways from the bump columns (r05). The partition meets its own
  0.7%.
- The top's IR drop of r05 was measured while the stacked vias changed to
  single cuts (r06), and has not been repeated on the final grid.
- The top's clock tree is the tool's own, with up to 13 levels and about
  1,400 hold buffers. The planned trunk along the channel, balanced against
  each partition's insertion delay, is not built yet.
- The top's whole sign-off run, with its gate-level runs, has not been made
  in one piece, and `runs/signoff.csv` holds no row for the top yet.
- Weaknesses found on the way: the scan flush runs in zero delay, so a
  lockup latch of the wrong polarity would pass it (shift-mode hold timing
  covers it); the carrier loop acquires a phase offset of about 8 degrees at
  most, because the 64-QAM decision-directed detector has a false zero near
  9 degrees; three mutants survive (an early step-done message that the
  sequencer ignores, an unused data bit of acquisition messages, and the
  coefficient reset at a restart that always follows a drain), and one in
  control logic (a loss-of-input message dropped during the drain after a
  reset).

Every miss of a check that CI or `make signoff` runs stands in
`signoff/pending` with its figure.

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
