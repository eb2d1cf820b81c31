#!/usr/bin/env python3
"""Cycle-level schedule estimate of the tile sequencer, the grid and the shared SRAM ports."""

import argparse
import sys
from dataclasses import dataclass

TILE_BEATS = 17
BANK_WORDS = 8
PANEL_WORDS = 32
W_SLOT = 7
WRITE_BUFFER = 2
NEVER = 1 << 30

# grid task timing, in cycles after the choice (S), the slot start (T) or the readout start (R)
CHOICE_AHEAD = 16
READOUT_START = 6
READOUT_CYCLES = 10
DATA_DELAY = 11
PANEL_WORDS_PER_READ = 8

# a write granted in cycle g is at the SRAM pins in g+1 and seen by the scoreboard in g+2
WRITE_VISIBLE = 2
READ_DATA = 2

FACTOR_LIMIT = {2: 3000, 1: 5000}
LATENCIES = (120, 150, 200, 250)


@dataclass
class Task:
    kind: str
    row: int
    column: int
    step: int
    set: int = 0
    chosen: int = -1
    earliest: int = -1
    start: int = -1
    readout: int = -1
    panel_first: int = -1
    panel_last: int = -1
    written: int = -1

    @property
    def buffer(self):
        return self.step % 2

    @property
    def key(self):
        return (self.column, self.row)

    def next_diagonal(self):
        return self.kind == 'update' and self.row == self.column == self.step + 1


@dataclass
class Tile:
    loaded: int = NEVER
    updates: int = 0
    final: int = NEVER
    busy: bool = False


@dataclass
class BufferTile:
    task: Task
    data_from: int
    bank_words: int = 0
    panel_words: int = 0

    def panel_total(self):
        return PANEL_WORDS if self.task.kind == 'panel' else 0

    def done(self):
        return self.bank_words == BANK_WORDS and self.panel_words == self.panel_total()


@dataclass
class Diagonal:
    step: int
    last: bool
    start: int = -1
    compute_end: int = NEVER
    reads: int = 0
    l_words: int = 0
    w_words: int = 0
    w_first: int = -1
    w_last: int = -1
    l_last: int = -1


@dataclass
class Counters:
    set_holds_reuse: int = 0
    set_holds_late_readout: int = 0
    readout_holds: int = 0
    panel_write_holds: int = 0
    skipped_for_write: int = 0
    w_holds: int = 0
    stream_queue: int = 0


class Schedule:

    def __init__(self, size=8, mac_cols=2, latency=150, issue_gap=0, proposed=False):
        self.size = size
        self.mac_cols = mac_cols
        self.slot = 16 if mac_cols == 2 else 32
        self.latency = latency
        self.issue_gap = issue_gap
        self.proposed = proposed

        self.cycle = 0
        self.events = {}
        self.tiles = {(i, j): Tile() for j in range(size) for i in range(j, size)}
        self.load_order = [(i, j) for j in range(size) for i in range(j, size)]
        self.counters = Counters()

        # load stream
        self.beats = 0
        self.stream_queue = []
        self.stream_words = {}
        self.last_beat = None

        # grid and write-back
        self.tasks = []
        self.current = None
        self.next = None
        self.issued = 0
        self.set_owner = [None, None]
        self.set_free = [0, 0]
        self.b_reads = []
        self.readout_queue = []
        self.next_readout = 0
        self.write_buffer = []
        self.panel_pins = {0: set(), 1: set()}

        # diagonal unit
        self.diagonal = None
        self.diagonals = {}
        self.w_written = {}
        self.step_open = {}
        for k in range(size):
            n = size - 1 - k
            self.step_open[k] = n + n * (n + 1) // 2
        self.step_closed = {}
        self.end = None

    def at(self, cycle, action):
        self.events.setdefault(cycle, []).append(action)

    # scoreboard updates

    def tile_loaded(self, key):
        self.tiles[key].loaded = self.cycle

    def task_written(self, task):
        tile = self.tiles[(task.row, task.column)]
        task.written = self.cycle
        tile.busy = False
        if task.kind == 'update':
            tile.updates += 1
        else:
            tile.final = self.cycle
        self.step_open[task.step] -= 1
        if self.step_open[task.step] == 0:
            self.step_closed[task.step] = self.cycle

    def diagonal_final(self, step):
        tile = self.tiles[(step, step)]
        tile.final = self.cycle
        tile.busy = False

    def w_visible(self, step):
        self.w_written[step] = self.cycle

    # task choice

    def w_allowed(self, step):
        if step < 2:
            return True
        if self.proposed:
            # slot 7 is read only by the panels of step k-2, so W(k) waits for them alone
            return all(self.tiles[(i, step - 2)].final <= self.cycle for i in range(step - 1, self.size))
        return step - 2 in self.step_closed

    def slot_released(self, row, step):
        # panel (i,k) overwrites L(i-2,k-2), which only the updates of step k-2 on column i-2 read
        if not self.proposed or step < 2:
            return True
        column = row - 2
        return all(self.tiles[(i, column)].updates >= step - 1 for i in range(column, self.size))

    def write_waiting(self, buffer):
        for pending in self.write_buffer:
            if pending.task.buffer == buffer and pending.panel_words < pending.panel_total():
                return True
        diagonal = self.diagonal
        if diagonal is None or diagonal.step % 2 != buffer or self.cycle < diagonal.compute_end:
            return False
        return diagonal.w_words < self.w_total(diagonal) and self.w_allowed(diagonal.step)

    def candidates(self):
        found = []
        for (i, j), tile in self.tiles.items():
            if tile.loaded > self.cycle or tile.busy or tile.final <= self.cycle:
                continue
            u = tile.updates
            if u < j:
                if self.tiles[(i, u)].final <= self.cycle and self.tiles[(j, u)].final <= self.cycle:
                    found.append(Task('update', i, j, u))
            elif i > j and j in self.w_written and self.slot_released(i, j):
                found.append(Task('panel', i, j, j))
        return found

    def choose(self):
        found = self.candidates()
        allowed = []
        for task in found:
            if not self.write_waiting(task.buffer):
                allowed.append(task)
            elif self.proposed and task.next_diagonal():
                # its B reads win over the waiting write, which is held for one slot
                allowed.append(task)
        if len(allowed) < len(found):
            self.counters.skipped_for_write += 1
        if not allowed:
            return None

        task = min(allowed, key=lambda t: t.key)
        task.chosen = self.cycle
        task.set = self.issued % 2
        self.issued += 1
        task.earliest = self.cycle + CHOICE_AHEAD
        if self.current is not None:
            task.earliest = max(task.earliest, self.current.start + self.slot + self.issue_gap)
        self.tiles[(task.row, task.column)].busy = True
        self.tasks.append(task)
        return task

    def grid(self):
        task = self.next
        if task is not None and self.cycle >= task.earliest:
            if self.cycle < self.set_free[task.set]:
                owner = self.set_owner[task.set]
                readout_due = owner.start + self.slot + READOUT_START
                started = owner.readout if owner.readout >= 0 else self.cycle
                if started > readout_due:
                    self.counters.set_holds_late_readout += 1
                else:
                    self.counters.set_holds_reuse += 1
                return
            task.start = self.cycle
            self.set_free[task.set] = NEVER
            self.set_owner[task.set] = task
            self.current = task
            self.readout_queue.append(task)
            # B reads hold panel port 0 for the whole slot, which at MAC_COLS = 1 is an upper bound
            self.b_reads.append((task.buffer, task.start, task.start + self.slot - 1))
            self.next = self.choose()
            return
        if task is None and (self.current is None or self.cycle >= self.current.start + self.slot):
            self.next = self.choose()

    # readout and write-back

    def readout(self):
        if not self.readout_queue:
            return
        task = self.readout_queue[0]
        if self.cycle < task.start + self.slot + READOUT_START or self.cycle < self.next_readout:
            return
        if len(self.write_buffer) >= WRITE_BUFFER:
            self.counters.readout_holds += 1
            return
        self.readout_queue.pop(0)
        task.readout = self.cycle
        self.set_free[task.set] = self.cycle + READOUT_CYCLES
        self.next_readout = self.cycle + READOUT_CYCLES
        self.write_buffer.append(BufferTile(task, self.cycle + DATA_DELAY))

    def b_busy(self, buffer, pin):
        for read_buffer, first, last in self.b_reads:
            if read_buffer == buffer and first <= pin <= last:
                return True

        # A chosen task holds the port only once it can start. Holding it while the task waits for its
        # set would deadlock against a write buffer that is full of panel tiles.
        task = self.next
        if task is None or task.buffer != buffer:
            return False
        return pin >= task.earliest and pin >= self.set_free[task.set]

    def bank_request(self):
        for pending in sorted(self.write_buffer, key=lambda p: p.task.key):
            if pending.bank_words < BANK_WORDS and self.cycle >= pending.data_from + pending.bank_words // 2:
                return pending
        return None

    def panel_request(self):
        held = False
        for pending in sorted(self.write_buffer, key=lambda p: p.task.key):
            if pending.panel_words >= pending.panel_total():
                continue
            if self.cycle < pending.data_from + pending.panel_words // PANEL_WORDS_PER_READ:
                continue
            if self.b_busy(pending.task.buffer, self.cycle + 1):
                held = True
                continue
            return pending
        if held:
            self.counters.panel_write_holds += 1
        return None

    def retire(self, pending):
        if pending.done():
            self.write_buffer.remove(pending)
            self.at(self.cycle + WRITE_VISIBLE, lambda: self.task_written(pending.task))

    # diagonal unit

    def w_total(self, diagonal):
        return 0 if diagonal.last else PANEL_WORDS

    def diagonal_start(self):
        if self.diagonal is not None:
            return
        for k in range(self.size):
            tile = self.tiles[(k, k)]
            if tile.loaded <= self.cycle and tile.updates == k and tile.final > self.cycle and not tile.busy:
                tile.busy = True
                self.diagonal = Diagonal(k, k == self.size - 1, start=self.cycle)
                self.diagonals[k] = self.diagonal
                return

    def diagonal_bank_request(self):
        diagonal = self.diagonal
        if diagonal is None:
            return False
        if diagonal.reads < BANK_WORDS:
            return True
        return self.cycle >= diagonal.compute_end and diagonal.l_words < BANK_WORDS

    def diagonal_bank_grant(self):
        diagonal = self.diagonal
        if diagonal.reads < BANK_WORDS:
            diagonal.reads += 1
            if diagonal.reads == BANK_WORDS:
                diagonal.compute_end = self.cycle + READ_DATA + self.latency
            return
        diagonal.l_words += 1
        if diagonal.l_words == BANK_WORDS:
            diagonal.l_last = self.cycle
            step = diagonal.step
            self.at(self.cycle + WRITE_VISIBLE, lambda: self.diagonal_final(step))

    def diagonal_w(self, write_back_buffer):
        diagonal = self.diagonal
        if diagonal is None or self.cycle < diagonal.compute_end:
            return
        if diagonal.w_words >= self.w_total(diagonal):
            return
        if not self.w_allowed(diagonal.step):
            self.counters.w_holds += 1
            return
        buffer = diagonal.step % 2
        if buffer == write_back_buffer or self.b_busy(buffer, self.cycle + 1):
            return
        if diagonal.w_first < 0:
            diagonal.w_first = self.cycle
        diagonal.w_words += 1
        self.panel_pins[buffer].add(self.cycle + 1)
        if diagonal.w_words == PANEL_WORDS:
            diagonal.w_last = self.cycle
            step = diagonal.step
            self.at(self.cycle + WRITE_VISIBLE, lambda: self.w_visible(step))

    def diagonal_finish(self):
        diagonal = self.diagonal
        if diagonal is None or diagonal.l_words < BANK_WORDS:
            return
        if diagonal.w_words < self.w_total(diagonal):
            return
        self.diagonal = None
        if diagonal.last:
            self.end = diagonal.l_last + 1

    # load stream

    def stream(self):
        if self.beats >= TILE_BEATS * len(self.load_order):
            return
        index, beat = divmod(self.beats, TILE_BEATS)
        if beat >= 2 and beat % 2 == 0:
            self.stream_queue.append((index, self.cycle + 1))
        self.beats += 1
        if self.beats == TILE_BEATS * len(self.load_order):
            self.last_beat = self.cycle
        self.counters.stream_queue = max(self.counters.stream_queue, len(self.stream_queue))

    def stream_grant(self):
        index, _ = self.stream_queue.pop(0)
        self.stream_words[index] = self.stream_words.get(index, 0) + 1
        if self.stream_words[index] == BANK_WORDS:
            key = self.load_order[index]
            self.at(self.cycle + WRITE_VISIBLE, lambda: self.tile_loaded(key))

    # one cycle

    def step(self):
        for action in self.events.pop(self.cycle, []):
            action()
        self.b_reads = [read for read in self.b_reads if read[2] >= self.cycle]

        self.grid()
        self.readout()
        self.diagonal_start()

        # bank port 0 by priority
        pending = self.bank_request()
        if pending is not None:
            pending.bank_words += 1
            self.retire(pending)
        elif self.diagonal_bank_request():
            self.diagonal_bank_grant()
        elif self.stream_queue and self.stream_queue[0][1] <= self.cycle:
            self.stream_grant()

        # panel port 0, a B read wins
        write_back_buffer = None
        pending = self.panel_request()
        if pending is not None:
            task = pending.task
            write_back_buffer = task.buffer
            if task.panel_first < 0:
                task.panel_first = self.cycle
            task.panel_last = self.cycle
            pending.panel_words += 1
            self.panel_pins[task.buffer].add(self.cycle + 1)
            self.retire(pending)
        self.diagonal_w(write_back_buffer)
        self.diagonal_finish()

        self.stream()
        self.cycle += 1

    def run(self):
        tasks = self.size * (self.size - 1) * (self.size + 4) // 6
        limit = tasks * (self.slot + self.issue_gap + 64) + self.size * (self.latency + 500) + 2000
        while self.end is None or self.write_buffer or any(t.written < 0 for t in self.tasks):
            self.step()
            if self.cycle > limit:
                raise RuntimeError('no progress by cycle %d' % self.cycle)
        return self

    # results

    def factor_cycles(self):
        return self.end - self.last_beat

    def update_intervals(self):
        issued = sorted(self.tasks, key=lambda t: t.start)
        return [after.start - before.start for before, after in zip(issued, issued[1:])
                if before.kind == after.kind == 'update']

    def grid_share(self):
        return len(self.tasks) * self.slot / self.end

    def find(self, kind, row, column, step):
        for task in self.tasks:
            if (task.kind, task.row, task.column, task.step) == (kind, row, column, step):
                return task
        return None


def check(schedule):
    """Hazards in a finished schedule: operands, panel buffer slots, ports and sets."""
    faults = []
    slot = schedule.slot
    tasks = sorted(schedule.tasks, key=lambda t: t.start)
    size = schedule.size

    expected = size * (size - 1) // 2 + (size - 1) * size * (size + 1) // 6
    if len(tasks) != expected or len({(t.kind, t.row, t.column, t.step) for t in tasks}) != expected:
        faults.append('%d grid tasks issued, %d expected' % (len(tasks), expected))

    # bank operands and preloads
    for task in tasks:
        needs = [schedule.tiles[(task.row, task.column)].loaded]
        if task.step > 0:
            needs.append(schedule.find('update', task.row, task.column, task.step - 1).written)
        if task.kind == 'update':
            needs.append(schedule.find('panel', task.row, task.step, task.step).written)
        if task.chosen < max(needs):
            faults.append('%s (%d,%d,%d) chosen at %d before its bank operands at %d'
                          % (task.kind, task.row, task.column, task.step, task.chosen, max(needs)))
    for k, diagonal in schedule.diagonals.items():
        needs = schedule.tiles[(k, k)].loaded
        if k > 0:
            needs = max(needs, schedule.find('update', k, k, k - 1).written)
        if diagonal.start < needs:
            faults.append('diagonal %d read at %d before its tile at %d' % (k, diagonal.start, needs))

    # panel buffer slot contents
    contents = {}
    for task in tasks:
        if task.kind == 'panel':
            contents[('L', task.row, task.step)] = (task.buffer, task.row - task.step - 1,
                                                    task.panel_first + 1, task.panel_last + 1)
    for k, diagonal in schedule.diagonals.items():
        if diagonal.w_first >= 0:
            contents[('W', k)] = (k % 2, W_SLOT, diagonal.w_first + 1, diagonal.w_last + 1)
    for task in tasks:
        need = ('W', task.step) if task.kind == 'panel' else ('L', task.column, task.step)
        buffer, place, first, last = contents[need]
        read_end = task.start + slot - 1
        if last >= task.start:
            faults.append('%s (%d,%d,%d) reads %s before it is written'
                          % (task.kind, task.row, task.column, task.step, need))
        for other, (other_buffer, other_place, other_first, _) in contents.items():
            if other != need and (other_buffer, other_place) == (buffer, place) and first < other_first <= read_end:
                faults.append('%s overwritten by %s while %s (%d,%d,%d) reads it'
                              % (need, other, task.kind, task.row, task.column, task.step))

    # panel port 0 and the B reads
    for task in tasks:
        pins = schedule.panel_pins[task.buffer]
        if any(pin in pins for pin in range(task.start, task.start + slot)):
            faults.append('panel buffer %d written during the B reads of a slot at %d' % (task.buffer, task.start))

    # slots and accumulator sets
    for before, after in zip(tasks, tasks[1:]):
        if after.start - before.start < slot + schedule.issue_gap:
            faults.append('slots at %d and %d closer than the slot and gap' % (before.start, after.start))
    for before, after in zip(tasks, tasks[2:]):
        if after.set != before.set or after.start < before.readout + READOUT_CYCLES:
            faults.append('set %d reused at %d before its readout at %d'
                          % (after.set, after.start, before.readout))
    for task in tasks:
        if task.readout < task.start + slot + READOUT_START:
            faults.append('readout at %d before the set is final' % task.readout)
    return faults


def run(mac_cols, latency, issue_gap=0, proposed=False):
    schedule = Schedule(mac_cols=mac_cols, latency=latency, issue_gap=issue_gap, proposed=proposed).run()
    faults = check(schedule)
    if faults:
        for fault in faults[:20]:
            print('FAULT', fault)
        raise SystemExit('schedule hazard at MAC_COLS %d, latency %d' % (mac_cols, latency))
    return schedule


def results_table(proposed):
    title = 'proposed rules' if proposed else 'plan rules'
    print('%s, ISSUE_GAP 0' % title)
    print('%8s %8s %14s %6s %7s %12s %12s %10s' % ('MAC_COLS', 'latency', 'factor_cycles', 'limit',
                                                 'margin', 'update min', 'update mean', 'grid share'))
    for mac_cols in (2, 1):
        for latency in LATENCIES:
            schedule = run(mac_cols, latency, proposed=proposed)
            factor = schedule.factor_cycles()
            limit = FACTOR_LIMIT[mac_cols]
            gaps = schedule.update_intervals()
            print('%8d %8d %14d %6d %6.1f%% %12d %12.1f %9.0f%%%s'
                  % (mac_cols, latency, factor, limit, 100.0 * (limit - factor) / limit, min(gaps),
                     sum(gaps) / len(gaps), 100 * schedule.grid_share(), '' if factor <= limit else '  over'))
    print()


def concerns(schedule):
    counters = schedule.counters
    slot = schedule.slot
    gaps = schedule.update_intervals()
    panels = sum(1 for t in schedule.tasks if t.kind == 'panel')
    w_count = schedule.size - 1
    print('update pairs issued back to back                 %d of %d at %d cycles'
          % (sum(1 for gap in gaps if gap == slot), len(gaps), slot))
    print('R2 slot starts held by set reuse                 %d cycles' % counters.set_holds_reuse)
    print('R3 slot starts held by a late readout            %d cycles' % counters.set_holds_late_readout)
    print('R3 readouts held by a full write buffer          %d cycles' % counters.readout_holds)
    print('   panel buffer writes held by B reads           %d cycles' % counters.panel_write_holds)
    print('   choice cycles that held a task for a write    %d' % counters.skipped_for_write)
    print('R5 panel slots                                   %d, %d cycles each, no pivot pass' % (panels, slot))
    print('R5 W writes                                      %d tiles of %d words, held %d cycles by the release rule'
          % (w_count, PANEL_WORDS, counters.w_holds))
    print('   load stream columns queued for bank port 0    %d at most' % counters.stream_queue)
    print()


def chain_table(schedule):
    print('%4s %10s %9s %9s %11s %11s %12s %14s %10s %6s'
          % ('step', 'diag start', 'W held', 'diag done', 'panel start', 'panel final', 'update start',
             'update written', 'next diag', 'length'))
    for k in range(schedule.size):
        diagonal = schedule.diagonals[k]
        done = max(diagonal.l_last, diagonal.w_last) + WRITE_VISIBLE
        held = diagonal.w_first - diagonal.compute_end if diagonal.w_first >= 0 else 0
        if k + 1 == schedule.size:
            print('%4d %10d %9d %9d' % (k, diagonal.start, held, done))
            continue
        panel = schedule.find('panel', k + 1, k, k)
        update = schedule.find('update', k + 1, k + 1, k)
        following = schedule.diagonals[k + 1].start
        print('%4d %10d %9d %9d %11d %11d %12d %14d %10d %6d'
              % (k, diagonal.start, held, done, panel.start, panel.written, update.start, update.written,
                 following, following - diagonal.start))
    print()


def detail(mac_cols, latency, issue_gap, proposed):
    schedule = run(mac_cols, latency, issue_gap, proposed)
    gaps = schedule.update_intervals()
    print('%s, MAC_COLS %d, diagonal latency %d, ISSUE_GAP %d'
          % ('proposed rules' if proposed else 'plan rules', mac_cols, latency, issue_gap))
    print('factor_cycles %d from the last load beat at %d to the last factor write at %d'
          % (schedule.factor_cycles(), schedule.last_beat, schedule.end))
    print('update issue interval %d minimum, %.1f mean, grid share %.0f%%'
          % (min(gaps), sum(gaps) / len(gaps), 100 * schedule.grid_share()))
    print()
    concerns(schedule)
    chain_table(schedule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--mac-cols', type=int, choices=(1, 2), default=2)
    parser.add_argument('--latency', type=int, default=150, help='diagonal unit latency in cycles')
    parser.add_argument('--issue-gap', type=int, default=0)
    parser.add_argument('--rules', choices=('plan', 'proposed', 'both'), default='both')
    parser.add_argument('--no-table', action='store_true', help='detail only')
    args = parser.parse_args()

    if not args.no_table:
        results_table(False)
        results_table(True)
    if args.rules in ('plan', 'both'):
        detail(args.mac_cols, args.latency, args.issue_gap, False)
    if args.rules in ('proposed', 'both'):
        detail(args.mac_cols, args.latency, args.issue_gap, True)
    return 0


if __name__ == '__main__':
    sys.exit(main())
