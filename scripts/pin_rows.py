#!/usr/bin/env python3
"""Copy of a partition abstract with each row of supply pin pieces also whole.

The partition's supply pins are cut into pieces along each row
(flow/pin_pieces.tcl). The grid generator of the level above lands its vias
on one shape of a row only, so the level above reads this copy, in which
every row of abutting pieces on one layer also stands as one shape from end
to end, over the same metal. Sign-off and the hand-off read the pieces.

    pin_rows.py IN.lef OUT.lef
"""

import re
import sys

RECT = re.compile(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def rows_of(pieces):
    """Runs of abutting or overlapping pieces that share their y extent."""
    runs = []
    for key in sorted({(y0, y1) for _, y0, _, y1 in pieces}):
        spans = sorted((x0, x1) for x0, y0, x1, y1 in pieces if (y0, y1) == key)
        start, end = spans[0]
        for x0, x1 in spans[1:]:
            if x0 <= end + 1e-6:
                end = max(end, x1)
            else:
                runs.append((start, key[0], end, key[1]))
                start, end = x0, x1
        runs.append((start, key[0], end, key[1]))
    return runs


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()

    out = []
    pin = None
    layer = None
    pieces = []
    indent = "        "
    added = 0
    for line in lines:
        start = re.match(r"\s*PIN\s+(VDD|VSS)\s*$", line)
        if start:
            pin = start.group(1)
        elif pin and re.match(rf"\s*END\s+{pin}\s*$", line):
            pin = None
        if pin:
            named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            rect = RECT.match(line)
            if named:
                layer = named.group(1)
            elif rect:
                indent = rect.group(1)
                pieces.append(tuple(float(value) for value in rect.groups()[1:]))
            elif re.match(r"\s*END\s*$", line) and pieces:
                runs = [run for run in rows_of(pieces) if run not in pieces]
                for x0, y0, x1, y1 in runs:
                    out.append(f"{indent}RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n")
                added += len(runs)
                pieces = []
            elif re.match(r"\s*(RECT|POLYGON|VIA)\b", line):
                sys.exit(f"pin_rows: unparsed supply pin line in {source}: {line.strip()}")
        out.append(line)

    if added == 0:
        sys.exit(f"pin_rows: no row of supply pin pieces in {source}")
    with open(target, "w") as handle:
        handle.writelines(out)
    print(f"pin_rows: {added} whole rows added to {target} (layer {layer})")


if __name__ == "__main__":
    main()
