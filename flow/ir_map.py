#!/usr/bin/env python3

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # blue through green and yellow to red, at the limit and above
    stops = [(0.0, (20, 30, 120)), (0.33, (30, 160, 200)), (0.55, (60, 190, 80)),
             (0.8, (240, 210, 40)), (1.0, (220, 30, 30))]
    fraction = max(0.0, min(1.0, fraction))
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="CSV with X location, Y location and Voltage")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage, 0 for ground")
    parser.add_argument("--limit-mv", type=float, required=True, help="drop at the top of the scale")
    parser.add_argument("--pixel-um", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nodes = []
    with open(args.voltages, newline="") as file:
        for record in csv.DictReader(file):
            nodes.append((float(record["X location"]), float(record["Y location"]),
                          abs(float(record["Voltage"]) - args.supply) * 1e3))
    if not nodes:
        sys.exit(f"ir map: no voltages in {args.voltages}")

    columns = int(max(x for x, _, _ in nodes) / args.pixel_um) + 1
    lines = int(max(y for _, y, _ in nodes) / args.pixel_um) + 1
    worst = [[None] * columns for _ in range(lines)]
    for x, y, drop in nodes:
        column = min(columns - 1, max(0, int(x / args.pixel_um)))
        line = min(lines - 1, max(0, int(y / args.pixel_um)))
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop
    count = len(nodes)

    rows = []
    for line in reversed(range(lines)):
        rows.append([(0, 0, 0) if value is None else colour(value / args.limit_mv)
                     for value in worst[line]])
    write_png(args.out, columns, lines, rows)
    peak = max(value for row in worst for value in row if value is not None)
    print(f"ir map: {count} nodes, worst {peak:.1f} mV against {args.limit_mv:.1f} mV, {args.out}")


if __name__ == "__main__":
    main()
