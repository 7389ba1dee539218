#!/usr/bin/env python3
# Held pieces and expected documents for the back-end testbench

import argparse
import os
import random
import string
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import benchmark  # noqa: E402
import encoder  # noqa: E402

PIECE_BYTES = 32

KINDS = {encoder.OPEN_OBJECT: 0, encoder.OPEN_ARRAY: 1, encoder.CLOSE_OBJECT: 2, encoder.CLOSE_ARRAY: 3,
         encoder.STRING: 4, encoder.NUMBER: 5, encoder.LITERAL: 6}
PK_END = 7
SEPS = {encoder.SEP_NONE: 0, encoder.SEP_COMMA: 1, encoder.SEP_COLON: 2, encoder.SEP_MANY: 3}
ENCODINGS = {encoder.INT32: 0, encoder.INT64: 1, encoder.DOUBLE: 2, encoder.TEXT: 3}


def held_word(kind, first, last, sep, data, err_syntax=False, err_bson=False, has_nul=False,
              num_enc=0, num_value=0):
    """Pack one held_t, most significant field first."""
    assert len(data) <= PIECE_BYTES
    word = kind
    word = word << 1 | first
    word = word << 1 | last
    word = word << 2 | sep
    word = word << 6 | len(data)
    word = word << 256 | int.from_bytes(data, "little")
    word = word << 1 | err_syntax
    word = word << 1 | err_bson
    word = word << 1 | has_nul
    word = word << 2 | num_enc
    word = word << 64 | num_value
    word = word << 1
    return word


def split_raw(token):
    """Cut a token's decoded bytes where its raw bytes cross 32-byte pieces."""
    raw = token.raw
    if token.kind in (encoder.OPEN_OBJECT, encoder.OPEN_ARRAY, encoder.CLOSE_OBJECT, encoder.CLOSE_ARRAY):
        return [b""]
    count = max(1, (len(raw) + PIECE_BYTES - 1) // PIECE_BYTES)
    if token.kind != encoder.STRING:
        return [raw[i * PIECE_BYTES:(i + 1) * PIECE_BYTES] for i in range(count)]
    text = token.text
    if b"\\" not in raw and token.closed:
        parts = []
        for i in range(count):
            chunk = raw[i * PIECE_BYTES:(i + 1) * PIECE_BYTES]
            if i == 0:
                chunk = chunk[1:]
            if i == count - 1:
                chunk = chunk[:-1]
            parts.append(chunk)
        return parts
    # Spread escaped text evenly over the same count of pieces
    size = (len(text) + count - 1) // count if text else 0
    parts = [text[i * size:(i + 1) * size] for i in range(count)]
    if any(len(part) > PIECE_BYTES for part in parts):
        parts = [text[i:i + PIECE_BYTES] for i in range(0, len(text), PIECE_BYTES)] or [b""]
    return parts


def packet_pieces(data, keep_fault=False):
    """Return the held pieces of one packet as packed integers."""
    words = []
    ended_open = False
    trailing_sep = 0
    tokens = list(encoder.tokenize(data))
    for token in tokens:
        if isinstance(token, tuple):
            commas, colons = token
            if commas + colons == 0:
                trailing_sep = 0
            elif commas + colons > 1:
                trailing_sep = 3
            else:
                trailing_sep = 1 if commas else 2
            break
        parts = split_raw(token)
        num_enc = 0
        num_value = 0
        if token.kind == encoder.NUMBER and not token.bad_syntax:
            encoding, value, _, _ = encoder.encode_number(token.text)
            num_enc = ENCODINGS[encoding]
            if encoding != encoder.TEXT:
                num_value = int.from_bytes(value.ljust(8, b"\x00" if value[-1] < 0x80 else b"\xff"), "little")
        if not token.closed:
            ended_open = True
        for index, part in enumerate(parts):
            first = index == 0
            last = index == len(parts) - 1
            words.append(held_word(
                KINDS[token.kind], first, last, SEPS[token.sep] if first else 0, part,
                err_syntax=token.bad_syntax and last,
                err_bson=token.unpaired and first,
                has_nul=token.has_nul and first,
                num_enc=num_enc, num_value=num_value))
    words.append(held_word(PK_END, 1, 1, trailing_sep, b"", err_syntax=keep_fault or ended_open))
    return words


def expected_line(data, keep_fault=False, eco1=False):
    result = encoder.encode(data, keep_fault=keep_fault, eco1=eco1)
    if result.released:
        return "R %d %s" % (int(result.flag), result.bson.hex())
    return "D %s" % result.reason


# Case sets

BASIC = [
    b'{}',
    b'[]',
    b'{"a":1}',
    b'[1,2,3]',
    b'{"a":{"b":[true,false,null]},"c":"text"}',
    b'[[],[[]],{},{"x":{}}]',
    b'{"int64":9007199254740993,"neg":-2147483649,"small":-2147483648,"dbl":1.5,"exp":-2.5e-3}',
    b'{"big":123456789012345678901234567890,"long":1.00000000000000000000000000000000001}',
    b'["' + b"x" * 30 + b'","' + b"y" * 31 + b'","' + b"z" * 62 + b'","' + b"w" * 63 + b'"]',
    b'{"' + b"n" * 40 + b'":1.25,"' + b"m" * 80 + b'":{"k":[1]},"' + b"p" * 31 + b'":"' + b"v" * 100 + b'"}',
    b'{"esc":"a\\n\\t\\"\\\\\\/\\u00e9\\ud83d\\ude00","nul":"a\\u0000b"}',
    b'{"aaaaaaaaaaaaaaaaaaaaaaaa":{"b":1},"c":2}',
    b'[' + b",".join(b"%d" % i for i in range(120)) + b']',
    b'[' + b",".join(b'"s%d"' % i for i in range(40)) + b',{"k":' + b"[" * 10 + b"]" * 10 + b'}]',
    b'{"a":[{"b":[{"c":[{"d":[]}]}]}],"e":[null,[true],{"f":false}]}',
    b'{"x":"","y":[""],"z":{"":""}}',
]

# Headers, lengths and type bytes that straddle a word boundary
for size in (22, 23, 24, 25, 54, 55, 56, 57):
    name = b"h" * size
    BASIC.append(b'{"' + name + b'":{"b":1},"c":2}')
    BASIC.append(b'{"' + name + b'":"' + b"s" * 40 + b'","c":[1]}')
    BASIC.append(b'[' + b'"' + b"q" * size + b'",' + b'"' + b"r" * 70 + b'"]')

# A long name ahead of every kind of value
for value in (b'"short"', b'"' + b"v" * 50 + b'"', b'7', b'-9000000000', b'2.5', b'true', b'false', b'null',
              b'{"k":1}', b'[1,2]', b'{}', b'[]', b'1' * 40):
    BASIC.append(b'{"' + b"n" * 45 + b'":' + value + b',"' + b"m" * 90 + b'":' + value + b'}')

FAULTS = [
    b'{"a" 1}',
    b'[1 2]',
    b'{"a":1,}',
    b'[1,]',
    b'[,1]',
    b'{}}',
    b'1',
    b'"top"',
    b'{},',
    b'{} []',
    b'{"a":1',
    b'[',
    b'',
    b'{"a":tru}',
    b'[01]',
    b'{"a\\u0000b":1}',
    b'["\\ud800"]',
    b'{"x":"\\ud800","y":tru}',
    b'{"x":"\\ud800' + b"q" * 70 + b'\\q"}',
    b'{"a":1,,"b":2}',
    b'{"a"::1}',
    b'{1:2}',
    b'[1:2]',
    b'{"a":1 "b":2}',
    b'[}',
    b'{]',
    b'[' * 64 + b']' * 64,
    b'[' * 65 + b']' * 65,
    b'{"a":' * 64 + b'1' + b'}' * 64,
    b'{"a":' * 65 + b'1' + b'}' * 65,
    b'[' * 65 + b'tru' + b']' * 65,
    b'{"a":"abc',
]


def random_name(rng):
    length = rng.choice([0, 1, 3, 8, 12, 30, 31, 32, 33, 45, 70])
    return "".join(rng.choice(string.ascii_letters) for _ in range(length))


def random_scalar(rng):
    pick = rng.randrange(8)
    if pick == 0:
        return '"%s"' % random_name(rng)
    if pick == 1:
        return str(rng.randrange(-3000000000, 3000000000))
    if pick == 2:
        return str(rng.randrange(-(1 << 70), 1 << 70))
    if pick == 3:
        return "%d.%d" % (rng.randrange(1000), rng.randrange(1000))
    if pick == 4:
        return rng.choice(["true", "false", "null"])
    if pick == 5:
        return '"%s"' % ("".join(rng.choice(string.ascii_lowercase) for _ in range(rng.randrange(0, 140))))
    if pick == 6:
        return str(rng.randrange(100))
    return "1." + "7" * rng.randrange(1, 40)


def random_value(rng, depth, limit):
    if depth < limit and rng.random() < 0.45:
        count = rng.randrange(0, 6)
        items = [random_value(rng, depth + 1, limit) for _ in range(count)]
        if rng.random() < 0.5:
            return "[" + ",".join(items) + "]"
        return "{" + ",".join('"%s":%s' % (random_name(rng), item) for item in items) + "}"
    return random_scalar(rng)


def random_document(rng, limit):
    spaces = [" ", "", "", "\n  "]
    text = random_value(rng, 1, limit)
    while not text.startswith(("{", "[")):
        text = random_value(rng, 1, limit)
    gap = rng.choice(spaces)
    return (gap + text.replace(",", "," + gap)).encode()


def deep_document(rng, depth):
    """Nest mixed objects and arrays with members after every inner close."""
    text = ""
    closers = []
    for level in range(depth):
        if rng.random() < 0.5:
            text += "[%d," % level
            closers.append(',"after%d"]' % level)
        else:
            text += '{"n%d":%d,"in":' % (level, level)
            closers.append(',"z":[%d]}' % level)
    text += "[]"
    for closer in reversed(closers):
        text += closer
    return text.encode()


def mutate(rng, data):
    """Break a document in one place, as a faulty sender would."""
    position = rng.randrange(len(data) + 1)
    pick = rng.randrange(7)
    if pick == 0:
        return data[:position] + data[position + 1:]
    if pick == 1:
        return data[:position] + rng.choice([b",", b":", b"]", b"}", b"[", b"{"]) + data[position:]
    if pick == 2:
        return data[:position] + b'"\\u0000"' + data[position:]
    if pick == 3:
        return data[:position] + b'"\\ud800x"' + data[position:]
    if pick == 4:
        return data[:position]
    if pick == 5:
        return data + rng.choice([b",", b" x", b" {}", b"\x01"])
    return data.replace(b"[", b"[" * 70, 1)


# Documents of structural pairs, each descending to one depth and back

PAIR_KINDS = {encoder.OPEN_OBJECT: "o", encoder.OPEN_ARRAY: "o", encoder.CLOSE_OBJECT: "c",
              encoder.CLOSE_ARRAY: "c"}


def nest_levels(levels):
    return "[" * levels + "]" * levels


def empty_levels(levels):
    return "" if levels == 0 else "[" + "[],[" * (levels - 1) + "]" * levels


def scalar_levels(levels):
    return "1" if levels == 0 else "[1," * (levels - 1) + "[1" + "],1" * (levels - 1) + "]"


def object_levels(levels):
    return "" if levels == 0 else '{"k":' * (levels - 1) + "{}" + "}" * (levels - 1)


def rebound_levels(levels, climb):
    """Descend, climb back some levels while the lower ones come back from the macros, descend again."""
    if levels < 2:
        return nest_levels(levels)
    return "[" * levels + "]" * climb + "," + "[" * climb + "]" * levels


PAIR_PATTERNS = [("nest", nest_levels), ("empties", empty_levels), ("scalars", scalar_levels),
                 ("objects", object_levels), ("rebound", lambda levels: rebound_levels(levels, levels - 1)),
                 ("half rebound", lambda levels: rebound_levels(levels, (levels + 1) // 2))]

# Pairs at depths that the patterns above leave out
PAIR_EDGES = ["[0,0,[0]]", "[[],[0]]"]


def pair_kinds(text):
    """Kinds of a short document's pieces: open, close, scalar, then its end."""
    kinds = []
    for token in encoder.tokenize(text.encode()):
        if isinstance(token, tuple):
            break
        kinds.append(PAIR_KINDS.get(token.kind, "s"))
    return kinds + ["e"]


def pair_documents():
    """Return (text, depth, label) of documents with an even count of pieces."""
    documents = []
    seen = set()
    for depth in range(1, 65):
        for name, build in PAIR_PATTERNS:
            inner = build(depth - 1)
            for lead in (0, 1):
                # Shift the pairs by one piece with a leading element, and even the count with a trailing one
                items = ["0"] * lead + ([inner] if inner else [])
                text = "[" + ",".join(items) + "]"
                if len(pair_kinds(text)) % 2:
                    text = "[" + ",".join(items + ["0"]) + "]"
                if text not in seen:
                    seen.add(text)
                    documents.append((text, depth, name + (" shifted" if lead else "")))
    for text in PAIR_EDGES:
        documents.append((text, 2, "edge"))
    return documents


def pair_coverage(documents):
    """Depths before each pair, by the kinds of its two pieces."""
    coverage = {}
    for text, _, _ in documents:
        kinds = pair_kinds(text)
        level = 0
        for index in range(0, len(kinds), 2):
            pair = kinds[index] + kinds[index + 1]
            coverage.setdefault(pair, set()).add(level)
            level += sum(1 if kind == "o" else -1 if kind == "c" else 0 for kind in pair)
    return coverage


# Depths before each pair where it can occur in a document of whole pairs. A pair that ends in the
# top-level close (at depth 0, 1 or 2) would leave the end piece to start a pair of its own.
PAIR_DEPTHS = {"oo": range(0, 63), "oc": range(1, 64), "co": range(2, 65), "cc": range(3, 65),
               "os": range(0, 64), "so": range(1, 64), "sc": range(2, 65), "cs": range(2, 65)}


def check_pair_coverage(documents):
    coverage = pair_coverage(documents)
    for pair, depths in PAIR_DEPTHS.items():
        missing = [depth for depth in depths if depth not in coverage.get(pair, set())]
        if missing:
            raise SystemExit("pairs: %s never seen at depth %s" % (pair, missing))


# Rows of the throughput rule for three lanes, each document repeated for a steady state
RATE_REPEAT = 6


def rate_rows():
    """Return (label, text) of the documents that the three lanes must carry at the token rate."""
    name60 = "n" * 60
    name33 = "n" * 33
    rows = [
        ("strings40", "[" + ",".join(['"%s",1,1,1,1,1,1,1,1' % ("a" * 40)] * 60) + "]"),
        ("strings60", "[" + ",".join(['"%s",1,1,1,1,1,1,1,1' % ("a" * 60)] * 60) + "]"),
        ("objects60", "[" + ",".join(['{"name":"%s","a":1,"b":2,"c":3}' % name60] * 60) + "]"),
        ("escapes", "[" + ",".join(['"\\n\\t\\n\\t",1,1,1,1,1,1,1,1'] * 60) + "]"),
        ("unicode", "[" + ",".join(['"\\u00e9\\n\\t",1,2,3,4,5,6'] * 80) + "]"),
        ("names33", "[" + ",".join(['{"name":"%s"}' % name33] * 100) + "]"),
        ("records", "[" + ",".join(['{"id":"123e4567-e89b-12d3-a456-426614174000","n":1,"ok":true}'] * 80) + "]"),
    ]
    return [(label, text.encode()) for label, text in rows]


def rate_plan(label, data):
    """Counts behind the cycle bound of one document: pieces, first pieces, BSON bytes, inner scopes."""
    pieces = packet_pieces(data)
    firsts = sum(1 for word in pieces if (word >> 335) & 1)
    result = encoder.encode(data)
    inner = sum(1 for token in encoder.tokenize(data)
                if not isinstance(token, tuple) and token.kind in (encoder.OPEN_OBJECT, encoder.OPEN_ARRAY)) - 1
    return "%s %d %d %d %d %d" % (label, RATE_REPEAT, len(pieces), firsts, len(result.bson), inner)


def big_document(count, length):
    return ("[" + ",".join('"' + "b" * length + '"' for _ in range(count)) + "]").encode()


def case_set(name, seed):
    rng = random.Random(seed)
    packets = []
    if name == "basic":
        packets = [(data, False) for data in BASIC]
        packets.append((b'{"a":1}', True))
    elif name == "faults":
        packets = [(data, False) for data in FAULTS]
        packets.append((b'{"ok":[1,2]}', False))
    elif name == "random":
        packets = [(random_document(rng, 6), False) for _ in range(300)]
    elif name == "mutants":
        packets = [(mutate(rng, random_document(rng, 5)), False) for _ in range(300)]
    elif name == "deep":
        for depth in (5, 20, 40, 63, 64):
            for _ in range(4):
                packets.append((deep_document(rng, depth), False))
        packets.append((b'[' * 64 + b']' * 64 + b' ', False))
        packets.append((b'[' * 30 + b'1' + b',[' * 30 + b']' * 60, False))
    elif name == "size":
        packets.append((big_document(65, 1000), False))
        packets.append((big_document(66, 1000), False))
        packets.append((big_document(1, 65524), False))
        packets.append((big_document(1, 65523), False))
        packets.append((b'{"a":[1],"b":"' + b"x" * 70000 + b'"}', False))
        packets.append((b'{"a":"' + b"x" * 70000 + b'\\q"}', False))
        packets.append((b'{"a":1}', False))
    elif name.startswith("file="):
        with open(name[5:], "rb") as handle:
            packets = [(line.rstrip(b"\n"), False) for line in handle if line.strip()]
    elif name == "pairs":
        documents = pair_documents()
        check_pair_coverage(documents)
        packets = [(text.encode(), False) for text, _, _ in documents]
    elif name == "rates":
        for _, data in rate_rows():
            packets += [(data, False)] * RATE_REPEAT
    elif name == "bench":
        packets = [(data, False) for data in benchmark.make_documents(12, seed)]
    else:
        raise SystemExit("unknown case set " + name)
    return packets


def main():
    parser = argparse.ArgumentParser(description="write held pieces and expected documents")
    parser.add_argument("set")
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--eco1", action="store_true", help="expect a trailing comma to be accepted")
    args = parser.parse_args()

    packets = case_set(args.set, args.seed)
    pieces = []
    expected = []
    for data, keep_fault in packets:
        pieces += packet_pieces(data, keep_fault)
        expected.append(expected_line(data, keep_fault, args.eco1))

    label = os.path.basename(args.set[5:]) if args.set.startswith("file=") else args.set
    with open(os.path.join(args.outdir, label + ".pieces.hex"), "w") as handle:
        for word in pieces:
            handle.write("%085x\n" % word)
    with open(os.path.join(args.outdir, label + ".expected"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    if args.set == "pairs":
        # Plan of the rate check: pieces, depth, pattern and piece kinds of each document
        with open(os.path.join(args.outdir, "pairs.plan"), "w") as handle:
            for text, depth, name in pair_documents():
                kinds = pair_kinds(text)
                handle.write("%d %d %s %s\n" % (len(kinds), depth, name.replace(" ", "_"), "".join(kinds)))
    if args.set == "rates":
        with open(os.path.join(args.outdir, "rates.plan"), "w") as handle:
            for row, data in rate_rows():
                handle.write(rate_plan(row, data) + "\n")
    print("%s: %d packets, %d pieces" % (label, len(packets), len(pieces)))


if __name__ == "__main__":
    main()
