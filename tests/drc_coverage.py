#!/usr/bin/env python3
"""Lists the cells that an ECO added or swapped, and which of them the sign-off DRC windows held."""
import argparse
import math
import pathlib
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
GATE = (7, 0)
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"drc coverage: {path} has no COMPONENTS section")
    cells = {}
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            cells[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    return die, cells


def drawn_squares(folder, die):
    """The grid squares of one drc folder, each found from the gate shapes of its window stream."""
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    lines = math.ceil((die[3] - die[1]) / WINDOW_UM)
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / lines
    squares = set()
    files = sorted(pathlib.Path(folder).glob("window*.gds"))
    if not files:
        raise SystemExit(f"drc coverage: no window streams in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        gates = db.Region()
        for cell in layout.top_cells():
            index = layout.find_layer(*GATE)
            if index is not None:
                gates += db.Region(cell.begin_shapes_rec(index))
        if gates.is_empty():
            continue
        # the stream holds whole shapes within 0.6 um of its window and one tap cell beside it, so the
        # window is the square that holds most of its gate area
        box = gates.bbox().to_dtype(layout.dbu)
        total = gates.area()
        best = None
        for column in range(max(int((box.left - die[0]) // pitch_x), 0), min(int((box.right - die[0]) // pitch_x) + 1, columns)):
            for line in range(max(int((box.bottom - die[1]) // pitch_y), 0), min(int((box.top - die[1]) // pitch_y) + 1, lines)):
                square = db.DBox(die[0] + column * pitch_x, die[1] + line * pitch_y,
                                 die[0] + (column + 1) * pitch_x, die[1] + (line + 1) * pitch_y)
                inside = (gates & db.Region(square.enlarged(1.0, 1.0).to_itype(layout.dbu))).area()
                if best is None or inside > best[0]:
                    best = (inside, column, line)
        inside, column, line = best
        if inside < 0.9 * total:
            raise SystemExit(f"drc coverage: {path} holds {100.0 * inside / total:.0f}% of its gate area in one window")
        squares.add((column, line))
    return squares, pitch_x, pitch_y, len(files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--drc", nargs="+", required=True, help="drc folders of sign-off runs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    _, start = read_def(args.start)
    die, final = read_def(args.final)
    changed = {}
    for name, (master, x, y, orient) in final.items():
        if FILL.match(master):
            continue
        if name not in start:
            changed[name] = ("added", master, x, y)
        elif start[name][0] != master:
            changed[name] = ("swapped", master, x, y)
    if not changed:
        raise SystemExit("drc coverage: the two layouts have no added or swapped cell")

    squares = set()
    for folder in args.drc:
        found, pitch_x, pitch_y, count = drawn_squares(folder, die)
        print(f"drc coverage: {folder}, {count} windows, {len(found)} with cells")
        squares |= found

    def covered(x, y):
        column = min(int((x - die[0]) // pitch_x), math.ceil((die[2] - die[0]) / WINDOW_UM) - 1)
        line = min(int((y - die[1]) // pitch_y), math.ceil((die[3] - die[1]) / WINDOW_UM) - 1)
        return (column, line) in squares

    lines = []
    unseen = []
    for name in sorted(changed):
        kind, master, x, y = changed[name]
        if master not in sizes:
            raise SystemExit(f"drc coverage: no LEF size for {master}")
        width, height = sizes[master]
        corners = [(x, y), (x + width, y), (x, y + height), (x + width, y + height)]
        seen = all(covered(*corner) for corner in corners)
        lines.append(f"{'seen' if seen else 'unseen'} {kind} {name} {master} {x:.3f} {y:.3f}")
        if not seen:
            unseen.append(name)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"drc coverage: {len(changed) - len(unseen)} of {len(changed)} added or swapped cells inside the drawn windows")
    for name in unseen:
        print(f"drc coverage: unseen {name}")
    return 1 if unseen else 0


if __name__ == "__main__":
    sys.exit(main())
