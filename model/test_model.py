# Reference model tests

import json
import os
import random
import struct
import sys
import time
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import benchmark  # noqa: E402
import encoder  # noqa: E402
import make_cases  # noqa: E402
import pow10  # noqa: E402


def say(text):
    print(text, file=sys.stderr, flush=True)


# Expected BSON written out by hand from the BSON format
HAND_CASES = [
    (b"{}", "05000000 00", False),
    (b" [ ] ", "05000000 00", False),
    (b'{"a":1}', "0c000000 10 6100 01000000 00", False),
    (b'{"hello":"world"}', "16000000 02 68656c6c6f00 06000000 776f726c6400 00", False),
    (b'{"BSON":["awesome",5.05,1986]}',
     "31000000 04 42534f4e00 26000000 02 3000 08000000 617765736f6d6500"
     " 01 3100 333333333333 1440 10 3200 c2070000 00 00", False),
    (b'{"t":true,"f":false,"n":null}', "10000000 08 7400 01 08 6600 00 0a 6e00 00", False),
    (b"[5000000000]", "10000000 12 3000 00f2052a01000000 00", False),
    (b"[-2147483648,2147483648]", "17000000 10 3000 00000080 12 3100 0000008000000000 00", False),
    (b"[1.5,-0.0]", "1b000000 01 3000 000000000000f83f 01 3100 0000000000000080 00", False),
    (b'["\\u00e9\\ud83d\\ude00"]', "13000000 02 3000 07000000 c3a9f09f988000 00", False),
    (b'{"n":1e400}', "12000000 02 6e00 06000000 316534303000 00", True),
    (b'{"a":{"b":[]}}', "15000000 03 6100 0d000000 04 6200 05000000 00 00 00", False),
    (b'["a\\u0000b"]', "10000000 02 3000 04000000 61006200 00", False),
    (b'{"\\"\\\\\\/\\b\\f\\n\\r\\t":-0}', "13000000 10 225c2f080c0a0d0900 00000000 00", False),
]

# Drop reasons, with what eco1 gives where it differs
DROP_CASES = [
    (b'{"a":1,}', "syntax", None),
    (b"[1,]", "syntax", None),
    (b"[,]", "syntax", "syntax"),
    (b"{,}", "syntax", "syntax"),
    (b'{"a":1,,}', "syntax", "syntax"),
    (b"[1,2", "syntax", "syntax"),
    (b"[1]]", "syntax", "syntax"),
    (b"[01]", "syntax", "syntax"),
    (b"[1.]", "syntax", "syntax"),
    (b"[-]", "syntax", "syntax"),
    (b"[1e]", "syntax", "syntax"),
    (b'["\x1f"]', "syntax", "syntax"),
    (b'["\xed\xa0\x80"]', "syntax", "syntax"),
    (b"1", "syntax", "syntax"),
    (b"", "syntax", "syntax"),
    (b"{},", "syntax", "syntax"),
    (b'{"a\\u0000":1}', "bson", "bson"),
    (b'["\\udc00"]', "bson", "bson"),
    (b'["\\ud800x"]', "bson", "bson"),
    (b'["\\ud800\\x"]', "syntax", "syntax"),
    (b'{"a\\u0000":1,}', "bson", "bson"),
    (b"[" * 65 + b"]" * 65, "depth", "depth"),
    (b"[" * 65 + b'"\\ud800"' + b"]" * 65, "depth", "depth"),
    (b'["\\ud800",' + b"[" * 65 + b"]" * 65 + b"]", "bson", "bson"),
    (b'{"a":"' + b"x" * 65524 + b'"}', "size", "size"),
    (b'{"a":"' + b"x" * 65523 + b'",}', "syntax", None),
    (b'{"a":"' + b"x" * 65524 + b'",}', "syntax", "size"),
    (b'{"a":"' + b"x" * 65525 + b'",}', "size", "size"),
    (b'["' + b"x" * 65536 + b'",1.]', "size", "size"),
]


def hex_bytes(text):
    return bytes.fromhex(text.replace(" ", ""))


class Number:
    def __init__(self, text):
        self.text = text


def plain_bson(value):
    """Encode a value parsed by the json module, for a cross-check of the model."""
    def element(name, item):
        name_bytes = name.encode("utf-8") + b"\x00"
        if isinstance(item, list) and item and isinstance(item[0], tuple):
            return b"\x03" + name_bytes + document(item)
        if isinstance(item, list):
            return b"\x04" + name_bytes + document([(str(index), entry) for index, entry in enumerate(item)])
        if isinstance(item, str):
            data = item.encode("utf-8")
            return b"\x02" + name_bytes + struct.pack("<i", len(data) + 1) + data + b"\x00"
        if item is True or item is False:
            return b"\x08" + name_bytes + bytes([int(item)])
        if item is None:
            return b"\x0a" + name_bytes
        text = item.text
        as_text = b"\x02" + name_bytes + struct.pack("<i", len(text) + 1) + text.encode() + b"\x00"
        if len(text) > 32:
            return as_text
        if not any(mark in text for mark in ".eE"):
            number = int(text)
            if -(1 << 31) <= number < 1 << 31:
                return b"\x10" + name_bytes + struct.pack("<i", number)
            if -(1 << 63) <= number < 1 << 63:
                return b"\x12" + name_bytes + struct.pack("<q", number)
            return as_text
        if pow10.convert_text(text) is None:
            return as_text
        return b"\x01" + name_bytes + struct.pack("<d", float(text))

    def document(pairs):
        body = b"".join(element(name, item) for name, item in pairs if name is not None)
        return struct.pack("<i", len(body) + 5) + body + b"\x00"

    return document(value)


def load_pairs(text):
    # Mark an empty object so that it differs from an empty array
    def pairs(items):
        return items if items else [(None, None)]
    return json.loads(text, object_pairs_hook=pairs, parse_int=Number, parse_float=Number)


class HandWritten(unittest.TestCase):
    def test_documents(self):
        say("hand-written BSON, %d documents" % len(HAND_CASES))
        for data, expected, flag in HAND_CASES:
            with self.subTest(data=data):
                result = encoder.encode(data)
                self.assertTrue(result.released, result)
                self.assertEqual(result.bson.hex(), hex_bytes(expected).hex())
                self.assertEqual(result.flag, flag)


class Conversion(unittest.TestCase):
    def test_table(self):
        say("power-of-five table")
        self.assertEqual(pow10.TABLE[0], 1 << 127)
        self.assertEqual(pow10.TABLE[1], 5 << 125)
        self.assertEqual(pow10.TABLE[-1], ((1 << 130) + 4) // 5)
        self.assertEqual(len(pow10.TABLE), 651)
        for q, entry in pow10.TABLE.items():
            self.assertEqual(entry >> 127, 1, q)
        path = os.path.join(os.environ.get("TMPDIR", "/tmp"), "pow10_table_check.hex")
        pow10.write_table(path)
        with open(path) as handle:
            lines = handle.read().split()
        os.remove(path)
        self.assertEqual(len(lines), 768)
        self.assertEqual(lines[342], "8" + "0" * 31)
        self.assertEqual(lines[0], "%032x" % pow10.TABLE[-342])
        self.assertTrue(all(line == "0" * 32 for line in lines[651:]))

    def test_edges(self):
        say("conversion edges")
        cases = {"1e23": None, "9007199254740993.0": None, "9007199254740995.0": "9007199254740996",
                 "1.7976931348623157e308": "1.7976931348623157e308", "1e309": None, "5e-324": None,
                 "2.2250738585072014e-308": "2.2250738585072014e-308", "1e-400": "0", "-1e-400": "-0",
                 "0.1": "0.1", "1.0000000000000000000001": None, "1" + "0" * 25 + "e-25": "1"}
        for text, expected in cases.items():
            with self.subTest(text=text):
                got = pow10.convert_text(text)
                self.assertEqual(got, None if expected is None else pow10.float_bits(expected))

    def test_random(self):
        count = 200000
        say("conversion against float(), %d inputs" % count)
        started = time.time()
        checked, gave_up, failures, by_kind = pow10.self_test(count, seed=7, verbose=False)
        for kind in sorted(by_kind):
            total, given = by_kind[kind]
            say("  %-22s %6d inputs %6.2f%% given up" % (kind, total, 100.0 * given / total))
        say("  %d checked, %.2f%% given up, %d wrong, %.1f s" % (
            checked, 100.0 * gave_up / checked, len(failures), time.time() - started))
        self.assertEqual(failures, [])
        self.assertLess(gave_up / checked, 0.25)


class Drops(unittest.TestCase):
    def test_reasons(self):
        say("drop reasons, %d packets in base and eco1" % len(DROP_CASES))
        for data, reason, eco1_reason in DROP_CASES:
            with self.subTest(data=data[:60]):
                self.assertEqual(encoder.encode(data).reason, reason)
                self.assertEqual(encoder.encode(data, eco1=True).reason, eco1_reason)

    def test_limits(self):
        say("depth and size limits")
        self.assertTrue(encoder.encode(b"[" * 64 + b"]" * 64).released)
        self.assertEqual(encoder.encode(b"[" * 65 + b"]" * 65).reason, "depth")
        kept = encoder.encode(b'{"a":"' + b"x" * 65523 + b'"}')
        self.assertEqual(len(kept.bson), 65536)
        self.assertEqual(encoder.encode(b'{"a":"' + b"x" * 65524 + b'"}').reason, "size")

    def test_keep(self):
        say("keep faults")
        good = make_cases.packet('{"s":"%s"}' % ("k" * 40))
        data, fault = encoder.packet_bytes(good.beats)
        self.assertFalse(fault)
        self.assertTrue(encoder.encode(data, fault).released)
        for beat, keep in ((0, 0xFFFFFFFE), (-1, 0x5), (0, 0)):
            bad = make_cases.packet('{"s":"%s"}' % ("k" * 40))
            bad.beats[beat][1] = keep
            data, fault = encoder.packet_bytes(bad.beats)
            self.assertTrue(fault)
            self.assertEqual(encoder.encode(data, fault).reason, "syntax")
        empty_last = make_cases.packet(" " * 30 + "{}", empty_last=True)
        data, fault = encoder.packet_bytes(empty_last.beats)
        self.assertFalse(fault)
        self.assertTrue(encoder.encode(data, fault).released)

    def test_drop_set(self):
        packets = make_cases.drops_set()
        say("drops set, %d packets against their notes and the json module" % len(packets))
        for item in packets:
            data, fault = encoder.packet_bytes(item.beats)
            result = encoder.encode(data, fault)
            expected = item.note.split()[0]
            with self.subTest(note=item.note):
                self.assertEqual("valid" if result.released else result.reason, expected)
                if expected == "syntax" and not fault:
                    try:
                        value = json.loads(data.decode("utf-8"))
                    except ValueError:
                        continue
                    self.assertNotIsInstance(value, (dict, list))
                if expected in ("valid", "bson") and "ahead" not in item.note:
                    json.loads(data.decode("utf-8"))


class Options(unittest.TestCase):
    def test_eco2(self):
        say("eco2 numbers")
        cases = [(b"[9223372036854775808]", 0x43E0000000000000),
                 (b"[-9223372036854775809]", 0xC3E0000000000000),
                 (b"[9223372036854776832]", 0x43E0000000000000),
                 (b"[9223372036854778880]", 0x43E0000000000002),
                 (b"[18446744073709551615]", 0x43F0000000000000),
                 (b"[18446744073709553664]", None),
                 (b"[10000000000000000000]", 0x43E158E460913D00),
                 (b"[1000000000000000000000000]", pow10.float_bits("1e24")),
                 (b"[1234567890123456789012345]", pow10.float_bits("1234567890123456789012345")),
                 (b"[99999999999999999999999999999999]", pow10.float_bits("1e32")),
                 (b"[-99999999999999999999999999999999]", None),
                 (b"[1" + b"0" * 32 + b"]", None)]
        for data, bits in cases:
            with self.subTest(data=data):
                base = encoder.encode(data)
                result = encoder.encode(data, eco2=True)
                self.assertTrue(base.flag)
                self.assertFalse(base.soft_int64)
                if bits is None:
                    self.assertEqual(result.bson, base.bson)
                    self.assertTrue(result.flag)
                    self.assertFalse(result.soft_int64)
                else:
                    self.assertEqual(result.bson[7:15], struct.pack("<Q", bits))
                    self.assertFalse(result.flag)
                    self.assertTrue(result.soft_int64)

    def test_eco2_dropped(self):
        say("eco2 status bit of dropped documents")
        cases = [(b"[1,2 99999999999999999999]", True),
                 (b"[99999999999999999999,]", True),
                 (b"[1] 18446744073709551616", True),
                 (b"[1,99999999999999999999.]", False),
                 (b"[1,9223372036854775807 x]", False),
                 (b"[18446744073709553664,}", False)]
        for data, soft in cases:
            with self.subTest(data=data):
                self.assertFalse(encoder.encode(data).soft_int64)
                result = encoder.encode(data, eco2=True)
                self.assertFalse(result.released)
                self.assertEqual(result.soft_int64, soft)

    def test_eco2_random(self):
        count = 200000
        say("eco2 integers of 19 to 32 digits against float(), %d texts" % count)
        rng = random.Random(19)
        by_kind = {}
        wrong = []
        for _ in range(count):
            length = rng.randint(19, 32)
            digits = pow10.random_digits(rng, length)
            pick = rng.random()
            if pick < 0.7:
                kind = "random digits"
            elif pick < 0.9:
                kind = "trailing zeros"
                keep = rng.randint(1, 19)
                digits = digits[:keep] + "0" * (length - keep)
            else:
                # Sit on or next to a halfway point between two doubles
                kind = "near halfway"
                value = (2 * rng.randrange(1 << 52, 1 << 53) + 1) << rng.randint(10, 53)
                digits = str(value + rng.choice([0, 0, -1, 1]))
            text = ("-" if rng.random() < 0.3 else "") + digits
            if len(text) > 32 or -2**63 <= int(text) < 2**63:
                continue
            encoding, value, flag, soft = encoder.encode_number(text.encode(), eco2=True)
            counts = by_kind.setdefault(kind, [0, 0])
            counts[0] += 1
            if encoding == encoder.TEXT:
                counts[1] += 1
                self.assertTrue(flag and not soft, text)
                continue
            self.assertEqual(encoding, encoder.DOUBLE, text)
            self.assertTrue(soft and not flag, text)
            if struct.unpack("<Q", value)[0] != pow10.float_bits(text):
                wrong.append(text)
        for kind, (total, flagged) in sorted(by_kind.items()):
            say("  %-15s %6d integers, %6d exact, %5d flagged (%.2f%%)"
                % (kind, total, total - flagged, flagged, 100.0 * flagged / total))
        say("  %d wrong" % len(wrong))
        self.assertEqual(wrong, [])

        # Keep the flagged share of ordinary integers low
        total, flagged = by_kind["random digits"]
        self.assertLess(flagged, total // 100)


class Random(unittest.TestCase):
    def test_against_json_module(self):
        rng = random.Random(5)
        writer = make_cases.Writer(rng)
        count = 300
        say("random documents against the json module, %d documents" % count)
        for number in range(count):
            text = writer.container(1, number % 2 == 0, rng.randint(0, 8))
            data = text.encode("utf-8", "surrogatepass")
            with self.subTest(number=number):
                result = encoder.encode(data)
                self.assertTrue(result.released, text[:80])
                parsed = load_pairs(data)
                if isinstance(parsed, list) and not (parsed and isinstance(parsed[0], tuple)):
                    parsed = [(str(index), item) for index, item in enumerate(parsed)]
                self.assertEqual(result.bson.hex(), plain_bson(parsed).hex(), text[:80])


class Benchmark(unittest.TestCase):
    def test_documents(self):
        documents = benchmark.make_documents(12, 2024)
        say("benchmark documents, %d" % len(documents))
        for document in documents:
            self.assertEqual(len(document), 4096)
            self.assertEqual(len(benchmark.token_ends(document)), 256)
            pairs = json.loads(document, object_pairs_hook=list)
            self.assertEqual(len(pairs), 127)
            for index, (name, value) in enumerate(pairs):
                self.assertTrue(6 <= len(name) <= 10 and name.isalpha() and name.islower())
                if index % 2 == 0:
                    self.assertTrue(isinstance(value, str) and 8 <= len(value) <= 24 and value.isalpha())
                elif index % 8 in (1, 5):
                    self.assertIsInstance(value, int)
                elif index % 8 == 3:
                    self.assertIsInstance(value, float)
                else:
                    self.assertIn(value, (True, False, None))

            # Check that each member starts as early as allowed near 32 i
            tokens = [token for token in encoder.tokenize(document) if not isinstance(token, tuple)]
            names = tokens[1:-1:2]
            previous_end = 1
            for index, name in enumerate(names):
                self.assertEqual(name.start, max(32 * index, previous_end))
                previous_end = tokens[2 + 2 * index].end + (1 if index < 126 else 0)
            result = encoder.encode(document)
            self.assertTrue(result.released and not result.flag)
            self.assertLessEqual(len(result.bson), 4352)


if __name__ == "__main__":
    unittest.main(verbosity=2)
