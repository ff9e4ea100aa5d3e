#!/usr/bin/env python3
import argparse
import sys
from typing import NamedTuple

# FIELD AND GROUP
P = 0x30644E72E131A029B85045B68181585D97816A916871CA8D3C208C16D87CFD47
R = 0x30644E72E131A029B85045B68181585D2833E84879B9709143E1F593F0000001
LAMBDA = 0xB3C4D79D41A917585BFC41088D8DAAA78B17EA66B99C90DD
BETA = 0x59E26BCEA0D48BACD4F263F1ACDB5C4F5763473177FFFFFE
CURVE_B = 3
GENERATOR = (1, 2)

# REDUCED BASIS
A1 = 0x89D3256894D213E3
A2 = 0x6F4D8248EEB859FD0BE4E1541221250B
B1 = 0x6F4D8248EEB859FC8211BBEB7D4F1128  # magnitude of b1
G1 = 0x2D91D232EC7E0B3D7
G2 = 0x24CCEF014A773D2CF7A7BD9D4391EB18E
G1_BITS = 66
G2_BITS = 130

# SIZES
WORD = 1 << 256
HALF = 1 << 128
MAGNITUDE_MASK = (1 << 127) - 1
WINDOW_BITS = 16
WINDOWS = 8
BEATS = 4
WIDTHS = range(6, 13)
DIGIT_WIDTH = 8


class Halves(NamedTuple):
    c1: int
    c2: int
    v1: int
    v2: int
    s1: int
    m1: int
    s2: int
    m2: int


class Recoding(NamedTuple):
    sums: list
    digits: list
    carry_out: int


class Pair(NamedTuple):
    halves: Halves
    e: int
    n: int
    range_flag: int
    beats: list  # (out_digits, out_data) for beats 0 to 3


# MONTGOMERY CONSTANTS
def mont_digits(width):
    return -(-256 // width)


def mont_beta(width):
    return BETA * pow(2, mont_digits(width) * width, P) % P


def mont_inverse(width):
    modulus = 1 << width
    return -pow(P, -1, modulus) % modulus


MONT_B = {width: mont_beta(width) for width in WIDTHS}
MONT_INV = {width: mont_inverse(width) for width in WIDTHS}


# CURVE ARITHMETIC
def on_curve(point):
    if point is None:
        return True
    x, y = point
    return (y * y - x * x * x - CURVE_B) % P == 0


def point_add(first, second):
    if first is None:
        return second
    if second is None:
        return first
    x1, y1 = first
    x2, y2 = second
    if x1 == x2 and (y1 + y2) % P == 0:
        return None
    if first == second:
        slope = 3 * x1 * x1 * pow(2 * y1, -1, P) % P
    else:
        slope = (y2 - y1) * pow(x2 - x1, -1, P) % P
    x3 = (slope * slope - x1 - x2) % P
    return x3, (slope * (x1 - x3) - y1) % P


def point_multiply(scalar, point):
    result = None
    while scalar:
        if scalar & 1:
            result = point_add(result, point)
        point = point_add(point, point)
        scalar >>= 1
    return result


def endomorphism(point):
    if point is None:
        return None
    return BETA * point[0] % P, point[1]


def to_montgomery(value):
    return value * WORD % P


def from_montgomery(value):
    return value * pow(WORD, -1, P) % P


# PLAIN DEFINITION
def check_word(value, name):
    if not 0 <= value < WORD:
        raise ValueError(f"{name} = {value:#x} is not a 256-bit word")


def sign_magnitude(value):
    sign = value >> 127 & 1
    if sign:
        value = (HALF - value) % HALF
    return sign, value & MAGNITUDE_MASK


def signed_half(sign, magnitude):
    return -magnitude if sign else magnitude


def decompose(k):
    check_word(k, "k")
    c1 = (k * G1 + (1 << 255)) >> 256
    c2 = (k * G2 + (1 << 255)) >> 256
    v1 = (k - c1 * A1 - c2 * A2) % HALF
    v2 = (c1 * B1 - c2 * A1) % HALF
    s1, m1 = sign_magnitude(v1)
    s2, m2 = sign_magnitude(v2)
    return Halves(c1, c2, v1, v2, s1, m1, s2, m2)


def endomorphism_x(x):
    check_word(x, "x")
    return x * BETA % P


def negate_y(y):
    check_word(y, "y")
    if y == 0:
        return 0
    return (P - y) % WORD


def range_flag(k, x, y):
    return int(k >= R or x >= P or y >= P)


def recode(magnitude):
    sums = []
    digits = []
    carry = 0
    for j in range(WINDOWS):
        total = (magnitude >> (WINDOW_BITS * j) & 0xFFFF) + carry
        sums.append(total)
        if total > 0x8000:
            digits.append(total - 0x10000)
            carry = 1
        else:
            digits.append(total)
            carry = 0
    return Recoding(sums, digits, carry)


def digit_field(digit):
    return digit & 0xFFFF


def decompose_word(halves):
    low = halves.s1 << 127 | halves.m1
    high = halves.s2 << 127 | halves.m2
    return high << 128 | low


def east_beats(k, x, y, halves, e):
    n = negate_y(y)
    flag = range_flag(k, x, y)
    halves_by_beat = [(halves.s1, recode(halves.m1).digits), (halves.s2, recode(halves.m2).digits)]
    beats = []
    for beat in range(BEATS):
        sign, digits = halves_by_beat[beat // 2]
        field = 0
        for j in range(4):
            field |= digit_field(digits[4 * (beat % 2) + j]) << (WINDOW_BITS * j)
        field |= sign << 64 | beat << 65 | flag << 67
        if beat == 0:
            data = x
        elif beat == 2:
            data = e
        else:
            data = n if sign else y
        beats.append((field, data))
    return beats


def pair(k, x, y):
    check_word(y, "y")
    halves = decompose(k)
    e = endomorphism_x(x)
    return Pair(halves, e, negate_y(y), range_flag(k, x, y), east_beats(k, x, y, halves, e))


def beat_word(beat):
    field, data = beat
    return field << 256 | data


# DATAPATH SCHEDULE
class ScheduleError(Exception):
    pass


def check_width(width):
    if width not in WIDTHS:
        raise ValueError(f"digit width {width} is outside 6 to 12")


def digits_of(value, width, count):
    mask = (1 << width) - 1
    return [value >> (width * j) & mask for j in range(count)]


def record(trace, phase, cycle, **values):
    if trace is not None:
        trace.append((phase, cycle, values))


def rounded_quotient(k, constant, constant_bits, width, phase, trace):
    count = -(-constant_bits // width)
    accumulator = 0
    for cycle, digit in enumerate(digits_of(constant, width, count)):
        total = accumulator + k * digit
        if total >> (256 + width):
            raise ScheduleError(f"phase {phase} accumulator overflows 256 + {width} bits")
        accumulator = total >> width
        record(trace, phase, cycle, digit=digit, accumulator=accumulator)
    shift = width * count
    return (accumulator + (1 << (255 - shift))) >> (256 - shift)


def lane_products(multiplier, width, phase, trace):
    count = -(-128 // width)
    mask = (1 << width) - 1
    lanes = [0, 0]
    collected = [0, 0]
    limits = [1 << 128, 1 << (128 + width)]
    for cycle, digit in enumerate(digits_of(multiplier, width, count)):
        for lane, constant in enumerate((A1, A2)):
            total = lanes[lane] + constant * digit
            if total >= limits[lane]:
                raise ScheduleError(f"phase {phase} lane {lane} crosses its cut")
            collected[lane] |= (total & mask) << (width * cycle)
            lanes[lane] = total >> width
        record(trace, phase, cycle, digit=digit, lane0=lanes[0], lane1=lanes[1])
    return collected[0] % HALF, collected[1] % HALF


def decompose_schedule(k, width, trace=None):
    check_word(k, "k")
    check_width(width)
    c2 = rounded_quotient(k, G2, G2_BITS, width, 1, trace)
    c1 = rounded_quotient(k, G1, G1_BITS, width, 2, trace)
    c1_a1, c1_a2 = lane_products(c1, width, "3 c1", trace)
    c2_a1, c2_a2 = lane_products(c2, width, "3 c2", trace)
    k_low = k % HALF
    v1 = (k_low - c1_a1 - c2_a2) % HALF
    v2 = (c1_a2 - c1_a1 - c2_a1) % HALF
    s1, m1 = sign_magnitude(v1)
    s2, m2 = sign_magnitude(v2)
    record(trace, 4, 0, c1=c1, c2=c2, v1=v1, v2=v2)
    return Halves(c1, c2, v1, v2, s1, m1, s2, m2)


def montgomery_schedule(x, width, trace=None):
    check_word(x, "x")
    check_width(width)
    mask = (1 << width) - 1
    constant = MONT_B[width]
    inverse = MONT_INV[width]
    accumulator = 0
    for cycle, digit in enumerate(digits_of(x, width, mont_digits(width))):
        partial = accumulator + digit * constant
        quotient = (partial & mask) * inverse & mask
        accumulator = (partial + quotient * P) >> width
        record(trace, "mont", cycle, digit=digit, q=quotient, t=accumulator)
    unreduced = accumulator
    if accumulator >= P:
        accumulator -= P
    return accumulator, unreduced


def pair_schedule(k, x, y, width):
    check_word(y, "y")
    halves = decompose_schedule(k, width)
    e, _ = montgomery_schedule(x, width)
    return Pair(halves, e, negate_y(y), range_flag(k, x, y), east_beats(k, x, y, halves, e))


# COMMAND LINE
def print_constants():
    print("MONT_B = mont_beta(width)")
    for width in WIDTHS:
        print(f"  {width:2d}: 256'h{MONT_B[width]:064x}")
    print("MONT_INV = mont_inverse(width)")
    for width in WIDTHS:
        print(f"  {width:2d}: 12'd{MONT_INV[width]}")


def print_pair(k, x, y, width, trace):
    steps = []
    if width is None:
        result = pair(k, x, y)
    else:
        result = pair_schedule(k, x, y, width)
        if trace:
            decompose_schedule(k, width, steps)
            montgomery_schedule(x, width, steps)
    for phase, cycle, values in steps:
        fields = " ".join(f"{name} {value:#x}" for name, value in values.items())
        print(f"phase {phase} cycle {cycle:2d}  {fields}")
    halves = result.halves
    print(f"c1 {halves.c1:#x}")
    print(f"c2 {halves.c2:#x}")
    print(f"v1 {halves.v1:#034x}  s1 {halves.s1}  m1 {halves.m1:#x}")
    print(f"v2 {halves.v2:#034x}  s2 {halves.s2}  m2 {halves.m2:#x}")
    for name, magnitude in (("m1", halves.m1), ("m2", halves.m2)):
        recoding = recode(magnitude)
        print(f"{name} digits " + " ".join(str(digit) for digit in recoding.digits))
    print(f"e {result.e:#066x}")
    print(f"n {result.n:#066x}")
    print(f"range {result.range_flag}")
    for beat, (field, data) in enumerate(result.beats):
        print(f"beat {beat}  out_digits {field:017x}  out_data {data:064x}")


def hex_word(text):
    value = int(text, 16)
    check_word(value, "argument")
    return value


def main():
    parser = argparse.ArgumentParser(description="Kalix-MFE reference model")
    parser.add_argument("--constants", action="store_true", help="print MONT_B and MONT_INV for w = 6 to 12")
    parser.add_argument("--pair", nargs=3, metavar=("K", "X", "Y"), type=hex_word, help="print the four east beats of a pair (hex words)")
    parser.add_argument("--width", type=int, choices=list(WIDTHS), help="use the datapath schedule at this digit width")
    parser.add_argument("--trace", action="store_true", help="with --width, print every cycle of both engines")
    options = parser.parse_args()
    if not options.constants and options.pair is None:
        parser.error("give --constants or --pair")
    if options.trace and options.width is None:
        parser.error("--trace needs --width")
    if options.constants:
        print_constants()
    if options.pair is not None:
        print_pair(*options.pair, options.width, options.trace)
    return 0


if __name__ == "__main__":
    sys.exit(main())
