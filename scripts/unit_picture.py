#!/usr/bin/env python3
"""Picture of a routed partition with each unit's cells in its own colour.

Registers keep their RTL names, so each register belongs to the unit that its
name starts with. A combinational cell belongs to the unit of the first
register or SRAM input that its output reaches, found by walking back from
every register's data pin and every SRAM input. Cells that reach none (clock
tree, scan enable tree, port buffers) are grey. The SRAMs are drawn light
grey and the supply straps on the grid layers as thin dark lines over them.
Spare cell groups are black squares over everything else.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ir_map import write_png  # noqa: E402

UNITS = [
    ("FIR", ("u_equalizer.u_fir.",), (31, 119, 180)),
    ("tap update", ("u_equalizer.u_tap_update.",), (255, 127, 14)),
    ("rotator and carrier loop", ("u_equalizer.u_rotator.", "u_equalizer.u_carrier."), (44, 160, 44)),
    ("error unit", ("u_equalizer.u_error.",), (214, 39, 40)),
    ("capture and SRAM collars", ("u_capture.", "g_sram"), (148, 103, 189)),
    ("band control", ("u_ctrl.",), (140, 86, 75)),
    ("demapper", ("u_demap.",), (227, 119, 194)),
    ("boundary registers", ("",), (188, 189, 34)),
]
OTHER = (110, 110, 110)
SRAM = (205, 205, 205)
STRAP = (40, 40, 40)
BACKGROUND = (255, 255, 255)
SPARE = (0, 0, 0)
SPARE_GROUP = re.compile(r"^(spare_.*_\d+)_[a-z]+\d*$")

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILLERxp)")
NOT_DATA = {"CLK", "SE", "SI", "clk"}


def read_lefs(paths):
    """Size and output pins of every macro."""
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, outputs


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name] = (master, int(x), int(y), orientation)

    nets = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        head = entry.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if pins:
            nets.append(pins)

    straps = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    for layer, width, x1, y1, x2, y2 in re.findall(
        r"(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", section
    ):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        straps.append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    return units, die, components, nets, straps


def unit_of_name(name, units=UNITS):
    for number, (_, prefixes, _) in enumerate(units):
        if any(name.startswith(prefix) for prefix in prefixes):
            return number
    return None


def classify(components, nets, outputs, is_register, is_macro, units=UNITS):
    """Unit number of every logic cell, None where no register's input is reached."""
    driver = {}
    inputs = collections.defaultdict(list)
    for pins in nets:
        source = None
        sinks = []
        for component, pin in pins:
            if component == "PIN" or component not in components:
                continue
            if pin in outputs[components[component][0]]:
                source = component
            else:
                sinks.append((component, pin))
        for component, pin in sinks:
            inputs[component].append((pin, source))

    label = {}
    queue = collections.deque()
    for name, (master, _, _, _) in components.items():
        if is_register(master) or is_macro(master):
            unit = unit_of_name(name, units)
            label[name] = unit
            for pin, source in inputs[name]:
                if pin not in NOT_DATA and source is not None:
                    queue.append((source, unit))
    while queue:
        name, unit = queue.popleft()
        if name in label:
            continue
        label[name] = unit
        for _, source in inputs[name]:
            if source is not None and source not in label:
                queue.append((source, unit))
    return label


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True, help="space-separated LEF files")
    parser.add_argument("--grid-layers", default="M5 M6")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lefs.split())
    units, die, components, nets, straps = read_def(args.def_path)
    macros = {name for name, (master, _, _, _) in components.items() if sizes.get(master, (0, 0))[1] > 2.0}

    def is_macro(master):
        return sizes.get(master, (0, 0))[1] > 2.0

    def is_register(master):
        return master.startswith(("DFF", "SDF", "ICGx", "DHLx", "DLLx"))

    logic = {name: value for name, value in components.items() if not PHYSICAL.match(value[0])}
    label = classify(logic, nets, outputs, is_register, is_macro)

    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def box(x1, y1, x2, y2, colour, opacity=1.0):
        left = int((x1 - die[0]) * scale)
        right = max(left + 1, int(round((x2 - die[0]) * scale)))
        top = height - int(round((y2 - die[1]) * scale))
        bottom = max(top + 1, height - int((y1 - die[1]) * scale))
        area = image[max(top, 0) : min(bottom, height), max(left, 0) : min(right, args.width)]
        area[:] = (opacity * numpy.array(colour) + (1.0 - opacity) * area).astype(numpy.uint8)

    counts = collections.Counter()
    groups = {}
    for name, (master, x, y, orientation) in logic.items():
        width, height_um = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height_um = height_um, width
        x2 = x + int(width * units)
        y2 = y + int(height_um * units)
        if name in macros:
            box(x, y, x2, y2, SRAM)
            continue
        group = SPARE_GROUP.match(name)
        if group:
            x1_, y1_, x2_, y2_ = groups.get(group.group(1), (x, y, x2, y2))
            groups[group.group(1)] = (min(x1_, x), min(y1_, y), max(x2_, x2), max(y2_, y2))
            continue
        unit = label.get(name)
        counts[unit] += 1
        box(x, y, x2, y2, OTHER if unit is None else UNITS[unit][2])

    grid_layers = set(args.grid_layers.split())
    for layer, width, x1, y1, x2, y2 in straps:
        if layer not in grid_layers:
            continue
        if x1 == x2:
            box(x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2), STRAP, 0.4)
        else:
            box(min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2, STRAP, 0.4)

    # spare groups at least 6 pixels a side, so that they show at any width
    least = 6 / scale
    for x1, y1, x2, y2 in groups.values():
        grow_x = max(0, (least - (x2 - x1)) / 2)
        grow_y = max(0, (least - (y2 - y1)) / 2)
        box(x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y, SPARE)

    write_png(args.png, image)
    total = sum(counts.values())
    for number, (name, _, colour) in enumerate(UNITS):
        print("%-26s rgb%-16s %6d cells" % (name, colour, counts[number]))
    print("%-26s rgb%-16s %6d cells" % ("clock, scan and port trees", OTHER, counts[None]))
    print("%-26s rgb%-16s %6d groups" % ("spare cells", SPARE, len(groups)))
    print("%d logic cells, %d SRAMs, %d grid straps drawn" % (total, len(macros), sum(s[0] in grid_layers for s in straps)))


if __name__ == "__main__":
    main()
