# Tabla-EQ

Tabla-EQ is the receive equalizer of one lane of a four-lane short-reach
optical DSP, in ASAP7 at 1.35 GHz. The lane arrives as six CAP bands, each
equalized by its own partition, `eq_band` (a T/2-spaced complex FIR of seven
taps with delayed-LMS adaptation, multi-modulus and decision-directed error,
a carrier-phase loop, a soft demapper and a 1,024-symbol acquisition block in
two SRAMs). The partition is hardened once and placed six times under the top
level, `tabla_eq`, which holds the register port, the acquisition sequencer,
MSE and lock status, memory BIST, the TAP and the spine along the strip.

![Placed top level](doc/images/tabla_eq.png)

The design is not signed off. Its status is below, and `doc/plan.rst` is the
specification.

## Targets and results

Figures come from commit FIGURES_COMMIT; each names its run in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| core clock at SS, setup slack (placed, ideal clocks) | >= 0 ps | band +7.7 ps, top +77 ps | r02 |
| lane throughput `lane_gbps` | >= 48.6 Gb/s | 48.60 | bench `sustained` |
| adaptation loop latency | <= 15 cycles | 14 (RTL assertion) | bench, every run |
| carrier loop latency | <= 11 cycles | 9 (RTL assertion) | bench, every run |
| SLVT share of cells | <= 35% | band 19.3%, top 2.4% | r02 |
| partition utilization at floorplan | 63% | 63.0% (64.2% placed) | r02 |
| channel width | <= 10 um plain channel | 10.03 um, 365 tracks on M4 and M6 | r02 |
| partition cells | about 50,000 | 34,441 at the largest tap count | r01 |
| static IR drop at virus power | 0.7% band, 1.7% top | not yet run | |
| virus to sustained switching power | >= 1.3 | not yet run | |
| setup and hold, all modes, SS and FF, extracted | >= 0 | not yet run | |
| DRC and LVS | clean | not yet run | |

## What is closed and what is open

Closed: the specification, the review table, the RTL of both levels, the
reference model and the bench (checked against the model), synthesis with
equivalence proved at both levels, and placement at full size with early
sign-off (constraints, exceptions, taps) passing at both levels.

Open: clock trees, routing, GDS and the full sign-off at both levels, scan
chain stitching and its shift simulation, power and IR drop, coverage and
mutants. Every miss of a sign-off check that CI runs is listed in
`signoff/pending` with its figure.

## Building and testing

The project needs the installed `signoff` command, which is the project's
sign-off, and the synthesis, place-and-route, simulation and equivalence
tools described in `tools/README.rst`, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

    make ci               # the landing checks (.ci/run calls this)
    make synth-eq_band    # synthesis of a level
    make place-tabla_eq   # floorplan, grid and placement of a level
    make -f tb/bench.mk bench   # every bench run in Verilator

`build/` holds every result; make it a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | bench, bit-exact reference model, generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks (floorplan, Vt mix), pictures, GDS merge |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `tools/` | everything specific to the installed tools |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | table of runs and their records |
