#!/usr/bin/env python3
"""List of a routed level's spare cells for chip integration: instance, cell, group, lower-left corner and orientation."""

import argparse
import csv
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_(?P<group>(?P<region>[a-z_]+?\d*)_\d+)_(?P<kind>[a-z]+\d*)$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_used(path):
    """Function and scan place of each spare that a fix uses, by instance."""
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if not {"instance", "function"} <= set(reader.fieldnames or ()):
            sys.exit("%s: no instance and function columns" % path)
        return {row["instance"]: (row["function"], row.get("scan") or "") for row in reader}


def kind_of(instance):
    return SPARE.match(instance).group("kind").rstrip("0123456789")


def write_groups(path, rows, used):
    kinds = sorted({kind_of(row[0]) for row in rows})
    left = {}
    for row in sorted(rows, key=lambda row: (row[2], int(row[3].rsplit("_", 1)[1]))):
        counts = left.setdefault((row[3], row[2]), dict.fromkeys(kinds, 0))
        if row[0] not in used:
            counts[kind_of(row[0])] += 1
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "region"] + kinds + ["left"])
        for (group, region), counts in left.items():
            writer.writerow([group, region] + [counts[kind] for kind in kinds] + [sum(counts.values())])
    print("%s: %d of %d spare cells left in %d groups" % (path, len(rows) - len(used), len(rows), len(left)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--used", help="spares a fix uses (instance, function, scan), listed with their function")
    parser.add_argument("--groups", help="table of the cells left in each group, by kind")
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    rows = []
    for match in COMPONENT.finditer(section):
        name, master, status, x, y, orientation = match.groups()
        spare = SPARE.match(name)
        if not spare:
            continue
        rows.append(
            [name, master, spare.group("region"), "spare_" + spare.group("group"), status,
             "%.3f" % (int(x) / units), "%.3f" % (int(y) / units), orientation]
        )
    if not rows:
        sys.exit("no spare cells in %s" % args.def_path)

    header = ["instance", "cell", "region", "group", "status", "x_um", "y_um", "orientation"]
    used = {}
    if args.used:
        used = read_used(args.used)
        missing = sorted(set(used) - {row[0] for row in rows})
        if missing:
            sys.exit("%s: not spare cells of %s: %s" % (args.used, args.def_path, " ".join(missing)))
        header += ["used_as", "scan"]
        rows = [row + list(used.get(row[0], ("", ""))) for row in rows]

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(sorted(rows))
    groups = {row[3] for row in rows}
    print("%s: %d spare cells in %d groups" % (args.csv, len(rows), len(groups)))
    if args.used:
        print("%s: %d of them used" % (args.used, len(used)))

    if args.groups:
        write_groups(args.groups, rows, used)


if __name__ == "__main__":
    main()
