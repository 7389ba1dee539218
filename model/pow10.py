#!/usr/bin/env python3
# Power-of-five table and decimal conversion

import argparse
import os
import random
import struct
import sys
import time

Q_MIN = -342
Q_MAX = 308
TABLE_OFFSET = 342
TABLE_ENTRIES = 768
MASK64 = (1 << 64) - 1

TABLE_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pow10_table.hex")


def table_entry(q):
    # Normalize 5^q so that bit 127 is the leading one
    if q >= 0:
        power = 5 ** q
        shift = power.bit_length() - 128
        return power >> shift if shift > 0 else power << -shift
    power = 5 ** -q
    bits = power.bit_length() + 127
    # Round the reciprocal up
    return -((-(1 << bits)) // power)


TABLE = {q: table_entry(q) for q in range(Q_MIN, Q_MAX + 1)}


def convert(negative, w, q, table=TABLE, integer=False, sticky=False):
    """Return the binary64 bits of (-1)^negative * w * 10^q, or None on give-up.

    With integer set (an integer beyond int64, ECO 2) the product is exact, a
    halfway value rounds to even, and sticky marks dropped digits that are not
    zero, so the value lies strictly between w * 10^q and (w + 1) * 10^q.
    """
    sign = (1 << 63) if negative else 0
    if w == 0 or q < Q_MIN:
        return sign
    if q > Q_MAX:
        return None
    entry = table[q]
    high_part = entry >> 64
    low_part = entry & MASK64

    # Step 1: exponent estimate
    exponent = ((217706 * q) >> 16) + 1087

    # Step 2: normalize w
    zeros = 64 - w.bit_length()
    shift = zeros
    v = (w << zeros) & MASK64

    # Step 3: first product
    product = v * high_part
    upper = product >> 64
    lower = product & MASK64

    # Step 4: second product when the first can be off by one
    if (upper & 0x1FF) == 0x1FF and lower + v > MASK64:
        second = v * low_part
        second_upper = second >> 64
        second_lower = second & MASK64
        lower_sum = lower + second_upper
        new_lower = lower_sum & MASK64
        new_upper = upper + (lower_sum >> 64)
        if new_lower == MASK64 and (new_upper & 0x1FF) == 0x1FF and second_lower + v > MASK64:
            return None
        upper = new_upper
        lower = new_lower

    # Step 5: mantissa with the round bit
    top = upper >> 63
    mantissa = upper >> (top + 9)
    zeros = zeros + 1 - top

    # Step 6: possible halfway case
    if integer:
        below = upper & ((1 << (top + 9)) - 1)
        if sticky:
            # Give up where (w + 1) * 10^q may reach the next halfway point
            ones = below | ((1 << shift) - 1)
            if (mantissa & 1) == 0 and ones == (1 << (top + 9)) - 1:
                return None
        elif lower == 0 and below == 0 and (mantissa & 3) == 1:
            # Round an exact halfway value down to the even neighbour
            mantissa -= 1
    elif lower == 0 and (upper & 0x1FF) == 0 and (mantissa & 3) == 1:
        return None

    # Step 7: round
    mantissa = (mantissa + (mantissa & 1)) >> 1
    if mantissa >= 1 << 53:
        mantissa = 1 << 52
        zeros -= 1

    # Step 8: biased exponent
    biased = exponent - zeros
    if biased < 1 or biased > 2046:
        return None

    # Step 9: assemble
    return sign | (biased << 52) | (mantissa & ((1 << 52) - 1))


def split_decimal(text):
    """Split valid JSON number text into (negative, significant digits, q)."""
    negative = text.startswith("-")
    body = text[1:] if negative else text
    exponent = 0
    for marker in ("e", "E"):
        if marker in body:
            body, exponent_text = body.split(marker)
            exponent = int(exponent_text)
            break
    fraction = ""
    if "." in body:
        body, fraction = body.split(".")
    digits = (body + fraction).lstrip("0")
    return negative, digits, exponent - len(fraction)


def convert_digits(negative, digits, q, table=TABLE, integer=False):
    """Keep 19 significant digits, then convert, or None on give-up."""
    sticky = False
    if len(digits) > 19:
        sticky = bool(digits[19:].strip("0"))
        if sticky and not integer:
            return None
        q += len(digits) - 19
        digits = digits[:19]
    w = int(digits) if digits else 0
    return convert(negative, w, q, table, integer, sticky)


def convert_text(text, table=TABLE):
    negative, digits, q = split_decimal(text)
    return convert_digits(negative, digits, q, table)


def float_bits(text):
    return struct.unpack("<Q", struct.pack("<d", float(text)))[0]


def write_table(path=TABLE_FILE):
    with open(path, "w") as handle:
        for index in range(TABLE_ENTRIES):
            q = index - TABLE_OFFSET
            handle.write("%032x\n" % TABLE.get(q, 0))


# Self-test inputs

def random_digits(rng, count):
    first = rng.choice("123456789")
    return first + "".join(rng.choice("0123456789") for _ in range(count - 1))


def halfway_text(rng):
    # Midpoint of two adjacent doubles, written out exactly
    exponent = rng.randint(-60, 971)
    mantissa = rng.randrange(1 << 52, 1 << 53)
    numerator = 2 * mantissa + 1
    power = exponent - 1
    if power >= 0:
        return str(numerator << power)
    digits = str(numerator * 5 ** -power)
    return "%se%d" % (digits, power)


def halfway_near_text(rng):
    # Halfway cases that stay within 19 digits and a short exponent
    mantissa = rng.randrange(1 << 52, 1 << 53)
    shift = rng.randint(1, 4)
    value = (2 * mantissa + 1) * 5 ** shift
    return "%de-%d" % (value, shift) if len(str(value)) <= 19 else "%d" % (2 * mantissa + 1)


def sample_inputs(rng, count):
    generators = []

    def add(weight):
        def wrap(function):
            generators.append((weight, function.__name__, function))
            return function
        return wrap

    @add(30)
    def random_number():
        digits = random_digits(rng, rng.randint(1, 19))
        return "%se%d" % (digits, rng.randint(-360, 320))

    @add(10)
    def random_fraction():
        whole = random_digits(rng, rng.randint(1, 10))
        fraction = "".join(rng.choice("0123456789") for _ in range(rng.randint(1, 12)))
        return "%s.%s" % (whole, fraction)

    @add(10)
    def full_significand():
        return "%se%d" % (random_digits(rng, 19), rng.randint(-345, 310))

    @add(5)
    def padded_zeros():
        digits = random_digits(rng, rng.randint(1, 19)) + "0" * rng.randint(1, 20)
        return "%se%d" % (digits, rng.randint(-330, 290))

    @add(5)
    def power_of_ten():
        return "1e%d" % rng.randint(-345, 310)

    @add(5)
    def near_max():
        return "%se%d" % (random_digits(rng, rng.randint(1, 19)), rng.choice([290, 295, 300, 305, 307, 308]) - rng.randint(0, 18))

    @add(5)
    def near_max_exact():
        return rng.choice(["1.7976931348623157e308", "1.7976931348623158e308", "1.7976931348623159e308",
                           "17976931348623157e292", "8.98846567431158e307", "1.797693134862315807e308"])

    @add(8)
    def near_subnormal():
        digits = random_digits(rng, rng.randint(1, 19))
        return "%se%d" % (digits, -307 - len(digits) - rng.randint(-3, 3))

    @add(5)
    def near_subnormal_exact():
        return rng.choice(["2.2250738585072014e-308", "2.2250738585072011e-308", "2.2250738585072009e-308",
                           "2.225073858507201e-308", "4.9406564584124654e-324", "2.4703282292062328e-324"])

    @add(8)
    def halfway():
        return halfway_near_text(rng)

    @add(4)
    def halfway_long():
        return halfway_text(rng)

    @add(5)
    def exact_double():
        bits = rng.randrange(0x0010000000000000, 0x7FF0000000000000)
        return repr(struct.unpack("<d", struct.pack("<Q", bits))[0])

    total = sum(weight for weight, _, _ in generators)
    for _ in range(count):
        pick = rng.uniform(0, total)
        for weight, name, function in generators:
            pick -= weight
            if pick <= 0:
                break
        text = function()
        if rng.random() < 0.2:
            text = "-" + text
        yield name, text


def self_test(count=200000, seed=1, table=TABLE, verbose=True):
    """Compare the conversion with float() and return (checked, gave_up, failures, by_kind)."""
    rng = random.Random(seed)
    checked = 0
    gave_up = 0
    failures = []
    by_kind = {}
    started = time.time()
    for kind, text in sample_inputs(rng, count):
        checked += 1
        got = convert_text(text, table)
        counts = by_kind.setdefault(kind, [0, 0])
        counts[0] += 1
        if got is None:
            gave_up += 1
            counts[1] += 1
        else:
            want = float_bits(text)
            if got != want:
                failures.append((text, got, want))
        if verbose and checked % 50000 == 0:
            print("  %d inputs, %d given up, %d wrong, %.1f s" % (checked, gave_up, len(failures), time.time() - started))
    return checked, gave_up, failures, by_kind


def main():
    parser = argparse.ArgumentParser(description="Write the power-of-five table and check the conversion.")
    parser.add_argument("--check", type=int, default=0, metavar="COUNT", help="inputs for the self-test")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    write_table()
    print("wrote %s (%d entries, %d used)" % (TABLE_FILE, TABLE_ENTRIES, len(TABLE)))

    if arguments.check:
        print("checking %d inputs against float()" % arguments.check)
        checked, gave_up, failures, by_kind = self_test(arguments.check, arguments.seed)
        for kind in sorted(by_kind):
            total, given = by_kind[kind]
            print("  %-22s %7d inputs, %6.2f%% given up" % (kind, total, 100.0 * given / total))
        for text, got, want in failures[:20]:
            print("  WRONG %s: %016x, float() gives %016x" % (text, got, want))
        print("%d checked, %d given up (%.3f%%), %d wrong" % (checked, gave_up, 100.0 * gave_up / checked, len(failures)))
        if failures:
            sys.exit(1)


if __name__ == "__main__":
    main()
