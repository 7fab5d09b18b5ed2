#!/usr/bin/env python3
import random
import sys

GROUP_POSITIONS = 16
BANKS = 4
SLOTS = 4
ROW_CHANNELS = 32
MAX_K = 1024
WEIGHT_ROWS = 1024


# DATA HELPERS

def groups_for(k_len):
    return (k_len + GROUP_POSITIONS - 1) // GROUP_POSITIONS


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def row_word(row):
    word = 0
    for channel, weight in enumerate(row):
        word |= (weight & 0xFF) << (8 * channel)
    return word


def beat_word(beat):
    word = 0
    for position, (token0, token1) in enumerate(beat):
        word |= (token0 & 0xFF) << (16 * position)
        word |= (token1 & 0xFF) << (16 * position + 8)
    return word


def result_word(sums):
    token0, token1 = sums
    return ((token1 & 0xFFFFFFFF) << 32) | (token0 & 0xFFFFFFFF)


# ZERO DETECTION

def group_mask(beat, group, k_len):
    mask = 0
    for position, (token0, token1) in enumerate(beat):
        if GROUP_POSITIONS * group + position < k_len and (token0 or token1):
            mask |= 1 << position
    return mask


def queued_groups(beats, k_len):
    """Groups that reach the group queue, as (group, mask) in order.

    An empty group is dropped unless it is the last one of the pass, which
    always goes in so that the pass still gets its first and last windows.
    """
    last = groups_for(k_len) - 1
    queued = []
    for group in range(last + 1):
        mask = group_mask(beats[group], group, k_len)
        if mask or group == last:
            queued.append((group, mask))
    return queued


# WINDOW PICK

def pick_windows(mask):
    """Windows of one group, each a tuple of four slot positions (None for a hole)."""
    if mask == 0:
        return [(None,) * SLOTS]
    windows = []
    pending = mask
    while pending:
        selected = [p for p in range(GROUP_POSITIONS) if pending >> p & 1][:SLOTS]
        banks_taken = set()
        slots = []
        for position in selected:
            bank = position % BANKS
            slots.append(None if bank in banks_taken else position)
            banks_taken.add(bank)
        for position in slots:
            if position is not None:
                pending &= ~(1 << position)
        windows.append(tuple(slots + [None] * (SLOTS - len(slots))))
    return windows


def window_count(mask):
    return len(pick_windows(mask))


def pass_windows(beats, k_len):
    """Every window of a pass as (group, slots, first, last)."""
    queued = queued_groups(beats, k_len)
    windows = []
    for index, (group, mask) in enumerate(queued):
        picked = pick_windows(mask)
        for number, slots in enumerate(picked):
            first = index == 0 and number == 0
            last = index == len(queued) - 1 and number == len(picked) - 1
            windows.append((group, slots, first, last))
    return windows


def group_window_counts(beats, k_len):
    return [(group, window_count(mask)) for group, mask in queued_groups(beats, k_len)]


# PASS RESULTS

def pass_results(rows, beats, k_len, channels=ROW_CHANNELS):
    """Exact sums of a pass, as [(token 0, token 1)] per channel."""
    sums = []
    for channel in range(channels):
        total0 = 0
        total1 = 0
        for k in range(k_len):
            token0, token1 = beats[k // GROUP_POSITIONS][k % GROUP_POSITIONS]
            weight = rows[k][channel]
            total0 += weight * token0
            total1 += weight * token1
        sums.append((wrap32(total0), wrap32(total1)))
    return sums


def pass_results_by_windows(rows, beats, k_len, stale, channels=ROW_CHANNELS):
    """The same sums built window by window, as the tiles do.

    The accumulators start from the stale values given, so a missing first
    flag shows as a wrong sum.
    """
    accumulators = [list(pair) for pair in stale]
    results = None
    for group, slots, first, last in pass_windows(beats, k_len):
        for channel in range(channels):
            lane = [0, 0]
            for position in slots:
                if position is None:
                    continue
                token0, token1 = beats[group][position]
                weight = rows[GROUP_POSITIONS * group + position][channel]
                lane[0] += weight * token0
                lane[1] += weight * token1
            for token in range(2):
                base = 0 if first else accumulators[channel][token]
                accumulators[channel][token] = wrap32(base + lane[token])
        if last:
            results = [tuple(pair) for pair in accumulators]
    return results


def run_pass(rows, beats, k_len, channels=ROW_CHANNELS):
    """Results and window count of one pass."""
    return pass_results(rows, beats, k_len, channels), len(pass_windows(beats, k_len))


# SELF CHECK

WORKED_EXAMPLES = [
    (list(range(16)), [(0, 1, 2, 3), (4, 5, 6, 7), (8, 9, 10, 11), (12, 13, 14, 15)]),
    ([0, 5, 10, 15], [(0, 5, 10, 15)]),
    ([0, 4, 8, 12], [(0, None, None, None), (4, None, None, None),
                     (8, None, None, None), (12, None, None, None)]),
    ([0, 4, 5, 9], [(0, None, 5, None), (4, 9, None, None)]),
    ([1, 2, 6, 7, 8], [(1, 2, None, 7), (6, 8, None, None)]),
    ([], [(None, None, None, None)]),
]


def random_beats(rng, k_len, density, garbage=True):
    beats = []
    for group in range(groups_for(k_len)):
        beat = []
        for position in range(GROUP_POSITIONS):
            k = GROUP_POSITIONS * group + position
            if k >= k_len and garbage:
                beat.append((rng.randint(-128, 127), rng.randint(-128, 127)))
            elif rng.random() < density:
                beat.append(random_pair(rng))
            else:
                beat.append((0, 0))
        beats.append(beat)
    return beats


def random_pair(rng):
    def nonzero():
        return rng.choice([v for v in range(-128, 128) if v])
    kind = rng.randrange(4)
    if kind == 0:
        return (nonzero(), 0)
    if kind == 1:
        return (0, nonzero())
    return (nonzero(), nonzero())


def random_rows(rng, count):
    return [[rng.randint(-128, 127) for _ in range(ROW_CHANNELS)] for _ in range(count)]


def check_window_rules(mask, windows):
    issued = []
    for slots in windows:
        positions = [p for p in slots if p is not None]
        banks = [p % BANKS for p in positions]
        assert len(banks) == len(set(banks)), (mask, windows)
        assert positions == sorted(positions), (mask, windows)
        issued += positions
    expected = [p for p in range(GROUP_POSITIONS) if mask >> p & 1]
    assert sorted(issued) == expected, (mask, windows)
    assert 1 <= len(windows) <= 4, (mask, windows)
    rows_of_four = {p // 4 for p in expected}
    assert len(windows) <= max(1, len(rows_of_four)), (mask, windows)


def self_check(trials=300, seed=7):
    for positions, windows in WORKED_EXAMPLES:
        mask = sum(1 << p for p in positions)
        assert pick_windows(mask) == windows, (positions, pick_windows(mask))

    for mask in range(1 << GROUP_POSITIONS):
        check_window_rules(mask, pick_windows(mask))

    rng = random.Random(seed)
    for trial in range(trials):
        k_len = rng.choice([1, 2, 15, 16, 17, 31, 33, 100, rng.randint(1, MAX_K)])
        density = rng.choice([0.0, 0.05, 0.3, 0.7, 1.0])
        rows = random_rows(rng, k_len)
        beats = random_beats(rng, k_len, density)
        if trial % 5 == 0:
            for group in range(rng.randint(0, groups_for(k_len))):
                for position in range(GROUP_POSITIONS):
                    if GROUP_POSITIONS * group + position < k_len:
                        beats[group][position] = (0, 0)
        stale = [(rng.randint(-1000, 1000), rng.randint(-1000, 1000)) for _ in range(ROW_CHANNELS)]
        direct = pass_results(rows, beats, k_len)
        windowed = pass_results_by_windows(rows, beats, k_len, stale)
        assert direct == windowed, (trial, k_len, density)

        windows = pass_windows(beats, k_len)
        assert windows[0][2] and windows[-1][3]
        assert sum(w[2] for w in windows) == 1 and sum(w[3] for w in windows) == 1
        last_group = groups_for(k_len) - 1
        assert windows[-1][0] == last_group
        live = [k for k in range(k_len)
                if any(beats[k // GROUP_POSITIONS][k % GROUP_POSITIONS])]
        if not live:
            assert len(windows) == 1 and windows[0][1] == (None,) * SLOTS
            assert all(pair == (0, 0) for pair in direct)
    return True


if __name__ == "__main__":
    self_check()
    print("jg_model self check passed")
    sys.exit(0)
