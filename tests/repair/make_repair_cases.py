#!/usr/bin/env python3
# =============================================================================
# make_repair_cases.py : cases of the repair testbenches
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import bank_map  # noqa: E402
import make_cases  # noqa: E402
from make_cases import Case, matrix_value  # noqa: E402
from trsv_model import FAR_LIMIT, NEAR_LIMIT  # noqa: E402

GROUP_ROWS = 120
CHAIN_ROWS = 10
CHAIN_BEATS = range(1, 9)
LONG_CHAIN_BEATS = [9, 12, 16]
LONG_CHAIN_LEAD = 200
LONG_CHAIN_JUDGED = 5
HELD_BAND_ROWS = 44
HELD_DESCENDING_ROWS = 24
HELD_WIDE_ROWS = 18
HELD_BAND_WIDTHS = [16, 24, 32]
BAND_ROWS = 120
BAND_WIDTHS = [1, 2, 4, 8, 12, 16, 24, 32, 48]
BAND_DESCENDING_WIDTHS = [32, 48]

ASCENDING = 0
DESCENDING = 1
BAND = 2
PRODUCER = 3
BAND_DESCENDING = 4
BAND_DESCENDING_SLOT2 = 5
SLOT = 6
PRODUCER_SLOT = 8
PRODUCER_SLOTS = [2, 3]
PRODUCER_SLOT_BEATS = 8
SLOT_ROWS = 16


# Each group is listed by its first ordinal, row count, stride or order,
# and nonzeros a row (or G, for a chain).
def write_groups(case, groups):
    path = os.path.join(make_cases.CASE_DIR, "%s.grp.hex" % case.name)
    with open(path, "w") as handle:
        handle.write(make_cases.BANNER)
        handle.write("%08x\n" % len(groups))
        for group in groups:
            handle.writelines("%08x\n" % word for word in group)


def solved_lead(case, start, rows):
    case.add_row(start, [])
    while case.next_index < start + rows:
        case.add_next([])


# =============================================================================
# Strided rows
# =============================================================================

# Bank loads of one row at every base mod 2048: words in the busiest bank,
# and the columns of each beat that share a bank, summed over the beats.
def base_profile(stride, count):
    table = bank_map.current_map().table
    profile = []
    for base in range(bank_map.CACHE_ROWS):
        words = [set() for _ in range(bank_map.BANKS)]
        shared = 0
        for beat in range(count // 4):
            beat_words = {}
            for slot in range(4):
                column = (base + (4 * beat + slot) * stride) % bank_map.CACHE_ROWS
                words[table[column]].add(column >> 1)
                beat_words.setdefault(table[column], set()).add(column >> 1)
            shared += max(len(bank) for bank in beat_words.values())
        profile.append((max(len(bank) for bank in words), shared))
    return profile


# A row takes a worst base: the most words in one bank, and among those the
# most columns of a beat in one bank. Stride 16 takes bases with bits 5:4 at
# 0, which puts the four words of every beat into one bank.
def strided_group(case, stride, count):
    profile = base_profile(stride, count)
    first = len(case.rows)
    for _ in range(GROUP_ROWS):
        row = case.next_index
        bases = range(row - FAR_LIMIT, row - NEAR_LIMIT - (count - 1) * stride)
        if stride == 16:
            bases = [base for base in bases if (base >> 4) & 3 == 0]
        best = max(profile[base % bank_map.CACHE_ROWS] for base in bases)
        base = case.rng.choice([base for base in bases if profile[base % bank_map.CACHE_ROWS] == best])
        case.add_next([(matrix_value(case.rng, count), base + position * stride)
                       for position in range(count)])
    return [first, GROUP_ROWS, stride, count]


# Rows of near columns r - back - count + 1 to r - back in ascending order,
# whose producers are done when their beats issue. Every group is parked
# and summed in the stream, each displacing the one before it. The group is
# listed with stride 1.
def near_group(case, count, back):
    first = len(case.rows)
    for _ in range(GROUP_ROWS):
        row = case.next_index
        case.add_next([(matrix_value(case.rng, count), row - back - count + 1 + position)
                       for position in range(count)])
    return [first, GROUP_ROWS, 1, count]


def case_strides(name, seed, points, near=()):
    case = Case(name, seed)
    solved_lead(case, 8192, FAR_LIMIT + 64)
    groups = [strided_group(case, stride, count) for stride, count in points]
    groups += [near_group(case, count, back) for count, back in near]
    return case, groups


# =============================================================================
# Dependency chains
# =============================================================================

# Row p waits on a held miss. Each of the rows after it has G beats, and
# beat b holds one near column on a row of the chain and the far columns
# r - 64 - 4b to r - 66 - 4b. The near column of every beat is r - 1 in
# order PRODUCER.
def held_window(case, start, count=4):
    solved_lead(case, start, 100)
    row = case.next_index
    case.add_next([(matrix_value(case.rng, count), start - 5)] + case.random_row(row, count - 1))
    return len(case.rows)


def chain_rows(case, beats, order):
    for _ in range(CHAIN_ROWS):
        row = case.next_index
        nonzeros = []
        for beat in range(beats):
            near = {ASCENDING: row - beats + beat, DESCENDING: row - 1 - beat, PRODUCER: row - 1}[order]
            nonzeros += [(matrix_value(case.rng, 4 * beats), near)]
            nonzeros += [(matrix_value(case.rng, 4 * beats), row - 64 - 4 * beat - slot) for slot in range(3)]
        case.add_next(nonzeros)


def chain_window(case, start, beats, order):
    first = held_window(case, start)
    chain_rows(case, beats, order)
    return [first, CHAIN_ROWS, order, beats]


# Rows of nine or more beats read far columns down to r - 126, so the
# window opens with 200 rows of no nonzeros, and row p reads p - 70 to
# p - 72 beside its miss. In ascending order the stored groups of a row
# grow over the first rows after p, so only the hops from row p + 5 to
# row p + 10 are measured.
def long_chain_window(case, start, beats, order):
    solved_lead(case, start, LONG_CHAIN_LEAD)
    row = case.next_index
    columns = [start - 5, row - 70, row - 71, row - 72]
    case.add_next([(matrix_value(case.rng, 4), column) for column in columns])
    first = len(case.rows)
    chain_rows(case, beats, order)
    return [first + CHAIN_ROWS - LONG_CHAIN_JUDGED, LONG_CHAIN_JUDGED, order, beats]


# Banded rows behind a held miss, row r reading r - w to r - 1 in
# ascending order, or r - 1 down to r - w. Descending rows store every
# group, so their count stays within the store's 256 entries until the
# miss is answered. In order BAND_DESCENDING_SLOT2 row p has two nonzeros,
# so every banded row starts in slot 2 and a row of 32 spans nine beats.
def held_band_window(case, start, width, order, rows):
    first = held_window(case, start, 2 if order == BAND_DESCENDING_SLOT2 else 4)
    for _ in range(rows):
        row = case.next_index
        columns = [row - width + position for position in range(width)]
        if order in (BAND_DESCENDING, BAND_DESCENDING_SLOT2):
            columns.reverse()
        case.add_next([(matrix_value(case.rng, width), column) for column in columns])
    return [first, rows, order, width]


# Rows p + 1 to p + 16 of one beat, whose slot k reads r - 1 and whose other
# slots hold far columns. Each row stores one group, so the sixteen rows
# put the waiting slot k into every entry of the replay queue twice.
def slot_window(case, start, slot):
    first = held_window(case, start)
    for _ in range(SLOT_ROWS):
        row = case.next_index
        columns = [row - 64 - position for position in range(4)]
        columns[slot] = row - 1
        case.add_next([(matrix_value(case.rng, 4), column) for column in columns])
    return [first, SLOT_ROWS, SLOT, slot]


# Producer rows of G beats whose near column r - 1 sits in slot k of every
# beat, the other slots far. All but the last group of a row wait for the
# producer in the replay queue, so the waiting slot k passes through the
# queue's entries. Listed with order PRODUCER_SLOT + k.
def producer_slot_window(case, start, beats, slot):
    first = held_window(case, start)
    for _ in range(CHAIN_ROWS):
        row = case.next_index
        nonzeros = []
        for beat in range(beats):
            columns = [row - 64 - 4 * beat - position for position in range(4)]
            columns[slot] = row - 1
            nonzeros += [(matrix_value(case.rng, 4 * beats), column) for column in columns]
        case.add_next(nonzeros)
    return [first, CHAIN_ROWS, PRODUCER_SLOT + slot, beats]


def case_chain():
    case = Case("repair_chain", 301)
    groups = []
    start = 4096
    for order in (ASCENDING, DESCENDING, PRODUCER):
        for beats in CHAIN_BEATS:
            groups.append(chain_window(case, start, beats, order))
            start += 1024
    for width in HELD_BAND_WIDTHS:
        groups.append(held_band_window(case, start, width, BAND, HELD_BAND_ROWS))
        start += 1024
    for order in (BAND_DESCENDING, BAND_DESCENDING_SLOT2):
        groups.append(held_band_window(case, start, 32, order, HELD_DESCENDING_ROWS))
        start += 1024
    for slot in range(4):
        groups.append(slot_window(case, start, slot))
        start += 1024
    groups.append(held_band_window(case, start, 48, BAND_DESCENDING, HELD_WIDE_ROWS))
    start += 1024
    for order in (ASCENDING, DESCENDING):
        for beats in LONG_CHAIN_BEATS:
            groups.append(long_chain_window(case, start, beats, order))
            start += 1024
    for slot in PRODUCER_SLOTS:
        groups.append(producer_slot_window(case, start, PRODUCER_SLOT_BEATS, slot))
        start += 1024
    return case, groups


# Banded rows, row r reading r - w to r - 1 in ascending order, and then
# r - 1 down to r - w
def band_window(case, start, width, order):
    solved_lead(case, start, 64)
    first = len(case.rows)
    for _ in range(BAND_ROWS):
        row = case.next_index
        columns = [row - width + position for position in range(width)]
        if order == BAND_DESCENDING:
            columns.reverse()
        case.add_next([(matrix_value(case.rng, width), column) for column in columns])
    return [first, BAND_ROWS, order, width]


def case_band():
    case = Case("repair_band", 302)
    groups = []
    start = 4096
    for width in BAND_WIDTHS:
        groups.append(band_window(case, start, width, BAND))
        start += 1024
    for width in BAND_DESCENDING_WIDTHS:
        groups.append(band_window(case, start, width, BAND_DESCENDING))
        start += 1024
    return case, groups


# =============================================================================
# Reset of the valid outputs
# =============================================================================

# Row s has no nonzeros and row s + 1 misses on column s - 1, so with both
# East and North held the tile offers a solution and a request at once.
def case_reset():
    case = Case("repair_reset", 303)
    case.add_row(1000, [])
    case.add_next([(matrix_value(case.rng, 1), 999)])
    return case, [[0, 2, 0, 1]]


# =============================================================================
# Main
# =============================================================================

def main():
    make_cases.CASE_DIR = sys.argv[1]
    make_cases.BANNER = "// generated by tests/repair/make_repair_cases.py, do not edit\n"
    os.makedirs(make_cases.CASE_DIR, exist_ok=True)
    builders = [
        lambda: case_strides("repair_stride16", 201, [(16, 16), (16, 32)], near=[(16, 30)]),
        lambda: case_strides("repair_strides", 202, [(46, 16), (77, 16), (108, 16), (46, 32)]),
        case_chain,
        case_band,
        case_reset,
    ]
    for builder in builders:
        case, groups = builder()
        result, headers, beats = case.write()
        write_groups(case, groups)
        print("%-16s %6d headers %6d beats %4d misses" % (case.name, headers, beats, len(result.requests)))


if __name__ == "__main__":
    main()
