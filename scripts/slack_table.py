#!/usr/bin/env python3
"""Sign-off's worst setup and hold slack by mode and corner, as a table.

The figures are sign-off's own (setup_slack_MODE_CORNER_ns and
hold_slack_MODE_CORNER_ns in each level's report.json), so they take every
path that sign-off times, the port paths included.
"""

import argparse
import json
import re
import sys

MODES = ("func", "mbist", "shift")
CORNERS = ("SS", "TT", "FF")


def slack(figures, kind, mode, corner):
    for key in ("%s_slack_%s_%s_ns" % (kind, mode, corner), "%s_slack_%s_%s_ns" % (kind, mode, corner.lower())):
        if key in figures:
            return float(figures[key]) * 1000.0
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LEVEL=report.json")
    parser.add_argument("--rst", action="store_true", help="a list-table for the documents")
    args = parser.parse_args()

    rows = []
    missing = []
    for entry in args.reports:
        level, path = entry.split("=", 1)
        with open(path) as handle:
            report = json.load(handle)
        figures = report.get("figures", {})
        found = [key for key in figures if re.fullmatch(r"(setup|hold)_slack_\w+_\w+_ns", key)]
        if not found:
            missing.append("%s: no slack figure by mode and corner in %s" % (level, path))
            continue
        for mode in MODES:
            for corner in CORNERS:
                setup = slack(figures, "setup", mode, corner)
                hold = slack(figures, "hold", mode, corner)
                if setup is None and hold is None:
                    continue
                if setup is None or hold is None:
                    missing.append("%s: %s %s has only one of setup and hold" % (level, mode, corner))
                rows.append((level, mode, corner, setup, hold))

    def text(value):
        return "--" if value is None else "{:+,.1f}".format(value)

    if args.rst:
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for cells in [("Level", "Mode", "Corner", "Setup (ps)", "Hold (ps)")] + [
            (level, "``%s``" % mode, corner, text(setup), text(hold)) for level, mode, corner, setup, hold in rows
        ]:
            print("   * - " + cells[0])
            for cell in cells[1:]:
                print("     - " + cell)
    else:
        print("%-9s %-6s %-6s %12s %12s" % ("level", "mode", "corner", "setup_ps", "hold_ps"))
        for level, mode, corner, setup, hold in rows:
            print("%-9s %-6s %-6s %12s %12s" % (level, mode, corner, text(setup), text(hold)))

    for line in missing:
        print("slack_table: " + line, file=sys.stderr)
    return 1 if missing or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
