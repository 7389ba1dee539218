#!/usr/bin/env python3
# Test vector generator

import os
import random
import sys

import benchmark
import encoder
import pow10

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases")

WORD_BYTES = 32
FULL_KEEP = 0xFFFFFFFF
END_MARKER = 1 << 295
SET_LIMIT = 300 * 1024
HOLD_POSITIONS = 26


# Packets and beats

class Packet:
    def __init__(self, beats, note):
        self.beats = beats
        self.note = note


def packet(data, note="", empty_last=False):
    """Split JSON bytes into beats, with an all-zero keep on a closing beat if asked."""
    if isinstance(data, str):
        data = data.encode("utf-8")
    beats = []
    for start in range(0, len(data), WORD_BYTES):
        chunk = data[start:start + WORD_BYTES]
        beats.append([chunk.ljust(WORD_BYTES, b"\x00"), (1 << len(chunk)) - 1, False])
    if not beats or empty_last:
        beats.append([bytes(WORD_BYTES), 0, False])
    beats[-1][2] = True
    return Packet(beats, note)


def json_bytes(packets):
    return sum(len(encoder.packet_bytes(item.beats)[0]) for item in packets)


# Random valid documents

WHITESPACE = " \t\n\r"
SHORT_ESCAPES = {'"': '\\"', "\\": "\\\\", "\b": "\\b", "\f": "\\f", "\n": "\\n", "\r": "\\r", "\t": "\\t"}
CHAR_POOL = ("abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789 .,:;!?-_+*()[]{}<>=#$%&'@~^|`"
             '"\\/\x7f\u00e9\u00df\u00a9\u07ff\u20ac\u4e2d\u0800\uffff\ufeff\U0001f600\U0001d11e\U00010000\U0010ffff'
             "\x00\x01\x08\x09\x0a\x0c\x0d\x1f")


def hex4(rng, value):
    text = "%04x" % value
    return text.upper() if rng.random() < 0.5 else text


def escape_char(rng, char, escape_rate):
    code = ord(char)
    if char in SHORT_ESCAPES and (code < 0x20 or char in '"\\' or rng.random() < 0.5):
        return SHORT_ESCAPES[char]
    if code < 0x20:
        return "\\u" + hex4(rng, code)
    if rng.random() >= escape_rate:
        if char == "/" and rng.random() < 0.5:
            return "\\/"
        return char
    if code >= 0x10000:
        offset = code - 0x10000
        return "\\u" + hex4(rng, 0xD800 + (offset >> 10)) + "\\u" + hex4(rng, 0xDC00 + (offset & 0x3FF))
    return "\\u" + hex4(rng, code)


def render_string(rng, text, escape_rate=0.2):
    return '"' + "".join(escape_char(rng, char, escape_rate) for char in text) + '"'


def random_text(rng, length, allow_nul=True):
    pool = CHAR_POOL if allow_nul else CHAR_POOL.replace("\x00", "")
    return "".join(rng.choice(pool) for _ in range(length))


def random_space(rng, most=3):
    return "".join(rng.choice(WHITESPACE) for _ in range(rng.randint(0, most)))


NUMBER_CLASSES = {
    "int32": lambda rng: str(rng.randint(-(1 << 31), (1 << 31) - 1)),
    "small": lambda rng: str(rng.randint(-99, 999)),
    "int32 bound": lambda rng: rng.choice(["2147483647", "-2147483648", "2147483648", "-2147483649", "0", "-0"]),
    "int64": lambda rng: str(rng.choice([-1, 1]) * rng.randint(1 << 31, (1 << 63) - 1)),
    "int64 19 digits": lambda rng: str(rng.randint(10 ** 18, (1 << 63) - 1)),
    "int64 bound": lambda rng: rng.choice(["9223372036854775807", "-9223372036854775808"]),
    "beyond int64": lambda rng: rng.choice(["9223372036854775808", "-9223372036854775809",
                                            str(rng.randint(10 ** 19, 10 ** 24))]),
    "fraction": lambda rng: "%s%d.%s" % (rng.choice(["", "-"]), rng.randint(0, 99999),
                                         "".join(rng.choice("0123456789") for _ in range(rng.randint(1, 9)))),
    "exponent": lambda rng: "%s%de%s%d" % (rng.choice(["", "-"]), rng.randint(1, 9999),
                                           rng.choice(["", "+", "-"]), rng.randint(0, 300)),
    "full": lambda rng: "%s%d.%dE%d" % (rng.choice(["", "-"]), rng.randint(0, 9), rng.randint(0, 10 ** 12),
                                        rng.randint(-300, 300)),
    "zero": lambda rng: rng.choice(["0.0", "-0.0", "0e5", "-0E-7", "0.000"]),
    "underflow": lambda rng: rng.choice(["1e-400", "-2.5e-360"]),
    "give-up": lambda rng: rng.choice(["1e23", "9007199254740993.0", "5e-324", "1e309", "-1.5e400",
                                       "1.2345678901234567891234"]),
    "long text": lambda rng: "1" + "".join(rng.choice("0123456789") for _ in range(rng.randint(32, 60))),
}


def random_number(rng, classes=None):
    name = rng.choice(sorted(classes or NUMBER_CLASSES))
    return NUMBER_CLASSES[name](rng)


class Writer:
    """Render a random value tree as JSON text."""

    def __init__(self, rng, depth_max=10, long_rate=0.02, no_text=False):
        self.rng = rng
        self.depth_max = depth_max
        self.long_rate = long_rate
        self.classes = [name for name in NUMBER_CLASSES
                        if not (no_text and name in ("beyond int64", "give-up", "long text"))]

    def string_length(self):
        roll = self.rng.random()
        if roll < self.long_rate:
            return self.rng.randint(601, 900)
        if roll < 0.15:
            return self.rng.randint(33, 120)
        return self.rng.randint(0, 20)

    def scalar(self):
        rng = self.rng
        kind = rng.randrange(3)
        if kind == 0:
            return render_string(rng, random_text(rng, self.string_length()))
        if kind == 1:
            return random_number(rng, self.classes)
        return rng.choice(["true", "false", "null"])

    def value(self, level):
        rng = self.rng
        if level < self.depth_max and rng.random() < 0.45 / (1 + 0.15 * level):
            return self.container(level + 1, rng.random() < 0.5)
        return self.scalar()

    def container(self, level, is_object, members=None):
        rng = self.rng
        count = rng.randint(0, 6) if members is None else members
        parts = []
        for _ in range(count):
            item = self.value(level)
            if is_object:
                name = render_string(rng, random_text(rng, self.string_length(), allow_nul=False))
                item = name + random_space(rng) + ":" + random_space(rng) + item
            parts.append(random_space(rng) + item + random_space(rng))
        opener, closer = ("{", "}") if is_object else ("[", "]")
        return opener + ",".join(parts) + random_space(rng) + closer

    def chain(self, depth):
        rng = self.rng
        text = self.scalar()
        for level in range(depth, 0, -1):
            if rng.random() < 0.5:
                text = "{%s\"n%d\":%s%s}" % (random_space(rng), level, text, random_space(rng))
            else:
                text = "[%s,%s]" % (self.scalar(), text)
        return text


# Placement searches

def align_size_field(build, targets):
    """Find a pad length that puts the first inner size field at each target offset."""
    documents = []
    for target in targets:
        for pad in range(0, 256):
            document = build(pad)
            result = encoder.encode(document.encode("utf-8"))
            assert result.released, document
            if len(result.size_offsets) > 1 and result.size_offsets[1] % WORD_BYTES == target and \
                    result.size_offsets[1] > WORD_BYTES:
                documents.append(document)
                break
        else:
            raise RuntimeError("no pad reaches offset %d" % target)
    return documents


def split_across_word(prefix, piece, split, suffix):
    """Pad a string so that piece starts split bytes ahead of a 32-byte boundary."""
    start = len(prefix.encode("utf-8")) + 1
    pad = (-(start + split)) % WORD_BYTES
    return prefix + '"' + "p" * pad + piece + 'q"' + suffix


def hold_pieces(text):
    """Count the pieces that a document of brackets, numbers and literals puts into the hold queue."""
    pieces = 1
    for token in encoder.tokenize(text.encode("ascii")):
        if isinstance(token, encoder.Token):
            assert token.kind != encoder.STRING, text
            pieces += max(1, -(-len(token.raw) // WORD_BYTES))
    return pieces


def every_position(documents, index):
    """Check that number index of each document, by its last piece, meets every hold queue position.

    Positions are counted from the first document, so the check holds wherever the queue stands at the start."""
    seen = set()
    start = 0
    for text in documents:
        numbers = [token for token in encoder.tokenize(text.encode("ascii"))
                   if isinstance(token, encoder.Token) and token.kind == encoder.NUMBER]
        through = hold_pieces(text[:numbers[index].end]) - 1
        seen.add((start + through - 1) % HOLD_POSITIONS)
        start += hold_pieces(text)
    if len(seen) != HOLD_POSITIONS:
        raise RuntimeError("sweep of %d documents meets %d hold queue positions" % (len(documents), len(seen)))


def sticky_changes(kept, q, tie):
    """Tell whether a nonzero dropped digit changes an exact integer's binary64, by its tie or by a give-up."""
    exact = pow10.convert(False, kept, q, integer=True)
    inexact = pow10.convert(False, kept, q, integer=True, sticky=True)
    if exact is None:
        return False
    return inexact is not None and inexact != exact if tie else inexact is None


# Vector sets

def bench_set():
    return [packet(document, "benchmark %d" % number)
            for number, document in enumerate(benchmark.make_documents(12, 2024))]


def mixed_set():
    rng = random.Random(11)
    writer = Writer(rng)
    packets = []

    # Add random documents of every shape
    for number in range(40):
        is_object = number % 3 != 2
        text = random_space(rng) + writer.container(1, is_object, rng.randint(1, 8)) + random_space(rng, 6)
        packets.append(packet(text, "random %d" % number))

    # Add documents that reach depth 10
    for number in range(4):
        packets.append(packet(writer.chain(9 + (number % 2)) if number < 2 else
                              "[" * 10 + writer.scalar() + "]" * 10, "depth 10 chain %d" % number))

    # Add empty containers and whitespace of every kind
    packets.append(packet("{}", "empty object"))
    packets.append(packet(" \t\r\n[ \t\r\n] \t\r\n", "empty array in whitespace"))
    packets.append(packet('{"a":{},"b":[],"c":[{},[],{"d":[]}],"e":""}', "nested empties"))
    packets.append(packet('[ "x" ]' + " " * (2 * WORD_BYTES - 7), "packet of whole beats", empty_last=True))

    # Add surrogate pairs and raw four-byte characters across a word boundary
    parts = []
    for split in range(1, 12):
        prefix = "[" + ",".join(parts) + ("," if parts else "")
        text = split_across_word(prefix, "\\ud83d\\udE00", split, "")
        parts.append(text[len(prefix):])
    packets.append(packet("[" + ",".join(parts) + "]", "surrogate pair across words"))
    parts = []
    for split in range(1, 4):
        prefix = '{"raw":[' + ",".join(parts) + ("," if parts else "")
        text = split_across_word(prefix, "\U0001f600", split, "")
        parts.append(text[len(prefix):])
    packets.append(packet('{"raw":[' + ",".join(parts) + "]}", "raw four-byte character across words"))

    # Add inner size fields at offsets 28 to 31 of an output word
    for document in align_size_field(
            lambda pad: '{"p":"%s","o":{"a":1,"b":{"c":true}},"z":null}' % ("s" * pad), range(28, 32)):
        packets.append(packet(document, "object size field at word end"))
    for document in align_size_field(
            lambda pad: '["%s",[1.5,[2],{"k":"v"}],false]' % ("s" * pad), range(28, 32)):
        packets.append(packet(document, "array size field at word end"))

    # Add long names and strings with escapes
    packets.append(packet('{%s:%s}' % (render_string(rng, random_text(rng, 700, allow_nul=False), 0.3),
                                       render_string(rng, random_text(rng, 650), 0.3)), "long name and string"))
    packets.append(packet('{%s:[%s]}' % (render_string(rng, "n" * 40), render_string(rng, "v" * 33)),
                          "name and string over one word"))

    # Close eight arrays whose size fields share one bank, so their patches are still queued at the end.
    # The next document then opens behind that backlog, with patches that race the words they patch.
    # The patches of these documents are numbered from about 720, which puts most of them in 768 to 1023,
    # a range where bit 8 of the queue's pointers is set.
    rng = random.Random(13)
    writer = Writer(rng, no_text=True)
    for number in range(4):
        text = '"e"'
        for _ in range(8):
            text = '["%s",%s]' % ("s" * 241, text)
        packets.append(packet(text, "eight closes in one bank %d" % number))
        packets.append(packet(writer.container(1, True, 8), "random behind a backlog %d" % number))
    return packets


def numbers_set():
    documents = [
        # int32 and int64 edges
        ["0", "-0", "1", "-1", "2147483647", "-2147483648", "2147483648", "-2147483649"],
        ["123456789012345678", "999999999999999999", "-999999999999999999", "100000000000000000"],
        ["1234567890123456789", "9223372036854775807", "-9223372036854775808", "1000000000000000000"],
        ["9223372036854775808", "-9223372036854775809", "9999999999999999999"],
        ["10000000000000000000", "12345678901234567890", "18446744073709551615", "-18446744073709551616"],
        ["1000000000000000000000000", "1234567890123456789012345", "-9999999999999999999000000"],
        # Fractions, exponents and zeros
        ["-0.0", "0.0", "-0e5", "0E-7", "0.000", "-0.000e-400"],
        ["0.1", "1.5", "-2.25e-3", "1E10", "1e+10", "1e-10", "6.02214076e23", "3.141592653589793"],
        ["1.7976931348623157e308", "2.2250738585072014e-308", "1e308", "1e-307", "9007199254740992.0"],
        ["4.9406564584124654e-324", "5e-324", "2.2250738585072009e-308", "1e-310"],
        ["1e309", "-1e309", "1.7976931348623159e308", "1e400"],
        ["1e-400", "-1e-400", "1e-343", "9999999999999999999e-362"],
        ["9007199254740993.0", "4503599627370496.5", "1e23", "5e22", "9007199254740995.0"],
        ["123456789012345678901e-5", "1.0000000000000000000000", "12345678901234567890.5"],
        # Lengths of 32 and 33 characters
        ["0." + "1234567890123456789" + "0" * 11, "0." + "1234567890123456789" + "0" * 12,
         "1" + "0" * 31, "1" + "0" * 32, "-" + "1" * 31, "12345678901234567890123456789012"],
        ["1" + "0" * 2000],
        ["1" + "0" * 2000 + "e-2000"],
    ]
    packets = []
    for number, values in enumerate(documents):
        packets.append(packet("[" + ",".join(values) + "]", "numbers %d" % number))

    # Add the same numbers as object members
    for number, values in enumerate(documents[:15]):
        members = ",".join('"n%d":%s' % (index, value) for index, value in enumerate(values))
        packets.append(packet("{" + members + "}", "named numbers %d" % number))

    # Add one number per document so each flag is seen alone
    singles = [value for values in documents[:15] for value in values]
    for value in singles:
        packets.append(packet('{"v":%s}' % value, "single " + value[:40]))

    # Add long numbers with every exponent form, valid and not
    long_digits = "1234567890" * 4
    long_forms = [long_digits + "e+5", long_digits + "E+12", long_digits + "e-5", "-" + long_digits + "E5",
                  "0." + long_digits + "e+3", long_digits + ".25e+1"]
    for value in long_forms:
        packets.append(packet("[%s]" % value, "long number " + value[-6:]))
    for value in (long_digits + "e+", long_digits + "e++5", long_digits + "+5", long_digits + ".e5"):
        packets.append(packet("[%s]" % value, "bad long number " + value[-6:]))

    # Add one nonzero dropped digit at each place past the nineteenth
    for place in range(19, 31):
        digits = ["0"] * 31
        digits[0] = "7"
        digits[place] = "3"
        text = "".join(digits)
        packets.append(packet("[%s,%s.5,%se-40]" % (text, text, text), "dropped digit at %d" % place))

    # Add fractions behind every count of leading zeros
    for zeros in range(0, 29):
        packets.append(packet("[0.%s17,-0.%s9e3]" % ("0" * zeros, "0" * zeros), "leading zeros %d" % zeros))

    # Put an exponent sign at every byte of a long number's second piece, in either lane
    for shift in range(32):
        body = "9" * (33 + shift)
        packets.append(packet("[%se+7]" % body, "long plus at %d" % shift))
        packets.append(packet("[1,-%sE+7]" % body, "long plus after one at %d" % shift))

    # Put the one nonzero dropped digit at every place of numbers up to 32 characters, alone
    for length in (20, 24, 28, 32):
        for place in range(19, length):
            digits = ["0"] * length
            digits[0] = "4"
            digits[place] = "6"
            text = "".join(digits)
            packets.append(packet("[%s]" % text, "dropped digit of %d at %d" % (length, place)))
            packets.append(packet("[0,%s]" % text, "dropped digit of %d at %d, second" % (length, place)))

    # Put an exponent sign at every byte of a long number's first piece
    for place in range(1, 31):
        text = "5" * place + "e+" + "0" * 40 + "3"
        packets.append(packet("[%s]" % text, "long exponent sign at %d" % (place + 1)))
        packets.append(packet("[2,%s]" % text, "long exponent sign at %d, second" % (place + 1)))

    # Put the one nonzero dropped digit at every place of fractions up to 32 characters
    for length in (24, 28):
        for place in range(19, length):
            digits = ["0"] * length
            digits[0] = "4"
            digits[place] = "6"
            text = "".join(digits) + "e-5"
            packets.append(packet("[%s]" % text, "dropped fraction digit of %d at %d" % (length, place)))
            packets.append(packet("[0,%s]" % text, "dropped fraction digit of %d at %d, second" % (length, place)))

    # Put the one nonzero dropped digit at every place of 32-character numbers with a point
    for place in range(19, 30):
        digits = ["0"] * 30
        digits[0] = "4"
        digits[place] = "6"
        text = "".join(digits) + ".0"
        packets.append(packet("[%s]" % text, "dropped digit before the point at %d" % place))
        packets.append(packet("[0,%s]" % text, "dropped digit before the point at %d, second" % place))
        packets.append(packet("[0,1,%s]" % text, "dropped digit before the point at %d, third" % place))

    # Put a long fraction behind few leading zeros
    for zeros in range(0, 10):
        packets.append(packet("[0.%s1234567890123]" % ("0" * zeros), "long fraction behind %d zeros" % zeros))
        packets.append(packet("[3,0.%s1234567890123]" % ("0" * zeros), "long fraction behind %d zeros, second" % zeros))

    # Put leading zeros ahead of a fraction with dropped digits, zero or not, in either lane
    kept = "1234567890123456789"
    for zeros in range(0, 11):
        for dropped in range(1, 12 - zeros):
            plain = "0." + "0" * zeros + kept + "0" * dropped
            lost = plain[:-1] + "7"
            packets.append(packet("[%s,%s]" % (plain, lost), "dropped digits %d behind %d zeros" % (dropped, zeros)))
            if zeros + dropped <= 10:
                packets.append(packet("[4,-%s,-%s]" % (plain, lost),
                                      "negative dropped digits %d behind %d zeros" % (dropped, zeros)))

    # Put leading zeros ahead of a lone fraction, in either lane
    for zeros in range(0, 29):
        packets.append(packet("[0.%s3]" % ("0" * zeros), "lone fraction behind %d zeros" % zeros))
        packets.append(packet("[7,0.%s3]" % ("0" * zeros), "second fraction behind %d zeros" % zeros))

    # Add random doubles over the whole range
    rng = random.Random(41)
    for index in range(60):
        values = []
        for _ in range(16):
            digits = str(rng.randrange(1, 10 ** rng.randint(1, 19)))
            point = rng.randint(1, len(digits))
            text = digits[:point] + "." + (digits[point:] or "0")
            values.append("%s%se%d" % (rng.choice(["", "-"]), text, rng.randint(-330, 300)))
        packets.append(packet("[" + ",".join(values) + "]", "random doubles %d" % index))

    # Put exactly convertible numbers of 32 characters, and the same forms with one more zero, which stay text
    limit_pairs = [("0.%s1", 29), ("-0.%s1", 28), ("1%s.0", 29), ("-1%s.0", 28), ("2.5%s", 29), ("1.%se+10", 26),
                   ("-7.%sE-5", 26), ("4%s", 31), ("-4%s", 30)]
    for form, zeros in limit_pairs:
        for extra in (0, 1):
            text = form % ("0" * (zeros + extra))
            assert len(text) == 32 + extra
            packets.append(packet('{"v":%s}' % text, "%d characters %s" % (len(text), text)))
            packets.append(packet("[1,%s,%s]" % (text, text), "%d characters in an array, %s" % (len(text), text)))

    # Add the integers around and beyond int64, written out in full
    beyond = ["-9223372036854775809", "-9223372036854775808", "9223372036854775807", "9223372036854775808",
              "18446744073709551615", "18446744073709551616", "-18446744073709551616", "9" * 32, "-" + "9" * 31,
              "1" + "0" * 31, "-1" + "0" * 30, "9" * 19 + "0" * 13, "-" + "9" * 19 + "0" * 12]
    beyond += ["1" + "0" * zeros for zeros in range(19, 32)] + ["-1" + "0" * zeros for zeros in range(19, 31)]

    # Add integers halfway between two doubles, whose tie goes to the even one, below or above
    for exponent in (63, 64, 65, 70, 80, 90, 100, 103):
        step = 1 << (exponent - 52)
        beyond += [str((1 << exponent) + step // 2), str((1 << exponent) + 3 * step // 2),
                   "-" + str((1 << exponent) + step // 2)]

    # Add halfway integers that end in zeros, with at most 19 significant digits, both ways of the tie
    for exponent, zeros in ((70, 3), (80, 6), (90, 9), (100, 12)):
        odd = -(-(1 << 53) // 5 ** zeros) * 5 ** zeros
        odd += 5 ** zeros if odd % 2 == 0 else 0
        beyond += [str(odd << (exponent - 53)), str((odd + 2 * 5 ** zeros) << (exponent - 53))]

    # Add integers of 20 to 32 digits with a nonzero digit past the nineteenth
    rng = random.Random(43)
    for length in range(20, 33):
        for text in ("1" + "0" * 18 + "7" + "0" * (length - 20), "1" + "0" * (length - 2) + "3",
                     str(rng.randrange(10 ** (length - 1), 10 ** length)),
                     "-" + str(rng.randrange(10 ** (length - 1), 10 ** length))):
            if text not in beyond:
                beyond.append(text)
    for start in range(0, len(beyond), 8):
        packets.append(packet("[" + ",".join(beyond[start:start + 8]) + "]", "beyond int64 %d" % start))
    for value in beyond:
        packets.append(packet('{"v":%s}' % value, "single " + value))

    # Add 32-digit integers ending in 13 zeros that would convert differently with a nonzero 32nd digit.
    # The 32nd digit is folded into the dropped ones, so a zero there must leave the sticky bit clear.
    rng = random.Random(47)
    for shift, count in ((37, 2), (38, 2), (39, 2), (40, 2), (0, 4)):
        for _ in range(count):
            while True:
                kept = rng.randrange(10 ** 18 >> shift, 10 ** 19 >> shift) << shift | (1 << shift)
                if 10 ** 18 <= kept < 10 ** 19 and sticky_changes(kept, 13, bool(shift)):
                    break
            text = str(kept) + "0" * 13
            kind = "tie" if shift else "give-up"
            packets.append(packet("[%s]" % text, "32 digits, %s with a zero last digit %s" % (kind, text)))
            packets.append(packet("[0,%s]" % text, "32 digits, %s with a zero last digit, second" % kind))
            packets.append(packet('{"v":%s,"w":%s}' % (text, text),
                                  "32 digits, %s with a zero last digit, twice" % kind))

    # Step a number that the converter finds faulty through every hold queue position, one a document.
    # The binary64 number ahead of it is still converting when the fault returns, so the fault waits
    # in its entry instead of passing straight to the output.
    faults = ["01", "-01", "1.", "1e", "1e+", "-", "1.e5", "1.5.5", "--1", "1ee5", "0x10", "2-1", "1e5e5"]
    documents = ["[1.5,%s]" % faults[step % len(faults)] for step in range(HOLD_POSITIONS)]
    every_position(documents, 1)
    for step, text in enumerate(documents):
        packets.append(packet(text, "converter fault at hold step %d" % step))

    # Step faulty long numbers and long integers through every hold queue position
    bad_long = [long_digits + "e+", long_digits + "e++5", long_digits + "+5", long_digits + ".e5",
                "0" + long_digits, long_digits + "-"]
    documents = ["[%s]" % bad_long[step % len(bad_long)] for step in range(HOLD_POSITIONS)]
    every_position(documents, 0)
    for step, text in enumerate(documents):
        packets.append(packet(text, "bad long number at hold step %d" % step))
    documents = ["[%s%d%s]" % ("-" if step % 2 else "", step + 1, "0" * 32) for step in range(HOLD_POSITIONS)]
    every_position(documents, 0)
    for step, text in enumerate(documents):
        packets.append(packet(text, "long integer at hold step %d" % step))
    return packets


def long_set():
    rng = random.Random(23)
    writer = Writer(rng, long_rate=0.1, no_text=True)
    packets = []

    # Add long strings
    for length in (100, 1000, 9000):
        packets.append(packet('{"s":"%s"}' % ("abcdefghij" * (length // 10)), "string of %d bytes" % length))
        packets.append(packet('[%s]' % render_string(rng, random_text(rng, length), 0.2),
                              "escaped string of %d characters" % length))

    # Add names of 600 bytes ahead of every value type
    values = ['"value"', "12", "-5000000000", "2.5", "1e400", "true", "false", "null", '{"x":1}', "[1,2]",
              "{}", "[]", '"%s"' % ("w" * 700)]
    for value in values:
        name = "".join(rng.choice("abcdefghijklmnopqrstuvwxyz") for _ in range(600))
        packets.append(packet('{"%s":%s,"after":1}' % (name, value), "long name then " + value[:12]))
    name = "\\u00e9" * 300
    packets.append(packet('{"%s":1}' % name, "escaped name of 600 bytes"))

    # Add deep documents with long strings inside
    for depth in (20, 40, 64):
        inner = '"%s"' % ("d" * 2000)
        for level in range(depth - 1, 0, -1):
            inner = '{"level%d":%s,"tail":"%s"}' % (level, inner, "t" * (50 + level)) if level % 2 else \
                '["%s",%s]' % ("a" * 40, inner)
        packets.append(packet(inner, "depth %d with long strings" % depth))
    for number in range(4):
        packets.append(packet(writer.container(1, True, 6), "random long %d" % number))
    return packets


def drops_set():
    valid = ['{"ok":1}', '[true,false,null]', '{"a":{"b":[1,2.5,"c"]}}']
    packets = []
    counter = [0]

    def keep_one():
        packets.append(packet(valid[counter[0] % len(valid)], "valid"))
        counter[0] += 1

    def drop(data, note, empty_last=False):
        item = packet(data, note, empty_last)
        packets.append(item)
        keep_one()
        return item

    # Syntax: separators and structure
    for text in ['{"a" 1}', '{"a"::1}', '{"a":1 "b":2}', '{"a":1,,"b":2}', '[1 2]', '[1,,2]', '{"a":1,}',
                 '[1,]', '[,]', '{,}', '[,1]', '{"a":1]', '[1}', '{"a":[1}', '{1:2}', '{"a"}', '{"a":}',
                 ']', '}', '[', '{"a":1', ':{}', ',[]', '{"a",1}', '["a":1]']:
        drop(text, "syntax " + text)

    # Syntax: literals and numbers
    for text in ['[tru]', '[True]', '[nul]', '[falsey]', '[nan]', '[01]', '[1.]', '[-]', '[1e]', '[.5]', '[+1]',
                 '[1e+]', '[-01]', '[1.e5]', '[0x10]', '[1.5.5]', '[--1]', '[1ee5]']:
        drop(text, "syntax " + text)

    # Syntax: string bytes and escapes
    for data in [b'["a\x01b"]', b'["\x1f"]', b'["tab\there"]', b'["\\x"]', b'["\\u12"]', b'["\\u12G4"]',
                 b'["\\U0041"]', b'["\xff"]', b'["\xc0\x80"]', b'["\xc1\xbf"]', b'["\xe0\x80\xaf"]',
                 b'["\xed\xa0\x80"]', b'["\xf4\x90\x80\x80"]', b'["\xf5\x80\x80\x80"]', b'["\x80"]',
                 b'["\xe2\x82"]', b'{"\xff":1}', b'["a\\']:
        drop(data, "syntax string %r" % data)
    prefix = b'{"k":"'
    pad = WORD_BYTES - 1 - len(prefix)
    drop(prefix + b"u" * pad + b'\xc3"}', "syntax incomplete sequence at word end")
    drop(prefix + b"u" * (pad - 1) + b'\xe2\x82"}', "syntax incomplete three-byte sequence at word end")

    # Syntax: top level and packet faults
    for text in ['1', '"text"', 'true', 'null', '  ', '']:
        drop(text, "syntax top level %r" % text)
    drop('{},', "syntax comma after the value")
    drop('{}{}', "syntax second value")
    drop('[1] 2', "syntax number after the value")
    drop('{"a":1}' + " " * (100 * WORD_BYTES) + "x", "syntax text after 100 beats of spaces")
    drop('{"a":"open', "syntax packet ends in a string")
    drop('{"a":12', "syntax packet ends in a number")
    drop(b"", "syntax empty packet")
    drop('{"s":"%s"}' % ("h" * 80), "syntax keep hole on an inner beat").beats[1][1] = 0xFFFF7FFF
    drop('{"s":"%s"}' % ("h" * 80), "syntax keep zero on an inner beat").beats[0][1] = 0
    hole_last = drop('{"s":"%s"} ' % ("h" * 50), "syntax keep hole on the last beat")
    hole_last.beats[-1][1] = 0x00000FF7
    hole_last.beats[-1][0] = hole_last.beats[-1][0].replace(b"\x00", b" ")
    gap_last = drop('{"s":"%s"}' % ("h" * 40), "syntax keep gap in the last beat")
    gap_last.beats[-1][1] = 0x0000FF0F
    gap_last.beats[-1][0] = gap_last.beats[-1][0].replace(b"\x00", b" ")

    # Keep a packet whose last beat is empty
    packets.append(packet('{"z":"%s"}' % ("e" * 24), "valid with an empty last beat", empty_last=True))

    # Bson
    for text in ['{"a\\u0000b":1}', '{"\\u0000":1}', '["\\ud800"]', '["\\udc00"]', '["x\\uDBFFy"]',
                 '["\\ud800\\u0041"]', '["\\udc00\\ud800"]', '{"\\ud83d":1}', '{"k":"\\uDFFF"}',
                 '["\\ud800\\ud800\\udc00"]', '{"a":1,"b\\u0000":2}']:
        drop(text, "bson " + text)
    keep_nul = packet('{"a":"\\u0000 is fine in a value"}', "valid NUL in a string value")
    packets.append(keep_nul)

    # Depth
    packets.append(packet("[" * 64 + "]" * 64, "valid depth 64"))
    packets.append(packet('{"a":' * 63 + "{}" + "}" * 63, "valid object depth 64"))
    drop("[" * 65 + "]" * 65, "depth 65")
    drop('{"a":' * 64 + "{}" + "}" * 64, "depth 65 objects")
    drop("[" * 70 + "]" * 70, "depth 70")
    drop('[[{"x":' * 22 + "1" + "}]]" * 22, "depth 66 mixed")

    # Size
    filler = "f" * (65536 - 13)
    packets.append(packet('{"a":"%s"}' % filler, "valid size 65536"))
    drop('{"a":"%s"}' % (filler + "f"), "size 65537")
    zeros = ",".join(["0"] * 5000)
    for target, note in ((65536, "valid size 65536 by elements"), (65537, "size 65537 at the closing bracket")):
        base = len(encoder.encode(("[%s,\"\"]" % zeros).encode()).bson)
        text = "[%s,\"%s\"]" % (zeros, "g" * (target - base))
        if target == 65536:
            packets.append(packet(text, note))
        else:
            drop(text, note)
    drop("[" + ",".join(["{}"] * 6100) + "]", "size by many empty objects")

    # Order of reasons
    drop('{"a\\u0000":1,"b":1.}', "bson ahead of a later syntax fault")
    drop('{"a":1.,"b\\u0000":1}', "syntax ahead of a later bson fault")
    drop('["\\ud800\\x"]', "syntax and bson in one token")
    drop("[" * 65 + '"\\ud800"' + "]" * 65, "depth ahead of a deeper bson fault")
    drop('["\\udc00",' + "[" * 65 + "]" * 65 + "]", "bson ahead of a later depth fault")
    many_zeros = ",".join(["0"] * 6700)
    drop("[%s,[1,}" % many_zeros, "size ahead of a later syntax fault")
    drop("[%s," % many_zeros + "[" * 65 + "]" * 65 + "]", "size ahead of a later depth fault")
    drop('{"a\\u0000":1} x', "bson ahead of text after the value")
    keep_fault = drop('{"k":"%s","b\\u0000":1}' % ("m" * 40), "bson ahead of a keep fault")
    keep_fault.beats[0][1] = 0x7FFFFFFF

    # Trailing commas, a syntax fault in the base revision and accepted by ECO 1
    values = ['"s"', '"%s"' % ("w" * 40), '"\\u00e9\\n"', "7", "-5000000000", "2.5", "1e400",
              "123456789012345678901234567890", "true", "false", "null", '{"k":1}', "[1,2]", "{}", "[]"]
    for value in values:
        for text in ('[%s,]' % value, '[0,%s,]' % value, '{"a":%s,}' % value, '{"a":1,"b":%s,}' % value):
            drop(text, "syntax trailing comma " + text)

    # Put whitespace and line breaks around the trailing comma
    for text in ['[1, ]', '[1,\n]', '[1 ,\r\n\t]', '{"a":1,\n}', '{"a":1\n,\n}', '{"a":"x" ,  \t\r\n }',
                 '[\n  1,\n  2,\n]', '{\n  "a": [\n    1,\n  ],\n}']:
        drop(text, "syntax trailing comma with whitespace %r" % text)

    # Close two levels in one cycle after trailing commas, in either lane
    for text in ['[[1,],]', '[0,[1,],]', '[[1,]]', '[0,[1,]]', '{"a":[1,],}', '{"a":{"b":1,},"c":[2,],}',
                 '[{},]', '[0,{},]', '[[],[],]', '[0,[],[],]']:
        drop(text, "syntax trailing comma at two closes " + text)

    # Trailing commas at depth 64, at the deepest level and at every level
    drop("[" * 63 + "[1,]" + "]" * 63, "syntax trailing comma at depth 64")
    drop("[" * 63 + "[1,]" + ",]" * 63, "syntax trailing comma at every level of 64")
    drop('{"a":' * 63 + '{"b":1,}' + "}" * 63, "syntax trailing comma in an object at depth 64")
    drop('{"a":' * 63 + '{"b":1,}' + ",}" * 63, "syntax trailing comma in every object of 64")
    drop("[" * 63 + "[]," + "]" * 63, "syntax trailing comma after an empty array at depth 64")

    # Put the comma and the close in one window, and on either side of a window edge
    for comma in (29, 30, 31, 32, 63):
        for gap in ("", " ", "  \n"):
            drop('["%s",%s]' % ("p" * (comma - 3), gap), "syntax array comma at byte %d, gap %r" % (comma, gap))
            drop('{"k":"%s",%s}' % ("p" * (comma - 7), gap), "syntax object comma at byte %d, gap %r" % (comma, gap))

    # Commas that stay invalid with ECO 1
    for text in ['[,]', '{,}', '[ , ]', '{\n,\n}', '[,,]', '[1,,]', '{"a":1,,}', '[1,,,]', '[[],,]', '[,1]',
                 '{,"a":1}', '[1,,2]', '{"a":,}', '[1,]]', '[1,],', '{"a":1,]', '[1,}']:
        drop(text, "syntax comma still invalid %r" % text)
    drop("[" * 64 + ",]" + "]" * 63, "syntax comma still invalid, alone at depth 64")
    return packets


# Files

def beat_line(data, keep, last, user=False, end=False):
    value = int.from_bytes(data, "little") | keep << 256 | int(last) << 288 | int(user) << 289 | int(end) << 295
    return "%074x\n" % value


def run_set(packets, eco1=False, eco2=False):
    """Run the model over a set and return the output lines and counters."""
    lines = []
    counters = {"out": 0, "flagged": 0, "syntax": 0, "bson": 0, "depth": 0, "size": 0}
    soft_int64 = False
    for item in packets:
        data, fault = encoder.packet_bytes(item.beats)
        result = encoder.encode(data, fault, eco1=eco1, eco2=eco2)
        soft_int64 = soft_int64 or result.soft_int64
        if not result.released:
            counters[result.reason] += 1
            continue
        counters["out"] += 1
        counters["flagged"] += int(result.flag)
        bson = result.bson
        for start in range(0, len(bson), WORD_BYTES):
            chunk = bson[start:start + WORD_BYTES]
            last = start + WORD_BYTES >= len(bson)
            lines.append(beat_line(chunk.ljust(WORD_BYTES, b"\x00"), (1 << len(chunk)) - 1, last, result.flag))
    return lines, counters, soft_int64


def write_set(name, packets, eco1=False, eco2=False):
    size = json_bytes(packets)
    if size > SET_LIMIT:
        raise RuntimeError("set %s holds %d bytes of JSON" % (name, size))
    lines, counters, soft_int64 = run_set(packets, eco1, eco2)

    # The testbench expects SOFT_INT64 set after every eco2 set, and clear after the others
    if soft_int64 != eco2:
        raise RuntimeError("set %s %s an integer beyond int64 that converts" % (name, "lacks" if eco2 else "holds"))
    with open(os.path.join(CASES_DIR, name + ".in.hex"), "w") as handle:
        for item in packets:
            for data, keep, last in item.beats:
                handle.write(beat_line(data, keep, last))
        handle.write(beat_line(bytes(WORD_BYTES), 0, False, end=True))
    with open(os.path.join(CASES_DIR, name + ".out.hex"), "w") as handle:
        handle.writelines(lines)
        handle.write(beat_line(bytes(WORD_BYTES), 0, False, end=True))
    with open(os.path.join(CASES_DIR, name + ".cnt.hex"), "w") as handle:
        for key in ("out", "flagged", "syntax", "bson", "depth", "size"):
            handle.write("%08x\n" % counters[key])
    print("  %-13s %3d packets %7d JSON bytes %5d output beats  out %d flagged %d syntax %d bson %d depth %d "
          "size %d%s" % (name, len(packets), size, len(lines), counters["out"], counters["flagged"],
                          counters["syntax"], counters["bson"], counters["depth"], counters["size"],
                          "  SOFT_INT64" if soft_int64 else ""))
    return counters


def main():
    os.makedirs(CASES_DIR, exist_ok=True)

    print("writing %s" % pow10.TABLE_FILE)
    pow10.write_table()

    print("building sets")
    sets = {"bench": bench_set(), "mixed": mixed_set(), "drops": drops_set(), "numbers": numbers_set(),
            "long": long_set()}

    print("writing sets to %s" % CASES_DIR)
    for name, packets in sets.items():
        write_set(name, packets)

    # Write a set's ECO expectations, SOFT_INT64 included, wherever they differ from the base ones,
    # since the testbench plays the base set otherwise. eco1_mixed is written although it equals mixed.
    for name, packets in sets.items():
        base = run_set(packets)
        for eco in (1, 2):
            options = {"eco1": eco == 1, "eco2": eco == 2}
            label = "eco%d_%s" % (eco, name)
            if label == "eco1_mixed" or run_set(packets, **options) != base:
                write_set(label, packets, **options)


if __name__ == "__main__":
    sys.exit(main())
