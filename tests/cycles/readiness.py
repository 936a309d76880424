#!/usr/bin/env python3
import argparse
import sys

from compare_cycles import read_trace


def latencies(tiles):
    found = []
    for tile in tiles:
        last_update = {}
        solved = {}
        for event in tile.events:
            words = event.split()
            if words[0] == 'update':
                row = int(words[3])
                last_update[row] = max(last_update.get(row, 0), int(words[1]))
            elif words[0] == 'solution':
                solved[int(words[2])] = int(words[1])
        for row, cycle in last_update.items():
            if row not in solved:
                raise SystemExit(f'row {row} is updated but never solved')
            found.append((solved[row] - cycle, row))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('trace', help='RTL trace of a tile without contention')
    parser.add_argument('--limit', type=int, default=12)
    parser.add_argument('--rows', type=int, default=100, help='rows that must be measured')
    options = parser.parse_args()

    # from the D6 write-back of a row's last update to the S6 write of its x
    _, tiles = read_trace(options.trace)
    found = latencies(tiles)
    if len(found) < options.rows:
        print(f'READINESS FAIL: {len(found)} rows measured, expected at least {options.rows}')
        return 1
    worst, row = max(found)
    best = min(found)[0]
    if worst > options.limit:
        print(f'READINESS FAIL: row {row} took {worst} cycles, limit {options.limit}')
        return 1
    print(f'READINESS PASS: {len(found)} rows, {best} to {worst} cycles, limit {options.limit}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
