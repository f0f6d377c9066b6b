#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field

SLOTS = 64
WIN_ROUNDS_RESET = 15
ROWS = 8
PATCHES = 8
STAB_BITS = 28
X_COLUMNS = 14
ROUND_MOD = 1 << 16
LATE = 1 << 15
BOUNDARY = -1
BOUNDARY_HALF = 0x00008000


# EVENTS AND WINDOWS

@dataclass(frozen=True)
class Event:
    basis: int  # 0 X, 1 Z
    x: int
    y: int
    t: int

    @property
    def boundary_distance(self):
        if self.basis == 0:
            return min(self.x + 1, X_COLUMNS - self.x)
        return min(self.y + 1, ROWS - self.y)

    def distance(self, other):
        return abs(self.x - other.x) + abs(self.y - other.y) + abs(self.t - other.t)


@dataclass
class Window:
    patch: int
    base: int
    events: list
    pairs: list = field(default_factory=list)  # (slot, partner slot or BOUNDARY)
    rounds: int = 0


# MATCHING

def match(events):
    live = [True] * len(events)
    pairs = []
    rounds = 0
    while any(live):
        rounds += 1
        best = [event.boundary_distance for event in events]
        partner = [BOUNDARY] * len(events)

        # Nearest pass, slots broadcast in index order
        for j, sent in enumerate(events):
            if not live[j]:
                continue
            for i, event in enumerate(events):
                if i == j or not live[i] or event.basis != sent.basis:
                    continue
                distance = event.distance(sent)
                if distance < best[i]:
                    best[i] = distance
                    partner[i] = j

        # Commit pass, emitted at the lower index
        committed = []
        for i in range(len(events)):
            if not live[i]:
                continue
            j = partner[i]
            if j == BOUNDARY:
                pairs.append((i, BOUNDARY))
                committed.append(i)
            elif partner[j] == i and i < j:
                pairs.append((i, j))
                committed.extend((i, j))
        if not committed:
            raise AssertionError("matching round committed nothing")
        for i in committed:
            live[i] = False
    return pairs, rounds


# CORRECTION WORD

def coordinate_half(event, patch, base):
    round_number = (base + event.t) % ROUND_MOD
    return (event.x
            | event.y << 4
            | event.basis << 7
            | patch << 8
            | round_number << 16)


def window_words(window):
    words = []
    for index, (first, second) in enumerate(window.pairs):
        low = coordinate_half(window.events[first], window.patch, window.base)
        if second == BOUNDARY:
            high = BOUNDARY_HALF
        else:
            high = coordinate_half(window.events[second], window.patch, window.base)
        last = 1 if index == len(window.pairs) - 1 else 0
        words.append((high << 32 | low, last))
    return words


# DECODER

class Decoder:
    def __init__(self, slots=SLOTS):
        self.slots = slots
        self.win_rounds = WIN_ROUNDS_RESET
        self.previous = [[0] * ROWS for _ in range(PATCHES)]
        self.known = [False] * PATCHES
        self.base = [0] * PATCHES
        self.open_events = [[] for _ in range(PATCHES)]
        self.closed = []
        self.counters = dict(rows=0, events=0, pairs=0, dropped=0, windows=0)

    def _close(self, patch):
        events = self.open_events[patch]
        self.open_events[patch] = []
        if not events:
            return
        window = Window(patch, self.base[patch], events)
        window.pairs, window.rounds = match(events)
        self.closed.append(window)
        self.counters["windows"] += 1
        self.counters["pairs"] += len(window.pairs)

    def _open(self, patch, base):
        self.known[patch] = True
        self.base[patch] = base % ROUND_MOD
        self.open_events[patch] = []

    def write_win_rounds(self, value):
        if 1 <= value <= 16:
            self.win_rounds = value
            return True
        return False

    def flush(self):
        for patch in range(PATCHES):
            self._close(patch)
            self.known[patch] = False

    def row(self, patch, round_number, row, stab):
        self.counters["rows"] += 1
        limit = self.win_rounds

        # Open, drop or close by round
        if not self.known[patch]:
            self._open(patch, round_number)
        else:
            offset = (round_number - self.base[patch]) % ROUND_MOD
            if offset >= LATE:
                self.counters["dropped"] += 1
                return
            if offset >= limit:
                self._close(patch)
                self._open(patch, round_number)

        mask = stab ^ self.previous[patch][row]
        self.previous[patch][row] = stab

        # Slot overflow inside the row
        for bit in range(STAB_BITS):
            if not mask >> bit & 1:
                continue
            if len(self.open_events[patch]) == self.slots:
                self._close(patch)
                self._open(patch, round_number)
            t = (round_number - self.base[patch]) % ROUND_MOD
            basis = 1 if bit >= X_COLUMNS else 0
            self.open_events[patch].append(Event(basis, bit % X_COLUMNS, row, t))
            self.counters["events"] += 1

        # Last row of the last round
        offset = (round_number - self.base[patch]) % ROUND_MOD
        if row == ROWS - 1 and offset == limit - 1:
            next_base = self.base[patch] + limit
            self._close(patch)
            self._open(patch, next_base)

    def words(self):
        transfers = []
        for window in self.closed:
            transfers.extend(window_words(window))
        return transfers


@dataclass
class Result:
    transfers: list
    counters: dict
    windows: list


def run(items, slots=SLOTS):
    decoder = Decoder(slots)
    for item in items:
        if item[0] == "row":
            decoder.row(*item[1:])
        elif item[0] == "flush":
            decoder.flush()
        elif item[0] == "win":
            decoder.write_win_rounds(item[1])
        else:
            raise ValueError(f"unknown item {item!r}")
    return Result(decoder.words(), dict(decoder.counters), decoder.closed)


# STALL CAPACITY

@dataclass(frozen=True)
class PairStore:
    regions: int            # per tile
    queue_depth: int        # close queue entries behind the readout
    head_register: bool     # next descriptor read ahead of the readout
    fifo_depth: int = 8     # items per patch FIFO
    reserved: int = 7       # pushes that a row read now may still make
    held_pairs: int = 5     # word buffer and output register


RELEASED_STORE = PairStore(regions=4, queue_depth=16, head_register=False)
DEEP_STORE = PairStore(regions=8, queue_depth=80, head_register=True)


@dataclass
class Stall:
    windows: int            # closed before the stream stops for good
    held: list              # done regions per tile
    loaded: list            # tiles holding a closed window that waits for a region
    queue: int              # close queue entries at the stop
    cause: str              # "queue" or "fifo"


# Windows that close with cor_tready low from an empty decoder before the
# stream stops for good. Every patch streams windows of window_events
# events in patch order, one event a row, each window closing on its last
# event. Matching takes no time, so the loop ends in the state in which the
# stream stays stopped. A window counts when its closing row is read, since
# the close queue push is decided then.
def stall_windows(store, window_events, windows_per_patch=64):
    items = [(patch, index == window_events - 1)
             for _ in range(windows_per_patch)
             for index in range(window_events)
             for patch in range(PATCHES)]
    fifo = [[] for _ in range(PATCHES)]
    used = [0] * PATCHES
    waiting = [False] * PATCHES
    readout = 2 if store.head_register else 1
    row_stage = None
    encoder = None
    closed = 0
    position = 0

    def queue_count():
        return closed - min(closed, readout)

    progress = True
    while progress:
        progress = False

        # Distributor: events load at once, a close waits for a region
        for patch in range(PATCHES):
            while fifo[patch]:
                if fifo[patch][0] and used[patch] == store.regions:
                    waiting[patch] = True
                    break
                if fifo[patch].pop(0):
                    used[patch] += 1
                waiting[patch] = False
                progress = True

        # Encoder into the patch FIFO
        if encoder is not None and len(fifo[encoder[0]]) < store.fifo_depth:
            fifo[encoder[0]].append(encoder[1])
            encoder = None
            progress = True

        if encoder is None and row_stage is not None:
            encoder = row_stage
            row_stage = None
            progress = True

        # Row read, only with room for the reserved pushes
        room = queue_count() <= store.queue_depth - store.reserved
        if row_stage is None and position < len(items) and room:
            row_stage = items[position]
            position += 1
            closed += row_stage[1]
            progress = True

    if position == len(items):
        raise ValueError("the stream never stopped: give more windows per patch")
    cause = "fifo" if queue_count() <= store.queue_depth - store.reserved else "queue"
    return Stall(closed, used, waiting, queue_count(), cause)


# Entries that let every window close that the regions and FIFOs allow
def queue_depth_needed(store, window_events):
    if window_events <= store.fifo_depth:
        raise ValueError("short windows close in the FIFO: the queue's room bounds them")
    readout = 2 if store.head_register else 1
    return PATCHES * (store.regions + 1) - readout + store.reserved


# ROWS TAKEN BEFORE THE STOP

ROW_CYCLES = 2              # a row of up to two events
PUSH_COUNTED = 6            # cycles from a row's read until the room counts its first push


# The stall run's items, windows of the given rounds in every patch and
# patch order from round 0, and a flush. place(window, patch) gives the
# window's events as (round, row, bit), at most one a row.
def stall_items(windows, rounds, place):
    items = [("win", rounds)]
    stab = [[0] * ROWS for _ in range(PATCHES)]
    for window in range(windows):
        marked = {}
        for patch in range(PATCHES):
            for round_number, row, bit in place(window, patch):
                marked[patch, round_number, row] = 1 << bit
        for round_number in range(rounds):
            for row in range(ROWS):
                for patch in range(PATCHES):
                    stab[patch][row] ^= marked.get((patch, round_number, row), 0)
                    items.append(("row", patch, window * rounds + round_number, row, stab[patch][row]))
    items.append(("flush",))
    return items


# Rows that the syndrome port takes with cor_tready low from an empty decoder
# before it stops for good, where the close queue's room stops the stream.
# Rows are read every ROW_CYCLES while the room is set, and the port takes
# one more, which waits in its register. By the stop the readout holds the
# head register, its active window and every earlier window whose pairs fit
# into the held pairs, because short windows match long before the queue
# fills. counted_after is the RTL's delay from a read to the room.
def stall_rows(store, items, counted_after=PUSH_COUNTED):
    if not store.head_register:
        raise ValueError("the row timing is that of the queue with a head register")

    # Pushes of every row, and the windows in close order
    decoder = Decoder()
    pushes = []
    for item in items:
        if item[0] == "win" and not pushes:
            decoder.write_win_rounds(item[1])
            continue
        if item[0] == "flush":
            break
        if item[0] != "row":
            raise ValueError(f"WIN_ROUNDS written between rows: {item!r}")
        if bin(item[4] ^ decoder.previous[item[1]][item[3]]).count("1") > ROW_CYCLES:
            raise ValueError("a row of more than two events holds the encoder longer")
        before = len(decoder.closed)
        decoder.row(*item[1:])
        pushes.append(len(decoder.closed) - before)

    # A close marker takes a FIFO entry of its own
    longest = max((len(window.events) for window in decoder.closed), default=0)
    if stall_windows(store, longest + 1).cause != "queue":
        raise ValueError("windows this long stop the stream at the patch FIFOs")

    # Descriptors taken out of the queue's count
    taken = 2
    held = store.held_pairs
    for window in decoder.closed:
        if len(window.pairs) > held:
            break
        held -= len(window.pairs)
        taken += 1

    # Row reads while the room register is set
    limit = store.queue_depth - store.reserved
    for index in range(len(pushes)):
        cycle = ROW_CYCLES * index
        counted = 0
        for earlier in range(index):
            since = cycle - ROW_CYCLES * earlier - counted_after + 1
            counted += min(pushes[earlier], max(0, since))
        if counted - taken > limit:
            return index + 1
    raise ValueError("the stream never stopped: give more windows")


# CASE FILES

ROW_LINE = re.compile(r"row (\d+) (\d+) (\d+) ([0-9a-fA-F]{7})")
WIN_LINE = re.compile(r"win (\d+)")


def parse_line(line):
    if line.startswith("#"):
        return None
    if line == "flush":
        return ("flush",)
    found = WIN_LINE.fullmatch(line)
    if found:
        value = int(found.group(1))
        if value > 31:
            raise ValueError(f"WIN_ROUNDS write out of the 5-bit field: {line!r}")
        return ("win", value)
    found = ROW_LINE.fullmatch(line)
    if found:
        patch, round_number, row = (int(found.group(k)) for k in (1, 2, 3))
        if patch >= PATCHES or row >= ROWS or round_number >= ROUND_MOD:
            raise ValueError(f"field out of range: {line!r}")
        return ("row", patch, round_number, row, int(found.group(4), 16))
    raise ValueError(f"bad line: {line!r}")


def read_case(path):
    items = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            try:
                item = parse_line(line.rstrip("\n"))
            except ValueError as error:
                raise ValueError(f"{path}:{number}: {error}") from None
            if item is not None:
                items.append(item)
    return items


def format_item(item):
    if item[0] == "row":
        _, patch, round_number, row, stab = item
        return f"row {patch} {round_number} {row} {stab:07x}"
    if item[0] == "flush":
        return "flush"
    return f"win {item[1]}"


def format_expected(result, name):
    lines = [f"# generated by model/make_cases.py from {name}.in"]
    lines += [f"{tdata:016x} {tlast}" for tdata, tlast in result.transfers]
    counters = result.counters
    lines.append(f"summary rows {counters['rows']} events {counters['events']}"
                 f" pairs {counters['pairs']} dropped {counters['dropped']}"
                 f" windows {counters['windows']}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a case file.")
    parser.add_argument("case", help="input case (.in)")
    parser.add_argument("--slots", type=int, default=SLOTS)
    parser.add_argument("--windows", action="store_true",
                        help="list each closed window with its base, events, pairs and rounds")
    arguments = parser.parse_args()

    result = run(read_case(arguments.case), arguments.slots)
    name = re.sub(r"\.in$", "", arguments.case.split("/")[-1])
    sys.stdout.write(format_expected(result, name))
    if arguments.windows:
        for window in result.windows:
            print(f"window patch {window.patch} base {window.base} events {len(window.events)}"
                  f" pairs {len(window.pairs)} rounds {window.rounds}")


if __name__ == "__main__":
    main()
