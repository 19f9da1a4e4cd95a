#!/usr/bin/env python3
"""Register clock arrivals of two netlists compared, one corner at a time."""

import argparse
import re
import sys
from pathlib import Path


def read_list(path):
    arrivals = {}
    done = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            if re.match(r"# clock arrivals \S+ \S+: done,", line):
                done = True
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit("clock_compare: unreadable line in %s: %s" % (path, line))
        pin, clock, transition, early, late = fields
        arrivals[(pin, clock, transition)] = (float(early), float(late))
    if not done or not arrivals:
        sys.exit("clock_compare: %s is not a finished list" % path)
    return arrivals


def compare(corner, before, after, tolerance):
    common = sorted(set(before) & set(after))
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    changes = []
    for key in common:
        change = max((abs(b - a), b - a) for a, b in zip(before[key], after[key]))
        changes.append((change[0], change[1], key))
    changes.sort(reverse=True)
    moved = [change for change in changes if change[0] > tolerance]

    print("%s: %d registers compared, %d only in the first list, %d only in the second" % (
        corner, len(common), len(only_before), len(only_after)))
    if changes and changes[0][0] > 0:
        size, signed, key = changes[0]
        print("%s: largest change %+.3f ps at %s (%s)" % (corner, signed, key[0], key[1]))
    else:
        print("%s: largest change 0.000 ps" % corner)
    print("%s: %d moved by more than %.1f ps" % (corner, len(moved), tolerance))
    for size, signed, key in moved[:10]:
        print("  %+9.3f ps  %s (%s)" % (signed, key[0], key[1]))
    for label, keys in (("only in the first", only_before), ("only in the second", only_after)):
        for key in keys[:10]:
            print("  %s: %s (%s)" % (label, key[0], key[1]))
    return bool(common) and not moved and not only_before and not only_after


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True, metavar="CORNER=LIST")
    parser.add_argument("--after", nargs="+", required=True, metavar="CORNER=LIST")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps, early or late")
    args = parser.parse_args()

    before = dict(item.split("=", 1) for item in args.before)
    after = dict(item.split("=", 1) for item in args.after)
    if sorted(before) != sorted(after):
        sys.exit("clock_compare: corners %s against %s" % (sorted(before), sorted(after)))

    passed = True
    for corner in before:
        passed &= compare(corner, read_list(before[corner]), read_list(after[corner]), args.tolerance)
    print("clock arrivals: %s" % ("unchanged" if passed else "CHANGED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
