#!/usr/bin/env python3
# =============================================================================
# bank_map.py : worst bank load of strided rows per bank map
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

CACHE_ROWS = 2048
BANKS = 8
LANES = 4
NEAR_LIMIT = 63
FAR_LIMIT = 2048
FAR_SPAN = FAR_LIMIT - NEAR_LIMIT - 1
TARGET = 0.85
WORKLOAD_STRIDES = (14, 16, 18, 32, 64, 128)
STRIDES = range(1, 129)
COUNTS = (16, 32, 64)


# =============================================================================
# Field arithmetic
# =============================================================================

# Product in GF(8) with a^3 = a + 1; the multiplier 2 stands for a
def gf8_times(multiplier, value):
    product = 0
    for bit in range(3):
        if (multiplier >> bit) & 1:
            product ^= value << bit
    for bit in (4, 3):
        if (product >> bit) & 1:
            product ^= 0b1011 << (bit - 3)
    return product


def fields(column):
    return (column >> 1) & 7, (column >> 4) & 7, (column >> 7) & 7


# =============================================================================
# Candidate maps
# =============================================================================

# Every candidate keeps word c[10:4] and half c[0] and offsets c[3:1] by a
# value of c[10:4] alone, either by exclusive OR or by addition mod 8, so it
# is a bijection of c[3:1] within each word index.
class BankMap:
    def __init__(self, name, rule, levels, function):
        self.name = name
        self.rule = rule
        self.levels = levels
        self.table = [function(column) for column in range(CACHE_ROWS)]

    def bank(self, column):
        return self.table[column % CACHE_ROWS]

    def is_bijection(self):
        for word in range(CACHE_ROWS // 16):
            banks = {self.table[16 * word + 2 * pair] for pair in range(8)}
            if banks != set(range(BANKS)):
                return False
        return all(self.table[column] == self.table[column ^ 1]
                   for column in range(CACHE_ROWS))


GF8_NAMES = {1: "1", 2: "a", 3: "a+1", 4: "a2", 5: "a2+1", 6: "a2+a", 7: "a2+a+1"}


# Gate levels of the select from c, counted in two-input XOR or adder
# stages: a GF(8) product by a or a2 costs up to one XOR level, any other
# multiplier up to two; a 3-bit add mod 8 of three terms is a carry-save
# stage and a 3-bit carry chain, about four levels.
def xor_levels(*multipliers):
    product = max(0 if m == 1 else 1 if m in (2, 4) else 2 for m in multipliers)
    return product + 2


def xor_map(first, second, top=0):
    def function(column):
        low, middle, high = fields(column)
        return low ^ gf8_times(first, middle) ^ gf8_times(second, high) ^ (top * (column >> 10 & 1))
    name = "xor %s,%s" % (GF8_NAMES[first], GF8_NAMES[second])
    rule = "c[3:1] ^ %s*c[6:4] ^ %s*c[9:7]" % (GF8_NAMES[first], GF8_NAMES[second])
    if top:
        name += ",%d" % top
        rule += " ^ %d*c[10]" % top
    return BankMap(name, rule, xor_levels(first, second), function)


def add_map(first, second, top=0):
    def function(column):
        low, middle, high = fields(column)
        return (low + first * middle + second * high + top * (column >> 10 & 1)) % 8
    name = "add %d,%d" % (first, second)
    rule = "(c[3:1] + %d*c[6:4] + %d*c[9:7]) mod 8" % (first, second)
    if top:
        name += ",%d" % top
        rule = "(c[3:1] + %d*c[6:4] + %d*c[9:7] + %d*c[10]) mod 8" % (first, second, top)
    levels = 4 + (first != 1 or second != 1)
    return BankMap(name, rule, levels, function)


def add_of_xor_map(first, second):
    def function(column):
        low, middle, high = fields(column)
        return (low + (gf8_times(first, middle) ^ gf8_times(second, high))) % 8
    name = "add-xor %s,%s" % (GF8_NAMES[first], GF8_NAMES[second])
    rule = "(c[3:1] + (%s*c[6:4] ^ %s*c[9:7])) mod 8" % (GF8_NAMES[first], GF8_NAMES[second])
    return BankMap(name, rule, xor_levels(first, second) + 2, function)


def xor_of_add_map(first, second):
    def function(column):
        low, middle, high = fields(column)
        return low ^ ((first * middle + second * high) % 8)
    name = "xor-add %d,%d" % (first, second)
    rule = "c[3:1] ^ ((%d*c[6:4] + %d*c[9:7]) mod 8)" % (first, second)
    return BankMap(name, rule, 4 + (first != 1 or second != 1), function)


# Offsets that add a multiple of each bit of c[10:4] to c[3:1] mod 8. The
# weights are those of the best maps that a hill climb over all 8^7 weight
# sets found (--search), listed so that the ranking repeats without it.
class WeightMap(BankMap):
    def __init__(self, weights):
        def function(column):
            offset = sum(weight for bit, weight in enumerate(weights) if (column >> (4 + bit)) & 1)
            return ((column >> 1) + offset) % 8
        terms = ["%d*c[%d]" % (weight, 4 + bit) for bit, weight in enumerate(weights) if weight]
        name = "add-bits %s" % ",".join(str(weight) for weight in weights)
        rule = "(c[3:1] + %s) mod 8" % " + ".join(terms)
        BankMap.__init__(self, name, rule, 3 + max(0, len(terms) - 3), function)
        self.weights = list(weights)


SEARCHED = [(0, 0, 1, 2, 4, 0, 0), (0, 1, 1, 2, 4, 0, 0), (0, 5, 5, 7, 6, 4, 0),
            (0, 0, 1, 6, 4, 0, 0), (5, 2, 4, 7, 6, 4, 0)]


def released_map():
    return xor_map(2, 4)


# h(c) = (c[3:1] + c[8:6]) mod 8, a 3-bit add
def current_map():
    return WeightMap((0, 0, 1, 2, 4, 0, 0))


# The families, each with c[10] as a further term where it has one: GF(8)
# multipliers for exclusive OR, all residues mod 8 for addition, and the
# searched weight sets of single bits.
def candidates():
    units_gf8 = range(1, 8)
    units_mod8 = (1, 3, 5, 7)
    maps = [xor_map(first, second, top) for first in units_gf8 for second in units_gf8
            for top in range(8)]
    maps += [add_map(first, second, top) for first in range(8) for second in range(8)
             for top in range(8)]
    maps += [add_of_xor_map(first, second) for first in units_gf8 for second in units_gf8]
    maps += [xor_of_add_map(first, second) for first in units_mod8 for second in units_mod8]
    maps += [WeightMap(weights) for weights in SEARCHED]
    return maps


# =============================================================================
# Worst load
# =============================================================================

def fits_window(stride, count):
    return (count - 1) * stride <= FAR_SPAN


# Words of one row in its busiest bank. Two columns of one word are one read.
def row_load(bank_map, base, stride, count):
    words = [set() for _ in range(BANKS)]
    for position in range(count):
        column = (base + position * stride) % CACHE_ROWS
        words[bank_map.table[column]].add(column >> 1)
    return max(len(bank) for bank in words)


def worst_load(bank_map, stride, count):
    worst = 0
    bases = []
    for base in range(CACHE_ROWS):
        load = row_load(bank_map, base, stride, count)
        if load > worst:
            worst = load
            bases = [base]
        elif load == worst:
            bases.append(base)
    return worst, bases


def hot_bank(bank_map, base, stride, count):
    words = [set() for _ in range(BANKS)]
    for position in range(count):
        column = (base + position * stride) % CACHE_ROWS
        words[bank_map.table[column]].add(column >> 1)
    return max(range(BANKS), key=lambda bank: len(words[bank]))


# A bank reads one word a cycle and the issue stage takes one beat a cycle,
# so a run of rows with the same busiest bank needs at least max(count / 4,
# load) cycles a row.
def bound(count, load):
    return min(1.0, count / (LANES * load))


# Busiest bank of every base at once. Columns of one row share a word only
# at stride 1, where the words are counted instead.
def base_loads(bank_map, stride, count):
    import numpy
    table = numpy.array(bank_map.table)
    bases = numpy.arange(CACHE_ROWS)[:, None]
    offsets = numpy.arange(CACHE_ROWS)[:, None] * BANKS
    columns = (bases + numpy.arange(count)[None, :] * stride) % CACHE_ROWS
    if stride == 1:
        words = table * (CACHE_ROWS // 2) + numpy.arange(CACHE_ROWS) // 2
        keys = numpy.sort(words[columns], axis=1)
        first = numpy.ones(keys.shape, dtype=bool)
        first[:, 1:] = keys[:, 1:] != keys[:, :-1]
        banks = (offsets + keys // (CACHE_ROWS // 2))[first]
    else:
        banks = (offsets + table[columns]).ravel()
    counts = numpy.bincount(banks, minlength=CACHE_ROWS * BANKS)
    return counts.reshape(CACHE_ROWS, BANKS).max(axis=1)


def profile(bank_map):
    result = {}
    for count in COUNTS:
        for stride in STRIDES:
            if fits_window(stride, count):
                result[(count, stride)] = int(base_loads(bank_map, stride, count).max())
    return result


# Rows of a workload phase take random bases, so a phase needs on average
# max(count / 4, load) cycles a row over the bases.
def random_base_bound(bank_map, stride, count):
    loads = base_loads(bank_map, stride, count)
    return count / (LANES * float((loads.clip(min=count / LANES)).mean()))


def barred(bank_map):
    return any(random_base_bound(bank_map, stride, 16) < TARGET for stride in WORKLOAD_STRIDES)


def summary(loads):
    bounds = {point: bound(point[0], load) for point, load in loads.items()}
    below = sorted(point for point, value in bounds.items() if value < TARGET)
    return below, min(bounds.values())


# =============================================================================
# Aggregate bound of a case's phases
# =============================================================================

# Cycles of a phase are at least its beats and at least the reads of its
# busiest bank, with the words of each row counted once.
def case_bounds(bank_map, prefix):
    import trsv_model
    headers = trsv_model.read_hex(prefix + ".hdr.hex")
    beats = trsv_model.read_hex(prefix + ".nz.hex")
    config = trsv_model.read_hex(prefix + ".cfg.hex")
    rows = trsv_model.unpack(headers, beats)
    phase_total = config[5]
    lines = []
    for phase in range(phase_total):
        first, last = config[7 + 2 * phase], config[8 + 2 * phase]
        stride = config[7 + 2 * phase_total + phase]
        reads = [0] * BANKS
        nonzeros = 0
        for row in rows:
            words = set()
            for nonzero in row.nonzeros:
                if first <= nonzero.beat <= last:
                    nonzeros += 1
                    words.add(nonzero.column % CACHE_ROWS >> 1)
            for word in words:
                reads[bank_map.bank(word << 1)] += 1
        cycles = max(last - first + 1, max(reads))
        lines.append((phase, stride, nonzeros, last - first + 1, max(reads),
                      100.0 * nonzeros / (LANES * cycles)))
    return lines


# =============================================================================
# Reports
# =============================================================================

def print_profile(bank_map):
    print("map %s: %s, %d levels, bijection %s"
          % (bank_map.name, bank_map.rule, bank_map.levels,
             "yes" if bank_map.is_bijection() else "NO"))
    print(("%6s" + " %8s" * (2 * len(COUNTS))) % (("stride",) + sum((("load%d" % count, "bound%d" % count)
                                                                   for count in COUNTS), ())))
    loads = profile(bank_map)
    for stride in STRIDES:
        cells = []
        for count in COUNTS:
            if (count, stride) in loads:
                load = loads[(count, stride)]
                cells += ["%d" % load, "%.1f%%" % (100 * bound(count, load))]
            else:
                cells += ["-", "-"]
        print(("%6d" + " %8s" * (2 * len(COUNTS))) % tuple([stride] + cells))
    below, lowest = summary(loads)
    print("below %d%%: %s" % (100 * TARGET, format_points(below)))
    print("lowest bound %.1f%%" % (100 * lowest))


def format_points(points):
    if not points:
        return "none"
    return " ".join("%d@%d" % (stride, count) for count, stride in points)


# Rank by the points under the target, then the lowest bound, then the
# gate levels of the select. Every stride and row length weighs the same. A
# map that puts a stride of the workload run below the target at random
# bases is barred, because that run's lowest phase must stay at 85% or more.
def compare(top):
    current = current_map()
    released = released_map()
    ranked = []
    barred_maps = []
    for bank_map in candidates():
        assert bank_map.is_bijection(), bank_map.name
        below, lowest = summary(profile(bank_map))
        if barred(bank_map):
            barred_maps.append(bank_map.name)
            continue
        ranked.append((len(below), -lowest, bank_map.levels, bank_map.name, bank_map, below, lowest))
    ranked.sort(key=lambda entry: entry[:4])

    print("%d maps, %d points, %d maps barred by a workload stride below %d%%"
          % (len(ranked) + len(barred_maps), len(profile(current)), len(barred_maps), 100 * TARGET))
    print("%-22s %6s %7s %6s  %s" % ("map", "below", "lowest", "levels", "rule"))
    shown = ranked[:top]
    for reference in (current, released):
        if all(entry[4].name != reference.name for entry in shown):
            shown += [entry for entry in ranked if entry[4].name == reference.name]
    for _, _, levels, name, bank_map, below, lowest in shown:
        print("%-22s %6d %6.1f%% %6d  %s" % (name, len(below), 100 * lowest, levels, bank_map.rule))

    released_below = summary(profile(released))[0]
    current_below = summary(profile(current))[0]
    print()
    print("released %s: %d points below %d%%" % (released.name, len(released_below), 100 * TARGET))
    print("current %s: %d points below %d%%: %s" % (current.name, len(current_below), 100 * TARGET,
                                                   format_points(current_below)))
    print("lost against released: %s" % format_points(sorted(set(current_below) - set(released_below))))
    print("best ranked: %s" % ranked[0][3])
    return 0


def ranking_key(bank_map):
    if barred(bank_map):
        return (len(STRIDES) * len(COUNTS), 0.0)
    below, lowest = summary(profile(bank_map))
    return (len(below), -lowest)


# Hill climb over the weights of c[10:4], from random starts of a fixed seed
def search(seed, starts):
    import random
    generator = random.Random(seed)
    best = None
    for _ in range(starts):
        weights = [generator.randrange(8) for _ in range(7)]
        score = ranking_key(WeightMap(weights))
        for _ in range(200):
            trial = list(weights)
            trial[generator.randrange(7)] = generator.randrange(8)
            trial_score = ranking_key(WeightMap(trial))
            if trial_score <= score:
                weights, score = trial, trial_score
        if best is None or score < best[0]:
            best = (score, weights)
            print("weights %s: %d points below, lowest %.1f%%"
                  % (",".join(map(str, weights)), score[0], -100 * score[1]), flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="worst bank load of strided rows")
    parser.add_argument("--map", help="name of one map to profile, e.g. 'xor a,a2'")
    parser.add_argument("--top", type=int, default=12, help="maps listed in the ranking")
    parser.add_argument("--case", help="case prefix whose phases are bounded, e.g. tests/cases/workload")
    parser.add_argument("--bases", type=int, nargs="*", help="strides whose worst bases are listed")
    parser.add_argument("--search", type=int, metavar="SEED", help="hill climb over bit weights")
    arguments = parser.parse_args()

    if arguments.search is not None:
        return search(arguments.search, 20)
    if arguments.map or arguments.case or arguments.bases is not None:
        by_name = {bank_map.name: bank_map for bank_map in candidates() + [released_map()]}
        bank_map = by_name[arguments.map] if arguments.map else current_map()
        if arguments.case:
            print("%5s %6s %9s %6s %10s %8s" % ("phase", "stride", "nonzeros", "beats",
                                                "bank reads", "bound"))
            for line in case_bounds(bank_map, arguments.case):
                print("%5d %6d %9d %6d %10d %7.2f%%" % line)
        elif arguments.bases is not None:
            for stride in arguments.bases:
                load, bases = worst_load(bank_map, stride, 16)
                print("stride %d: %d words, %d bases, hot banks %s, first %s"
                      % (stride, load, len(bases),
                         sorted({hot_bank(bank_map, base, stride, 16) for base in bases}),
                         bases[:8]))
        else:
            print_profile(bank_map)
        return 0
    return compare(arguments.top)


if __name__ == "__main__":
    sys.exit(main())
