#!/usr/bin/env python3
import argparse
import concurrent.futures
import random
import re
import sys
from fractions import Fraction
from pathlib import Path

# Keep the checkout free of bytecode caches.
sys.dont_write_bytecode = True

import kalix_model as model

ROOT = Path(__file__).resolve().parent.parent
REQUIRED_COUNT = 20000
MESSAGE_LIMIT = 5
SCALAR_CONSTANTS = ("P", "R", "LAMBDA", "BETA", "A1", "A2", "B1", "G1", "G2")
TABLES = ("MONT_B", "MONT_INV")

PACKAGE_NAMES = {
    "FIELD_P": "P",
    "ORDER_R": "R",
    "LAMBDA": "LAMBDA",
    "BETA": "BETA",
    "BASIS_A1": "A1",
    "BASIS_A2": "A2",
    "BASIS_B1_ABS": "B1",
    "ROUND_G1": "G1",
    "ROUND_G2": "G2",
}
PACKAGE_TABLES = {"mont_beta": "MONT_B", "mont_inverse": "MONT_INV"}
INTERFACE_NAMES = {"p": "P", "r": "R", "β": "BETA", "a1": "A1", "a2": "A2", "b1": "B1", "g1": "G1", "g2": "G2"}


class Report:
    def __init__(self):
        self.failures = {}
        self.printed = {}

    def note(self, check, message):
        if self.printed.get(check, 0) < MESSAGE_LIMIT:
            self.printed[check] = self.printed.get(check, 0) + 1
            print(f"FAIL {check}: {message}")

    def fail(self, check, message):
        self.failures[check] = self.failures.get(check, 0) + 1
        self.note(check, message)

    def expect(self, condition, check, message):
        if not condition:
            self.fail(check, message)
        return condition

    def merge(self, check, failures, messages):
        if failures:
            self.failures[check] = self.failures.get(check, 0) + failures
        for message in messages:
            self.note(check, message)

    def close(self, check, summary):
        failures = self.failures.get(check, 0)
        hidden = failures - self.printed.get(check, 0)
        if hidden > 0:
            print(f"FAIL {check}: {hidden} more not shown")
        if not failures:
            print(f"pass {check}: {summary}")

    def total(self):
        return sum(self.failures.values())


# OVERRIDES
def parse_override(text):
    name, separator, value = text.partition("=")
    if not separator:
        raise argparse.ArgumentTypeError(f"{text}: expected NAME=VALUE")
    table, colon, width = name.partition(":")
    if colon:
        if table not in TABLES or not width.isdigit() or int(width) not in model.WIDTHS:
            raise argparse.ArgumentTypeError(f"{name}: expected MONT_B:W or MONT_INV:W with W from 6 to 12")
        return table, int(width), int(value, 0)
    if name not in SCALAR_CONSTANTS:
        raise argparse.ArgumentTypeError(f"{name}: not one of {', '.join(SCALAR_CONSTANTS)}")
    return name, None, int(value, 0)


def apply_overrides(overrides):
    for name, width, value in overrides:
        if width is None:
            setattr(model, name, value)
        else:
            getattr(model, name)[width] = value


# HELPERS
def is_probable_prime(value):
    if value < 2:
        return False
    bases = (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37, 41, 43, 47, 53, 59, 61, 67, 71)
    for base in bases:
        if value % base == 0:
            return value == base
    odd, shift = value - 1, 0
    while odd % 2 == 0:
        odd //= 2
        shift += 1
    for base in bases:
        power = pow(base, odd, value)
        if power in (1, value - 1):
            continue
        for _ in range(shift - 1):
            power = power * power % value
            if power == value - 1:
                break
        else:
            return False
    return True


def below_bound(value):
    # 2^126.2 = 2^(631/5), so compare fifth powers to stay in integers.
    return value ** 5 < 1 << 631


def edge_values():
    return (0, 1, model.R - 1, model.R, model.P - 1, model.P, model.WORD - 1)


def rounded_ratio(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


# CONSTANTS AND ENDOMORPHISM
def check_constants(report):
    check = "constants"
    p, r = model.P, model.R
    report.expect(is_probable_prime(p), check, "p is not prime")
    report.expect(is_probable_prime(r), check, "r is not prime")
    report.expect(model.LAMBDA != 1 and pow(model.LAMBDA, 3, r) == 1, check, "λ is not a nontrivial cube root of 1 mod r")
    report.expect(model.BETA != 1 and pow(model.BETA, 3, p) == 1, check, "β is not a nontrivial cube root of 1 mod p")

    generator = model.GENERATOR
    report.expect(model.on_curve(generator), check, "G = (1, 2) is not on y^2 = x^3 + 3")
    report.expect(model.point_multiply(r, generator) is None, check, "r·G is not the point at infinity")
    image = model.point_multiply(model.LAMBDA, generator)
    report.expect(image == model.endomorphism(generator), check, "φ(G) = (β·1, 2) differs from λ·G, so β and λ do not pair")

    report.expect(model.B1 == model.A2 - model.A1, check, "|b1| differs from a2 − a1")
    report.expect(model.A1 * model.A1 + model.A2 * model.B1 == r, check, "the basis determinant a1^2 + a2·|b1| is not r")
    report.expect((model.A1 - model.B1 * model.LAMBDA) % r == 0, check, "v1 = (a1, −|b1|) is not in the lattice")
    report.expect((model.A2 + model.A1 * model.LAMBDA) % r == 0, check, "v2 = (a2, a1) is not in the lattice")
    report.expect(model.G1 == rounded_ratio(model.A1 << 256, r), check, "g1 is not round(2^256·a1/r)")
    report.expect(model.G2 == rounded_ratio(model.B1 << 256, r), check, "g2 is not round(2^256·|b1|/r)")
    report.expect(model.G1.bit_length() <= model.G1_BITS, check, f"g1 is wider than {model.G1_BITS} bits")
    report.expect(model.G2.bit_length() <= model.G2_BITS, check, f"g2 is wider than {model.G2_BITS} bits")

    for width in model.WIDTHS:
        shift = model.mont_digits(width) * width
        report.expect(model.MONT_B[width] == model.BETA * pow(2, shift, p) % p, check, f"MONT_B at w = {width} is not β·2^{shift} mod p")
        report.expect((model.MONT_INV[width] * p + 1) % (1 << width) == 0, check, f"MONT_INV at w = {width} is not −p^−1 mod 2^{width}")
        report.expect(0 <= model.MONT_INV[width] < 1 << width, check, f"MONT_INV at w = {width} is wider than {width} bits")
    report.close(check, "p and r prime, λ^3 = 1 mod r, β^3 = 1 mod p, φ(G) = λ·G on G = (1, 2), basis, g1, g2, MONT_B and MONT_INV")


def check_bound(report):
    check = "bound"
    limit = model.R - 1
    deviation1 = Fraction(1, 2) + limit * abs(Fraction(model.A1, model.R) - Fraction(model.G1, 1 << 256))
    deviation2 = Fraction(1, 2) + limit * abs(Fraction(model.B1, model.R) - Fraction(model.G2, 1 << 256))
    bound1 = deviation1 * model.A1 + deviation2 * model.A2
    bound2 = deviation1 * model.B1 + deviation2 * model.A1
    largest = max(bound1, bound2)
    ceiling = int(largest) + 1
    report.expect(largest < Fraction(5, 8) * (model.A1 + model.A2), check, "the rounding bound exceeds 0.625(a1 + a2)")
    report.expect(below_bound(ceiling), check, "the rounding bound reaches 2^126.2")
    top_window = ceiling >> (model.WINDOW_BITS * (model.WINDOWS - 1))
    report.expect(top_window + 1 <= 0x8000, check, f"window 7 can reach {top_window:#x}, so its sum can exceed 0x8000")
    report.close(check, f"for every k < r, |k1| and |k2| < {float(largest) / 2 ** 126:.4f}·2^126 < 2^126.2, window 7 ≤ {top_window:#x}, carry out of window 7 is 0")


# PLAIN DEFINITION
def check_plain(report, count, seed):
    check = "plain"
    generator = random.Random(seed)
    scalars = list(edge_values()) + [generator.randrange(model.R) for _ in range(count)]
    scalars += [generator.getrandbits(256) for _ in range(count // 4)]
    largest = 0
    for k in scalars:
        halves = model.decompose(k)
        for name, magnitude in (("m1", halves.m1), ("m2", halves.m2)):
            recoding = model.recode(magnitude)
            total = sum(digit << (model.WINDOW_BITS * j) for j, digit in enumerate(recoding.digits))
            report.expect(total == magnitude, check, f"k = {k:#x}: digits of {name} do not sum to it")
            report.expect(all(-32767 <= digit <= 32768 for digit in recoding.digits), check, f"k = {k:#x}: a digit of {name} is out of range")
            report.expect(recoding.carry_out == 0, check, f"k = {k:#x}: carry out of window 7 of {name}")
        if k >= model.R:
            continue
        k1 = model.signed_half(halves.s1, halves.m1)
        k2 = model.signed_half(halves.s2, halves.m2)
        report.expect((k1 + k2 * model.LAMBDA - k) % model.R == 0, check, f"k = {k:#x}: (−1)^s1·m1 + (−1)^s2·m2·λ differs from k mod r")
        exact1 = k - halves.c1 * model.A1 - halves.c2 * model.A2
        exact2 = halves.c1 * model.B1 - halves.c2 * model.A1
        report.expect((k1, k2) == (exact1, exact2), check, f"k = {k:#x}: sign and magnitude do not give the exact halves")
        report.expect(below_bound(halves.m1) and below_bound(halves.m2), check, f"k = {k:#x}: |k1| or |k2| reaches 2^126.2")
        largest = max(largest, halves.m1, halves.m2)
    report.close(check, f"{len(scalars)} scalars, k = (−1)^s1·m1 + (−1)^s2·m2·λ mod r for k < r, largest magnitude 2^{largest.bit_length() - 1}·{largest / 2 ** (largest.bit_length() - 1):.3f}, recoding exact")


# DATAPATH SCHEDULE
def width_samples(width, count, seed):
    generator = random.Random(seed * 100 + width)
    samples = []
    edges = edge_values()
    for index, k in enumerate(edges):
        for offset, x in enumerate(edges):
            samples.append((k, x, edges[(index + offset) % len(edges)]))
    for _ in range(count):
        samples.append((generator.randrange(model.R), generator.randrange(model.P), generator.randrange(model.P)))
    for _ in range(count // 4):
        samples.append((generator.getrandbits(256), generator.getrandbits(256), generator.getrandbits(256)))
    return samples


def check_width(width, count, seed, overrides):
    apply_overrides(overrides)
    failures = 0
    messages = []
    unreduced_in_field = 0
    unreduced_any = 0
    c1_bits = [0, 0]
    c2_bits = [0, 0]
    samples = width_samples(width, count, seed)

    for k, x, y in samples:
        try:
            plain = model.pair(k, x, y)
            scheduled = model.decompose_schedule(k, width)
            e, unreduced = model.montgomery_schedule(x, width)
            beats = model.pair_schedule(k, x, y, width).beats
        except (model.ScheduleError, ValueError, ArithmeticError) as error:
            failures += 1
            if len(messages) < MESSAGE_LIMIT:
                messages.append(f"w = {width}, k = {k:#x}, x = {x:#x}: {error}")
            continue
        problems = []
        for field in model.Halves._fields:
            if getattr(scheduled, field) != getattr(plain.halves, field):
                problems.append(field)
        if model.decompose_word(scheduled) != model.decompose_word(plain.halves):
            problems.append("D word")
        if e != plain.e:
            problems.append("e")
        if unreduced >= 2 * model.P:
            problems.append("T ≥ 2p before the final subtraction")
        if beats != plain.beats:
            problems.append("beats")
        if problems:
            failures += 1
            if len(messages) < MESSAGE_LIMIT:
                messages.append(f"w = {width}, k = {k:#x}, x = {x:#x}, y = {y:#x}: {', '.join(problems)} differ")

        if x < model.P:
            unreduced_in_field = max(unreduced_in_field, unreduced)
        unreduced_any = max(unreduced_any, unreduced)
        band = 0 if k < model.R else 1
        c1_bits[band] = max(c1_bits[band], scheduled.c1.bit_length())
        c2_bits[band] = max(c2_bits[band], scheduled.c2.bit_length())

    return {
        "width": width,
        "samples": len(samples),
        "failures": failures,
        "messages": messages,
        "unreduced_in_field": unreduced_in_field,
        "unreduced_any": unreduced_any,
        "c1_bits": c1_bits,
        "c2_bits": c2_bits,
    }


def montgomery_bounds(width):
    # After n iterations T = (x·B + Q·p) / 2^(nw) with Q < 2^(nw), so T < x·B / 2^(nw) + p.
    shift = model.mont_digits(width) * width
    constant = model.MONT_B[width]
    in_field = Fraction(model.P * constant, 1 << shift) + model.P
    any_word = Fraction(model.WORD * constant, 1 << shift) + model.P
    return in_field, any_word


def check_schedules(report, count, seed, jobs, overrides):
    check = "schedule"
    report.expect(count >= REQUIRED_COUNT, check, f"{count} random scalars a width is below the required {REQUIRED_COUNT}")
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(check_width, width, count, seed, overrides) for width in model.WIDTHS]
        results = [future.result() for future in futures]

    for result in results:
        width = result["width"]
        report.merge(check, result["failures"], result["messages"])
        in_field, any_word = montgomery_bounds(width)
        report.expect(in_field <= 2 * model.P and any_word <= 2 * model.P, check, f"w = {width}: the Montgomery bound reaches 2p")
        cycles = (-(-130 // width), -(-66 // width), 2 * -(-128 // width), model.mont_digits(width))
        print(
            f"  w = {width:2d}: {result['samples']} pairs, phases {cycles[0]} + {cycles[1]} + {cycles[2]} cycles, n = {cycles[3]}, "
            f"T before subtraction ≤ {result['unreduced_in_field'] / model.P:.3f}p for x < p (bound {float(in_field / model.P):.3f}p), "
            f"≤ {result['unreduced_any'] / model.P:.3f}p for any x (bound {float(any_word / model.P):.3f}p), "
            f"c1 {result['c1_bits'][0]}/{result['c1_bits'][1]} bits and c2 {result['c2_bits'][0]}/{result['c2_bits'][1]} bits for k < r / k ≥ r"
        )
    report.close(check, f"decomposition and Montgomery schedules match the plain definition for w = 6 to 12 ({count} random scalars and x each, plus edges)")


# PACKAGE AND INTERFACE
def parse_literal(size, base, digits):
    value = int(digits.replace("_", ""), 16 if base.lower() == "h" else 10)
    return value, int(size)


def check_package(report, path):
    check = "package"
    try:
        text = path.read_text()
    except OSError as error:
        report.fail(check, f"cannot read {path}: {error}")
        return None

    found = re.search(r"localparam\s+int\s+DIGIT_WIDTH\s*=\s*(\d+)\s*;", text)
    digit_width = int(found.group(1)) if found else None
    report.expect(digit_width in model.WIDTHS, check, f"DIGIT_WIDTH {digit_width} is missing or outside 6 to 12")

    parameters = {}
    pattern = r"localparam\s+logic\s*\[(\d+):0\]\s+(\w+)\s*=\s*(\d+)'([hHdD])([0-9a-fA-F_]+)\s*;"
    for msb, name, size, base, digits in re.findall(pattern, text):
        value, size = parse_literal(size, base, digits)
        parameters[name] = (value, int(msb) + 1, size)
    for name, attribute in PACKAGE_NAMES.items():
        expected = getattr(model, attribute)
        if not report.expect(name in parameters, check, f"{name} not found"):
            continue
        value, width, size = parameters[name]
        report.expect(value == expected, check, f"{name} = {value:#x}, model {expected:#x}")
        report.expect(expected.bit_length() <= min(width, size), check, f"{name} is declared {width} bits, too narrow for {expected:#x}")

    for function, table in PACKAGE_TABLES.items():
        body = re.search(r"function\s+automatic\s+logic\s*\[(\d+):0\]\s+" + function + r"\s*\(\s*int\s+\w+\s*\)\s*;(.*?)endfunction", text, re.S)
        if not report.expect(body is not None, check, f"function {function} not found"):
            continue
        width = int(body.group(1)) + 1
        entries = {}
        for label, size, base, digits in re.findall(r"(\d+|default)\s*:\s*return\s+(\d+)'([hHdD])([0-9a-fA-F_]+)\s*;", body.group(2)):
            entries[label] = parse_literal(size, base, digits)[0]
        for digit_count in model.WIDTHS:
            value = entries.get(str(digit_count), entries.get("default"))
            expected = getattr(model, table)[digit_count]
            if not report.expect(value is not None, check, f"{function}({digit_count}) has no entry"):
                continue
            report.expect(value == expected, check, f"{function}({digit_count}) = {value:#x}, model {expected:#x}")
            report.expect(expected.bit_length() <= width, check, f"{function} returns {width} bits, too narrow at w = {digit_count}")
    report.close(check, f"{len(PACKAGE_NAMES)} field and basis constants and mont_beta, mont_inverse for w = 6 to 12 equal the model's, DIGIT_WIDTH = {digit_width}")
    return digit_width


def check_interface(report, path):
    check = "interface"
    try:
        text = path.read_text()
    except OSError as error:
        report.fail(check, f"cannot read {path}: {error}")
        return
    section = text.partition("\nArithmetic\n")[2].partition("\nThe east stream\n")[0]
    rows = dict(re.findall(r"\*\s+-\s+(\S+)[^\n]*\n\s+-\s+(0x[0-9a-fA-F]+)", section))
    for name, attribute in INTERFACE_NAMES.items():
        expected = getattr(model, attribute)
        if report.expect(name in rows, check, f"{name} not found in the Arithmetic table"):
            report.expect(int(rows[name], 16) == expected, check, f"{name} = {rows[name]}, model {expected:#x}")
    report.close(check, "the Arithmetic table of the interface document equals the model's constants")


# KNOWN ANSWERS
def check_known_answers(report, path, width):
    check = "known answers"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        report.fail(check, f"cannot read {path}: {error}")
        return
    pair_count = 64
    if not report.expect(len(lines) == 1 + 7 * pair_count, check, f"{len(lines)} lines, expected {1 + 7 * pair_count}"):
        return
    report.expect(lines[0].startswith("//") and "make_cases.py" in lines[0], check, "first line does not name its generator")
    body = lines[1:]
    for number, line in enumerate(body, start=2):
        report.expect(re.fullmatch(r"[0-9a-f]{81}", line) is not None, check, f"line {number} is not 81 hex digits")
    if report.failures.get(check):
        return

    words = [int(line, 16) for line in body]
    coverage = dict.fromkeys(["k = 0", "k = 1", "k = r − 1", "k = r", "k = 2^256 − 1", "x = p", "x = 2^256 − 1", "y = p", "y = 2^256 − 1", "x = 0", "y = 0"], 0)
    sums = dict.fromkeys(["0x8000 in m1", "0x8001 in m1", "0x8000 in m2", "0x8001 in m2"], 0)
    top = model.WORD - 1
    for index in range(pair_count):
        k, x, y = words[7 * index:7 * index + 3]
        line = 2 + 7 * index
        if not report.expect(max(k, x, y) <= top, check, f"line {line}: an input is wider than 256 bits"):
            continue
        expected = [model.beat_word(beat) for beat in model.pair_schedule(k, x, y, width).beats]
        report.expect(words[7 * index + 3:7 * index + 7] == expected, check, f"pair at line {line}: beats differ from the schedule at w = {width}")

        coverage["k = 0"] += k == 0
        coverage["k = 1"] += k == 1
        coverage["k = r − 1"] += k == model.R - 1
        coverage["k = r"] += k == model.R
        coverage["k = 2^256 − 1"] += k == top
        coverage["x = p"] += x == model.P
        coverage["x = 2^256 − 1"] += x == top
        coverage["y = p"] += y == model.P
        coverage["y = 2^256 − 1"] += y == top
        coverage["x = 0"] += x == 0
        coverage["y = 0"] += y == 0
        halves = model.decompose(k)
        for half, magnitude in (("m1", halves.m1), ("m2", halves.m2)):
            recoding = model.recode(magnitude)
            sums[f"0x8000 in {half}"] += 0x8000 in recoding.sums
            sums[f"0x8001 in {half}"] += 0x8001 in recoding.sums
        if 0 < x < model.P and 0 < y < model.P:
            point = (model.from_montgomery(x), model.from_montgomery(y))
            report.expect(model.on_curve(point), check, f"pair at line {line}: (x, y) is not a curve point in Montgomery form")

    for name, hits in coverage.items():
        report.expect(hits >= 1, check, f"no pair with {name}")
    for name, hits in sums.items():
        report.expect(hits >= 2, check, f"{hits} pairs with a window sum of {name}, expected at least 2")
    report.close(check, f"{pair_count} pairs match the schedule at w = {width} and cover the edge, window-sum and range cases")


def main():
    parser = argparse.ArgumentParser(description="self-checks of the Kalix-MFE reference model")
    parser.add_argument("--count", type=int, default=REQUIRED_COUNT, help="random scalars a digit width")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("--package", type=Path, default=ROOT / "rtl" / "mfe_pkg.sv")
    parser.add_argument("--interface", type=Path, default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases" / "known_answers.hex")
    parser.add_argument("--override", type=parse_override, action="append", default=[], metavar="NAME=VALUE", help="replace a model constant, such as BETA=0x... or MONT_INV:8=0x88")
    options = parser.parse_args()

    apply_overrides(options.override)
    report = Report()
    check_constants(report)
    check_bound(report)
    digit_width = check_package(report, options.package)
    check_interface(report, options.interface)
    check_plain(report, options.count, options.seed)
    check_schedules(report, options.count, options.seed, options.jobs, options.override)
    check_known_answers(report, options.cases, digit_width or model.DIGIT_WIDTH)

    failures = report.total()
    if failures:
        print(f"model check FAILED in {', '.join(report.failures)} ({failures} mismatches)")
        return 1
    print("model check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
