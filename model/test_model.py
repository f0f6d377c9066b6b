#!/usr/bin/env python3
import pathlib
import random
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from qdec_model import (BOUNDARY, DEEP_STORE, RELEASED_STORE, ROWS, Decoder, Event, PairStore,  # noqa: E402
                        match, parse_line, queue_depth_needed, run, stall_items, stall_rows, stall_windows)

X, Z = 0, 1


def closed(decoder):
    return [(window.patch, window.base, len(window.events)) for window in decoder.closed]


# DISTANCES

def test_boundary_distance():
    assert [Event(X, x, 4, 0).boundary_distance for x in (0, 1, 6, 7, 12, 13)] == [1, 2, 7, 7, 2, 1]
    assert [Event(Z, 9, y, 0).boundary_distance for y in (0, 1, 3, 4, 6, 7)] == [1, 2, 4, 4, 2, 1]


def test_distance():
    assert Event(X, 2, 3, 1).distance(Event(X, 5, 1, 4)) == 8
    assert Event(Z, 13, 7, 15).distance(Event(Z, 0, 0, 0)) == 35


# MATCHING

def test_tie_goes_to_lower_index():
    events = [Event(X, 5, 3, 0), Event(X, 6, 3, 0), Event(X, 7, 3, 0)]
    assert match(events) == ([(0, 1), (2, BOUNDARY)], 2)


def test_boundary_wins_tie():
    events = [Event(X, 1, 5, 0), Event(X, 3, 5, 0)]
    assert match(events) == ([(0, BOUNDARY), (1, BOUNDARY)], 2)


def test_basis_never_pairs():
    events = [Event(X, 2, 2, 0), Event(Z, 2, 2, 0)]
    assert match(events) == ([(0, BOUNDARY), (1, BOUNDARY)], 1)


def test_emission_order_in_round():
    events = [Event(X, 5, 3, 0), Event(X, 0, 0, 0), Event(X, 9, 3, 0),
              Event(X, 6, 3, 0), Event(X, 10, 3, 0)]
    assert match(events) == ([(0, 3), (1, BOUNDARY), (2, 4)], 1)


def test_pair_across_time():
    events = [Event(Z, 6, 4, 0), Event(Z, 6, 4, 1)]
    assert match(events) == ([(0, 1)], 1)


# CORRECTION WORDS

def test_pair_word():
    items = [("row", 5, 65534, 2, 1 << 3), ("row", 5, 65535, 2, 1 << 3 | 1 << 4), ("flush",)]
    result = run(items)
    assert result.transfers == [(0xFFFF0524FFFE0523, 1)]


def test_boundary_word_and_last():
    items = [("row", 5, 65534, 2, 1 << 3 | 1 << 14), ("row", 5, 1, 6, 1 << 18), ("flush",)]
    result = run(items)
    assert result.transfers == [(0x00008000FFFE0523, 0),
                                (0x00008000FFFE05A0, 0),
                                (0x00008000000105E4, 1)]


# DETECTION EVENTS

def test_first_row_reports_set_bits():
    decoder = Decoder()
    decoder.row(0, 3, 6, 1 << 2 | 1 << 13 | 1 << 27)
    decoder.flush()
    assert decoder.closed[0].events == [Event(X, 2, 6, 0), Event(X, 13, 6, 0), Event(Z, 13, 6, 0)]


def test_late_row_leaves_memory():
    decoder = Decoder()
    decoder.row(0, 15, 2, 1)
    decoder.row(0, 14, 2, 0)
    decoder.row(0, 16, 2, 1)
    decoder.flush()
    assert decoder.counters == dict(rows=3, events=1, pairs=1, dropped=1, windows=1)
    assert decoder.words() == [(0x00008000000F0020, 1)]


def test_late_threshold():
    decoder = Decoder()
    decoder.row(6, 0, 0, 1 << 1)
    decoder.row(6, 32768, 0, 0)
    decoder.row(6, 32767, 0, 1 << 2)
    assert decoder.counters["dropped"] == 1
    assert closed(decoder) == [(6, 0, 1)]
    assert decoder.base[6] == 32767
    assert decoder.open_events[6] == [Event(X, 1, 0, 0), Event(X, 2, 0, 0)]


# WINDOWS

def test_row_7_closes_and_advances_base():
    decoder = Decoder()
    decoder.write_win_rounds(4)
    decoder.row(0, 8, 0, 1)
    decoder.row(0, 11, 7, 1 << 5)
    decoder.row(0, 12, 3, 1 << 9)
    decoder.row(0, 11, 3, 0)
    assert closed(decoder) == [(0, 8, 2)]
    assert decoder.base[0] == 12
    assert decoder.open_events[0] == [Event(X, 9, 3, 0)]
    assert decoder.counters["dropped"] == 1


def test_missing_row_7():
    decoder = Decoder()
    decoder.write_win_rounds(16)
    decoder.row(0, 100, 0, 1 << 2)
    decoder.row(0, 115, 3, 1 << 4)
    decoder.row(0, 116, 0, 0)
    assert closed(decoder) == [(0, 100, 2)]
    assert decoder.closed[0].events[1] == Event(X, 4, 3, 15)
    assert decoder.open_events[0] == [Event(X, 2, 0, 0)]


def test_round_wraps_in_window():
    items = [("win", 16),
             ("row", 1, 65530, 5, 1 << 20),
             ("row", 1, 65535, 5, 0),
             ("row", 1, 0, 5, 1 << 20),
             ("row", 1, 9, 7, 0),
             ("row", 1, 10, 5, 0),
             ("flush",)]
    result = run(items)
    assert [(window.base, len(window.events)) for window in result.windows] == [(65530, 3), (10, 1)]
    assert result.transfers == [(0x00008000FFFA01D6, 0),
                                (0x000001D6FFFF01D6, 1),
                                (0x00008000000A01D6, 1)]


def test_win_rounds_refused():
    decoder = Decoder()
    assert decoder.write_win_rounds(0) is False
    assert decoder.write_win_rounds(17) is False
    assert decoder.win_rounds == 15
    assert decoder.write_win_rounds(16) is True
    assert decoder.write_win_rounds(31) is False
    decoder.row(2, 200, 1, 1 << 9)
    decoder.row(2, 214, 7, 0)
    assert closed(decoder) == []
    decoder.row(2, 215, 7, 0)
    assert closed(decoder) == [(2, 200, 1)]
    assert decoder.base[2] == 216


def test_win_rounds_change_applies_to_open_window():
    decoder = Decoder()
    decoder.row(0, 100, 0, 1)
    decoder.row(0, 103, 0, 0)
    decoder.write_win_rounds(2)
    decoder.row(0, 103, 1, 1)
    assert closed(decoder) == [(0, 100, 2)]
    assert decoder.base[0] == 103


def test_overflow_split():
    decoder = Decoder(slots=48)
    decoder.row(0, 40, 0, 0xFFFFFFF)
    decoder.row(0, 41, 0, 0)
    decoder.flush()
    assert closed(decoder) == [(0, 40, 48), (0, 41, 8)]
    assert decoder.closed[0].events[47] == Event(Z, 5, 0, 1)
    assert decoder.closed[1].events[0] == Event(Z, 6, 0, 0)


def test_overflow_split_at_32_slots():
    decoder = Decoder(slots=32)
    decoder.row(0, 40, 0, 0xFFFFFFF)
    decoder.row(0, 41, 0, 0)
    decoder.flush()
    assert closed(decoder) == [(0, 40, 32), (0, 41, 24)]
    assert decoder.closed[1].events[0] == Event(X, 4, 0, 0)


def test_round_close_and_row_7_in_one_row():
    decoder = Decoder()
    decoder.write_win_rounds(1)
    decoder.row(1, 50, 0, 0xFFFFFFF)
    decoder.row(1, 50, 1, 0x0003FFF)
    decoder.row(1, 51, 7, 0xFFFFFFF)
    assert closed(decoder) == [(1, 50, 42), (1, 51, 28)]
    assert decoder.base[1] == 52


def test_overflow_and_row_7_in_one_row():
    decoder = Decoder(slots=48)
    decoder.write_win_rounds(1)
    decoder.row(2, 60, 0, 0xFFFFFFF)
    decoder.row(2, 60, 7, 0xFFFFFFF)
    assert closed(decoder) == [(2, 60, 48), (2, 60, 8)]
    assert decoder.base[2] == 61


def test_flush_patch_order():
    decoder = Decoder()
    decoder.row(5, 7, 1, 1 << 4)
    decoder.row(2, 7, 1, 1 << 8 | 1 << 9)
    decoder.row(7, 8, 6, 1 << 22)
    decoder.row(4, 7, 0, 0)
    decoder.flush()
    assert closed(decoder) == [(2, 7, 2), (5, 7, 1), (7, 8, 1)]
    assert decoder.known == [False] * 8


def test_flush_then_long_pause():
    decoder = Decoder()
    decoder.row(1, 100, 3, 1 << 10)
    decoder.row(1, 40100, 3, 1 << 11)
    assert decoder.counters["dropped"] == 1
    decoder.flush()
    decoder.row(1, 40100, 3, 1 << 11)
    assert decoder.counters["dropped"] == 1
    assert decoder.base[1] == 40100
    assert decoder.open_events[1] == [Event(X, 10, 3, 0), Event(X, 11, 3, 0)]


def test_every_event_matched_once():
    decoder = Decoder()
    decoder.row(0, 0, 0, 0xFFFFFFF)
    decoder.row(0, 0, 1, 0x0003FFF)
    decoder.flush()
    pairs = decoder.closed[0].pairs
    slots = [slot for pair in pairs for slot in pair if slot != BOUNDARY]
    assert sorted(slots) == list(range(42))
    assert len(pairs) == 42 - sum(1 for pair in pairs if pair[1] != BOUNDARY)


# STALL CAPACITY

def test_stall_released_top():
    stall = stall_windows(RELEASED_STORE, 64)
    assert (stall.windows, stall.queue, stall.cause) == (11, 10, "queue")
    assert stall.held == [2, 2, 2, 1, 1, 1, 1, 1]


def test_stall_deep_full_windows():
    for events in (9, 16, 64):
        stall = stall_windows(DEEP_STORE, events)
        assert (stall.windows, stall.queue, stall.cause) == (72, 70, "fifo")
        assert stall.held == [8] * 8
        assert stall.loaded == [True] * 8


def test_stall_queue_of_64():
    stall = stall_windows(PairStore(regions=8, queue_depth=64, head_register=True), 64)
    assert (stall.windows, stall.queue, stall.cause) == (60, 58, "queue")
    assert stall.held == [8, 8, 8, 8, 7, 7, 7, 7]


def test_stall_short_windows():
    for events in (1, 2, 7):
        stall = stall_windows(DEEP_STORE, events)
        assert (stall.windows, stall.queue, stall.cause) == (76, 74, "queue")
        assert stall.held == [8] * 8


def test_queue_depth_needed():
    assert queue_depth_needed(DEEP_STORE, 64) == 77
    assert queue_depth_needed(RELEASED_STORE, 64) == 46
    exact = PairStore(regions=8, queue_depth=77, head_register=True)
    short = PairStore(regions=8, queue_depth=76, head_register=True)
    assert stall_windows(exact, 64).cause == "fifo"
    assert stall_windows(short, 64).cause == "queue"
    try:
        queue_depth_needed(DEEP_STORE, 8)
    except ValueError:
        return
    raise AssertionError("accepted windows no longer than the FIFO")


def test_stall_needs_enough_windows():
    try:
        stall_windows(DEEP_STORE, 64, windows_per_patch=9)
    except ValueError:
        return
    raise AssertionError("reported a stop that the stream never reached")


# ROWS TAKEN BEFORE THE STOP

def test_stall_rows_one_event_a_window():
    items = stall_items(16, 1, lambda window, patch: [(0, 0, 0)])
    assert stall_rows(DEEP_STORE, items) == 700

    # The stall run places its events at random
    generator = random.Random(12)
    placed = stall_items(16, 1, lambda window, patch: [(0, generator.randrange(ROWS), generator.randrange(28))])
    assert stall_rows(DEEP_STORE, placed) == 700


def test_stall_rows_late_room():
    items = stall_items(16, 1, lambda window, patch: [(0, 7, 20)])
    assert stall_rows(DEEP_STORE, items, counted_after=7) == 701


def test_stall_rows_readout_holds_three():
    # Five boundary pairs a window: one window leaves, and the room falls four closing rows earlier
    items = stall_items(16, 1, lambda window, patch: [(0, row, 0) for row in range(5)])
    assert stall_rows(DEEP_STORE, items) == 640


def test_stall_rows_refused():
    one = stall_items(16, 1, lambda window, patch: [(0, 0, 0)])
    cases = [
        (DEEP_STORE, stall_items(4, 1, lambda window, patch: [(0, 0, 0)])),
        (DEEP_STORE, stall_items(16, 2, lambda window, patch: [(0, row, 3) for row in range(8)] + [(1, 0, 3)])),
        (DEEP_STORE, one[:1] + [("row", 0, 0, 0, 0b111)] + one[1:]),
        (DEEP_STORE, one[:200] + [("win", 2)] + one[200:]),
        (RELEASED_STORE, one),
    ]
    for store, items in cases:
        try:
            stall_rows(store, items)
        except ValueError:
            continue
        raise AssertionError(f"gave a row count for {items[:3]!r}")


# CASE FILE SYNTAX

def test_parse_line():
    assert parse_line("row 7 65535 7 fffffff") == ("row", 7, 65535, 7, 0xFFFFFFF)
    assert parse_line("win 17") == ("win", 17)
    assert parse_line("flush") == ("flush",)
    assert parse_line("# note") is None
    for bad in ("row 0 1 2  0000001", "row 8 1 2 0000001", "row 0 65536 2 0000001",
                "row 0 1 2 000001", "win", "", "flush "):
        try:
            parse_line(bad)
        except ValueError:
            continue
        raise AssertionError(f"accepted {bad!r}")


def main(names):
    tests = {name: value for name, value in globals().items() if name.startswith("test_")}
    failed = 0
    for name in names or tests:
        try:
            tests[name]()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2)
        else:
            print(f"pass {name}")
    print(f"{len(names or tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
