#!/usr/bin/env python3
"""Front-end unit test: packets in, pieces out, against a reference of the piece rules."""

import random
import subprocess
import sys

PK_OPEN_OBJ, PK_OPEN_ARR, PK_CLOSE_OBJ, PK_CLOSE_ARR = 0, 1, 2, 3
PK_STRING, PK_NUMBER, PK_LITERAL, PK_END = 4, 5, 6, 7
SPACE = b" \t\n\r"

# Rate rows: documents played back to back, and the cycles allowed each beyond the lane rules
RATE_DOCUMENTS = 4
RATE_LATENCY = 8


def utf8_faults(data):
    """Faults of every byte as the classifier finds them, before the string masks."""
    def between(value, low, high):
        return low <= value <= high

    faults = []
    for i, value in enumerate(data):
        def at(k):
            return data[k] if k >= 0 else 0
        lead2 = lambda k: between(at(k), 0xC2, 0xDF)
        lead3 = lambda k: between(at(k), 0xE0, 0xEF)
        lead4 = lambda k: between(at(k), 0xF0, 0xF4)
        expect = lead2(i - 1) or lead3(i - 1) or lead3(i - 2) or lead4(i - 1) or lead4(i - 2) or lead4(i - 3)
        cont = between(value, 0x80, 0xBF)
        fault = cont != expect
        fault |= value in (0xC0, 0xC1) or value >= 0xF5
        fault |= at(i - 1) == 0xE0 and between(value, 0x80, 0x9F)
        fault |= at(i - 1) == 0xED and between(value, 0xA0, 0xBF)
        fault |= at(i - 1) == 0xF0 and between(value, 0x80, 0x8F)
        fault |= at(i - 1) == 0xF4 and between(value, 0x90, 0xBF)
        fault |= value < 0x20
        faults.append(fault)
    return faults


def decode_string(raw):
    """Escape decoding as the aligner does it: text bytes and the three flags."""
    out = bytearray()
    syntax = bson = nul = False
    i = 0
    high = None
    simple = {ord('"'): 0x22, ord('\\'): 0x5C, ord('/'): 0x2F, ord('b'): 8, ord('f'): 12,
              ord('n'): 10, ord('r'): 13, ord('t'): 9}

    def put(point):
        nonlocal nul
        if point == 0:
            nul = True
        out.extend(chr(point).encode('utf-8', 'surrogatepass'))

    while i < len(raw):
        value = raw[i]
        if high is not None:
            if raw[i:i + 2] == b'\\u' and len(raw) >= i + 6 and all(chr(c) in '0123456789abcdefABCDEF' for c in raw[i + 2:i + 6]):
                low = int(raw[i + 2:i + 6], 16)
                if 0xDC00 <= low <= 0xDFFF:
                    put(0x10000 + ((high - 0xD800) << 10) + (low - 0xDC00))
                    high = None
                    i += 6
                    continue
            bson = True
            high = None
            continue
        if value != 0x5C:
            out.append(value)
            i += 1
            continue
        if i + 1 >= len(raw):
            syntax = True
            break
        letter = raw[i + 1]
        if letter in simple:
            out.append(simple[letter])
            i += 2
            continue
        if letter != ord('u'):
            syntax = True
            i += 2
            continue
        digits = raw[i + 2:i + 6]
        good = 0
        for c in digits:
            if chr(c) in '0123456789abcdefABCDEF':
                good += 1
            else:
                break
        if good < 4:
            syntax = True
            if len(digits) < 4 and good == len(digits):
                break
            i += 2 + good + 1
            continue
        point = int(digits, 16)
        i += 6
        if 0xD800 <= point <= 0xDBFF:
            high = point
        elif 0xDC00 <= point <= 0xDFFF:
            bson = True
        else:
            put(point)
    if high is not None:
        bson = True
    return bytes(out), syntax, bson, nul


def reference(packet, fault_beat):
    """Tokens of one packet as (kind, sep, text, syntax, bson, nul, raw pieces or None)."""
    data = bytes(packet)
    bad = fault_beat >= 0
    if bad and fault_beat == max((len(data) + 31) // 32 - 1, 0):
        data = data + b" " * ((-len(data)) % 32)
    faults = utf8_faults(data)
    tokens = []
    sep = 0
    i = 0
    run = 0
    in_string = False

    def add_sep(kind):
        nonlocal sep
        sep = kind if sep == 0 else 3

    escaped = []
    for k, value in enumerate(data):
        escaped.append(run % 2 == 1)
        run = run + 1 if value == 0x5C else 0

    while i < len(data):
        value = data[i]
        if value == 0x22 and not escaped[i]:
            start = i + 1
            j = start
            while j < len(data) and not (data[j] == 0x22 and not escaped[j]):
                j += 1
            if j >= len(data):
                # A packet that ends inside a string is a syntax fault of that string, and of its end
                in_string = True
                tokens.append(('open', sep, data[start:], [faults[k] for k in range(start, len(data))], True))
                sep = 0
                break
            raw = data[start:j]
            fault_marks = [faults[k] for k in range(start, j)]
            closing_fault = faults[j] and any(utf8_lead_open(data, k, j) for k in range(max(start, j - 3), j))
            tokens.append(('string', sep, raw, fault_marks, closing_fault))
            sep = 0
            i = j + 1
        elif value in b"{[}]":
            kind = {ord('{'): PK_OPEN_OBJ, ord('['): PK_OPEN_ARR, ord('}'): PK_CLOSE_OBJ, ord(']'): PK_CLOSE_ARR}[value]
            tokens.append(('struct', sep, kind))
            sep = 0
            i += 1
        elif value == ord(','):
            add_sep(1)
            i += 1
        elif value == ord(':'):
            add_sep(2)
            i += 1
        elif value in SPACE:
            i += 1
        else:
            j = i
            while j < len(data) and data[j] not in b"{}[],: \t\n\r\"":
                j += 1
            while j < len(data) and data[j] == 0x22 and escaped[j]:
                j += 1
                while j < len(data) and data[j] not in b"{}[],: \t\n\r\"":
                    j += 1
            tokens.append(('scalar', sep, data[i:j]))
            sep = 0
            i = j
    tokens.append(('end', sep, bad or in_string))
    return tokens


def utf8_lead_open(data, k, j):
    """A lead at k whose sequence still wants the byte at j."""
    value = data[k]
    need = 1 if 0xC2 <= value <= 0xDF else 2 if 0xE0 <= value <= 0xEF else 3 if 0xF0 <= value <= 0xF4 else 0
    return k + need >= j


def expected_tokens(tokens):
    """Token records as the comparison uses them."""
    records = []
    for token in tokens:
        if token[0] == 'struct':
            records.append((token[2], token[1], b"", False, False, False, [0]))
        elif token[0] == 'end':
            records.append((PK_END, token[1], b"", token[2], False, False, [0]))
        elif token[0] == 'scalar':
            raw = token[2]
            number = raw[:1] in (b"-",) or (raw[:1].isdigit() if raw else False)
            kind = PK_NUMBER if number else PK_LITERAL
            syntax = (not number) and raw not in (b"true", b"false", b"null")
            cuts = [min(32, len(raw) - k) for k in range(0, max(len(raw), 1), 32)]
            records.append((kind, token[1], raw, syntax, False, False, cuts))
        else:
            raw, marks, closing = token[2], token[3], token[4]
            fault = any(marks) or closing
            cuts = [min(32, len(raw) - k) for k in range(0, max(len(raw), 1), 32)]
            if b"\\" in raw:
                text, syntax, bson, nul = decode_string(raw)
                records.append((PK_STRING, token[1], text, syntax or fault, bson, nul, None))
            else:
                records.append((PK_STRING, token[1], raw, fault, False, False, cuts))
    return records


def group_pieces(lines):
    """Join output pieces into tokens, checking first and last marks."""
    tokens = []
    errors = []
    current = None
    for line in lines:
        if line.startswith("ERROR"):
            errors.append(line)
            continue
        fields = line.split()
        kind, first, last, sep, length, syntax, bson, nul = map(int, fields[:8])
        text = b"" if fields[8] == "-" else bytes.fromhex(fields[8])
        if len(text) != length or length > 32:
            errors.append("bad length: " + line)
        if first:
            if current is not None:
                errors.append("token cut short before: " + line)
            current = [kind, sep, b"", False, False, False, []]
        elif current is None:
            errors.append("piece without a first piece: " + line)
            current = [kind, sep, b"", False, False, False, []]
        current[2] += text
        current[3] |= bool(syntax)
        current[4] |= bool(bson)
        current[5] |= bool(nul)
        current[6].append(length)
        if last:
            tokens.append(tuple(current))
            current = None
    return tokens, errors


def benchmark_document(rng):
    """An object of 127 members in 4,096 bytes, member i placed near byte 32 i."""
    text = "{"
    for i in range(127):
        name = "".join(rng.choice("abcdefghijklmnopqrstuvwxyz") for _ in range(rng.randint(6, 10)))
        if i % 2 == 0:
            value = '"' + "".join(rng.choice("abcdefghijklmnopqrstuvwxyz") for _ in range(rng.randint(8, 24))) + '"'
        elif i % 8 in (1, 5):
            value = str(rng.randint(-100000, 100000))
        elif i % 8 == 3:
            value = "%d.%d" % (rng.randint(0, 999), rng.randint(0, 999))
        else:
            value = rng.choice(["true", "false", "null"])
        member = ('"%s":%s' % (name, value)) + ("," if i < 126 else "")
        target = 32 * i + 1
        if len(text) < target:
            text += " " * (target - len(text))
        text += member
    text += "}"
    return (text + " " * (4096 - len(text))).encode()[:4096] if len(text) <= 4096 else None


def fixed_cases():
    """Hand-written packets, each with its tkeep fault beat or -1."""
    cases = [
        b'{"a":1,"b":[true,false,null],"c":"x"}',
        b'[]',
        b'{}',
        b'  {"name" : "value" , "n" : -12.5e+3 }  ',
        b'["","",""]',
        b'{"long":"' + b"y" * 70 + b'"}',
        b'{"edge":"' + b"z" * 32 + b'"}',
        b'{"edge":"' + b"z" * 64 + b'"}',
        b'[' + b"7" * 40 + b']',
        b'[' + b"1" * 31 + b',' + b"2" * 33 + b']',
        b'["esc\\"aped\\\\ \\/ \\b\\f\\n\\r\\t"]',
        b'["\\u0041\\u00e9\\u20ac\\ud83d\\ude00"]',
        b'["\\u0000"]',
        b'["\\ud800"]',
        b'["\\udc00x"]',
        b'["\\q"]',
        b'["\\u12g4"]',
        b'["' + b"w" * 29 + b'\\u00e9' + b"v" * 40 + b'"]',
        b'["' + b"w" * 28 + b'\\ud83d\\ude00' + b"v" * 40 + b'"]',
        b'["' + b"w" * 31 + b'\\n' + b"v" * 40 + b'"]',
        '["é€😀"]'.encode(),
        b'["\xc3"]',
        b'["\xe0\x80\x80"]',
        b'["\xed\xa0\x80"]',
        b'["\xf4\x90\x80\x80"]',
        b'["\xc0\xaf"]',
        b'["\x01"]',
        b'["' + b"k" * 30 + '€'.encode() + b'"]',
        b'[tru, nul, falsey, truex, xyz]',
        b'[+1, .5, -]',
        b'{"open":"never closed',
        b'{"open":"' + b"o" * 33,
        b'{"open":"' + b"o" * 64,
        b'["' + b"o" * 40 + b'\\u00e9' + b"o" * 30,
        b'{"a":1},',
        b'{"a":1} x',
        b'[1,,2::3]',
        b'[' + b"[" * 40 + b"]" * 40 + b']',
        b'{"k":"v"}' + b" " * 23,
        b'{"k":"v"}' + b" " * 55,
        b'[12345678901234567890123456789012345678]',
    ]
    cases.extend(escape_cases())
    packets = [(case, -1) for case in cases]
    packets.append((b'{"a":"' + b"b" * 60 + b'"}', 0))
    packets.append((b'{"a":"' + b"b" * 60 + b'"}', 2))
    packets.append((b'{"a":1}', 0))
    return packets


def ends_in_string(packet, fault):
    """Whether the packet ends inside a string, by the reference."""
    return any(token[0] == 'open' for token in reference(packet, fault))


def escape_cases():
    """Escapes at every byte offset, between runs of plain bytes, in long rows, and cut by pieces."""
    cases = []
    escapes = [b'\\n', b'\\\\', b'\\u00e9', b'\\u20ac', b'\\ud83d\\ude00', b'\\u0041', b'\\"']
    for escape in escapes:
        for offset in range(0, 40):
            cases.append(b'["' + b"p" * offset + escape + b"q" * (45 - offset) + b'"]')
    for offset in range(0, 36):
        cases.append(b'{"k":"' + b"r" * offset + b'\\ud83d' + b"s" * 3 + b'\\ude00' + b'"}')
    cases.append(b'["' + b"ab\\ncd\\tef\\u00e9gh\\\\ij\\/kl" * 6 + b'"]')
    cases.append(b'["' + b"\\n" * 60 + b'"]')
    cases.append(b'["' + b"\\u00e9" * 30 + b'"]')
    cases.append(b'["' + b"\\ud83d\\ude00" * 14 + b'"]')
    cases.append(b'["' + b"\\u20ac" * 25 + b'x"]')
    cases.append(b'["' + b"\\ud83d" + b'x"]')
    cases.append(b'["' + b"y" * 26 + b"\\ud83d" + b'"]')
    cases.append(b'["' + b"y" * 20 + b"\\u00")
    cases.append(b'["' + b"y" * 29 + b'\\u00"]')
    cases.append(b'["\\u0000\\u0000x"]')
    return cases


def random_json(rng, depth=0):
    """A small random value with strings, numbers, literals and escapes."""
    choice = rng.random()
    if depth < 3 and choice < 0.3:
        items = [random_json(rng, depth + 1) for _ in range(rng.randint(0, 5))]
        return "[" + rng.choice([",", " , ", ",\n"]).join(items) + "]"
    if depth < 3 and choice < 0.55:
        members = []
        for _ in range(rng.randint(0, 5)):
            members.append(random_string(rng) + rng.choice([":", " : "]) + random_json(rng, depth + 1))
        return "{" + ",".join(members) + "}"
    if choice < 0.8:
        return random_string(rng)
    if choice < 0.9:
        return str(rng.randint(-10 ** rng.randint(1, 40), 10 ** rng.randint(1, 40)))
    return rng.choice(["true", "false", "null", "1.5e10", "-0.25"])


def random_string(rng):
    pieces = []
    for _ in range(rng.randint(0, 12)):
        pick = rng.random()
        if pick < 0.85:
            pieces.append("".join(rng.choice("abcdefgh ijk") for _ in range(rng.randint(1, 9))))
        elif pick < 0.9:
            pieces.append(rng.choice(["\\n", "\\\"", "\\\\", "\\u00e9", "\\ud83d\\ude00", "\\u0041"]))
        else:
            pieces.append(rng.choice(["é", "€", "😀"]))
    return '"' + "".join(pieces) + '"'


def escape_document(rng):
    """An object of strings where about a third of the characters are escapes."""
    members = []
    for _ in range(rng.randint(4, 12)):
        text = ""
        for _ in range(rng.randint(0, 90)):
            pick = rng.random()
            if pick < 0.2:
                text += rng.choice(["\\n", "\\\"", "\\\\", "\\/", "\\t"])
            elif pick < 0.3:
                text += rng.choice(["\\u00e9", "\\u20ac", "\\ud83d\\ude00", "\\u0041"])
            else:
                text += rng.choice("abcdefgh ")
        members.append('"k%d":"%s"' % (len(members), text))
    return ("{" + ",".join(members) + "}").encode()


def escape_bound(packet):
    """Cycles the specification allows a document, less the fixed overhead."""
    tokens = reference(packet, -1)
    escapes = 0
    for token in tokens:
        if token[0] in ('string', 'open') and b"\\" in token[2]:
            raw = token[2]
            i = 0
            while i < len(raw):
                if raw[i] == 0x5C:
                    escapes += 1
                    i += 2
                else:
                    i += 1
            escapes += 1
    beats = max((len(packet) + 31) // 32, 1)
    return max(beats, (len(tokens) + 1) // 2, escapes)


def rate_rows():
    """Documents of repeated groups, as (label, groups, document)."""
    ones = ",".join(["1"] * 8)
    groups = [
        ("40-byte strings, 8 integers", 60, '"' + "a" * 40 + '",' + ones),
        ("60-byte strings, 8 integers", 60, '"' + "a" * 60 + '",' + ones),
        ("4-escape strings, 8 integers", 60, '"\\n\\t\\n\\t",' + ones),
        ("3-escape strings, 6 integers", 80, '"\\u00e9\\n\\t",1,2,3,4,5,6'),
        ("objects, 60-byte name", 60, '{"name":"' + "n" * 60 + '","a":1,"b":2,"c":3}'),
        ("objects, 33-byte name", 100, '{"name":"' + "n" * 33 + '"}'),
        ("UUID records", 80, '{"id":"123e4567-e89b-12d3-a456-426614174000","n":1,"ok":true}'),
    ]
    return [(label, count, ("[" + ",".join([group] * count) + "]").encode()) for label, count, group in groups]


def rate_bound(packet):
    """Cycles that the lane rules allow a document: first pieces over two, pieces over three,
    escapes and strings with escapes, and words with the end word."""
    tokens = reference(packet, -1)
    firsts = len(tokens)
    pieces = 0
    escapes = 0
    for token in tokens:
        if token[0] in ('string', 'open', 'scalar'):
            pieces += max((len(token[2]) + 31) // 32, 1)
        else:
            pieces += 1
        if token[0] in ('string', 'open') and b"\\" in token[2]:
            raw = token[2]
            i = 0
            while i < len(raw):
                if raw[i] == 0x5C:
                    escapes += 1
                    i += 2
                else:
                    i += 1
            escapes += 1
    words = (len(packet) + 31) // 32 + 1
    return max(firsts / 2, pieces / 3, escapes, words), pieces


def play(sim, work, run_packets, gap, stall, long_stall, quiet=False):
    """Play packets through the harness and compare the pieces. Return the run, the tokens and the mismatches."""
    infile = "%s/in.txt" % work
    outfile = "%s/out.txt" % work
    with open(infile, "w") as handle:
        for packet, fault in run_packets:
            handle.write("%d %s\n" % (fault, packet.hex() if packet else "-"))
    result = subprocess.run([sim, infile, outfile, "11", str(gap), str(stall), str(long_stall)],
                            capture_output=True, text=True)
    if not quiet:
        print("front:   " + result.stdout.strip(), flush=True)
    if result.returncode != 0:
        print("front:   FAIL simulator exit %d" % result.returncode)
        return None, [], []
    with open(outfile) as handle:
        got, errors = group_pieces(handle.read().splitlines())
    expected = []
    for packet, fault in run_packets:
        expected.extend(expected_tokens(reference(packet, fault)))
    mismatches = list(errors)
    if len(got) != len(expected):
        mismatches.append("token count %d, expected %d" % (len(got), len(expected)))
    for index, (have, want) in enumerate(zip(got, expected)):
        text_known = not (want[6] is None and want[3])
        same = (have[:2] == want[:2] and have[3:6] == want[3:6] and (have[2] == want[2] or not text_known)
                and (want[6] is None or have[6] == want[6]))
        if not same:
            mismatches.append("token %d: got %r expected %r" % (index, have, want))
    return result, got, mismatches


def result_span(result):
    """Cycles from the first beat taken to the last piece out."""
    fields = dict(zip(result.stdout.split()[0::2], result.stdout.split()[1::2]))
    return int(fields["last_piece"]) - int(fields["first_beat"])


def split_escape_forms():
    """Streams of long strings with one escape cut by every piece boundary, for each split point."""
    forms = []
    escapes = [(b"\\u00e9", "\\u00e9"), (b"\\ud83d\\ude00", "surrogate pair"), (b"\\n", "\\n"),
               (b"\\\\", "\\\\"), (b'\\"', '\\"')]
    for escape, label in escapes:
        for split in range(1, len(escape)):
            raw = bytearray()
            for cut in range(1, 16):
                start = 32 * cut - split
                raw += b"a" * (start - len(raw)) + escape
            raw += b"z" * (32 * 16 - 4 - len(raw))
            packet = b'["' + bytes(raw) + b'"]'
            forms.append(("%s split %d|%d" % (label, split, len(escape) - split), [(packet, -1)] * 6))
    return forms


def plain_after_forms():
    """Streams of strings of a few escapes, each followed by plain pieces."""
    forms = []
    for escapes in (1, 2, 4):
        for plain in (1, 2, 3, 4):
            group = b'"' + b"\\n" * escapes + b'"' + b"".join(b',"p%d"' % i if i % 2 else b",%d" % i
                                                                for i in range(plain))
            packet = b"[" + b",".join([group] * 12) + b"]"
            forms.append(("%d-escape strings, %d plain after each" % (escapes, plain), [(packet, -1)] * 6))
    return forms


def main():
    sim = sys.argv[1]
    work = sys.argv[2]
    rng = random.Random(7)
    packets = []
    open_strings = []
    for packet, fault in fixed_cases():
        if ends_in_string(packet, fault):
            open_strings.append((packet, fault))
        else:
            packets.append((packet, fault))
    for _ in range(150):
        packets.append((random_json(rng).encode(), -1))
    bench = []
    while len(bench) < 8:
        document = benchmark_document(rng)
        if document is not None:
            bench.append((document, -1))

    escaped = [(escape_document(rng), -1) for _ in range(40)]

    runs = [
        ("cases, no stalls", packets, 0, 0, 0),
        ("cases, input gaps and output stalls", packets, 30, 40, 0),
        ("cases, long output stalls", packets, 10, 5, 600),
        ("strings open at the packet end", open_strings, 10, 20, 0),
        ("benchmark stream", bench, 0, 0, 0),
        ("benchmark stream, long output stalls", bench, 0, 0, 900),
        ("escape stream", escaped, 0, 0, 0),
        ("escape stream, input gaps and output stalls", escaped, 20, 30, 0),
    ]
    passed = failed = 0
    for name, run_packets, gap, stall, long_stall in runs:
        print("front: run '%s', %d packets" % (name, len(run_packets)), flush=True)
        result, got, mismatches = play(sim, work, run_packets, gap, stall, long_stall)
        if result is None:
            failed += 1
            continue
        if name.startswith("benchmark") and stall == 0 and long_stall == 0:
            span = result_span(result)
            beats = 128 * len(run_packets)
            print("front:   %d beats, last piece %d cycles after the first beat (%.3f beats a cycle)"
                  % (beats, span, beats / span), flush=True)
            if span > beats + 24 * len(run_packets) + 40:
                mismatches.append("benchmark too slow: %d cycles for %d beats" % (span, beats))
        if name == "escape stream":
            span = result_span(result)
            allowed = sum(escape_bound(packet) + 8 for packet, _ in run_packets)
            print("front:   %d cycles, the throughput bound allows %d" % (span, allowed), flush=True)
            if span > allowed:
                mismatches.append("escape stream too slow: %d cycles, bound %d" % (span, allowed))
        if long_stall > 0:
            peak = int(result.stdout.split("store_peak")[1].split()[0])
            if peak == 0:
                mismatches.append("the overflow store was never used")
        if mismatches:
            failed += 1
            print("front:   FAIL, %d mismatches" % len(mismatches))
            for line in mismatches[:12]:
                print("front:     " + line)
        else:
            passed += 1
            print("front:   pass, %d tokens" % len(got))

    # Hold each stream of escape forms to the throughput bound, at full rate
    checks = [("split escapes", split_escape_forms()), ("plain pieces behind a decoded piece", plain_after_forms())]
    for name, forms in checks:
        print("front: check '%s', %d streams" % (name, len(forms)), flush=True)
        over = []
        errors = []
        for label, run_packets in forms:
            result, _, mismatches = play(sim, work, run_packets, 0, 0, 0, quiet=True)
            if result is None:
                errors.append("%s: simulator failed" % label)
                continue
            span = result_span(result)
            allowed = sum(escape_bound(packet) + 8 for packet, _ in run_packets)
            print("front:   %-34s %5d cycles, bound %5d%s" % (label, span, allowed, "  OVER" if span > allowed else ""),
                  flush=True)
            if span > allowed:
                over.append(label)
            errors += ["%s: %s" % (label, line) for line in mismatches[:3]]
        if over or errors:
            failed += 1
            if over:
                print("front:   FAIL, %d of %d streams over the throughput bound" % (len(over), len(forms)))
            for line in errors[:12]:
                print("front:     " + line)
        else:
            passed += 1
            print("front:   pass, every stream within its bound")
    # Hold each rate row to the lane rules, at full rate
    print("front: check 'rate rows', %d rows of %d documents" % (len(rate_rows()), RATE_DOCUMENTS), flush=True)
    over = []
    errors = []
    for label, groups, document in rate_rows():
        run_packets = [(document, -1)] * RATE_DOCUMENTS
        result, _, mismatches = play(sim, work, run_packets, 0, 0, 0, quiet=True)
        if result is None:
            errors.append("%s: simulator failed" % label)
            continue
        span = result_span(result)
        bound, pieces = rate_bound(document)
        allowed = int(RATE_DOCUMENTS * (bound + RATE_LATENCY))
        fields = dict(zip(result.stdout.split()[0::2], result.stdout.split()[1::2]))
        print("front:   %-30s %5d cycles, bound %5d, %.2f cycles a group (bound %.2f), %.2f pieces a cycle%s"
              % (label, span, allowed, span / (groups * RATE_DOCUMENTS), bound / groups,
                 int(fields["pieces"]) / span, "  OVER" if span > allowed else ""), flush=True)
        if span > allowed:
            over.append(label)
        errors += ["%s: %s" % (label, line) for line in mismatches[:3]]
    if over or errors:
        failed += 1
        if over:
            print("front:   FAIL, %d of %d rows over the lane rules" % (len(over), len(rate_rows())))
        for line in errors[:12]:
            print("front:     " + line)
    else:
        passed += 1
        print("front:   pass, every row within the lane rules")
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
