#!/usr/bin/env python3
"""Wiring of a metal ECO in the DEF: cut the base nets' vias onto the pins
that they lost, then splice the router's new nets and branches in."""

import argparse
import re
import sys
from pathlib import Path

BRANCH = "eco_branch_"
NET_START = re.compile(r"^    - (\S+)")
ELEMENT = re.compile(r"(?:\+ ROUTED|\bNEW) ")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+)?\s*\)")


def fail(message):
    sys.exit(f"splice_def: {message}")


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    return start, end


def net_blocks(lines):
    start, end = nets_section(lines)
    blocks = {}
    index = start + 1
    while index < end:
        match = NET_START.match(lines[index])
        if not match:
            fail(f"unexpected line {index + 1} in NETS: {lines[index][:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        blocks[match.group(1)] = (first, index)
    return blocks


def split_block(block):
    """A net's header (name, pins, properties) and its wiring elements."""
    text = " ".join(line.strip() for line in block).rstrip(";").strip()
    parts = ELEMENT.split(text)
    header = parts[0].strip()
    elements = [part.strip() for part in parts[1:]]
    tail = ""
    if elements:
        # properties after the wiring, such as + USE, stay in the header
        last = elements[-1]
        match = re.search(r"\s\+ (?!RECT)", last)
        if match:
            elements[-1] = last[:match.start()].strip()
            tail = last[match.start():].strip()
    return header, elements, tail


def join_block(header, elements, tail):
    lines = [f"    {header}"]
    for index, element in enumerate(elements):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element)
    if tail:
        lines.append("      " + tail)
    return "\n".join(lines) + " ;\n"


class Vias:
    """Bottom and top metal of every via, by name."""

    def __init__(self, lef_paths, def_text):
        self.layers = {}
        for path in lef_paths:
            for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", Path(path).read_text(), re.S | re.M):
                metals = sorted(set(re.findall(r"^\s*LAYER (M\d)\s*;", body, re.M)))
                self.layers[name] = metals
        section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.S | re.M)
        if section:
            for name, body in re.findall(r"^\s+- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
                metals = re.findall(r"\bLAYERS (M\d) \S+ (M\d)", body)
                self.layers[name] = list(metals[0]) if metals else sorted(set(re.findall(r"\bRECT (M\d)", body)))

    def metals(self, name):
        if name not in self.layers or len(self.layers[name]) != 2:
            fail(f"via {name} has no two metals")
        return self.layers[name]


def parse_element(element, vias):
    """('wire', layer, points) or ('via', [bottom, top], point) or ('patch', layer, box)."""
    layer = element.split()[0]
    points = []
    x = y = None
    for match in POINT.finditer(element):
        px, py = match.groups()
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
    rest = POINT.sub("", element[len(layer):]).split()
    if rest and rest[0] == "RECT":
        numbers = [int(value) for value in re.findall(r"-?\d+", element.split("RECT", 1)[1])]
        px, py = points[0]
        return [("patch", layer, (px + numbers[0], py + numbers[1], px + numbers[2], py + numbers[3]))]
    shapes = []
    if len(points) >= 2:
        for first, second in zip(points, points[1:]):
            shapes.append(("wire", layer, (first, second)))
    via_names = [word for word in rest if word not in ("MASK",) and not word.isdigit()]
    if via_names:
        shapes.append(("via", vias.metals(via_names[-1]), points[-1]))
    if not shapes:
        shapes.append(("wire", layer, (points[0], points[0])))
    return shapes


def touches(shape, layer, box):
    """Whether a wiring shape meets a box on a metal layer."""
    kind, shape_layer, geometry = shape
    x1, y1, x2, y2 = box
    if kind == "via":
        if layer not in shape_layer:
            return False
        px, py = geometry
        return x1 <= px <= x2 and y1 <= py <= y2
    if shape_layer != layer:
        return False
    if kind == "patch":
        a1, b1, a2, b2 = geometry
    else:
        (a1, b1), (a2, b2) = geometry
        a1, a2 = sorted((a1, a2))
        b1, b2 = sorted((b1, b2))
    return a1 <= x2 and a2 >= x1 and b1 <= y2 and b2 >= y1


def shape_box(shape):
    kind, layer, geometry = shape
    if kind == "via":
        px, py = geometry
        return [(metal, (px, py, px, py)) for metal in layer]
    if kind == "patch":
        return [(layer, geometry)]
    (a1, b1), (a2, b2) = geometry
    return [(layer, (min(a1, a2), min(b1, b2), max(a1, a2), max(b1, b2)))]


def pin_shapes(entries, leave_out=()):
    """Each pin's metal shapes, one list a pin."""
    pins = {}
    for pin, layer, box in entries:
        if pin not in leave_out and layer.startswith("M"):
            pins.setdefault(pin, []).append((layer, box))
    return list(pins.values())


def connected(elements, pins, vias):
    """Whether the wiring joins every pin (a list of its metal shapes) into one piece."""
    shapes = [shape for element in elements for shape in parse_element(element, vias)]
    nodes = [shape_box(shape) for shape in shapes] + pins
    parent = list(range(len(nodes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def meet(first, second):
        for layer_a, (a1, b1, a2, b2) in first:
            for layer_b, (c1, d1, c2, d2) in second:
                if layer_a == layer_b and a1 <= c2 and a2 >= c1 and b1 <= d2 and b2 >= d1:
                    return True
        return False

    for i in range(len(nodes)):
        for j in range(i + 1, len(nodes)):
            if find(i) != find(j) and meet(nodes[i], nodes[j]):
                parent[find(i)] = find(j)
    pin_roots = {find(len(nodes) - len(pins) + k) for k in range(len(pins))}
    return len(pin_roots) <= 1


def prune(elements, pins, vias, top_metal):
    """Drop wiring that now leads nowhere, from its open end back: an
    element that meets no pin and at most one other element goes, again and
    again. Patches follow the wire they sit on. Nothing above the fix's top
    metal goes, nor anything that meets it, so a dead end under a kept via
    keeps its base length."""
    def level(layer):
        return int(layer[1:])

    removed = []
    while True:
        boxes = [[box for shape in parse_element(element, vias) for box in shape_box(shape)] for element in elements]
        patch = [parse_element(element, vias)[0][0] == "patch" for element in elements]
        kept = [any(level(layer) > top_metal for layer, _ in own) for own in boxes]
        pin_boxes = [box for pin in pins for box in pin]
        dead = None
        for index, own in enumerate(boxes):
            if patch[index] or kept[index] or any(meets(own, [pin]) for pin in pin_boxes):
                continue
            others = [other for other, theirs in enumerate(boxes)
                      if other != index and not patch[other] and meets(own, theirs)]
            if any(kept[other] for other in others):
                continue
            if len(others) <= 1:
                dead = index
                break
            # a via with nothing on one of its metals joins nothing
            shapes = parse_element(elements[index], vias)
            if len(shapes) == 1 and shapes[0][0] == "via":
                sides = [[box for box in own if box[0] == metal] for metal in shapes[0][1]]
                if any(not any(meets(side, boxes[other]) for other in others)
                       and not any(meets(side, [pin]) for pin in pin_boxes) for side in sides):
                    dead = index
                    break
        if dead is None:
            # A patch sits at a point of a wire or via on its layer (the
            # point it is written from), and goes when nothing is left there.
            for index, element in enumerate(elements):
                if not patch[index]:
                    continue
                layer = element.split()[0]
                point = [int(value) for value in POINT.search(element).groups()]
                anchor = [(layer, (point[0], point[1], point[0], point[1]))]
                if not any(meets(anchor, theirs) for other, theirs in enumerate(boxes)
                           if other != index and not patch[other]):
                    dead = index
                    break
        if dead is None:
            return elements, removed
        removed.append(elements[dead])
        elements = elements[:dead] + elements[dead + 1:]


def meets(first, second):
    for layer_a, (a1, b1, a2, b2) in first:
        for layer_b, (c1, d1, c2, d2) in second:
            if layer_a == layer_b and a1 <= c2 and a2 >= c1 and b1 <= d2 and b2 >= d1:
                return True
    return False


def read_request(path):
    request = {"new": set(), "reroute": set(), "gain": {}, "lose": {}, "pin": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        kind, net = words[0], words[1]
        if kind in ("new", "reroute"):
            request[kind].add(net)
        elif kind == "gain":
            request["gain"].setdefault(net, []).append((words[2], words[3]))
        elif kind in ("lose", "pin"):
            entry = ((words[2], words[3]), words[4], tuple(int(value) for value in words[5:9]))
            request[kind].setdefault(net, []).append(entry)
        else:
            fail(f"request line not understood: {line}")
    return request


# A cut wire ends this far short of the lost pin's shape, in database
# units: the end extension (half a width) and the line-end spacing.
CLEARANCE = 54


def clip(element, layer, segment, boxes):
    """The pieces of a straight wire outside the given boxes, each kept
    CLEARANCE away from them."""
    (x1, y1), (x2, y2) = segment
    horizontal = y1 == y2
    low, high = sorted((x1, x2) if horizontal else (y1, y2))
    pieces = [(low, high)]
    for bx1, by1, bx2, by2 in boxes:
        across = (by1 <= y1 <= by2) if horizontal else (bx1 <= x1 <= bx2)
        if not across:
            continue
        start, end = (bx1, bx2) if horizontal else (by1, by2)
        cut_pieces = []
        for a, b in pieces:
            if b < start - CLEARANCE or a > end + CLEARANCE:
                cut_pieces.append((a, b))
                continue
            if a < start - CLEARANCE:
                cut_pieces.append((a, start - CLEARANCE))
            if b > end + CLEARANCE:
                cut_pieces.append((end + CLEARANCE, b))
        pieces = cut_pieces
    elements = []
    for a, b in pieces:
        if b <= a:
            continue
        if horizontal:
            elements.append(f"{layer} ( {a} {y1} ) ( {b} * )")
        else:
            elements.append(f"{layer} ( {x1} {a} ) ( * {b} )")
    return elements


def cut(args, vias):
    """Take every base net's wiring off the pins that it lost: vias onto
    them go, and wires over their shapes are cut back."""
    request = read_request(args.request)
    lines = Path(args.connected).read_text().splitlines(keepends=True)
    blocks = net_blocks(lines)
    replaced = {}
    changes = 0
    whole = []
    for net in sorted(set(request["lose"]) | set(request["gain"])):
        losses = request["lose"].get(net, [])
        if net not in blocks:
            fail(f"net {net} is not in {args.connected}")
        first, last = blocks[net]
        header, elements, tail = split_block(lines[first:last])
        # A base net wired in the fix's metals alone is routed again whole.
        top = max([int(layer[1:]) for element in elements for shape in parse_element(element, vias)
                   for layer, _ in shape_box(shape)] or [0])
        if top <= args.top_metal:
            print(f"cut {net}: all {len(elements)} wiring elements, within M{top}, to be routed again whole")
            changes += len(elements)
            whole.append(net)
            replaced[first] = (last, join_block(header, [], tail))
            continue
        boxes = [(layer, box) for _, layer, box in losses if layer.startswith("M")]
        kept = []
        for element in elements:
            shapes = parse_element(element, vias)
            hits = [shape for shape in shapes for layer, box in boxes if touches(shape, layer, box)]
            if not hits:
                kept.append(element)
                continue
            changes += 1
            if len(shapes) == 1 and shapes[0][0] == "wire":
                layer = shapes[0][1]
                pieces = clip(element, layer, shapes[0][2], [box for box_layer, box in boxes if box_layer == layer])
                kept.extend(pieces)
                print(f"cut {net}: {element} -> {' | '.join(pieces) or 'gone'}")
            elif len(shapes) == 1:
                print(f"cut {net}: {element} -> gone")
            else:
                fail(f"{net}: a lost pin meets a wire that ends in a via: {element}")
        gained = {pin for pin in request["gain"].get(net, [])}
        remaining = pin_shapes(request["pin"].get(net, []), gained)
        kept, pruned = prune(kept, remaining, vias, args.top_metal)
        for element in pruned:
            print(f"cut {net}: {element} -> gone, its branch led only to a lost pin")
        changes += len(pruned)
        if remaining and not connected(kept, remaining, vias):
            # Where a lost pin's own shape carried the net between two of
            # its wires, the net is routed again whole, if its wiring keeps
            # to the fix's metals.
            top = max(int(layer[1:]) for element in elements for shape in parse_element(element, vias)
                      for layer, _ in shape_box(shape))
            if top > args.top_metal:
                fail(f"cutting {net} off its lost pins splits it, and its wiring reaches M{top}")
            print(f"cut {net}: all {len(elements)} wiring elements, to be routed again whole within M{top}")
            kept = []
            whole.append(net)
        replaced[first] = (last, join_block(header, kept, tail))
    write(lines, replaced, args.out)
    Path(args.whole).write_text("".join(f"{net}\n" for net in whole))
    print(f"{changes} wiring elements cut on {len(replaced)} nets, {len(whole)} of them to be routed again whole")


def splice(args, vias):
    """New nets take the router's wiring; base nets gain its branches."""
    request = read_request(args.request)
    base = Path(args.connected).read_text().splitlines(keepends=True)
    routed = Path(args.routed).read_text().splitlines(keepends=True)
    base_blocks = net_blocks(base)
    routed_blocks = net_blocks(routed)
    request["reroute"] |= set(Path(args.whole).read_text().split())
    changed = request["new"] | request["reroute"] | set(request["gain"])
    # a base net's branch comes from the routing session under a name of its own
    source = {net: net if net in request["new"] | request["reroute"] else BRANCH + net for net in changed}
    wired = {name for name, (first, last) in routed_blocks.items()
             if any("+ ROUTED" in line or line.lstrip().startswith("NEW ") for line in routed[first:last])}
    if wired - set(source.values()):
        fail("wired in the routing session but not changed: " + " ".join(sorted(wired - set(source.values()))[:5]))
    replaced = {}
    for net in sorted(changed):
        if net not in base_blocks or source[net] not in routed_blocks:
            fail(f"net {net} is missing from a DEF")
        first, last = base_blocks[net]
        header, elements, tail = split_block(base[first:last])
        _, branch, _ = split_block(routed[slice(*routed_blocks[source[net]])])
        if net in request["reroute"]:
            elements = []
        if not branch:
            fail(f"net {net} has no wiring after routing")
        if (net in request["new"] or net in request["reroute"]) and elements:
            fail(f"net {net} had wiring before routing")
        wiring = elements + branch
        pins = pin_shapes(request["pin"].get(net, []))
        if not connected(wiring, pins, vias):
            fail(f"net {net} does not join all its pins after routing")
        replaced[first] = (last, join_block(header, wiring, tail))
    write(base, replaced, args.out)
    branches = set(request["gain"]) - request["reroute"]
    print(f"spliced {len(request['new'])} new nets, {len(request['reroute'])} base nets routed again "
          f"and branches of {len(branches)} base nets")


def write(lines, replaced, path):
    out = []
    index = 0
    while index < len(lines):
        if index in replaced:
            last, text = replaced[index]
            out.append(text)
            index = last
        else:
            out.append(lines[index])
            index += 1
    Path(path).write_text("".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["cut", "splice"])
    parser.add_argument("--connected", required=True, help="DEF of the ECO's connections")
    parser.add_argument("--routed", help="DEF of the routing session")
    parser.add_argument("--request", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--whole", required=True, help="list of base nets routed again whole")
    parser.add_argument("--top-metal", type=int, default=3, help="highest metal that the fix may change")
    args = parser.parse_args()
    vias = Vias(args.lefs.split(), Path(args.connected).read_text())
    if args.mode == "cut":
        cut(args, vias)
    else:
        if not args.routed:
            fail("splice needs --routed")
        splice(args, vias)


if __name__ == "__main__":
    main()
