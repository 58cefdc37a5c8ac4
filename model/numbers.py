"""Fixed-point arithmetic of the tile datapath."""

STATE_BITS = 28
STATE_FRAC = 22
COEF_BITS = 18
COEF_FRAC = 16
OFFSET_SHIFT = 10

STATE_MIN = -(1 << (STATE_BITS - 1))
STATE_MAX = (1 << (STATE_BITS - 1)) - 1
STATE_MASK = (1 << STATE_BITS) - 1

ONE_STATE = 1 << STATE_FRAC
ONE_COEF = 1 << COEF_FRAC


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value):
    if value > STATE_MAX:
        return STATE_MAX
    if value < STATE_MIN:
        return STATE_MIN
    return value


def coef(entry):
    return signed(entry, COEF_BITS)


def rnd(state, coefficient):
    product = state * coefficient
    quotient, remainder = divmod(product, 1 << COEF_FRAC)
    half = 1 << (COEF_FRAC - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return sat(quotient)


def to_state(value):
    return sat(round(value * ONE_STATE))


def to_coef(value):
    scaled = round(value * ONE_COEF)
    return max(-(1 << (COEF_BITS - 1)), min((1 << (COEF_BITS - 1)) - 1, scaled))


def from_state(value):
    return value / ONE_STATE


def pwl(x, table):
    segment = 0
    for index, row in enumerate(table):
        if x >= row[0]:
            segment = index
    breakpoint, slope, offset = table[segment]
    return sat((offset << OFFSET_SHIFT) + rnd(sat(x - breakpoint), slope)), segment


def pack_row(breakpoint, slope, offset):
    return ((breakpoint & STATE_MASK) << 36) | ((slope & 0x3FFFF) << 18) | (offset & 0x3FFFF)


def unpack_row(row):
    return signed(row >> 36, STATE_BITS), signed(row >> 18, COEF_BITS), signed(row, COEF_BITS)


def divide_fraction(numerator, denominator):
    if denominator == 0:
        return 0
    remainder = numerator
    quotient = 0
    for _ in range(6):
        remainder <<= 1
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
    return quotient
