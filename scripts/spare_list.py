#!/usr/bin/env python3
"""List of a routed level's spare cells for chip integration: instance, cell, group, lower-left corner and orientation."""

import argparse
import csv
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_(?P<group>(?P<region>[a-z_]+?\d*)_\d+)_(?P<kind>[a-z]+\d*)$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--csv", required=True)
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

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "region", "group", "status", "x_um", "y_um", "orientation"])
        writer.writerows(sorted(rows))
    groups = {row[3] for row in rows}
    print("%s: %d spare cells in %d groups" % (args.csv, len(rows), len(groups)))


if __name__ == "__main__":
    main()
