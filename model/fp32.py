# =============================================================================
# fp32.py : bit-exact FP32 add and multiply
# =============================================================================

import struct

QUIET_NAN = 0x7FC00000
SIGN_BIT = 0x80000000
EXP_MASK = 0x7F800000
FRACTION_MASK = 0x007FFFFF

# Normal operand: value = significand * 2^(exponent - BIAS_SHIFT)
BIAS_SHIFT = 150


# =============================================================================
# Conversion
# =============================================================================

def float_to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


# =============================================================================
# Field access
# =============================================================================

def sign_of(bits):
    return (bits >> 31) & 1


def is_nan(bits):
    return (bits & EXP_MASK) == EXP_MASK and (bits & FRACTION_MASK) != 0


def is_inf(bits):
    return (bits & 0x7FFFFFFF) == EXP_MASK


def is_zero(bits):
    # Subnormals count as zero
    return (bits & EXP_MASK) == 0


def signed_zero(sign):
    return sign << 31


def signed_inf(sign):
    return (sign << 31) | EXP_MASK


def significand(bits):
    return (bits & FRACTION_MASK) | 0x00800000


def exponent(bits):
    return (bits >> 23) & 0xFF


def neg(bits):
    return (bits ^ SIGN_BIT) & 0xFFFFFFFF


# =============================================================================
# Rounding and packing
# =============================================================================

# magnitude * 2^scale, rounded to 24 bits, nearest even
def round_pack(sign, magnitude, scale):
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        scale += shift
    else:
        kept = magnitude << (24 - width)
        scale -= 24 - width

    biased = scale + BIAS_SHIFT
    if biased < 1:
        return signed_zero(sign)
    if biased >= 255:
        return signed_inf(sign)
    return (sign << 31) | (biased << 23) | (kept & FRACTION_MASK)


# =============================================================================
# Add
# =============================================================================

def add(a_bits, b_bits):
    a_sign = sign_of(a_bits)
    b_sign = sign_of(b_bits)

    # Special operands
    if is_nan(a_bits) or is_nan(b_bits):
        return QUIET_NAN
    if is_inf(a_bits) and is_inf(b_bits):
        return signed_inf(a_sign) if a_sign == b_sign else QUIET_NAN
    if is_inf(a_bits):
        return signed_inf(a_sign)
    if is_inf(b_bits):
        return signed_inf(b_sign)

    # Zero operands
    if is_zero(a_bits) and is_zero(b_bits):
        return signed_zero(a_sign & b_sign)
    if is_zero(a_bits):
        return b_bits
    if is_zero(b_bits):
        return a_bits

    # Exact sum on the smaller exponent
    low = min(exponent(a_bits), exponent(b_bits))
    a_value = significand(a_bits) << (exponent(a_bits) - low)
    b_value = significand(b_bits) << (exponent(b_bits) - low)
    total = (-a_value if a_sign else a_value) + (-b_value if b_sign else b_value)
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), low - BIAS_SHIFT)


# =============================================================================
# Multiply
# =============================================================================

def mul(a_bits, b_bits):
    sign = sign_of(a_bits) ^ sign_of(b_bits)

    # Special operands
    if is_nan(a_bits) or is_nan(b_bits):
        return QUIET_NAN
    if is_inf(a_bits) or is_inf(b_bits):
        if is_zero(a_bits) or is_zero(b_bits):
            return QUIET_NAN
        return signed_inf(sign)
    if is_zero(a_bits) or is_zero(b_bits):
        return signed_zero(sign)

    magnitude = significand(a_bits) * significand(b_bits)
    scale = exponent(a_bits) + exponent(b_bits) - 2 * BIAS_SHIFT
    return round_pack(sign, magnitude, scale)
