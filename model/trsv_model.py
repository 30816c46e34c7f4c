#!/usr/bin/env python3
# =============================================================================
# trsv_model.py : bit-exact reference model of trsv_tile
# =============================================================================

import os
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fp32 import add, mul, neg  # noqa: E402

WORD_MASK = 0xFFFFFFFF
POSITIVE_ZERO = 0x00000000
UNSOLVED = 0x7FBADBAD

FAR_LIMIT = 2048
NEAR_LIMIT = 63
# Key of a parked group with no near nonzero, above every near distance
PARKED_KEY_NONE = 64

FAR = "far"
NEAR = "near"
MISS = "miss"
ERROR = "error"

COLUMN_ERROR = 1 << 0
MISS_ECHO = 1 << 1
MISS_STRAY = 1 << 2

Row = namedtuple("Row", "index rhs diagonal window_start new_window nonzeros")
Nonzero = namedtuple("Nonzero", "value column beat slot")
Expectation = namedtuple("Expectation", "solutions requests status counts rows")


# =============================================================================
# Port fields
# =============================================================================

def header_word(index, rhs, diagonal, count):
    return index | (rhs << 32) | (diagonal << 64) | (count << 96)


def header_fields(word):
    return tuple((word >> shift) & WORD_MASK for shift in (0, 32, 64, 96))


def beat_word(slots):
    word = 0
    for slot, (value, column) in enumerate(slots):
        word |= value << (64 * slot)
        word |= column << (64 * slot + 32)
    return word


def slot_fields(word, slot):
    value = (word >> (64 * slot)) & WORD_MASK
    column = (word >> (64 * slot + 32)) & WORD_MASK
    return value, column


def solution_word(index, value):
    return index | (value << 32)


# =============================================================================
# Half-beat unpacking
# =============================================================================

# The decoder walks half beats. A new window moves to slot 0 of a new beat,
# even when the new-window row itself has no nonzeros.
def unpack(headers, beats):
    rows = []
    next_half = 0
    previous = None
    window_start = None

    for word in headers:
        index, rhs, diagonal, count = header_fields(word)
        new_window = previous is None or index != previous + 1
        if new_window:
            window_start = index
            next_half += next_half % 2

        nonzeros = []
        for position in range(count):
            half = next_half + position // 2
            beat = half // 2
            slot = 2 * (half % 2) + position % 2
            if beat >= len(beats):
                raise ValueError("row %d needs beat %d, stream has %d"
                                 % (index, beat, len(beats)))
            value, column = slot_fields(beats[beat], slot)
            nonzeros.append(Nonzero(value, column, beat, slot))

        next_half += (count + 1) // 2
        previous = index
        rows.append(Row(index, rhs, diagonal, window_start, new_window,
                        nonzeros))

    used_beats = (next_half + 1) // 2
    if used_beats != len(beats):
        raise ValueError("headers use %d beats, stream has %d"
                         % (used_beats, len(beats)))
    return rows


def check_round_trip(rows, headers, beats):
    decoded = unpack(headers, beats)
    assert len(decoded) == len(rows), "row count differs after unpacking"
    for row, (index, rhs, diagonal, nonzeros) in zip(decoded, rows):
        sent = [(nonzero.value, nonzero.column) for nonzero in row.nonzeros]
        assert (row.index, row.rhs, row.diagonal) == (index, rhs, diagonal), \
            "header of row %d differs after unpacking" % index
        assert sent == list(nonzeros), \
            "nonzeros of row %d differ after unpacking" % index


# =============================================================================
# Classes
# =============================================================================

def classify(row, column, window_start):
    distance = row - column
    if distance <= 0:
        return ERROR
    if column < window_start or distance > FAR_LIMIT:
        return MISS
    if distance <= NEAR_LIMIT:
        return NEAR
    return FAR


# =============================================================================
# Sums
# =============================================================================

def present_sum(left, right):
    if left is None:
        return right
    if right is None:
        return left
    return add(left, right)


def group_sum(products):
    low = present_sum(products[0], products[1])
    high = present_sum(products[2], products[3])
    return present_sum(low, high)


# Parked groups in their order of adds: the group with the nearest
# producer is held and added last. A later group whose key is at most the
# held group's key takes its place, and the group it replaces is added
# there.
def parked_order(sums, keys):
    order = []
    held = None
    for value, key in zip(sums, keys):
        if held is None:
            held = (value, key)
        elif key <= held[1]:
            order.append(held[0])
            held = (value, key)
        else:
            order.append(value)
    if held is not None:
        order.append(held[0])
    return order


# Even-numbered groups go to A0, odd-numbered to A1, each accumulator
# starting from its first group rather than from +0.
def pass_sum(sums):
    accumulators = [None, None]
    for number, value in enumerate(sums):
        accumulators[number % 2] = present_sum(accumulators[number % 2], value)
    return present_sum(accumulators[0], accumulators[1])


# =============================================================================
# Tile
# =============================================================================

def solve(headers, beats, memory, available):
    rows = unpack(headers, beats)
    fabric = {column: memory[column]
              for column in range(len(memory)) if available[column]}
    window = {}
    solutions = []
    requests = []
    status = 0
    counts = {FAR: 0, NEAR: 0, MISS: 0, ERROR: 0, "streamed": 0, "parked": 0}

    for row in rows:
        if row.new_window:
            window = {}

        # Products per beat
        groups = {}
        parked_beats = set()
        keys = {}
        for nonzero in row.nonzeros:
            kind = classify(row.index, nonzero.column, row.window_start)
            counts[kind] += 1
            if kind == ERROR:
                product = POSITIVE_ZERO
                status |= COLUMN_ERROR
            elif kind == MISS:
                if nonzero.column not in fabric:
                    raise ValueError("row %d misses on column %d, which the "
                                     "fabric never holds" % (row.index, nonzero.column))
                requests.append(nonzero.column)
                product = mul(nonzero.value, fabric[nonzero.column])
            else:
                product = mul(nonzero.value, window[nonzero.column])
            groups.setdefault(nonzero.beat, [None] * 4)[nonzero.slot] = product
            if kind in (NEAR, MISS):
                parked_beats.add(nonzero.beat)
                keys.setdefault(nonzero.beat, PARKED_KEY_NONE)
            if kind == NEAR:
                keys[nonzero.beat] = min(keys[nonzero.beat], row.index - nonzero.column)

        # Stream and parked passes
        streamed_sums = []
        parked_sums = []
        parked_keys = []
        for beat in sorted(groups):
            if beat in parked_beats:
                parked_sums.append(group_sum(groups[beat]))
                parked_keys.append(keys[beat])
            else:
                streamed_sums.append(group_sum(groups[beat]))
        counts["streamed"] += len(streamed_sums)
        counts["parked"] += len(parked_sums)

        row_sum = present_sum(pass_sum(streamed_sums),
                              pass_sum(parked_order(parked_sums, parked_keys)))
        if row_sum is None:
            row_sum = POSITIVE_ZERO

        # Finish
        value = mul(add(row.rhs, neg(row_sum)), row.diagonal)
        window[row.index] = value
        fabric[row.index] = value
        solutions.append((row.index, value))

    return Expectation(solutions, requests, status, counts, rows)


# =============================================================================
# Case files
# =============================================================================

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def check_case(prefix):
    headers = read_hex(prefix + ".hdr.hex")
    beats = read_hex(prefix + ".nz.hex")
    memory = read_hex(prefix + ".mem.hex")
    available = read_hex(prefix + ".avail.hex")
    expected = read_hex(prefix + ".exp.hex")
    requests = read_hex(prefix + ".req.hex")
    config = read_hex(prefix + ".cfg.hex")

    result = solve(headers, beats, memory, available)
    errors = []
    sizes = (len(headers), len(beats), len(memory), len(requests))
    if tuple(config[0:4]) != sizes:
        errors.append("cfg sizes %s, files hold %s" % (config[0:4], list(sizes)))
    if config[4] != result.status:
        errors.append("cfg STATUS %x, model gives %x" % (config[4], result.status))
    model_solutions = [solution_word(index, value) for index, value in result.solutions]
    for ordinal, (file_word, model_word) in enumerate(zip(expected, model_solutions)):
        if file_word != model_word:
            errors.append("header %d: file %016x, model %016x"
                          % (ordinal, file_word, model_word))
    if len(expected) != len(model_solutions):
        errors.append("%d solutions in file, %d from model"
                      % (len(expected), len(model_solutions)))
    if requests != result.requests:
        errors.append("miss requests differ from the model's")
    return errors


def main(prefixes):
    failed = 0
    for prefix in prefixes:
        errors = check_case(prefix)
        name = os.path.basename(prefix)
        for error in errors[:10]:
            print("%s: %s" % (name, error))
        print("%s: %s" % (name, "FAIL" if errors else "pass"))
        failed += bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: trsv_model.py tests/cases/NAME ...")
    sys.exit(main(sys.argv[1:]))
