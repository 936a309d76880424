#!/usr/bin/env python3
import argparse
import os
import sys
from collections import deque

from numerics import fms, mul

ROWS_MAX = 512
NNZ_MAX = 2048
BANKS = 4
SLOTS = 16
WINDOW = 16
QUEUE_ENTRIES = 128
ENTRY_ROWS = 4
UNPACK_ROWS = 2 * ENTRY_ROWS
STAMP_MODULUS = 256
PAIRS_PER_BEAT = 4
READY_MINIMUM = 16

SLOTS_PER_BEAT = 8
SLOTS_PER_LOADER_CYCLE = 2

ROWS_ZERO = 1
ROWS_LIMIT = 2
NNZ_LIMIT = 3
ROW_RANGE = 4
COLUMN_ORDER = 5
COLUMN_LENGTH = 6
LAST_EARLY = 7
LAST_LATE = 8
HEADER_INSIDE = 9
BAD_SLOT = 10
NO_PROGRESS = 11
INDEGREE_UNDERFLOW = 12


def ceil_div(a, b):
    return -(-a // b)


def read_hex(path):
    beats = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split('//')[0].strip()
            if not text:
                continue
            if len(text) != 65:
                raise ValueError(f'{path}:{number}: expected 65 hex digits')
            flags = int(text[0], 16)
            beats.append(((flags >> 1) & 1, flags & 1, int(text[1:], 16)))
    return beats


class Tile:
    def __init__(self, rows, nnz):
        self.rows = rows
        self.nnz = nnz
        self.b = [0] * rows
        self.r = [0] * rows
        self.degree = [0] * rows
        self.start = [0] * rows
        self.length = [0] * rows
        self.nonzeros = []


class Loader:
    def __init__(self):
        self.outcomes = []
        self.state = 'hunt'

    def run(self, beats):
        for index, (last, user, data) in enumerate(beats):
            if self.state == 'hunt':
                if user:
                    self.header(index, last, data)
            elif self.state == 'drain':
                if last:
                    self.state = 'hunt'
            else:
                self.beat(index, last, user, data)
        return self.outcomes

    def reject(self, index, last, code):
        self.outcomes.append((index, None, code))
        self.state = 'hunt' if last else 'drain'

    def header(self, index, last, data):
        rows = data & 0xFFFF
        nnz = (data >> 16) & 0xFFFF
        if rows == 0:
            return self.reject(index, last, ROWS_ZERO)
        if rows > ROWS_MAX:
            return self.reject(index, last, ROWS_LIMIT)
        if nnz > NNZ_MAX:
            return self.reject(index, last, NNZ_LIMIT)
        if last:
            return self.reject(index, last, LAST_EARLY)
        self.tile = Tile(rows, nnz)
        self.number = 0
        self.row_beats = ceil_div(rows, 4)
        self.last_number = self.row_beats + ceil_div(rows + nnz, 8)
        self.next_column = 0
        self.remaining = 0
        self.state = 'tile'

    def beat(self, index, last, user, data):
        self.number += 1
        tile = self.tile
        final = self.number == self.last_number
        code = 0
        if user:
            code = HEADER_INSIDE
        elif self.number <= self.row_beats:
            self.row_beat(data)
        else:
            code = self.column_beat(data)

        # end of the column slots
        if not code and final:
            if self.remaining:
                code = COLUMN_LENGTH
            elif self.next_column != tile.rows:
                code = COLUMN_ORDER
            elif len(tile.nonzeros) != tile.nnz:
                code = BAD_SLOT

        if not code and last and not final:
            code = LAST_EARLY
        if not code and final and not last:
            code = LAST_LATE
        if code:
            return self.reject(index, last, code)
        if final:
            self.outcomes.append((index, tile, 0))
            self.state = 'hunt'

    def row_beat(self, data):
        tile = self.tile
        for k in range(4):
            row = 4 * (self.number - 1) + k
            if row >= tile.rows:
                break
            record = data >> (64 * k)
            tile.b[row] = record & 0xFFFFFFFF
            tile.r[row] = (record >> 32) & 0xFFFF
            tile.degree[row] = (record >> 48) & 0x1FF

    def column_beat(self, data):
        tile = self.tile
        for k in range(8):
            position = 8 * (self.number - 1 - self.row_beats) + k
            slot = (data >> (32 * k)) & 0xFFFFFFFF
            kind = slot >> 30
            if position >= tile.rows + tile.nnz:
                if kind != 0:
                    return BAD_SLOT
                continue
            if kind in (0, 3):
                return BAD_SLOT
            if kind == 2:
                column = (slot >> 16) & 0x1FF
                if self.remaining:
                    return COLUMN_LENGTH
                if column != self.next_column or self.next_column == tile.rows:
                    return COLUMN_ORDER
                self.column = column
                self.remaining = slot & 0xFFF
                tile.start[column] = len(tile.nonzeros)
                tile.length[column] = self.remaining
                self.next_column += 1
                continue
            row = (slot >> 16) & 0x1FF
            if not self.remaining:
                return COLUMN_LENGTH
            if row <= self.column or row >= tile.rows:
                return ROW_RANGE
            # a count past nnz is caught here, so the nonzero memory is never overrun
            if len(tile.nonzeros) == tile.nnz:
                return BAD_SLOT
            tile.nonzeros.append((row, slot & 0xFFFF, self.column))
            self.remaining -= 1
        return 0


class Entry:
    __slots__ = ('row', 'value', 'slot', 'column', 'stamp', 'appended')

    def __init__(self, row, value, slot, column):
        self.row = row
        self.value = value
        self.slot = slot
        self.column = column


class Update:
    __slots__ = ('row', 'value', 'slot', 'column', 'x', 'read', 'p', 'r', 'degree', 'old_degree')

    def __init__(self, entry):
        self.row = entry.row
        self.value = entry.value
        self.slot = entry.slot
        self.column = entry.column


class SolveRow:
    __slots__ = ('row', 'p', 'r', 'start', 'length', 'x', 'slot')

    def __init__(self, row):
        self.row = row


class RowState:
    def __init__(self, tile):
        self.banks = [[(0, 0, 0)] * 128 for _ in range(BANKS)]
        for i in range(tile.rows):
            self.banks[i % BANKS][i >> 2] = (tile.b[i], tile.r[i], tile.degree[i])
        self.w7 = [None] * BANKS
        self.pending = []

    def read(self, row):
        return self.banks[row % BANKS][row >> 2]

    def write(self, row, word):
        self.pending.append((row, word))

    def commit(self):
        self.w7 = [None] * BANKS
        for row, word in self.pending:
            self.banks[row % BANKS][row >> 2] = word
            self.w7[row % BANKS] = (row >> 2, word)
        self.pending = []


class RegisterFile:
    def __init__(self):
        self.x = [0] * SLOTS
        self.ptr = [0] * SLOTS
        self.end = [0] * SLOTS
        self.alloc = [False] * SLOTS
        self.pending = [False] * SLOTS
        self.release = [False] * SLOTS
        self.solve_writes = []
        self.walker_writes = []

    def free(self):
        return [s for s in range(SLOTS) if not self.alloc[s]]

    def done(self, slot):
        return not self.pending[slot] and self.ptr[slot] == self.end[slot]

    def read_x(self, slot):
        for s, x, _, _ in self.solve_writes:
            if s == slot:
                return x, True
        return self.x[slot], False

    def read_entry(self, slot):
        for s, _, ptr, end in self.solve_writes:
            if s == slot:
                return ptr, end, True
        return self.ptr[slot], self.end[slot], not self.pending[slot]

    def update_flags(self, referenced, granted):
        release = [self.alloc[s] and not self.release[s] and self.done(s) and s not in referenced
                   for s in range(SLOTS)]
        written = set(slot for slot, _, _, _ in self.solve_writes)
        self.alloc = [(self.alloc[s] and not self.release[s]) or s in granted for s in range(SLOTS)]
        self.pending = [(self.pending[s] and s not in written) or s in granted for s in range(SLOTS)]
        self.release = release

    def commit(self):
        for slot, x, ptr, end in self.solve_writes:
            self.x[slot] = x
            self.ptr[slot] = ptr
            self.end[slot] = end
        for slot, ptr in self.walker_writes:
            self.ptr[slot] = ptr
        self.solve_writes = []
        self.walker_writes = []


class Walker:
    def __init__(self):
        self.cur = None
        self.nxt = None
        self.inflight = None
        self.window = []

    def wants(self):
        if self.cur is None:
            return False
        _, ptr, end = self.cur
        word = min(end, 4 * (ptr >> 2) + 4) - ptr
        arriving = len(self.inflight) if self.inflight else 0
        return len(self.window) + arriving + word <= WINDOW

    def memory(self):
        return (self.cur[1] >> 2) % 2

    def step(self, t, granted, nonzeros, regfile, fifo, selected):
        arriving = self.inflight
        self.inflight = None
        unwritten = None

        # issue
        ends = False
        if granted:
            slot, ptr, end = self.cur
            new_ptr = min(end, 4 * (ptr >> 2) + 4)
            self.inflight = [Entry(*nonzeros[n][:2], slot, nonzeros[n][2]) for n in range(ptr, new_ptr)]
            regfile.walker_writes.append((slot, new_ptr))
            self.cur = (slot, new_ptr, end)
            ends = new_ptr == end

        # reload
        if self.nxt is not None and (self.cur is None or ends):
            ptr, end, written = regfile.read_entry(self.nxt)
            if not written:
                unwritten = self.nxt
            self.cur = (self.nxt, ptr, end)
            self.nxt = None
        elif ends:
            self.cur = None

        # pop
        if self.nxt is None and fifo:
            self.nxt = fifo.popleft()

        # window
        self.window = [e for e in self.window if id(e) not in selected]
        for entry in arriving or []:
            entry.stamp = t % STAMP_MODULUS
            entry.appended = t
            self.window.append(entry)
        return unwritten


class Dispatch:
    def __init__(self, lanes):
        self.lanes = lanes

    def select(self, walkers, update_lanes, solve_lanes):
        held = set()
        for lane in update_lanes:
            for update in lane.stage[1:4]:
                if update is not None:
                    held.add(update.row)
        blocked = set(lane.stage[0].row % BANKS for lane in solve_lanes if lane.stage[0] is not None)
        candidates = walkers[0].window + walkers[1].window

        winners = []
        usage = []
        for bank in range(BANKS):
            entries = [e for e in candidates if e.row % BANKS == bank]
            first = [next((e for e in walker.window if e.row % BANKS == bank and e.row not in held), None)
                     for walker in walkers]
            eligible = first != [None, None]
            if bank in blocked:
                usage.append('solve over update' if eligible else 'solve')
            elif eligible:
                winners.append(self.older(*first))
                usage.append('update' if len(winners) <= self.lanes else 'no lane')
            elif entries:
                usage.append('held')
            elif candidates:
                usage.append('other banks')
            else:
                usage.append('empty window')
        return winners[:self.lanes], usage

    @staticmethod
    def older(first, second):
        if first is None or second is None:
            return second if first is None else first
        # stamps wrap, so the walker 1 entry counts as older only when it leads by 1 to 127 cycles
        lead = (first.stamp - second.stamp) % STAMP_MODULUS
        return second if 1 <= lead < STAMP_MODULUS // 2 else first


class UpdateLane:
    def __init__(self):
        self.stage = [None] * 7

    def busy(self):
        return any(self.stage)


class SolveLane:
    def __init__(self):
        self.stage = [None] * 7

    def reserved(self):
        return sum(1 for n, row in enumerate(self.stage[:4])
                   if row is not None and (n <= 2 or row.length > 0))


class ReadyPath:
    def __init__(self, load_ready):
        full = len(load_ready) - len(load_ready) % ENTRY_ROWS
        self.queue = deque(load_ready[n:n + ENTRY_ROWS] for n in range(0, full, ENTRY_ROWS))
        self.combine = load_ready[full:]
        self.qw = None
        self.reading = None
        self.up = []

    def empty(self):
        return not (self.queue or self.combine or self.qw or self.reading or self.up)

    def hand_out(self, avail):
        taken = [None, None]
        for s in (0, 1):
            if avail < 1 + (taken[0] is not None):
                continue
            for row in self.up:
                if row % 2 == s:
                    taken[s] = row
                    break
        self.up = [row for row in self.up if row not in taken]
        return taken

    def step(self, events):
        count = len(self.queue)

        # queue read and unpack
        arriving = self.reading
        self.reading = None
        if count and arriving is None and len(self.up) <= UNPACK_ROWS - ENTRY_ROWS:
            self.reading = self.queue.popleft()
        if arriving is not None:
            self.up = self.up + list(arriving)

        # queue write
        had_qw = self.qw is not None
        if had_qw:
            self.queue.append(self.qw)
        self.qw = None

        # combine
        sequence = self.combine + events
        if len(sequence) >= ENTRY_ROWS:
            self.qw = sequence[:ENTRY_ROWS]
            self.combine = sequence[ENTRY_ROWS:]
        elif count == 0 and not had_qw and sequence:
            self.qw = sequence
            self.combine = []
        else:
            self.combine = sequence
        return len(self.queue) <= QUEUE_ENTRIES and len(self.up) <= UNPACK_ROWS


class SolveCore:
    def __init__(self, tile, lanes):
        self.tile = tile
        self.rowstate = RowState(tile)
        self.regfile = RegisterFile()
        self.fifo = deque()
        self.walkers = [Walker(), Walker()]
        self.dispatch = Dispatch(lanes)
        self.update_lanes = [UpdateLane() for _ in range(lanes)]
        self.solve_lanes = [SolveLane(), SolveLane()]
        load_ready = [i for i in range(tile.rows) if tile.degree[i] == 0]
        self.ready = ReadyPath(load_ready)
        self.ready_from = {i: 0 for i in load_ready}
        self.packer = []
        self.beats = []
        self.pairs = []
        self.solved = 0
        self.updates = 0
        self.error = 0
        self.done = None
        self.update_log = []
        self.solution_log = []
        self.solved_at = {}
        self.trace = []
        self.violations = []
        self.counts = {'forward d6': 0, 'forward w7': 0, 'solve over update': 0, 'most slots': 0}

    def empty(self):
        if any(lane.busy() for lane in self.update_lanes):
            return False
        if any(w.window or w.cur or w.nxt is not None or w.inflight for w in self.walkers):
            return False
        if self.fifo or any(self.regfile.alloc) or not self.ready.empty():
            return False
        return not any(any(lane.stage) for lane in self.solve_lanes)

    def flag(self, code):
        if not self.error:
            self.error = code

    def run(self, limit=1000000):
        for t in range(limit):
            if self.empty():
                if self.solved < self.tile.rows:
                    self.flag(NO_PROGRESS)
                self.beats.append((t, len(self.packer), True))
                self.done = t
                return
            self.step(t)
        raise RuntimeError('solve did not end')

    def step(self, t):
        tile = self.tile
        rowstate = self.rowstate
        regfile = self.regfile

        # dispatch
        selected, usage = self.dispatch.select(self.walkers, self.update_lanes, self.solve_lanes)
        self.counts['solve over update'] += usage.count('solve over update')

        # slot references
        referenced = set()
        for walker in self.walkers:
            referenced.update(e.slot for e in walker.window)
            referenced.update(e.slot for e in walker.inflight or [])
        walked = set(referenced)
        walked.update(walker.cur[0] for walker in self.walkers if walker.cur is not None)
        referenced.update(lane.stage[1].slot for lane in self.update_lanes if lane.stage[1] is not None)
        early = sum(1 for s in range(SLOTS) if regfile.alloc[s] and regfile.done(s) and s not in walked)

        # slot allocation in S3
        free = regfile.free()
        granted = []
        for lane in self.solve_lanes:
            row = lane.stage[3]
            if row is not None and row.length > 0:
                if len(granted) == len(free):
                    raise RuntimeError(f'cycle {t}: row {row.row} finds no free slot in S3')
                row.slot = free[len(granted)]
                granted.append(row.slot)
        pushed = [lane.stage[4].slot for lane in self.solve_lanes
                  if lane.stage[4] is not None and lane.stage[4].length > 0]

        # solve lane write-back
        finished = []
        for lane in self.solve_lanes:
            row = lane.stage[6]
            if row is None:
                continue
            if row.length > 0:
                regfile.solve_writes.append((row.slot, row.x, row.start, row.start + row.length))
            finished.append(row)

        # update lanes
        events = []
        read_banks = []
        for k, lane in enumerate(self.update_lanes):
            d6 = lane.stage[6]
            if d6 is not None:
                if d6.old_degree == 0:
                    self.flag(INDEGREE_UNDERFLOW)
                rowstate.write(d6.row, (d6.p, d6.r, d6.degree))
                self.updates += 1
                self.update_log.append((t, k, d6.row, d6.column))
                if d6.old_degree == 1:
                    events.append(d6.row)
                    self.ready_from[d6.row] = t + 1

            d2 = lane.stage[2]
            if d2 is not None:
                self.operand(d2)

            d1 = lane.stage[1]
            if d1 is not None:
                d1.x, bypassed = regfile.read_x(d1.slot)
                if bypassed:
                    self.violations.append((t, f'lane {k} reads slot {d1.slot} in the cycle it is written'))
                d1.read = rowstate.read(d1.row)
                read_banks.append(d1.row % BANKS)

        for k, lane in enumerate(self.update_lanes):
            update = Update(selected[k]) if k < len(selected) else None
            lane.stage = [None, update] + lane.stage[1:6]

        # solve lanes
        for lane in self.solve_lanes:
            s1 = lane.stage[1]
            if s1 is not None:
                s1.p, s1.r, _ = rowstate.read(s1.row)
                s1.start = tile.start[s1.row]
                s1.length = tile.length[s1.row]
                if s1.row % BANKS in read_banks:
                    self.violations.append((t, f'bank {s1.row % BANKS} read twice'))
                if any(row == s1.row for row, _ in rowstate.pending):
                    self.violations.append((t, f'solve read of row {s1.row} meets its update write'))
            s2 = lane.stage[2]
            if s2 is not None:
                s2.x = mul(s2.p, s2.r)

        # ready path
        avail = len(free) + early - sum(lane.reserved() for lane in self.solve_lanes)
        blocked = bool(self.ready.up) and avail < 1
        taken = self.ready.hand_out(avail)
        for s, lane in enumerate(self.solve_lanes):
            row = SolveRow(taken[s]) if taken[s] is not None else None
            lane.stage = [row] + lane.stage[0:6]
        if not self.ready.step(events):
            self.violations.append((t, 'ready queue or unpack buffer overflow'))

        # walkers
        wants = [walker.wants() for walker in self.walkers]
        grants = list(wants)
        if all(wants) and self.walkers[0].memory() == self.walkers[1].memory():
            grants[1] = False
        walker_use = tuple('issue' if grants[w] else 'lost memory' if wants[w] else
                           'window full' if walker.cur is not None else
                           'reload' if walker.nxt is not None else 'idle'
                           for w, walker in enumerate(self.walkers))
        chosen = set(id(e) for e in selected)
        fifo = deque(self.fifo)
        for w, walker in enumerate(self.walkers):
            unwritten = walker.step(t, grants[w], tile.nonzeros, regfile, fifo, chosen)
            if unwritten is not None:
                self.violations.append((t, f'walker {w} reads slot {unwritten} before its solve write'))
        self.fifo = fifo
        self.fifo.extend(pushed)

        # register file
        regfile.update_flags(referenced, set(granted))
        regfile.commit()
        rowstate.commit()
        self.counts['most slots'] = max(self.counts['most slots'], sum(regfile.alloc))

        # packer
        for row in finished:
            self.solved += 1
            self.solved_at[row.row] = t
            self.solution_log.append((t, row.row, row.x))
            self.pairs.append((row.row, row.x))
        sequence = self.packer + [(row.row, row.x) for row in finished]
        if len(sequence) > PAIRS_PER_BEAT:
            self.beats.append((t, PAIRS_PER_BEAT, False))
            sequence = sequence[PAIRS_PER_BEAT:]
        self.packer = sequence

        ready_rows = sum(1 for i, first in self.ready_from.items()
                         if first <= t and self.solved_at.get(i, t) >= t)
        waiting = [t - e.appended for walker in self.walkers for e in walker.window]
        self.trace.append({
            'cycle': t,
            'dispatched': len(selected),
            'banks': usage,
            'window': (len(self.walkers[0].window), len(self.walkers[1].window)),
            'oldest': max(waiting, default=0),
            'walkers': walker_use,
            'slots': sum(regfile.alloc),
            'hand-out': 'no slot' if blocked else f'{sum(row is not None for row in taken)} rows',
            'ready': ready_rows,
            'unsolved': tile.rows - self.solved + len(finished),
        })

    def operand(self, update):
        # forwarding: a same-address write in D6 now, then the write that landed last cycle
        rowstate = self.rowstate
        bank = update.row % BANKS
        address = update.row >> 2
        word = update.read
        source = None
        w7 = rowstate.w7[bank]
        if w7 is not None and w7[0] == address:
            word = w7[1]
            source = 'forward w7'
        for lane in self.update_lanes:
            d6 = lane.stage[6]
            if d6 is not None and d6.row == update.row:
                word = (d6.p, d6.r, d6.degree)
                source = 'forward d6'
        if source:
            self.counts[source] += 1
        p, r, degree = word
        update.p = fms(p, update.value, update.x)
        update.r = r
        update.old_degree = degree
        update.degree = degree - 1 if degree else 0


class TileResult:
    def __init__(self, beat_index, rows, nnz, error):
        self.beat_index = beat_index
        self.rows = rows
        self.nnz = nnz
        self.error = error
        self.pairs = []
        self.updates = 0
        self.cycles = None
        self.core = None

    def figure(self):
        if not self.cycles:
            return None
        return 1000 * self.updates // self.cycles


def loader_tail(tile):
    # The beat with mat_tlast is accepted one cycle before the loader takes its first slot pair.
    # The memory writes of the last pair land one cycle later, and the solve starts after them.
    slots = (tile.rows + tile.nnz - 1) % SLOTS_PER_BEAT + 1
    return 1 + ceil_div(slots, SLOTS_PER_LOADER_CYCLE) + 1


def run_stream(beats, lanes=4):
    results = []
    for index, tile, code in Loader().run(beats):
        if tile is None:
            results.append(TileResult(index, None, None, code))
            continue
        core = SolveCore(tile, lanes)
        core.run()
        result = TileResult(index, tile.rows, tile.nnz, core.error)
        result.pairs = core.pairs
        result.updates = core.updates
        result.core = core
        # the final beat goes straight into the output register and is accepted on the next edge
        result.cycles = loader_tail(tile) + core.done + 1
        results.append(result)
    return results


def ready_profile(core):
    counted = [entry['ready'] for entry in core.trace if entry['unsolved'] >= READY_MINIMUM]
    return min(counted) if counted else None


def tally(trace, key, index=None):
    counts = {}
    for entry in trace:
        values = entry[key] if index is None else [entry[key][index]]
        for value in values if isinstance(values, list) else [values]:
            counts[value] = counts.get(value, 0) + 1
    return ', '.join(f'{k} {v}' for k, v in sorted(counts.items()))


def occupancy(core):
    trace = core.trace
    cycles = len(trace)
    if not cycles:
        return []
    dispatched = [entry['dispatched'] for entry in trace]
    window = sum(sum(entry['window']) for entry in trace) / cycles
    slots = sum(entry['slots'] for entry in trace) / cycles
    ready = sum(entry['ready'] for entry in trace) / cycles
    lowest = ready_profile(core)
    return [
        'updates dispatched per cycle: ' + ', '.join(
            f'{n}: {dispatched.count(n)}' for n in range(6) if dispatched.count(n)),
        'bank read slots: ' + tally(trace, 'banks'),
        f'window entries: mean {window:.1f} of {2 * WINDOW}, oldest {max(e["oldest"] for e in trace)} cycles',
        'walker 0: ' + tally(trace, 'walkers', 0),
        'walker 1: ' + tally(trace, 'walkers', 1),
        f'slots allocated: mean {slots:.1f} of {SLOTS}, most {core.counts["most slots"]}',
        'solve hand-out: ' + tally(trace, 'hand-out'),
        f'ready rows: mean {ready:.1f}, lowest {lowest} while {READY_MINIMUM} or more rows are unsolved',
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case', help='NAME.in.hex')
    parser.add_argument('--lanes', type=int, default=4, choices=(3, 4, 5))
    parser.add_argument('--occupancy', action='store_true', help='print unit occupancy per tile')
    parser.add_argument('--trace', action='store_true', help='print the schedule cycle by cycle')
    args = parser.parse_args()

    results = run_stream(read_hex(args.case), args.lanes)
    name = os.path.basename(args.case).split('.')[0]
    print(f'{name} at LANES {args.lanes}')
    print(f'{"tile":>4} {"rows":>5} {"nnz":>5} {"error":>5} {"pairs":>5} {"updates":>7} {"cycles":>7} '
          f'{"updates_per_kcycle":>18}')
    failed = False
    for n, result in enumerate(results):
        columns = [result.rows, result.nnz, result.error, len(result.pairs), result.updates,
                   result.cycles, result.figure()]
        text = ['-' if value is None else str(value) for value in columns]
        print(f'{n:>4} {text[0]:>5} {text[1]:>5} {text[2]:>5} {text[3]:>5} {text[4]:>7} {text[5]:>7} '
              f'{text[6]:>18}')
        core = result.core
        if core is None:
            continue
        for cycle, problem in core.violations:
            print(f'     cycle {cycle}: {problem}')
            failed = True
        if args.occupancy:
            for line in occupancy(core):
                print('     ' + line)
        if args.trace:
            for entry in core.trace:
                print('     ' + ', '.join(f'{k} {v}' for k, v in entry.items()))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
