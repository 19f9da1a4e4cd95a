#!/usr/bin/env python3
"""Power of one level by unit and by kind of cell, for one or more sign-off runs."""

import argparse
import collections
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from unit_picture import PHYSICAL, SPARE_GROUP, UNITS, classify, read_def, read_lefs  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent

TOP_UNITS = [
    ("sequencer", ("u_sequencer.",), None),
    ("lock unit", ("u_lock.",), None),
    ("BIST", ("u_bist.",), None),
    ("register port and bridge", ("u_reg_port.", "u_bridge."), None),
    ("TAP", ("u_tap.",), None),
    ("spine arbiter", ("u_arbiter.",), None),
    ("spine stages", ("g_spine[",), None),
    ("resets", ("u_core_reset_sync.", "u_port_reset_sync.", "u_drain."), None),
    ("scan lockup latches", ("scan_chain",), None),
]
LEVEL_UNITS = {"eq_band": UNITS, "tabla_eq": TOP_UNITS}
SPARE = "spare cells"
SHARED = "other (trees, pin buffers)"
COVERAGE = "(coverage)"
COVERAGE_KINDS = ["registers", "gated registers", "registers behind a closed gate", "closed gates", "gates"]

LABELS = {"clock gates": "clock gate", "combinational": "comb logic"}
KINDS = ["clock tree", "clock gates", "registers", "combinational", "SRAM", "partitions", "leakage"]
REGISTER = ("DFF", "SDF", "DHL", "DLL")
GATE = "ICG"
SRAM = "fakeram"
TREE = ("BUF", "INV")
CLOCK_PINS = {"CLK", "clk"}
GATE_OUTPUT = "GCLK"
CLOSED_SHARE = 0.01
TOLERANCE_MW = 0.01

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Unusable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unusable(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unusable(f"{where}: '{text}' is not finite")
    return value


# run report
def read_report(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        figures = power["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unusable(f"{path}: no power check ({error})")
    total = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), "")
    run = re.search(r"on the run test=(\S+),", total)
    if not run:
        raise Unusable(f"{path}: no workload in the power total ({total or 'no total'})")
    values = {}
    for name in ("power_mw", "leakage_power_mw"):
        value = figures.get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise Unusable(f"{path}: no figure {name}")
        values[name] = value
    return {
        "path": path,
        "level": report.get("top"),
        "workload": run[1],
        "status": power.get("status"),
        "power_mw": values["power_mw"],
        "leakage_mw": values["leakage_power_mw"],
    }


# instance table
def read_instances(folder):
    path = Path(folder) / "power" / "instances.tsv"
    rows = {}
    try:
        with open(path) as stream:
            for line_number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                where = f"{path}:{line_number}: {line.rstrip()!r}"
                if line_number == 1:
                    if fields != HEADER:
                        raise Unusable(f"{where}: not the header {' '.join(HEADER)}")
                    continue
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise Unusable(f"{where}: not {len(HEADER)} fields")
                internal, switching, leakage, total = (parse_number(text, where) for text in fields[2:])

                # The power report sums the total in single precision, so it
                # matches the three columns to about a part in 10^7 only.
                if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                    raise Unusable(f"{where}: the total is not internal + switching + leakage")
                if fields[0] in rows:
                    raise Unusable(f"{where}: instance listed twice")
                rows[fields[0]] = (fields[1], internal, switching, leakage)
    except OSError as error:
        raise Unusable(f"{path}: {error}")
    if not rows:
        raise Unusable(f"{path}: no instances")
    return path, rows


# switching activity
def read_activity(folder):
    path = Path(folder) / "activity" / "activity.tcl"
    activity = {}
    loop = []
    depth = 0
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error}")
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}: {line!r}"

        # The file ends in the loop that hands the table to the power report.
        # It is skipped as a whole, and any other loop is refused.
        if depth or line.startswith("foreach "):
            loop.append(line)
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise Unusable(f"{where}: unbalanced braces")
            if depth == 0:
                if "$::so::activity($name)" not in "".join(loop):
                    raise Unusable(f"{path}: a loop that does not apply the activity table: {loop[0]!r}")
                loop = []
            continue

        match = ACTIVITY.match(line)
        if not match:
            raise Unusable(f"{where}: not an activity line")
        if re.search(r"(?<!\\)[$\[]", match[1]):
            raise Unusable(f"{where}: unescaped substitution in the name")
        density = parse_number(match[2], where)
        duty = parse_number(match[3], where)
        if density < 0 or not 0 <= duty <= 1:
            raise Unusable(f"{where}: density or duty out of range")
        activity[unescape(match[1])] = density
    if depth:
        raise Unusable(f"{path}: the loop at the end is not closed")
    if not activity:
        raise Unusable(f"{path}: no activity")
    return path, activity


# macro adders
def read_adders(config_path, options):
    adders = {}
    queue = [Path(config_path)] if config_path else []
    seen = set()
    while queue:
        path = queue.pop(0)
        if path in seen:
            continue
        seen.add(path)
        try:
            config = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Unusable(f"{path}: {error}")
        for macro, value in config.get("power", {}).get("macro_mw", {}).items():
            adders.setdefault(macro, (float(value), str(path)))
        include = config.get("include", [])
        queue += [REPOSITORY / name for name in ([include] if isinstance(include, str) else include)]
    for option in options:
        macro, _, value = option.partition("=")
        if not macro or not value:
            raise Unusable(f"--macro-mw {option}: give NAME=MW")
        adders[macro] = (parse_number(value, f"--macro-mw {option}"), "--macro-mw")
    return adders


# netlist and clock trees
class Layout:
    def __init__(self, def_path, lef_paths, units):
        self.sizes, self.outputs = read_lefs(lef_paths)
        _, _, components, nets, _ = read_def(def_path)
        with open(def_path) as stream:
            self.design = re.search(r"^DESIGN (\S+) ;", stream.read(4096), re.M)
        self.masters = {unescape(name): value[0] for name, value in components.items()}
        self.nets = [[(component if component == "PIN" else unescape(component), pin) for component, pin in pins] for pins in nets]
        self.units = units

        self.driver = []
        self.net_of = {}
        for index, pins in enumerate(self.nets):
            source = None
            port = None
            for component, pin in pins:
                if component == "PIN":
                    port = ("PIN", pin)
                    continue
                if component not in self.masters:
                    raise Unusable(f"{def_path}: net pin on {component}, which is no component")
                self.net_of[(component, pin)] = index
                if pin in self.outputs[self.masters[component]]:
                    source = (component, pin)
            self.driver.append(source or port)

        self.inputs = collections.defaultdict(list)
        for component, pin in self.net_of:
            if pin not in self.outputs[self.masters[component]]:
                self.inputs[component].append(pin)

    def kind(self, master):
        if PHYSICAL.match(master):
            return "physical"
        if self.sizes.get(master, (0, 0))[1] > 2.0:
            return "SRAM" if master.startswith(SRAM) else "partitions"
        if master.startswith(GATE):
            return "clock gates"
        if master.startswith(REGISTER):
            return "registers"
        return "combinational"

    def clock_driver(self, component, pin, buffers):
        """First driver up the clock net that is no buffer or inverter, with the cells passed."""
        net = self.net_of.get((component, pin))
        while True:
            if net is None:
                raise Unusable(f"clock pin {component}.{pin} is on no net")
            driver = self.driver[net]
            if driver is None:
                raise Unusable(f"clock pin {component}.{pin} has an undriven net up its tree")
            cell, cell_pin = driver
            if cell == "PIN" or not self.masters[cell].startswith(TREE):
                return driver
            buffers.append(cell)
            if len(self.inputs[cell]) != 1:
                raise Unusable(f"clock cell {cell} has {len(self.inputs[cell])} connected inputs")
            net = self.net_of[(cell, self.inputs[cell][0])]

    def analyse(self):
        kinds = {name: self.kind(master) for name, master in self.masters.items()}

        # units from the register names and the data fan-in
        logic = {name: (master, 0, 0, "N") for name, master in self.masters.items() if kinds[name] not in ("physical", "partitions")}

        def is_register(master):
            return master.startswith(REGISTER + (GATE,))

        def is_macro(master):
            return master.startswith(SRAM)

        label = classify(logic, self.nets, self.outputs, is_register, is_macro, self.units)
        copies = collections.Counter(self.masters[name] for name, kind in kinds.items() if kind == "partitions")
        unit = {}
        for name, kind in kinds.items():
            if kind == "physical":
                continue
            if kind == "partitions":
                unit[name] = f"{self.masters[name]} x{copies[self.masters[name]]} (own runs)"
                continue
            unit[name] = SPARE if SPARE_GROUP.match(name) else (None if label.get(name) is None else self.units[label[name]][0])
            if kind in ("registers", "clock gates", "SRAM") and unit[name] is None:
                raise Unusable(f"{kind} cell {name} ({self.masters[name]}) has no unit; its name starts with none of {', '.join(u[0] for u in self.units)}")

        # clock trees, walked back from every clock pin
        gates = {}
        roots = {}
        sinks = collections.defaultdict(set)
        tree = set()
        for name, kind in kinds.items():
            if kind not in ("registers", "clock gates", "SRAM", "partitions"):
                continue
            pins = [pin for pin in CLOCK_PINS if (name, pin) in self.net_of]
            if len(pins) != 1:
                raise Unusable(f"{kind} cell {name} has {len(pins)} clock pins on nets")
            buffers = []
            driver = self.clock_driver(name, pins[0], buffers)
            tree.update(buffers)
            # Buffers that feed only partitions stay top cells, off the copies' row.
            for buffer in buffers:
                sinks[buffer].add(None if kind == "partitions" else unit[name])
            gates[name] = driver[0] if driver[0] != "PIN" and kinds.get(driver[0]) == "clock gates" and driver[1] == GATE_OUTPUT else None
            roots[name] = driver

        # A gate is compared with the clock at the root of its tree, so a gate
        # behind a closed gate is closed too and a reg_clk gate meets reg_clk.
        def root_of(name):
            while gates.get(name):
                name = gates[name]
            cell, pin = roots[name]
            return pin if cell == "PIN" else f"{cell}.{pin}"

        for name in tree:
            kinds[name] = "clock tree"
            owners = sinks[name]
            unit[name] = next(iter(owners)) if len(owners) == 1 else None

        self.kinds = kinds
        self.unit = {name: (SHARED if value is None else value) for name, value in unit.items()}
        self.gates = gates
        self.clock_root = {name: root_of(name) for name in gates}


def breakdown(layout, instances, adders, partition_reports):
    path, rows = instances
    names = set(layout.masters)
    if set(rows) != names:
        missing = sorted(names - set(rows))[:3]
        extra = sorted(set(rows) - names)[:3]
        raise Unusable(f"{path}: instances differ from the DEF (in the DEF only: {missing}, in the table only: {extra})")

    table = collections.defaultdict(float)
    library_mw = 0.0
    adder_mw = 0.0
    for name, (cell, internal, switching, leakage) in rows.items():
        if cell != layout.masters[name]:
            raise Unusable(f"{path}: {name} is a {cell} in the table and a {layout.masters[name]} in the DEF")
        kind = layout.kinds[name]
        library_mw += (internal + switching + leakage) * 1e3
        if kind == "physical":
            if internal or switching or leakage:
                raise Unusable(f"{path}: physical cell {name} ({cell}) carries power")
            continue
        if kind == "partitions":
            if internal or switching or leakage:
                raise Unusable(f"{path}: partition {name} has power of its own at this level, so its own run would count twice")
            report = partition_reports.get(cell)
            if report is None:
                raise Unusable(f"{path}: no partition run given for {cell}")
            table[(layout.unit[name], kind)] += report["power_mw"] - report["leakage_mw"]
            table[(layout.unit[name], "leakage")] += report["leakage_mw"]
            continue
        unit = layout.unit[name]
        table[(unit, kind)] += (internal + switching) * 1e3
        table[(unit, "leakage")] += leakage * 1e3
        if kind == "SRAM":
            if cell not in adders:
                raise Unusable(f"no macro_mw for {cell}; give it in the configuration or with --macro-mw")
            table[(unit, kind)] += adders[cell][0]
            adder_mw += adders[cell][0]
    return table, library_mw, adder_mw


def coverage(layout, activity):
    path, densities = activity
    registers = [name for name, kind in layout.kinds.items() if kind == "registers"]
    gated = [name for name in registers if layout.gates[name]]
    all_gates = {name for name, kind in layout.kinds.items() if kind == "clock gates"}
    closed_gates = set()
    for gate in all_gates:
        output = f"{gate}.{GATE_OUTPUT}"
        clock = layout.clock_root[gate]
        for key in (output, clock):
            if key not in densities:
                raise Unusable(f"{path}: no activity for {key}")
        if densities[clock] <= 0:
            raise Unusable(f"{path}: clock {clock} of {gate} does not toggle")
        if densities[output] < CLOSED_SHARE * densities[clock]:
            closed_gates.add(gate)
    closed = [name for name in gated if layout.gates[name] in closed_gates]
    return len(registers), len(gated), len(closed), len(closed_gates), len(all_gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True, help="space-separated LEF files")
    parser.add_argument("--run", action="append", required=True, help="sign-off run folder, once per workload")
    parser.add_argument("--partition-run", action="append", default=[], help="the partition's run folder for each workload (top only)")
    parser.add_argument("--config", help="sign-off configuration with [power] macro_mw (default signoff/LEVEL.toml)")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="NAME=MW")
    parser.add_argument("--csv")
    args = parser.parse_args()

    try:
        reports = [read_report(folder) for folder in args.run]
        levels = {report["level"] for report in reports}
        if len(levels) != 1:
            raise Unusable(f"runs of several levels: {sorted(map(str, levels))}")
        level = levels.pop()
        if level not in LEVEL_UNITS:
            raise Unusable(f"no units defined for {level}")
        workloads = [report["workload"] for report in reports]
        if len(set(workloads)) != len(workloads):
            raise Unusable(f"a workload given twice: {workloads}")

        partitions = collections.defaultdict(dict)
        for folder in args.partition_run:
            report = read_report(folder)
            partitions[report["workload"]][report["level"]] = report

        config = args.config or REPOSITORY / "signoff" / f"{level}.toml"
        adders = read_adders(config, args.macro_mw)

        layout = Layout(args.def_path, args.lefs.split(), LEVEL_UNITS[level])
        if layout.design is None or layout.design[1] != level:
            raise Unusable(f"{args.def_path}: not a DEF of {level}")
        layout.analyse()

        results = {}
        for folder, report in zip(args.run, reports):
            workload = report["workload"]
            instances = read_instances(folder)
            activity = read_activity(folder)
            table, library_mw, adder_mw = breakdown(layout, instances, adders, partitions[workload])
            total = sum(table.values())
            if abs(total - report["power_mw"]) > TOLERANCE_MW:
                raise Unusable(
                    f"{report['path']}: the table sums to {total:.3f} mW (Liberty {library_mw:.3f}, macro adders {adder_mw:.3f},"
                    f" partitions {total - library_mw - adder_mw:.3f}) and the report gives {report['power_mw']:.3f} mW"
                )
            results[workload] = (table, coverage(layout, activity), instances[0], activity[0])
    except Unusable as error:
        print(f"FAIL {error}")
        return 1

    # row and column order
    present = set(layout.unit.values())
    order = [entry[0] for entry in layout.units]
    units = [unit for unit in order if unit in present]
    units += sorted(present - set(order) - {SPARE, SHARED})
    units += [unit for unit in (SPARE, SHARED) if unit in present]
    kinds = [kind for kind in KINDS if any(key[1] == kind for table, *_ in results.values() for key in table)]
    registers = collections.Counter(layout.unit[name] for name, kind in layout.kinds.items() if kind == "registers")

    print(f"# {Path(__file__).name}: power of {level} by unit and kind of cell at TT, in mW")
    print(f"# DEF {args.def_path}")
    print(f"# LEF {args.lefs}")
    for workload, report in zip(workloads, reports):
        _, _, instance_path, activity_path = results[workload]
        print(f"# {workload}: {report['path']} (power {report['status']}, {report['power_mw']:.3f} mW)")
        print(f"#   {instance_path}")
        print(f"#   {activity_path}")
        for name, partition in sorted(partitions[workload].items()):
            print(f"#   each {name} counts with {partition['path']} ({partition['power_mw']:.3f} mW)")
    for macro, (value, source) in sorted(adders.items()):
        print(f"# {macro} adds {value} mW to each instance ({source})")
    print("# leakage is a kind of its own, so the other kinds are internal plus switching power")
    print()

    # unit by kind table
    labels = [LABELS.get(kind, kind) for kind in kinds] + ["total"]
    width = max(len(unit) for unit in units + ["unit"])
    block = 11 * len(labels) - 1
    print((f"{'':{width}} {'':>5}" + "".join(f" | {workload:<{block}}" for workload in workloads)).rstrip())
    heading = f"{'unit':{width}} {'regs':>5}" + " | ".join([""] + [" ".join(f"{label:>10}" for label in labels)] * len(workloads))
    rule = "-" * len(heading)
    print(heading)
    print(rule)
    for unit in units + ["total"]:
        if unit == "total":
            print(rule)
            count = sum(registers.values())
        else:
            count = registers[unit] if unit in order + [SPARE, SHARED] else ""
        text = f"{unit:{width}} {count:>5}"
        for workload in workloads:
            table = results[workload][0]
            values = [sum(value for (row, column), value in table.items() if column == kind and unit in (row, "total")) for kind in kinds]
            text += " | " + " ".join(f"{value:10.3f}" for value in values + [sum(values)])
        print(text)

    print()
    print(f"clock gating, where a gate is closed if its {GATE_OUTPUT} toggles under {100 * CLOSED_SHARE:g} % as often as its clock")
    for workload in workloads:
        count, gated, closed, closed_gates, gates = results[workload][1]
        print(
            f"  {workload:10s} {gated} of {count} registers behind a gate ({100 * gated / count:.1f} %),"
            f" {closed} behind a closed gate ({100 * closed / count:.1f} %), {closed_gates} of {gates} gates closed"
        )

    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["level", "workload", "unit", "kind", "mW"])
            for workload in workloads:
                table = results[workload][0]
                for unit in units:
                    for kind in kinds:
                        writer.writerow([level, workload, unit, kind, f"{table.get((unit, kind), 0.0):.6f}"])

            # The coverage rows hold counts, not mW, under a unit no cell has.
            for workload in workloads:
                for kind, value in zip(COVERAGE_KINDS, results[workload][1]):
                    writer.writerow([level, workload, COVERAGE, kind, value])
    return 0


if __name__ == "__main__":
    sys.exit(main())
