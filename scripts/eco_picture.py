#!/usr/bin/env python3
"""Picture of the area a metal ECO changed: the cells, the fix's spares and the wiring it added."""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

import numpy

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here))
sys.path.insert(0, str(here.parent / "eco"))

from ir_map import write_png  # noqa: E402
from spare_list import SPARE  # noqa: E402
from splice_def import read_request  # noqa: E402
from unit_picture import PHYSICAL, read_def, read_lefs  # noqa: E402

BACKGROUND = (255, 255, 255)
CELL = (212, 212, 212)
SPARE_UNUSED = (90, 90, 90)
USED_FLOP = (220, 0, 0)
USED_GATE = (255, 140, 0)
PARTITION_EDGE = (0, 0, 0)
LAYERS = {"M2": (0, 80, 230), "M3": (0, 170, 60)}
OTHER_LAYER = (200, 0, 200)
REGISTER = ("DFF", "SDF", "DHL", "DLL", "ICG")

NET_START = re.compile(r"^\s*- (\S+)", re.M)
WIRING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b")
TOKEN = re.compile(r"[()]|[^\s()]+")


def net_entries(path, names):
    """Text of each named net's DEF entry."""
    text = Path(path).read_text()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for match in NET_START.finditer(text, start, end):
        if match.group(1) in names:
            entries[match.group(1)] = text[match.end() : text.index(";", match.end())]
    return entries


def wires(entry):
    """Wire segments of one net as (layer, x1, y1, x2, y2), patches and vias left out."""
    segments = []
    for statement in WIRING.split(entry)[1:]:
        tokens = TOKEN.findall(statement.split("+")[0])
        layer = tokens[0]
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1 : close]
                index = close + 1
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and (x, y) != previous:
                    segments.append((layer, *previous, x, y))
                previous = (x, y)
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "VIRTUAL":
                previous = None
                index += 1
            else:
                index += 1
    return segments


def tracks(segments):
    """Merged intervals of the segments, by layer, direction and line."""
    spans = collections.defaultdict(list)
    for layer, x1, y1, x2, y2 in segments:
        if y1 == y2:
            spans[(layer, "H", y1)].append((min(x1, x2), max(x1, x2)))
        elif x1 == x2:
            spans[(layer, "V", x1)].append((min(y1, y2), max(y1, y2)))
        else:
            sys.exit("diagonal wire on %s: %s" % (layer, (x1, y1, x2, y2)))
    merged = {}
    for key, intervals in spans.items():
        joined = []
        for low, high in sorted(intervals):
            if joined and low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        merged[key] = joined
    return merged


def subtract(intervals, taken):
    left = []
    for low, high in intervals:
        for cut_low, cut_high in taken:
            if cut_high <= low or cut_low >= high:
                continue
            if cut_low > low:
                left.append((low, cut_low))
            low = max(low, cut_high)
            if low >= high:
                break
        if low < high:
            left.append((low, high))
    return left


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO'd DEF")
    parser.add_argument("--base", help="the DEF before the ECO; without it, base nets are drawn whole")
    parser.add_argument("--lefs", required=True, help="space-separated LEF files")
    parser.add_argument("--spares", required=True, help="spares the fix uses (instance, register, function, scan)")
    parser.add_argument("--request", required=True, help="the ECO's route request")
    parser.add_argument("--box", required=True, help="x1 y1 x2 y2 in um")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes, _ = read_lefs(args.lefs.split())
    units, _, components, _, _ = read_def(args.def_path)
    box_um = [float(value) for value in args.box.split()]
    if len(box_um) != 4 or box_um[2] <= box_um[0] or box_um[3] <= box_um[1]:
        sys.exit("--box wants x1 y1 x2 y2 with x2 > x1 and y2 > y1")
    left, bottom, right, top = (value * units for value in box_um)

    with open(args.spares, newline="") as handle:
        used = {row["instance"] for row in csv.DictReader(handle)}
    missing = sorted(name for name in used if name not in components or not SPARE.match(name))
    if missing:
        sys.exit("%s: not spare cells of %s: %s" % (args.spares, args.def_path, " ".join(missing)))
    unknown = sorted({master for master, _, _, _ in components.values()} - sizes.keys())
    if unknown:
        sys.exit("cells without a size in the LEFs: %s" % " ".join(unknown))

    request = read_request(args.request)
    new_nets = request["new"]
    names = set().union(*(set(request[kind]) for kind in ("new", "reroute", "gain", "lose", "pin")))
    if not names:
        sys.exit("no nets in %s" % args.request)

    # wiring the ECO added
    eco_entries = net_entries(args.def_path, names)
    missing = sorted(names - eco_entries.keys())
    if missing:
        sys.exit("nets of %s missing from %s: %s" % (args.request, args.def_path, " ".join(missing)))
    base_entries = {}
    if args.base:
        base_nets = names - new_nets
        base_entries = net_entries(args.base, base_nets)
        missing = sorted(base_nets - base_entries.keys())
        if missing:
            sys.exit("base nets of %s missing from %s: %s" % (args.request, args.base, " ".join(missing)))
    added = {}
    for name in sorted(names):
        ours = tracks(wires(eco_entries[name]))
        theirs = {} if name in new_nets else tracks(wires(base_entries.get(name, "")))
        added[name] = {key: subtract(spans, theirs.get(key, [])) for key, spans in ours.items()}

    scale = args.width / (right - left)
    height = int(round((top - bottom) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    # A cell leaves a pixel free on its right and top where it is three pixels or more, so that abutting cells stay apart.
    def fill(x1, y1, x2, y2, colour, seam=False):
        column_1 = int((x1 - left) * scale)
        column_2 = max(column_1 + 1, int(round((x2 - left) * scale)))
        row_1 = height - int(round((y2 - bottom) * scale))
        row_2 = max(row_1 + 1, height - int((y1 - bottom) * scale))
        if seam and column_2 - column_1 >= 3 and row_2 - row_1 >= 3:
            column_2 -= 1
            row_1 += 1
        column_1, column_2 = max(0, column_1), min(args.width, column_2)
        row_1, row_2 = max(0, row_1), min(height, row_2)
        if column_1 < column_2 and row_1 < row_2:
            image[row_1:row_2, column_1:column_2] = colour

    def outline(instance):
        master, x, y, orientation = components[instance]
        width, height_um = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height_um = height_um, width
        return x, y, x + int(round(width * units)), y + int(round(height_um * units))

    def inside(x1, y1, x2, y2):
        return x1 < right and x2 > left and y1 < top and y2 > bottom

    # standard cells
    counts = collections.Counter()
    partitions = []
    spares = []
    for name, (master, _, _, _) in components.items():
        if PHYSICAL.match(master):
            continue
        shape = outline(name)
        if sizes[master][1] > 2.0:
            partitions.append(shape)
            continue
        if not inside(*shape):
            continue
        if SPARE.match(name):
            spares.append((name, master, shape))
            continue
        counts["cells"] += 1
        fill(*shape, CELL, seam=True)

    # partition edges, two pixels wide
    edge = 2 / scale
    for x1, y1, x2, y2 in partitions:
        if not inside(x1, y1, x2, y2):
            continue
        fill(x1, y1, x1 + edge, y2, PARTITION_EDGE)
        fill(x2 - edge, y1, x2, y2, PARTITION_EDGE)
        fill(x1, y1, x2, y1 + edge, PARTITION_EDGE)
        fill(x1, y2 - edge, x2, y2, PARTITION_EDGE)

    # Lines are drawn at least two pixels wide: an 18 nm wire is well under a pixel.
    half = max(1 / scale, 0.009 * units)
    length = collections.Counter()
    outside = collections.Counter()
    bare = []
    for name, lines in added.items():
        if not any(lines.values()):
            bare.append(name)
        for (layer, direction, position), spans in sorted(lines.items(), key=lambda item: item[0][0]):
            colour = LAYERS.get(layer, OTHER_LAYER)
            across, along = ((bottom, top), (left, right)) if direction == "H" else ((left, right), (bottom, top))
            for low, high in spans:
                length[layer] += high - low
                within = max(0, min(high, along[1]) - max(low, along[0])) if across[0] <= position <= across[1] else 0
                outside[layer] += high - low - within
                if direction == "H":
                    fill(low, position - half, high, position + half, colour)
                else:
                    fill(position - half, low, position + half, high, colour)

    # Spares go over the wiring, so that a group stays readable where many lines end on it.
    for name, master, shape in spares:
        if name not in used:
            counts["unused spares"] += 1
            fill(*shape, SPARE_UNUSED, seam=True)
        elif master.startswith(REGISTER):
            counts["used flops"] += 1
            fill(*shape, USED_FLOP, seam=True)
        else:
            counts["used gates"] += 1
            fill(*shape, USED_GATE, seam=True)

    write_png(args.png, image)
    print("%d standard cells, %d unused spares in the box" % (counts["cells"], counts["unused spares"]))
    print("%d of %d used spares in the box: %d flops, %d gates" % (
        counts["used flops"] + counts["used gates"], len(used), counts["used flops"], counts["used gates"]))
    what = "the ECO's own wiring" if args.base else "whole, no base DEF given"
    print("%d of %d nets drawn (%d new), %s" % (len(names) - len(bare), len(names), len(new_nets), what))
    if bare:
        print("  no wire added on %s" % " ".join(bare))
    for layer in sorted(length):
        note = ", %.1f um of it outside the box" % (outside[layer] / units) if outside[layer] else ""
        print("  %-3s rgb%-14s %8.1f um%s" % (layer, LAYERS.get(layer, OTHER_LAYER), length[layer] / units, note))
    print("%s: %d x %d pixels, %.3f um a pixel" % (args.png, args.width, height, 1 / scale / units))


if __name__ == "__main__":
    main()
