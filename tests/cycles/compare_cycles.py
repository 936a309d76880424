#!/usr/bin/env python3
import argparse
import difflib
import re
import sys

KINDS = ('update', 'solution', 'beat', 'done')
SHOWN = 8


class Tile:
    def __init__(self):
        self.error = 0
        self.start = None
        self.matrix_last = None
        self.events = []
        self.cycles = None


def event_key(line):
    kind, cycle = line.split()[:2]
    return int(cycle), KINDS.index(kind), line


def read_expected(path):
    lanes = None
    tiles = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            match = re.match(r'// LANES (\d+)', line)
            if match:
                lanes = int(match.group(1))
            if not line or line.startswith('//'):
                continue
            words = line.split()
            if words[0] == 'tile':
                tiles.append(Tile())
                tiles[-1].error = int(words[3])
            elif words[0] == 'done':
                tiles[-1].events.append(f'done {words[1]}')
                tiles[-1].cycles = int(words[3])
            elif words[0] in KINDS:
                tiles[-1].events.append(line)
            else:
                raise SystemExit(f'{path}: unknown line: {line}')
    return lanes, tiles


def read_trace(path):
    # absolute core cycles; a tile ends with the solution beat that carries sol_tlast
    lanes = None
    tiles = []
    current = Tile()
    matrix_last = None
    finished = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == 'lanes':
                lanes = int(words[1])
            elif kind == 'matrix_last':
                matrix_last = int(words[1])
            elif kind == 'start':
                if current.start is not None:
                    raise SystemExit(f'{path}: second solve start in one tile at cycle {words[1]}')
                current.start = int(words[1])
                current.matrix_last = matrix_last
            elif kind == 'error':
                if not current.error:
                    current.error = int(words[2])
            elif kind in KINDS:
                current.events.append(line.strip())
            elif kind == 'solution_last':
                if current.start is not None and current.matrix_last is not None:
                    current.cycles = int(words[1]) - current.matrix_last
                tiles.append(current)
                current = Tile()
            elif kind == 'stall':
                raise SystemExit(f'{path}: stall at cycle {words[1]} with sol_tready high')
            elif kind == 'timeout':
                raise SystemExit(f'{path}: simulation stopped by its cycle limit at {words[1]}')
            elif kind == 'end':
                finished = True
            else:
                raise SystemExit(f'{path}: unknown line: {line.strip()}')
    if not finished:
        raise SystemExit(f'{path}: trace has no end line')
    if current.start is not None or current.events:
        raise SystemExit(f'{path}: a tile started and never ended')

    # solve events relative to the tile's first solve cycle
    for tile in tiles:
        if tile.start is None:
            tile.events = []
            continue
        shifted = []
        for event in tile.events:
            words = event.split()
            words[1] = str(int(words[1]) - tile.start)
            shifted.append(' '.join(words))
        tile.events = shifted
    return lanes, tiles


def first_cycle(lines):
    return min((int(line.split()[1]) for line in lines), default=None)


def compare_tile(model, rtl):
    problems = []
    if model.error != rtl.error:
        problems.append(f'error {rtl.error}, model {model.error}')
    solved = bool(model.events)
    if solved != (rtl.start is not None):
        problems.append('solved in the RTL only' if rtl.start is not None else 'solved in the model only')
        return problems
    if not solved:
        return problems

    expected = sorted(model.events, key=event_key)
    measured = sorted(rtl.events, key=event_key)
    for kind in KINDS:
        mine = [line for line in expected if line.startswith(kind + ' ')]
        theirs = [line for line in measured if line.startswith(kind + ' ')]
        if mine == theirs:
            continue
        only_model = sorted(set(mine) - set(theirs), key=event_key)
        only_rtl = sorted(set(theirs) - set(mine), key=event_key)
        problems.append(f'{kind}: {len(theirs)} in the RTL, {len(mine)} in the model, '
                        f'{len(only_rtl)} only in the RTL, {len(only_model)} only in the model, '
                        f'first difference at cycle {first_cycle(only_rtl + only_model)}')
        diff = difflib.unified_diff(mine, theirs, 'model', 'rtl', n=0, lineterm='')
        for n, line in enumerate(list(diff)[2:]):
            if n == SHOWN:
                problems.append('    ...')
                break
            problems.append('    ' + line)
    if model.cycles != rtl.cycles:
        problems.append(f'cycles from matrix tlast to solution tlast: {rtl.cycles} in the RTL, {model.cycles} in the model')
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('expected', help='NAME.cyc.txt')
    parser.add_argument('trace', help='trace of the RTL run')
    args = parser.parse_args()

    model_lanes, model_tiles = read_expected(args.expected)
    rtl_lanes, rtl_tiles = read_trace(args.trace)
    failed = False
    if model_lanes != rtl_lanes:
        print(f'LANES {rtl_lanes} in the RTL run, {model_lanes} in {args.expected}')
        failed = True
    if len(model_tiles) != len(rtl_tiles):
        print(f'{len(rtl_tiles)} tiles ended in the RTL, {len(model_tiles)} in the model')
        failed = True

    for number, (model, rtl) in enumerate(zip(model_tiles, rtl_tiles)):
        problems = compare_tile(model, rtl)
        if problems:
            failed = True
            print(f'tile {number}: DIFFERENT')
            for problem in problems:
                print('  ' + problem)
        else:
            cycles = '' if model.cycles is None else f', {model.cycles} cycles'
            print(f'tile {number}: same, error {model.error}, {len(model.events)} events{cycles}')
    print('CYCLES FAIL' if failed else 'CYCLES PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
