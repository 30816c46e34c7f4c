#!/usr/bin/env python3
# =============================================================================
# make_fp32_cases.py : FP32 add, multiply and group-tree vectors
# =============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fp32 import add, mul, neg  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                        "..", "tests", "cases")
if len(sys.argv) > 1:
    CASE_DIR = sys.argv[1]
RANDOM_PAIRS = 3000
TREE_BEATS = 2000
SEED = 20240611


# =============================================================================
# Operand builders
# =============================================================================

def pack(sign, biased, fraction):
    return (sign << 31) | ((biased & 0xFF) << 23) | (fraction & 0x7FFFFF)


def from_significand(sign, biased, significand):
    return pack(sign, biased, significand - (1 << 23))


def special_values():
    return [
        0x00000000, 0x80000000,              # zeros
        0x00000001, 0x80000001,              # smallest subnormals
        0x007FFFFF, 0x807FFFFF,              # largest subnormals
        0x00400000, 0x80400000,
        0x00800000, 0x80800000,              # 2^-126
        0x00800001, 0x80800001,
        0x00FFFFFF, 0x80FFFFFF,
        0x3F800000, 0xBF800000,              # 1.0
        0x3F800001, 0xBF7FFFFF,
        0x40000000, 0xC0400000,
        0x7F7FFFFF, 0xFF7FFFFF,              # largest normal
        0x7F000000, 0xFF000000,
        0x7F800000, 0xFF800000,              # infinities
        0x7FC00000, 0xFFC00000,              # quiet NaNs
        0x7F800001, 0xFFBFFFFF,              # signaling NaNs
        0x7FFFFFFF, 0x7FC00001,
    ]


def random_operand(rng):
    pick = rng.random()
    if pick < 0.45:
        return rng.getrandbits(32)
    if pick < 0.90:
        return pack(rng.getrandbits(1), rng.randint(100, 154),
                    rng.getrandbits(23))
    if pick < 0.95:
        return pack(rng.getrandbits(1), 0, rng.getrandbits(23))
    return rng.choice(special_values())


# =============================================================================
# Directed add pairs
# =============================================================================

def add_corner_pairs(rng):
    pairs = []

    # Every special against every special
    for a in special_values():
        for b in special_values():
            pairs.append((a, b))

    # Ties to even, both parities, both signs, across exponent gaps
    for _ in range(150):
        biased = rng.randint(30, 220)
        fraction = rng.getrandbits(23)
        sign = rng.getrandbits(1)
        gap = rng.choice([24, 25, 23, 26])
        small = pack(rng.getrandbits(1), biased - gap, rng.choice([0, 1, 0x400000, rng.getrandbits(23)]))
        pairs.append((pack(sign, biased, fraction), small))

    # Carry out of the significand, with and without rounding
    for _ in range(150):
        biased = rng.randint(2, 250)
        sign = rng.getrandbits(1)
        big = pack(sign, biased, 0x7FFFFF - rng.randint(0, 3))
        gap = rng.randint(0, 26)
        small = pack(sign, max(biased - gap, 1), rng.getrandbits(23))
        pairs.append((big, small))
        pairs.append((small, big))

    # Cancellation, near and total
    for _ in range(250):
        biased = rng.randint(1, 254)
        fraction = rng.getrandbits(23)
        sign = rng.getrandbits(1)
        a = pack(sign, biased, fraction)
        delta = rng.choice([0, 0, 1, 2, rng.getrandbits(4), rng.getrandbits(12)])
        gap = rng.choice([0, 0, 1])
        b = pack(1 - sign, max(biased - gap, 1), fraction ^ delta)
        pairs.append((a, b))
    for biased in (1, 2, 127, 254):
        for sign in (0, 1):
            value = pack(sign, biased, rng.getrandbits(23))
            pairs.append((value, neg(value)))

    # Overflow and the largest finite sum
    for _ in range(60):
        sign = rng.getrandbits(1)
        big = pack(sign, 254, 0x7FFFFF - rng.randint(0, 8))
        small = pack(sign, rng.randint(226, 254), rng.getrandbits(23))
        pairs.append((big, small))
    pairs.append((0x7F7FFFFF, pack(0, 254 - 24, 0)))
    pairs.append((0x7F7FFFFF, pack(0, 254 - 24, 1)))
    pairs.append((0x7F7FFFFE, pack(0, 254 - 24, 0)))

    # Results near 2^-126, on both sides
    for _ in range(200):
        sign = rng.getrandbits(1)
        a = pack(sign, rng.randint(1, 3), rng.getrandbits(23))
        b = pack(1 - sign, rng.randint(1, 3), rng.getrandbits(23))
        pairs.append((a, b))

    # Subnormal against normal, and subnormal pairs
    for _ in range(100):
        sub = pack(rng.getrandbits(1), 0, rng.getrandbits(23) | 1)
        other = rng.choice([random_operand(rng), pack(rng.getrandbits(1), 1, rng.getrandbits(23)),
                            pack(rng.getrandbits(1), 0, rng.getrandbits(23))])
        pairs.append((sub, other))
        pairs.append((other, sub))

    return pairs


# =============================================================================
# Directed multiply pairs
# =============================================================================

# Significand pairs whose product lies just around 2^47 or 2^48 (times 2^-46)
def boundary_significands(rng, top):
    a_significand = rng.randint(1 << 23, (1 << 24) - 1)
    nearest = ((1 << top) + a_significand // 2) // a_significand
    target = nearest + rng.choice([0, 0, 0, 1, -1])
    b_significand = min(max(target, 1 << 23), (1 << 24) - 1)
    return a_significand, b_significand


def mul_corner_pairs(rng):
    pairs = []

    # Every special against every special
    for a in special_values():
        for b in special_values():
            pairs.append((a, b))

    # Ties to even: a short significand times a random one, kept when the
    # dropped bits are exactly one half
    ties = 0
    while ties < 200:
        short = rng.choice([0x400000, 0x200000, 0x600000, 0x100000, 0x500000, 0x700000])
        fraction = rng.getrandbits(23)
        product = (short | 0x800000) * (fraction | 0x800000)
        dropped = product.bit_length() - 24
        if product & ((1 << dropped) - 1) != 1 << (dropped - 1):
            continue
        ties += 1
        a = pack(rng.getrandbits(1), rng.randint(64, 190), short)
        b = pack(rng.getrandbits(1), rng.randint(64, 190), fraction)
        pairs.append((a, b))

    # Product of near-maximal significands, rounding carry out
    for _ in range(150):
        a = pack(rng.getrandbits(1), rng.randint(64, 190), 0x7FFFFF - rng.randint(0, 64))
        b = pack(rng.getrandbits(1), rng.randint(64, 190), 0x7FFFFF - rng.randint(0, 64))
        pairs.append((a, b))
    for _ in range(150):
        a_significand, b_significand = boundary_significands(rng, 48)
        a_biased = rng.randint(64, 190)
        pairs.append((from_significand(rng.getrandbits(1), a_biased, a_significand),
                      from_significand(rng.getrandbits(1), 254 - a_biased, b_significand)))

    # Results just below and above 2^-126, before and after rounding
    for _ in range(400):
        top = rng.choice([47, 48])
        a_significand, b_significand = boundary_significands(rng, top)
        exponent_sum = 127 if top == 47 else 126
        exponent_sum += rng.choice([0, 0, 0, 1, -1])
        a_biased = rng.randint(1, exponent_sum - 1)
        pairs.append((from_significand(rng.getrandbits(1), a_biased, a_significand),
                      from_significand(rng.getrandbits(1), exponent_sum - a_biased, b_significand)))

    # Results just below and above 2^128
    for _ in range(200):
        top = rng.choice([47, 48])
        a_significand, b_significand = boundary_significands(rng, top)
        exponent_sum = 254 + (127 if top == 47 else 126)
        exponent_sum += rng.choice([0, 0, 0, 1, -1])
        a_biased = rng.randint(exponent_sum - 254, 254)
        pairs.append((from_significand(rng.getrandbits(1), a_biased, a_significand),
                      from_significand(rng.getrandbits(1), exponent_sum - a_biased, b_significand)))

    # Deep underflow and overflow
    for _ in range(60):
        pairs.append((pack(rng.getrandbits(1), rng.randint(1, 60), rng.getrandbits(23)),
                      pack(rng.getrandbits(1), rng.randint(1, 60), rng.getrandbits(23))))
        pairs.append((pack(rng.getrandbits(1), rng.randint(200, 254), rng.getrandbits(23)),
                      pack(rng.getrandbits(1), rng.randint(200, 254), rng.getrandbits(23))))

    # Subnormal and zero operands of both signs
    for _ in range(100):
        sub = pack(rng.getrandbits(1), 0, rng.getrandbits(23))
        other = random_operand(rng)
        pairs.append((sub, other))
        pairs.append((other, sub))

    return pairs


# =============================================================================
# Group-tree beats
# =============================================================================

def product_operand(rng):
    pick = rng.random()
    if pick < 0.6:
        return pack(rng.getrandbits(1), rng.randint(110, 144), rng.getrandbits(23))
    if pick < 0.8:
        return rng.choice(special_values())
    return random_operand(rng)


def tree_beat(rng):
    values = [product_operand(rng) for _ in range(4)]
    operands = [product_operand(rng) for _ in range(4)]

    # Unit operands make a product equal to its value, to steer the adders
    for slot in range(4):
        if rng.random() < 0.4:
            operands[slot] = rng.choice([0x3F800000, 0xBF800000])
    if rng.random() < 0.25:
        operands[1] = operands[0]
        values[1] = neg(values[0])

    present = rng.choice([0xF, 0xF, 0xF, rng.getrandbits(4)])
    split = rng.getrandbits(1)
    products = [mul(values[slot], operands[slot]) for slot in range(4)]

    def pair(low, high):
        low_present = (present >> low) & 1
        high_present = (present >> high) & 1
        if low_present and high_present:
            return add(products[low], products[high]), 1
        if low_present:
            return products[low], 1
        if high_present:
            return products[high], 1
        return 0, 0

    low_sum, low_present = pair(0, 1)
    high_sum, high_present = pair(2, 3)
    if split:
        group0 = (low_sum, low_present)
        group1 = (high_sum, high_present)
    elif low_present and high_present:
        group0 = (add(low_sum, high_sum), 1)
        group1 = (0, 0)
    elif low_present:
        group0 = (low_sum, 1)
        group1 = (0, 0)
    else:
        group0 = (high_sum, high_present)
        group1 = (0, 0)

    control = (split << 4) | present
    flags = (group1[1] << 1) | group0[1]
    return values + operands + [control, group0[0], group1[0], flags]


# =============================================================================
# Output
# =============================================================================

def write_cases(name, heading, rows):
    path = os.path.join(CASE_DIR, name)
    with open(path, "w") as handle:
        handle.write("// Generated by model/make_fp32_cases.py, do not edit\n")
        handle.write("// vector count\n")
        handle.write("%08x\n" % len(rows))
        handle.write("// %s\n" % heading)
        for row in rows:
            handle.write(" ".join("%08x" % word for word in row) + "\n")


def main():
    rng = random.Random(SEED)
    os.makedirs(CASE_DIR, exist_ok=True)

    add_pairs = add_corner_pairs(rng)
    add_pairs += [(random_operand(rng), random_operand(rng)) for _ in range(RANDOM_PAIRS)]
    write_cases("fp32_add.hex", "a b sum",
                [(a, b, add(a, b)) for a, b in add_pairs])

    mul_pairs = mul_corner_pairs(rng)
    mul_pairs += [(random_operand(rng), random_operand(rng)) for _ in range(RANDOM_PAIRS)]
    write_cases("fp32_mul.hex", "a b product",
                [(a, b, mul(a, b)) for a, b in mul_pairs])

    write_cases("trsv_tree.hex",
                "value[0:3] operand[0:3] {split, present[3:0]} group0_sum group1_sum {group1_present, group0_present}",
                [tree_beat(rng) for _ in range(TREE_BEATS)])


if __name__ == "__main__":
    main()
