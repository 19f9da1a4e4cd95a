#!/usr/bin/env python3
"""Before-and-after table of the top against the release it was changed from:
sign-off's frozen figures, slack by mode and corner, drop, power, SLVT share,
clock arrivals and the spares used and left in each group."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

MODES = ("func", "mbist", "shift")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    sys.exit(f"since_release: {message}")


def report(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def figure(run, name):
    value = run.get("figures", {}).get(name)
    if value is None:
        fail(f"no figure {name} in a report")
    return float(value)


def drops(run):
    """Each rail's drop in percent, from sign-off's ir items."""
    found = {}
    for item in run.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    if set(found) != {"VDD", "VSS"}:
        fail("a report has no drop for both rails")
    return found


def slvt(path):
    match = re.search(r"SLVT share ([0-9.]+)% of (\d+) cells", Path(path).read_text())
    if not match:
        fail(f"no SLVT share in {path}")
    return f"{match.group(1)}% of {int(match.group(2)):,}"


def row(name, before, after):
    print(f"| {name} | {before} | {after} |")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the release's report.json (virus)")
    parser.add_argument("--after", required=True)
    parser.add_argument("--before-sustained", required=True)
    parser.add_argument("--after-sustained", required=True)
    parser.add_argument("--before-vt", required=True)
    parser.add_argument("--after-vt", required=True)
    parser.add_argument("--clocks", required=True, help="clock arrival comparison")
    parser.add_argument("--groups", required=True, help="spares left in each group")
    parser.add_argument("--used", required=True, help="the fix's spare list")
    args = parser.parse_args()

    before = report(args.before)
    after = report(args.after)
    frozen = after.get("checks", {}).get("frozen")
    if not frozen or frozen.get("status") != "pass":
        fail("the changed top's report has no passing frozen check")

    print("| Figure | Before | After |")
    print("|---|---|---|")
    for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        row(name, "", int(frozen["figures"][name]["value"]))
    kept = [item["name"].split("/", 1)[1] for item in frozen.get("items", []) if item["name"].startswith("layer/")]
    row("layers held", "", " ".join(kept))
    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                name = f"{kind}_slack_{mode}_{corner}_ns"
                values = [run.get("figures", {}).get(name) for run in (before, after)]
                if None in values:
                    continue
                row(f"{kind} slack, {mode}, {corner} (ps)", f"{float(values[0]) * 1000:+.1f}",
                    f"{float(values[1]) * 1000:+.1f}")
    for label, first, second in (("virus", before, after),
                                 ("sustained", report(args.before_sustained), report(args.after_sustained))):
        one, two = drops(first), drops(second)
        row(f"IR drop at {label} power, VDD / VSS", f"{one['VDD']:.3f}% / {one['VSS']:.3f}%",
            f"{two['VDD']:.3f}% / {two['VSS']:.3f}%")
        row(f"power at {label} activity (mW)", f"{figure(first, 'power_mw'):.2f}", f"{figure(second, 'power_mw'):.2f}")
    row("SLVT share", slvt(args.before_vt), slvt(args.after_vt))
    clocks = [line.strip() for line in Path(args.clocks).read_text().splitlines() if "largest change" in line]
    if not clocks:
        fail(f"no clock comparison in {args.clocks}")
    for line in clocks:
        corner, rest = line.split(":", 1)
        row(f"largest clock arrival change, {corner}", "", rest.strip())

    with open(args.used, newline="") as table:
        used = list(csv.DictReader(table))
    row("spares used by the fix", "", f"{len(used)} ({sum(1 for spare in used if spare['register'])} flops)")
    with open(args.groups, newline="") as table:
        groups = list(csv.DictReader(table))
    touched = sorted({re.sub(r"_[a-z]+\d*$", "", spare["instance"]) for spare in used})
    for group in groups:
        if group["group"] in touched:
            kinds = ", ".join(f"{kind} {group[kind]}" for kind in group if kind not in ("group", "region", "left")
                              and group[kind] != "0")
            row(f"left in {group['group']}", "", f"{group['left']} ({kinds})")


if __name__ == "__main__":
    main()
