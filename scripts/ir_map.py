#!/usr/bin/env python3
"""Static IR drop map of one level, drawn from sign-off's per-pin voltages."""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_drop(path, supply, ground):
    points = []
    names = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
            names.append(row["Instance"])
    if not points:
        sys.exit(f"{path}: no pin voltages")
    return numpy.array(points), names


# the worst pins, each at least `apart` um from every worse one listed
def hot_spots(points, names, count, apart):
    spots = []
    for index in numpy.argsort(-points[:, 2]):
        x, y, drop = points[index]
        if all(numpy.hypot(x - sx, y - sy) >= apart for _, sx, sy, _ in spots):
            spots.append((names[index], x, y, drop))
            if len(spots) == count:
                break
    return spots


def grid_worst(points, width, height, bin_um):
    columns = max(1, int(numpy.ceil(width / bin_um)))
    rows = max(1, int(numpy.ceil(height / bin_um)))
    worst = numpy.zeros((rows, columns))
    column = numpy.clip((points[:, 0] / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip((points[:, 1] / bin_um).astype(int), 0, rows - 1)
    numpy.maximum.at(worst, (row, column), points[:, 2])
    return worst[::-1]


# blue through green and yellow to red
def colour(fraction):
    stops = numpy.array([[0, 0, 160], [0, 170, 255], [0, 200, 80], [255, 220, 0], [230, 0, 0]], float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(stops) - 1)
    mix = (position - low)[..., None]
    return (stops[low] * (1 - mix) + stops[high] * mix).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True, help="VDD voltage file")
    parser.add_argument("--vss", required=True, help="VSS voltage file")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, required=True, help="the level's drop limit, for the colour scale")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--scale", type=int, default=4, help="pixels per bin")
    parser.add_argument("--png", required=True)
    parser.add_argument("--spots", type=int, default=5, help="hot spots to list for each rail")
    parser.add_argument("--apart-um", type=float, default=20.0, help="least distance between listed hot spots")
    arguments = parser.parse_args()

    read = [read_drop(arguments.vdd, arguments.supply, False), read_drop(arguments.vss, arguments.supply, True)]
    rails = [points for points, _ in read]
    width = max(points[:, 0].max() for points in rails) + arguments.bin_um
    height = max(points[:, 1].max() for points in rails) + arguments.bin_um
    full_scale = arguments.limit_pct / 100 * arguments.supply

    # VDD above VSS, with a gap between them
    maps = [grid_worst(points, width, height, arguments.bin_um) for points in rails]
    gap = numpy.full((2, maps[0].shape[1]), -1.0)
    stacked = numpy.vstack([maps[0], gap, maps[1]])
    image = colour(stacked / full_scale)
    image[stacked < 0] = 255
    image = image.repeat(arguments.scale, axis=0).repeat(arguments.scale, axis=1)
    write_png(arguments.png, image)

    for name, (points, names) in zip(("VDD", "VSS"), read):
        worst = points[numpy.argmax(points[:, 2])]
        print(f"{name}: worst drop {1000 * worst[2]:.2f} mV ({100 * worst[2] / arguments.supply:.3f}%)"
              f" at ({worst[0]:.1f}, {worst[1]:.1f}) um; colour scale 0 to {1000 * full_scale:.1f} mV")
        for instance, x, y, drop in hot_spots(points, names, arguments.spots, arguments.apart_um):
            print(f"  {100 * drop / arguments.supply:.3f}% at ({x:.1f}, {y:.1f}) um, {instance}")


if __name__ == "__main__":
    main()
