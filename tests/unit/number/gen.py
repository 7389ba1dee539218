#!/usr/bin/env python3
"""Write piece streams and expected held pieces for the hold queue testbench."""

import argparse
import os
import random
import struct
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import encoder  # noqa: E402
import pow10  # noqa: E402

PK_OPEN_OBJ, PK_OPEN_ARR, PK_CLOSE_OBJ, PK_CLOSE_ARR = 0, 1, 2, 3
PK_STRING, PK_NUMBER, PK_LITERAL, PK_END = 4, 5, 6, 7
ENCODING = {encoder.INT32: 0, encoder.INT64: 1, encoder.DOUBLE: 2, encoder.TEXT: 3}
NUM_TEXT = 3
MASK64 = (1 << 64) - 1
JUNK = b"0123456789.eE+-x \"a"


def expected_number(text, eco2=False):
    """Return (enc, value, beyond, err, soft) of one number text, from the model."""
    raw = text.encode()
    valid = encoder.NUMBER_PATTERN.fullmatch(raw) is not None
    integer = valid and not any(mark in text for mark in ".eE")
    if len(text) > encoder.TEXT_MAX_CHARS:
        return NUM_TEXT, 0, int(integer), int(not valid), 0
    if not valid:
        return NUM_TEXT, 0, 0, 1, 0
    beyond = 0
    if integer:
        negative, digits, _ = pow10.split_decimal(text)
        value = -int(digits or "0") if negative else int(digits or "0")
        beyond = int(not -2**63 <= value < 2**63)
    enc, value_bytes, _, soft = encoder.encode_number(raw, eco2)
    code = ENCODING[enc]
    if code == NUM_TEXT:
        return code, 0, beyond, 0, int(soft)
    if code == 0:
        value = struct.unpack("<i", value_bytes)[0] & MASK64
    else:
        value = int.from_bytes(value_bytes, "little") & MASK64
    return code, value, beyond, 0, int(soft)


# Number texts by class

def digits(rng, count, first="123456789"):
    return rng.choice(first) + "".join(rng.choice("0123456789") for _ in range(count - 1))


def signed(rng, text, chance=0.3):
    return "-" + text if rng.random() < chance else text


def gen_int32(rng):
    pick = rng.random()
    if pick < 0.1:
        return str(rng.choice([0, 2**31 - 1, -2**31, 2**31, -2**31 - 1, -1, 1, 9, 10, 99, 100]))
    if pick < 0.15:
        return rng.choice(["0", "-0"])
    return str(rng.randint(-2**31, 2**31 - 1))


def gen_int64(rng):
    return signed(rng, digits(rng, rng.randint(10, 18)), 0.5)


def gen_int19(rng):
    if rng.random() < 0.1:
        return str(rng.choice([2**63 - 1, -2**63, 10**18, -10**18, 9 * 10**18]))
    return str(rng.choice([1, -1]) * rng.randint(10**18, 2**63 - 1))


def gen_beyond(rng):
    pick = rng.random()
    if pick < 0.1:
        return str(rng.choice([2**63, -2**63 - 1, 10**19, -10**19, 10**19 - 1, 2**64, 10**30]))
    if pick < 0.4:
        return str(rng.choice([1, -1]) * rng.randint(2**63, 10**19 - 1))
    count = rng.randint(20, 31)
    text = digits(rng, count)
    if rng.random() < 0.4:
        keep = rng.randint(1, 19)
        text = text[:keep] + "0" * (count - keep)
    return signed(rng, text)


# Integers beyond int64 that ECO 2 converts, and the boundaries around them
WIDE_EDGES = ([str(value) for value in (-2**63 - 1, -2**63, 2**63 - 1, 2**63, 2**64, -2**64, 2**64 - 1)]
              + [sign + "1" + "0" * power for power in range(19, 32) for sign in ("", "-")]
              + ["9" * 32, "-" + "9" * 31, "9" * 31, "-" + "9" * 30, "9" * 33, "-" + "9" * 32,
                 "1" + "0" * 32, "-1" + "0" * 31])


def gen_tie(rng):
    # Write out a midpoint of two doubles with at most 19 significant digits, so that it is exact
    while True:
        shift = rng.randint(10, 52)
        power = rng.randint(max(1, (3 * shift) // 10 - 2), 13)
        if power > shift:
            continue
        scale = 5 ** power
        odd = rng.randrange((1 << 53) // scale + 1, (1 << 54) // scale) | 1
        value = (odd * scale) << shift
        text = str(value)
        if value >= 2**63 and len(text) <= 32 and len(text.rstrip("0")) <= 19:
            return signed(rng, text, 0.5 if len(text) < 32 else 0)


def gen_near_tie(rng):
    # Write out a midpoint, or one unit either side of it, with digits past the nineteenth
    shift = rng.randint(11, 53)
    odd = rng.randrange(1 << 53, 1 << 54) | 1
    value = (odd << (shift - 1)) + rng.choice([-1, 0, 0, 1])
    text = str(value)
    return signed(rng, text, 0.5 if len(text) < 32 else 0)


def gen_wide(rng):
    pick = rng.random()
    if pick < 0.15:
        return rng.choice(WIDE_EDGES)
    if pick < 0.3:
        return gen_tie(rng)
    if pick < 0.45:
        return gen_near_tie(rng)
    if pick < 0.55:
        return str(rng.choice([1, -1]) * rng.randint(2**63, 10**19 - 1))
    count = rng.randint(20, 32)
    text = digits(rng, count)
    # Put a nonzero digit past the nineteenth, with zeros between it and the window
    if rng.random() < 0.5:
        spot = rng.randint(19, count - 1)
        text = text[:19] + "0" * (spot - 19) + rng.choice("123456789") + text[spot + 1:]
    if count == 32:
        return text
    return signed(rng, text)


def gen_fraction(rng):
    pick = rng.random()
    if pick < 0.4:
        value = struct.unpack("<d", struct.pack("<Q", rng.randrange(0, 0x7FF0000000000000)))[0]
        return signed(rng, repr(value), 0.5)
    if pick < 0.7:
        whole = digits(rng, rng.randint(1, 10)) if rng.random() < 0.8 else "0"
        fraction = "".join(rng.choice("0123456789") for _ in range(rng.randint(1, 15)))
        return signed(rng, whole + "." + fraction)
    mantissa = digits(rng, rng.randint(1, 17))
    if rng.random() < 0.5 and len(mantissa) > 1:
        mantissa = mantissa[0] + "." + mantissa[1:]
    marker = rng.choice(["e", "E", "e+", "e-", "E-", "e0", "e-0"])
    text = "%s%s%d" % (mantissa, marker, rng.randint(0, 330))
    return signed(rng, text)


def gen_model(rng):
    for _, text in pow10.sample_inputs(rng, 1):
        if len(text) <= 32:
            return text
    return "1.5"


def gen_many(rng):
    count = rng.randint(20, 30)
    text = digits(rng, count)
    if rng.random() < 0.5:
        keep = rng.randint(1, 19)
        text = text[:keep] + "0" * (count - keep)
    if rng.random() < 0.3:
        text = "0." + "0" * rng.randint(0, 5) + text
        text = text[:31]
    else:
        point = rng.randint(1, len(text) - 1)
        text = text[:point] + "." + text[point:]
    if rng.random() < 0.3:
        text = text[:28] + "e" + str(rng.randint(-30, 30))
    return signed(rng, text)[:32]


def gen_edge(rng):
    choices = [
        lambda: rng.choice(["0.0", "-0.0", "0e0", "-0e5", "0.000", "0.0e-400", "0E+999", "-0.00000e12"]),
        lambda: "1e-%d" % rng.randint(320, 400),
        lambda: "%se%d" % (digits(rng, rng.randint(1, 19)), rng.randint(290, 400)),
        lambda: "%se-%d" % (digits(rng, rng.randint(1, 19)), rng.randint(300, 400)),
        lambda: "1e" + "0" * rng.randint(1, 25) + str(rng.randint(0, 400)),
        lambda: "1e-" + "0" * rng.randint(1, 25) + str(rng.randint(0, 400)),
        lambda: "1e" + str(rng.randint(1000, 10**9)),
        lambda: "0." + "0" * rng.randint(15, 28) + digits(rng, 2),
        lambda: rng.choice(["1.7976931348623157e308", "1.7976931348623159e308", "4.9e-324",
                            "2.2250738585072011e-308", "2.2250738585072014e-308", "9007199254740993.0",
                            "9007199254740993e0", "123456789012345678e-330", "1e308", "1e309"]),
    ]
    text = rng.choice(choices)()
    return signed(rng, text)[:32]


# Fill all 32 bytes, so the last exponent digit lands in byte 31
def gen_full(rng):
    power = str(rng.randint(0, 40)) if rng.random() < 0.8 else str(rng.randint(0, 999))
    exponent = rng.choice(["e", "E", "e-", "e+", "E-"]) + rng.choice(["", "", "0", "00"]) + power
    sign = "-" if rng.random() < 0.5 else ""
    room = 32 - len(sign) - len(exponent)
    significant = digits(rng, rng.randint(1, 17))
    pick = rng.random()
    if pick < 0.5:
        mantissa = "0." + "0" * (room - 2 - len(significant)) + significant
    elif pick < 0.8:
        point = rng.randint(1, len(significant))
        mantissa = significant[:point] + "." + significant[point:]
        mantissa += "0" * (room - len(mantissa))
    else:
        mantissa = significant + "0" * (room - len(significant))
    return sign + mantissa + exponent


def gen_invalid(rng):
    while True:
        pick = rng.random()
        if pick < 0.4:
            base = rng.choice([gen_int32, gen_fraction, gen_model, gen_int19])(rng)
            spot = rng.randint(0, len(base))
            action = rng.random()
            if action < 0.4:
                text = base[:spot] + rng.choice("0.eE+-x ") + base[spot:]
            elif action < 0.7:
                text = base[:spot] + base[spot + 1:]
            else:
                text = base[:spot] + rng.choice("0.eE+-") + base[spot + 1:]
        elif pick < 0.7:
            text = "".join(rng.choice("0123456789.eE+-") for _ in range(rng.randint(1, 12)))
        else:
            text = rng.choice(["-", ".5", "1.", "1e", "1e+", "01", "-01", "00", "1.2.3", "1e5e5", "1e5.5",
                               "--1", "+1", "1-", "-.5", "1.e5", "0x10", "1E", "-e5", "1e+-5", "Infinity",
                               "NaN", "1 ", "0.5e", "12a", "1_000", "", "e5", "5-", "1.5E+", "00.5"])
        text = text[:32]
        if encoder.NUMBER_PATTERN.fullmatch(text.encode()) is None:
            return text


def gen_long(rng):
    text = gen_long_valid(rng)
    if rng.random() < 0.3:
        spot = rng.choice([0, 1, 30, 31, 32, 33, 63, 64, rng.randint(0, len(text))])
        spot = min(spot, len(text))
        text = text[:spot] + rng.choice(".eE+-0x") + text[spot:]
    return text


def gen_long_valid(rng):
    pick = rng.random()
    if pick < 0.4:
        return signed(rng, digits(rng, rng.randint(33, 90)))
    if pick < 0.8:
        text = digits(rng, rng.randint(10, 60)) + "." + "".join(rng.choice("0123456789") for _ in range(rng.randint(5, 60)))
        if rng.random() < 0.3:
            text += "e-" + str(rng.randint(0, 400))
        return signed(rng, text)
    return "0." + "0" * rng.randint(40, 70) + "1"


# Integers beyond int64 in the binary64 slots, since ECO 2 converts them there
def gen_binary_eco2(rng):
    pick = rng.random()
    if pick < 0.1:
        return gen_int19(rng)
    if pick < 0.5:
        text = gen_wide(rng)
        if len(text) <= 32:
            return text
    return gen_model(rng)


CLASSES = {
    "int32": gen_int32,
    "int64": gen_int64,
    "int19": gen_int19,
    "beyond": gen_beyond,
    "fraction": gen_fraction,
    "model": gen_model,
    "many": gen_many,
    "edge": gen_edge,
    "full": gen_full,
    "invalid": gen_invalid,
    "long": gen_long,
}


# Pieces

class Stream:
    def __init__(self, rng, eco2=False):
        self.rng = rng
        self.eco2 = eco2
        self.converted = 0
        self.pieces = []
        self.expect = []

    def piece(self, kind, first, last, sep, data, err_syntax=0, err_bson=0, has_nul=0, result=(0, 0, 0, 0, 0),
              pad=True, text=""):
        raw = bytearray(data)
        if pad:
            raw += bytes(self.rng.choice(JUNK) for _ in range(32 - len(raw)))
        else:
            raw += bytes(32 - len(raw))
        word = int.from_bytes(bytes(raw), "little")
        fields = [kind, first, last, sep, len(data), err_syntax, err_bson, has_nul]
        self.pieces.append(" ".join(str(f) for f in fields) + " %064x" % word)
        enc, value, beyond, err, soft = result
        out_word = word
        if kind == PK_NUMBER and enc != NUM_TEXT:
            out_word = (word & ~MASK64) | value
        out_fields = [kind, first, last, sep, len(data), err_syntax | err, err_bson, has_nul]
        line = " ".join(str(f) for f in out_fields) + " %064x %d %016x %d" % (out_word, enc, value, beyond)
        # Put the soft_int64 column ahead of the text, which may hold spaces
        if self.eco2:
            line += " %d" % soft
        self.expect.append(line + " " + (text or "-"))

    def number(self, text, sep=None):
        sep = self.rng.randint(0, 3) if sep is None else sep
        err_in = int(self.rng.random() < 0.02)
        enc, value, beyond, err, soft = expected_number(text, self.eco2)
        self.converted += soft
        raw = text.encode()
        if len(raw) <= 32:
            self.piece(PK_NUMBER, 1, 1, sep, raw, err_in, result=(enc, value, beyond, err, soft), text=text)
            return
        chunks = [raw[i:i + 32] for i in range(0, len(raw), 32)]
        for index, chunk in enumerate(chunks):
            last = index == len(chunks) - 1
            result = (NUM_TEXT, 0, beyond if last else 0, err if last else 0, 0)
            self.piece(PK_NUMBER, int(index == 0), int(last), sep if index == 0 else 0, chunk,
                       err_in if last else 0, result=result, text=text)

    def other(self):
        rng = self.rng
        kind = rng.choice([PK_STRING, PK_STRING, PK_STRING, PK_OPEN_OBJ, PK_OPEN_ARR, PK_CLOSE_OBJ,
                           PK_CLOSE_ARR, PK_LITERAL, PK_END])
        sep = rng.randint(0, 3)
        flags = [int(rng.random() < 0.05) for _ in range(3)]
        if kind == PK_STRING:
            count = rng.choice([1, 1, 1, 2, 3])
            for index in range(count):
                size = 32 if index < count - 1 else rng.randint(0, 32)
                data = bytes(rng.randrange(256) for _ in range(size))
                self.piece(kind, int(index == 0), int(index == count - 1), sep if index == 0 else 0, data,
                           *flags, pad=False)
        elif kind == PK_LITERAL:
            self.piece(kind, 1, 1, sep, rng.choice([b"true", b"false", b"null"]), *flags, pad=False)
        else:
            self.piece(kind, 1, 1, sep, b"", *flags, pad=False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=10000, help="numbers of each class")
    parser.add_argument("--mode", choices=["random", "stream", "pairs", "rate"], default="random")
    parser.add_argument("--out", required=True)
    parser.add_argument("--eco2", action="store_true", help="expect the results of ECO 2")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    stream = Stream(rng, args.eco2)
    counts = {}
    binary = gen_binary_eco2 if args.eco2 else gen_model

    if args.mode == "random":
        classes = dict(CLASSES, wide=gen_wide) if args.eco2 else CLASSES
        order = [name for name in classes for _ in range(args.count)]
        # Take every boundary of ECO 2 once besides the random integers
        boundaries = list(WIDE_EDGES) if args.eco2 else []
        order += ["boundary"] * len(boundaries)
        rng.shuffle(order)
        for name in order:
            if rng.random() < 0.5:
                stream.other()
            stream.number(boundaries.pop() if name == "boundary" else classes[name](rng))
            counts[name] = counts.get(name, 0) + 1
    elif args.mode == "pairs":
        # Two binary64 numbers taken together in every eight tokens
        for _ in range(args.count):
            for slot in range(8):
                if slot in (0, 1):
                    stream.number(binary(rng))
                elif slot == 5:
                    stream.number(gen_int32(rng))
                else:
                    stream.piece(PK_STRING, 1, 1, 1, b"name%d" % slot, pad=False)
        counts["pair groups"] = args.count
    elif args.mode == "rate":
        # A one-digit integer and a 40-byte string in turn, two first pieces and a later piece a
        # group. The extra string of every block moves the later piece to the next lane.
        for _ in range(args.count):
            for pair in range(11):
                if pair < 10:
                    stream.number(rng.choice("0123456789"))
                stream.piece(PK_STRING, 1, 0, 1, b"a" * 32, pad=False)
                stream.piece(PK_STRING, 0, 1, 0, b"a" * 8, pad=False)
        counts["rate blocks"] = args.count
    else:
        # One binary64 number in every eight tokens
        for _ in range(args.count):
            for slot in range(8):
                if slot == 1:
                    stream.number(binary(rng))
                elif slot in (3, 7):
                    stream.number(gen_int32(rng))
                else:
                    stream.piece(PK_STRING, 1, 1, 1, b"name%d" % slot, pad=False)
        counts["stream groups"] = args.count

    with open(os.path.join(args.out, "pieces.txt"), "w") as handle:
        handle.write("\n".join(stream.pieces) + "\n")
    with open(os.path.join(args.out, "expect.txt"), "w") as handle:
        handle.write("\n".join(stream.expect) + "\n")
    summary = ", ".join("%s %d" % item for item in counts.items())
    print("gen: %d pieces (%s)" % (len(stream.pieces), summary))
    if args.eco2:
        print("gen: ECO 2 expectations, %d integers beyond int64 converted" % stream.converted)


if __name__ == "__main__":
    main()
