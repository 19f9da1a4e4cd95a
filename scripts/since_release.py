#!/usr/bin/env python3
"""Figures of both levels against those of a release, with the ones that moved."""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

LEVELS = ("eq_band", "tabla_eq")
WORKLOADS = ("virus", "sustained")
POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
IR_FIGURES = ("ir_drop_pct", "ir_drop_mv")
SLACK = re.compile(r"(setup|hold)_slack_([a-z]+)_([A-Za-z]+)_ns")
VT_LINE = re.compile(r"^(\S+)\s+(\d+) cells\s+([\d.]+)%\s+([\d.]+) um2$")
VT_SHARE = re.compile(r"^SLVT share ([\d.]+)% of (\d+) cells")
TOTAL = re.compile(r"on the run test=(\S+),")

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
REGISTER = ("DFF", "SDF", "DHL", "DLL")
GATE = "ICG"
SRAM = "fakeram"

BREAKDOWN_HEADER = ["level", "workload", "unit", "kind", "mW"]
COVERAGE = "(coverage)"
COVERAGE_KINDS = ("registers", "gated registers", "registers behind a closed gate", "closed gates", "gates")
FIGURES_HEADER = ["level", "workload", "topic", "figure", "value"]
TOLERANCE_MW = 0.01
TOPICS = ("power", "breakdown", "ir", "slack", "vt", "cells", "gating")

# One option per input of a build, with the place make signoff leaves it.
INPUTS = {
    "band_run": "build/signoff/eq_band",
    "band_sustained_run": "build/signoff/eq_band_sustained",
    "top_run": "build/signoff/tabla_eq",
    "top_sustained_run": "build/signoff/tabla_eq_sustained",
    "band_def": "build/eq_band/final.def",
    "top_def": "build/tabla_eq/final.def",
    "band_vt_mix": "build/eq_band/vt_mix_final.rpt",
    "top_vt_mix": "build/tabla_eq/vt_mix_final.rpt",
    "band_breakdown": "build/power/eq_band.csv",
    "top_breakdown": "build/power/tabla_eq.csv",
}
PREFIX = {"eq_band": "band", "tabla_eq": "top"}


class Unusable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Unusable(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unusable(f"{where}: '{text}' is not finite")
    return value


# sign-off runs
def read_run(folder, level, workload, main):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unusable(f"{path}: unreadable ({error})")
    if report.get("top") != level:
        raise Unusable(f"{path}: a run of {report.get('top')}, not of {level}")
    total = next((item.get("text", "") for item in checks.get("power", {}).get("items", []) if item.get("name") == "total"), "")
    run = TOTAL.search(total)
    if not run or run[1] != workload:
        raise Unusable(f"{path}: the power total is not on the workload {workload} ({total or 'no total'})")

    found = {}
    for name in POWER_FIGURES:
        if name not in figures:
            raise Unusable(f"{path}: no figure {name}")
        found[("power", name)] = number(figures[name], f"{path}: {name}")
    ir = checks.get("ir", {}).get("figures", {})
    for name in IR_FIGURES:
        if not isinstance(ir.get(name), dict):
            raise Unusable(f"{path}: no checks.ir figure {name}")
        found[("ir", name)] = number(ir[name].get("value"), f"{path}: checks.ir {name}")

    # Slack comes from the main run alone, because the sustained run times nothing.
    if main:
        slacks = {name: value for name, value in figures.items() if SLACK.fullmatch(name)}
        if not slacks:
            raise Unusable(f"{path}: no slack figure by mode and corner")
        for name, value in slacks.items():
            kind, mode, corner = SLACK.fullmatch(name).groups()
            found[("slack", f"{kind} {mode} {corner.upper()}")] = 1000.0 * number(value, f"{path}: {name}")
    return {(topic, level, workload, name): value for (topic, name), value in found.items()}


# routed layout
def read_def(path, level):
    counts = dict.fromkeys(("cells", "registers", "clock gates", "SRAMs", "partitions"), 0)
    declared = None
    design = None
    listed = 0
    try:
        with open(path) as stream:
            for line in stream:
                if declared is None:
                    if line.startswith("DESIGN "):
                        design = line.split()[1]
                    elif line.startswith("COMPONENTS "):
                        declared = int(line.split()[1])
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                fields = line.split()
                if not fields or fields[0] != "-":
                    continue
                listed += 1
                master = fields[2]
                if master.startswith(PHYSICAL):
                    continue
                counts["cells"] += 1
                if master.startswith(REGISTER):
                    counts["registers"] += 1
                elif master.startswith(GATE):
                    counts["clock gates"] += 1
                elif master.startswith(SRAM):
                    counts["SRAMs"] += 1
                elif master in LEVELS:
                    counts["partitions"] += 1
            else:
                raise Unusable(f"{path}: no END COMPONENTS")
    except (OSError, ValueError, IndexError) as error:
        raise Unusable(f"{path}: unreadable ({error})")
    if design != level:
        raise Unusable(f"{path}: a DEF of {design}, not of {level}")
    if declared != listed:
        raise Unusable(f"{path}: COMPONENTS gives {declared} and {listed} are listed")
    return {("cells", level, "", name): float(value) for name, value in counts.items()}


# VT mix report
def read_vt_mix(path, level):
    found = {}
    share = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error}")
    for line in lines:
        match = VT_LINE.match(line)
        if match:
            found[("vt", level, "", f"{match[1]} cells")] = float(match[2])
            continue
        match = VT_SHARE.match(line)
        if match:
            share = (float(match[1]), float(match[2]))
            continue
        if line.strip():
            raise Unusable(f"{path}: not a VT mix line: {line!r}")
    if share is None or ("vt", level, "", "SL cells") not in found:
        raise Unusable(f"{path}: no SLVT share or SL line")
    if sum(found.values()) != share[1]:
        raise Unusable(f"{path}: the VT counts sum to {sum(found.values()):.0f}, not {share[1]:.0f}")

    # The report rounds the share to 0.1 %, so it is worked out again from the counts.
    found[("vt", level, "", "SLVT share %")] = 100.0 * found[("vt", level, "", "SL cells")] / share[1]
    found[("vt", level, "", "cells")] = share[1]
    return found


# power breakdown table
def read_breakdown(path, level, generated=False):
    table = {}
    try:
        with open(path, newline="") as stream:
            if generated:
                stream.readline()
            rows = list(csv.reader(stream))
    except (OSError, csv.Error) as error:
        raise Unusable(f"{path}: unreadable ({error})")
    if not rows or rows[0] != BREAKDOWN_HEADER:
        raise Unusable(f"{path}: not the header {','.join(BREAKDOWN_HEADER)}")
    for line_number, row in enumerate(rows[1:], 2 + generated):
        where = f"{path}:{line_number}"
        if len(row) != len(BREAKDOWN_HEADER):
            raise Unusable(f"{where}: not {len(BREAKDOWN_HEADER)} fields")
        row_level, workload, unit, kind, value = row
        if row_level != level or workload not in WORKLOADS:
            raise Unusable(f"{where}: level {row_level} and workload {workload}, not {level} and one of {', '.join(WORKLOADS)}")
        topic = "gating" if unit == COVERAGE else "breakdown"
        key = (topic, level, workload, kind if unit == COVERAGE else f"{unit} / {kind}")
        if key in table:
            raise Unusable(f"{where}: {unit} {kind} given twice")
        table[key] = number(value, where)
    for workload in WORKLOADS:
        if not any(key[0] == "breakdown" and key[2] == workload for key in table):
            raise Unusable(f"{path}: no power of {level} under {workload}")
        for kind in COVERAGE_KINDS:
            if ("gating", level, workload, kind) not in table:
                raise Unusable(f"{path}: no {COVERAGE} {kind} row under {workload}; the table predates the coverage rows")
    return table


def read_build(paths):
    figures = {}
    breakdowns = {}
    errors = []
    for level in LEVELS:
        prefix = PREFIX[level]
        reads = [
            (read_run, paths[f"{prefix}_run"], level, "virus", True),
            (read_run, paths[f"{prefix}_sustained_run"], level, "sustained", False),
            (read_def, paths[f"{prefix}_def"], level),
            (read_vt_mix, paths[f"{prefix}_vt_mix"], level),
            (read_breakdown, paths[f"{prefix}_breakdown"], level),
        ]
        for reader, *arguments in reads:
            try:
                found = reader(*arguments)
            except Unusable as error:
                errors.append(str(error))
                continue
            figures.update(found)
            if reader is read_breakdown:
                breakdowns[level] = found
    errors += consistency(figures, breakdowns, paths)
    return figures, errors


def consistency(figures, breakdowns, paths):
    """The breakdown must belong to the same runs and layout as the other figures."""
    errors = []
    for level, table in breakdowns.items():
        where = paths[f"{PREFIX[level]}_breakdown"]
        for workload in WORKLOADS:
            total = sum(value for key, value in table.items() if key[0] == "breakdown" and key[2] == workload)
            reported = figures.get(("power", level, workload, "power_mw"))
            if reported is not None and abs(total - reported) > TOLERANCE_MW:
                errors.append(f"{where}: {workload} sums to {total:.3f} mW and its run gives {reported:.3f} mW; the table is of other runs")
            registers = figures.get(("cells", level, "", "registers"))
            counted = table[("gating", level, workload, "registers")]
            if registers is not None and registers != counted:
                errors.append(f"{where}: {counted:.0f} registers under {workload} and {registers:.0f} in the DEF; the table is of another layout")
    return errors


# noise bands
def band(key, before):
    topic, _, _, name = key
    if topic in ("power", "breakdown"):
        return max(0.02 * abs(before), 0.01)
    if topic == "ir":
        return 0.02 if name == "ir_drop_pct" else 0.14
    if topic == "slack":
        return 2.0
    if topic == "vt":
        return 0.2 if name == "SLVT share %" else 0.01 * abs(before)
    if topic == "cells" and name == "cells":
        return 0.01 * abs(before)
    return 0.0


BANDS = [
    ("power, by kind, by unit and both", "2 % of the figure, at least 0.01 mW"),
    ("static IR drop", "0.02 points of the supply, 0.14 mV"),
    ("slack", "2 ps"),
    ("SLVT share", "0.2 points"),
    ("VT and cell counts", "1 %"),
    ("register, clock gate, SRAM and partition counts", "exact"),
    ("clock gating counts", "exact"),
]


def compare(before, after):
    """Every figure of either side with its change; power not in a table counts as 0 mW."""
    rows = {}
    missing = []
    keys = list(before) + [key for key in after if key not in before]
    keys.sort(key=lambda key: (TOPICS.index(key[0]), LEVELS.index(key[1]), (*WORKLOADS, "").index(key[2])))
    for key in keys:
        old = before.get(key)
        new = after.get(key)
        if new is None and key[0] != "breakdown":
            missing.append(key)
            continue
        if key[0] == "breakdown":
            old = 0.0 if old is None else old
            new = 0.0 if new is None else new
            state = "new" if key not in before else "gone" if key not in after else ""
        else:
            state = "new" if old is None else ""
        if old is None:
            rows[key] = (old, new, state, True)
        else:
            rows[key] = (old, new, state, abs(new - old) > band(key, old))
    return rows, missing


# tables
def fmt(value, digits):
    return "--" if value is None else f"{value:.{digits}f}"


def change(old, new, digits, relative):
    if old is None:
        return "new"
    difference = round(new - old, digits) or 0.0
    text = f"{difference:+.{digits}f}"
    if relative and old:
        percent = round(100 * (new - old) / abs(old), 1) or 0.0
        text += f" ({percent:+.1f} %)"
    return text


def table(title, heading, rows):
    print(f"## {title}")
    print()
    widths = [max(len(str(cell)) for cell in column) for column in zip(heading, *rows)]
    for cells in [heading, ["-" * width for width in widths]] + rows:
        print("| " + " | ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)) + " |")
    print()


def summed(rows, topic, part):
    """Power by kind (part 1) or by unit (part 0) from the unit and kind table."""
    sums = {}
    for (row_topic, level, workload, name), (old, new, state, _) in rows.items():
        if row_topic != topic:
            continue
        label = name.rsplit(" / ", 1)[part]
        key = (topic, level, workload, label)
        previous = sums.get(key, (0.0, 0.0, True, True))
        sums[key] = (previous[0] + old, previous[1] + new, previous[2] and state == "new", previous[3] and state == "gone")
    result = {}
    for key, (old, new, fresh, gone) in sums.items():
        state = "new" if fresh else "gone" if gone else ""
        result[key] = (old, new, state, state != "" or abs(new - old) > band(key, old))
    return result


def print_report(rows, names):
    def flag(moved):
        return "moved" if moved else ""

    def select(source, topic):
        return [(key, value) for key, value in source.items() if key[0] == topic]

    flagged = []

    def power_rows(source, topic, label):
        result = []
        for key, (old, new, state, moved) in select(source, topic):
            result.append([key[1], key[2], key[3], fmt(old, 3), fmt(new, 3), state or change(old, new, 3, True), flag(moved)])
            if moved:
                flagged.append((label, key, old, new, state, 3, " mW"))
        return result

    heading_power = ["level", "workload", "figure", names[0], names[1], "change", "flag"]
    table("Power at TT (mW)", heading_power, power_rows(rows, "power", "power"))

    by_kind = summed(rows, "breakdown", 1)
    by_unit = summed(rows, "breakdown", 0)
    table("Power by kind (mW)", ["level", "workload", "kind"] + heading_power[3:], power_rows(by_kind, "breakdown", "power by kind"))
    table("Power by unit (mW)", ["level", "workload", "unit"] + heading_power[3:], power_rows(by_unit, "breakdown", "power by unit"))
    for key, (old, new, state, moved) in select(rows, "breakdown"):
        if moved:
            flagged.append(("power by unit and kind", key, old, new, state, 3, " mW"))

    result = []
    for key, (old, new, state, moved) in select(rows, "ir"):
        digits = 3
        result.append([key[1], key[2], key[3], fmt(old, digits), fmt(new, digits), state or change(old, new, digits, False), flag(moved)])
        if moved:
            flagged.append(("IR drop", key, old, new, state, digits, " %" if key[3] == "ir_drop_pct" else " mV"))
    table("Static IR drop", heading_power, result)

    result = []
    for key, (old, new, state, moved) in select(rows, "slack"):
        kind, mode, corner = key[3].split()
        result.append([key[1], mode, corner, kind, fmt(old, 1), fmt(new, 1), state or change(old, new, 1, False), flag(moved)])
        if moved:
            flagged.append(("slack", key, old, new, state, 1, " ps"))
    table("Worst slack of the virus runs (ps)", ["level", "mode", "corner", "check"] + heading_power[3:], result)

    result = []
    for key, (old, new, state, moved) in select(rows, "vt"):
        digits = 2 if key[3] == "SLVT share %" else 0
        result.append([key[1], key[3], fmt(old, digits), fmt(new, digits), state or change(old, new, digits, digits == 0), flag(moved)])
        if moved:
            flagged.append(("VT mix", key, old, new, state, digits, ""))
    table("VT mix of the routed layout", ["level", "figure"] + heading_power[3:], result)

    result = []
    for key, (old, new, state, moved) in select(rows, "cells"):
        result.append([key[1], key[3], fmt(old, 0), fmt(new, 0), state or change(old, new, 0, True), flag(moved)])
        if moved:
            flagged.append(("cells", key, old, new, state, 0, ""))
    table("Cells of the routed layout (fill, tap and decap cells left out)", ["level", "count"] + heading_power[3:], result)

    result = []
    for level in LEVELS:
        for workload in WORKLOADS:
            group = {key[3]: value for key, value in select(rows, "gating") if key[1:3] == (level, workload)}
            for kind, (old, new, state, moved) in group.items():
                result.append([level, workload, kind, fmt(old, 0), fmt(new, 0), state or change(old, new, 0, False), flag(moved)])
                if moved:
                    flagged.append(("clock gating", ("gating", level, workload, kind), old, new, state, 0, ""))

            # shares, shown for reading and flagged through the counts
            registers = group["registers"]
            for kind in ("gated registers", "registers behind a closed gate"):
                old, new = (100 * group[kind][side] / registers[side] if group[kind][side] is not None and registers[side] else None for side in (0, 1))
                result.append([level, workload, f"{kind}, % of registers", fmt(old, 1), fmt(new, 1), change(old, new, 1, False), ""])
    table("Clock gating (a gate is closed if its output toggles under 1 % as often as its clock)", heading_power, result)

    print("## Moved beyond the noise band")
    print()
    if not flagged:
        print("Nothing moved.")
    for label, key, old, new, state, digits, unit in flagged:
        where = " ".join(part for part in key[1:3] if part)
        text = f"{fmt(old, digits)}{unit} -> {fmt(new, digits)}{unit}"
        text += f" ({state})" if state else f", change {change(old, new, digits, unit == ' mW')}"
        print(f"- [ ] {where}, {label}: {key[3]}: {text}")
    print()
    table("Noise bands", ["figures", "a move within it is noise"], [list(entry) for entry in BANDS])
    return len(flagged)


# committed figures
def write_before(folder, paths, figures, handoff, source):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    first = f"# written by scripts/since_release.py --write-before from run {source}\n"

    with open(folder / "figures.csv", "w", newline="") as stream:
        stream.write(first)
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(FIGURES_HEADER)
        for key in (key for key in figures if key[0] not in ("breakdown", "gating")):
            topic, level, workload, name = key
            writer.writerow([level, workload, topic, name, f"{figures[key]:.12g}"])

    for level in LEVELS:
        text = Path(paths[f"{PREFIX[level]}_breakdown"]).read_text()
        (folder / f"power_{level}.csv").write_text(first + text)

    lines = [first]
    for path in sorted(Path(handoff).iterdir()):
        if path.is_file() and path.suffix not in (".log", ".stamp"):
            lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path.name}\n")
    if len(lines) == 1:
        raise Unusable(f"{handoff}: no hand-off files")
    (folder / "handoff.sha256").write_text("".join(lines))


def read_before(folder):
    folder = Path(folder)
    figures = {}
    path = folder / "figures.csv"
    try:
        with open(path, newline="") as stream:
            first = stream.readline()
            rows = list(csv.reader(stream))
    except (OSError, csv.Error) as error:
        raise Unusable(f"{path}: unreadable ({error})")
    source = re.match(r"# written by scripts/since_release\.py --write-before from run (\S+)", first)
    if not source:
        raise Unusable(f"{path}: not written by since_release.py --write-before")
    if not rows or rows[0] != FIGURES_HEADER:
        raise Unusable(f"{path}: not the header {','.join(FIGURES_HEADER)}")
    for line_number, row in enumerate(rows[1:], 3):
        if len(row) != len(FIGURES_HEADER):
            raise Unusable(f"{path}:{line_number}: not {len(FIGURES_HEADER)} fields")
        level, workload, topic, name, value = row
        figures[(topic, level, workload, name)] = number(value, f"{path}:{line_number}")

    paths = {}
    for level in LEVELS:
        path = folder / f"power_{level}.csv"
        paths[f"{PREFIX[level]}_breakdown"] = str(path)
        breakdown = read_breakdown(path, level, generated=True)
        figures.update(breakdown)
        errors = consistency(figures, {level: breakdown}, paths)
        if errors:
            raise Unusable("; ".join(errors))

    # Every figure a build gives must be there, or a check could pass unseen.
    for level in LEVELS:
        for workload in WORKLOADS:
            for name in POWER_FIGURES:
                if ("power", level, workload, name) not in figures:
                    raise Unusable(f"{folder}: no {name} of {level} under {workload}")
        for topic in ("slack", "vt", "cells"):
            if not any(key[0] == topic and key[1] == level for key in figures):
                raise Unusable(f"{folder}: no {topic} figures of {level}")
    return figures, source[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write-before", metavar="DIR", help="write the release's figures to DIR from the inputs given")
    parser.add_argument("--source", help="the run the inputs come from (with --write-before)")
    parser.add_argument("--handoff", help="the release's hand-off folder (with --write-before)")
    parser.add_argument("--before", default=str(REPOSITORY / "runs" / "release_1.3"), help="the release's committed figures")
    for name, default in INPUTS.items():
        parser.add_argument("--" + name.replace("_", "-"), help=f"default {default}")
    args = parser.parse_args()

    paths = {name: getattr(args, name) for name in INPUTS}
    if args.write_before:
        absent = [name for name, value in paths.items() if value is None] + [name for name in ("source", "handoff") if getattr(args, name) is None]
        if absent:
            parser.error("--write-before needs every input given: " + ", ".join("--" + name.replace("_", "-") for name in absent))
    else:
        paths = {name: value or INPUTS[name] for name, value in paths.items()}

    after, errors = read_build(paths)
    if not args.write_before:
        try:
            before, source = read_before(args.before)
        except Unusable as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1

    if args.write_before:
        try:
            write_before(args.write_before, paths, after, args.handoff, args.source)
        except (Unusable, OSError) as error:
            print(f"FAIL {error}")
            return 1
        print(f"wrote {args.write_before}/figures.csv, power_eq_band.csv, power_tabla_eq.csv and handoff.sha256 from run {args.source}")
        return 0

    rows, missing = compare(before, after)
    if missing:
        for topic, level, workload, name in missing:
            print(f"FAIL {level} {workload} {topic} {name}: in run {source} and not in this build".replace("  ", " "))
        return 1

    print(f"# Run {source} against this build")
    print()
    for name, value in paths.items():
        print(f"- {name.replace('_', ' ')}: {value}")
    print()
    flagged = print_report(rows, (source, "now"))
    print(f"{flagged} figures moved beyond their noise band.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
