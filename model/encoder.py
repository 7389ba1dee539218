#!/usr/bin/env python3
# JSON to BSON reference model

import re
import struct
import sys

import pow10

DOC_MAX_BYTES = 65536
DEPTH_MAX = 64
TEXT_MAX_CHARS = 32

WHITESPACE = b" \t\n\r"
DELIMITERS = b" \t\n\r,:[]{}\""

# Token kinds
OPEN_OBJECT = "{"
OPEN_ARRAY = "["
CLOSE_OBJECT = "}"
CLOSE_ARRAY = "]"
STRING = "string"
NUMBER = "number"
LITERAL = "literal"

# Separators between tokens
SEP_NONE = "none"
SEP_COMMA = "comma"
SEP_COLON = "colon"
SEP_MANY = "many"

# Drop reasons
SYNTAX = "syntax"
BSON = "bson"
DEPTH = "depth"
SIZE = "size"

# Number encodings
INT32 = "int32"
INT64 = "int64"
DOUBLE = "double"
TEXT = "text"

NUMBER_PATTERN = re.compile(rb"-?(0|[1-9][0-9]*)(\.[0-9]+)?([eE][+-]?[0-9]+)?")
LITERALS = {b"true": (0x08, b"\x01"), b"false": (0x08, b"\x00"), b"null": (0x0A, b"")}
ESCAPES = {ord('"'): 0x22, ord("\\"): 0x5C, ord("/"): 0x2F, ord("b"): 0x08,
           ord("f"): 0x0C, ord("n"): 0x0A, ord("r"): 0x0D, ord("t"): 0x09}
HEX_DIGITS = b"0123456789abcdefABCDEF"

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
INT64_MIN = -(1 << 63)
INT64_MAX = (1 << 63) - 1


class Token:
    def __init__(self, kind, start, sep):
        self.kind = kind
        self.start = start
        self.end = start
        self.sep = sep
        self.raw = b""
        self.text = b""
        self.bad_syntax = False
        self.unpaired = False
        self.has_nul = False
        self.closed = True


class Result:
    def __init__(self, bson=None, flag=False, soft_int64=False, reason=None, token=None, size_offsets=()):
        self.bson = bson
        self.size_offsets = size_offsets
        self.flag = flag
        self.soft_int64 = soft_int64
        self.reason = reason
        self.token = token

    @property
    def released(self):
        return self.reason is None

    def __repr__(self):
        if self.released:
            return "Result(%d bytes, flag=%d, soft_int64=%d)" % (len(self.bson), self.flag, self.soft_int64)
        return "Result(drop %s at token %s, soft_int64=%d)" % (self.reason, self.token, self.soft_int64)


# UTF-8 and escapes

def utf8_bytes(code):
    if code < 0x80:
        return bytes([code])
    if code < 0x800:
        return bytes([0xC0 | code >> 6, 0x80 | code & 0x3F])
    if code < 0x10000:
        return bytes([0xE0 | code >> 12, 0x80 | code >> 6 & 0x3F, 0x80 | code & 0x3F])
    return bytes([0xF0 | code >> 18, 0x80 | code >> 12 & 0x3F, 0x80 | code >> 6 & 0x3F, 0x80 | code & 0x3F])


def utf8_follow(lead):
    """Return the allowed range of the second byte and the count of bytes after the lead."""
    if 0xC2 <= lead <= 0xDF:
        return (0x80, 0xBF), 1
    if lead == 0xE0:
        return (0xA0, 0xBF), 2
    if 0xE1 <= lead <= 0xEC or 0xEE <= lead <= 0xEF:
        return (0x80, 0xBF), 2
    if lead == 0xED:
        return (0x80, 0x9F), 2
    if lead == 0xF0:
        return (0x90, 0xBF), 3
    if 0xF1 <= lead <= 0xF3:
        return (0x80, 0xBF), 3
    if lead == 0xF4:
        return (0x80, 0x8F), 3
    return None, 0


def read_string(data, position, token):
    """Read a string from the byte after its opening quote. Return the position after it."""
    out = bytearray()
    pending_high = None
    length = len(data)
    while True:
        if position >= length:
            token.closed = False
            token.bad_syntax = True
            break
        byte = data[position]

        # Close the string
        if byte == 0x22:
            position += 1
            break

        # Decode an escape
        if byte == 0x5C:
            if position + 1 >= length:
                token.bad_syntax = True
                position += 1
                continue
            code_byte = data[position + 1]
            if code_byte == ord("u"):
                digits = data[position + 2:position + 6]
                if len(digits) < 4 or any(digit not in HEX_DIGITS for digit in digits):
                    token.bad_syntax = True
                    position += 2
                    continue
                code = int(digits, 16)
                position += 6
                if pending_high is not None:
                    if 0xDC00 <= code <= 0xDFFF:
                        out += utf8_bytes(0x10000 + ((pending_high - 0xD800) << 10) + (code - 0xDC00))
                        pending_high = None
                        continue
                    token.unpaired = True
                    pending_high = None
                if 0xD800 <= code <= 0xDBFF:
                    pending_high = code
                elif 0xDC00 <= code <= 0xDFFF:
                    token.unpaired = True
                else:
                    if code == 0:
                        token.has_nul = True
                    out += utf8_bytes(code)
                continue
            if pending_high is not None:
                token.unpaired = True
                pending_high = None
            if code_byte in ESCAPES:
                out.append(ESCAPES[code_byte])
            else:
                token.bad_syntax = True
            position += 2
            continue

        if pending_high is not None:
            token.unpaired = True
            pending_high = None

        # Check a control byte
        if byte < 0x20:
            token.bad_syntax = True
            out.append(byte)
            position += 1
            continue

        # Copy ASCII
        if byte < 0x80:
            out.append(byte)
            position += 1
            continue

        # Check a multi-byte sequence
        second, count = utf8_follow(byte)
        if second is None:
            token.bad_syntax = True
            out.append(byte)
            position += 1
            continue
        sequence = bytearray([byte])
        position += 1
        for index in range(count):
            low, high = second if index == 0 else (0x80, 0xBF)
            if position < length and low <= data[position] <= high:
                sequence.append(data[position])
                position += 1
            else:
                token.bad_syntax = True
                break
        out += sequence

    if pending_high is not None:
        token.unpaired = True
    token.text = bytes(out)
    return position


def tokenize(data):
    """Yield the tokens of a packet, then None with the separators after the last one."""
    position = 0
    length = len(data)
    commas = 0
    colons = 0
    while True:
        while position < length and data[position] in WHITESPACE:
            position += 1
        if position >= length:
            break
        byte = data[position]
        if byte == 0x2C:
            commas += 1
            position += 1
            continue
        if byte == 0x3A:
            colons += 1
            position += 1
            continue

        # Name the separator ahead of this token
        if commas + colons == 0:
            sep = SEP_NONE
        elif commas + colons > 1:
            sep = SEP_MANY
        else:
            sep = SEP_COMMA if commas else SEP_COLON
        commas = 0
        colons = 0

        start = position
        if byte in b"{[}]":
            token = Token(chr(byte), start, sep)
            position += 1
        elif byte == 0x22:
            token = Token(STRING, start, sep)
            position = read_string(data, position + 1, token)
        else:
            end = position
            while end < length and data[end] not in DELIMITERS:
                end += 1
            kind = NUMBER if byte == 0x2D or 0x30 <= byte <= 0x39 else LITERAL
            token = Token(kind, start, sep)
            token.text = bytes(data[position:end])
            if kind == NUMBER:
                token.bad_syntax = NUMBER_PATTERN.fullmatch(token.text) is None
            else:
                token.bad_syntax = token.text not in LITERALS
            position = end
        token.end = position
        token.raw = bytes(data[start:position])
        yield token

    # Report the separators left after the last token
    yield (commas, colons)


# Numbers

def encode_number(text, eco2=False):
    """Return (encoding, value bytes, software flag, soft int64 flag) for valid number text."""
    as_string = struct.pack("<i", len(text) + 1) + text + b"\x00"
    if len(text) > TEXT_MAX_CHARS:
        return TEXT, as_string, True, False

    ascii_text = text.decode("ascii")
    negative, digits, q = pow10.split_decimal(ascii_text)
    is_integer = not any(mark in ascii_text for mark in ".eE")

    if is_integer:
        value = -int(digits or "0") if negative else int(digits or "0")
        if len(digits) <= 18 and INT32_MIN <= value <= INT32_MAX:
            return INT32, struct.pack("<i", value), False, False
        if INT64_MIN <= value <= INT64_MAX:
            return INT64, struct.pack("<q", value), False, False
        if not eco2:
            return TEXT, as_string, True, False
        bits = pow10.convert_digits(negative, digits, q, integer=True)
        if bits is None:
            return TEXT, as_string, True, False
        return DOUBLE, struct.pack("<Q", bits), False, True

    bits = pow10.convert_digits(negative, digits, q)
    if bits is None:
        return TEXT, as_string, True, False
    return DOUBLE, struct.pack("<Q", bits), False, False


def value_bytes(token, eco2):
    """Return (type byte, value bytes, software flag, soft int64 flag) of a scalar token."""
    if token.kind == STRING:
        return 0x02, struct.pack("<i", len(token.text) + 1) + token.text + b"\x00", False, False
    if token.kind == LITERAL:
        type_byte, value = LITERALS[token.text]
        return type_byte, value, False, False
    encoding, value, flag, soft = encode_number(token.text, eco2)
    type_byte = {INT32: 0x10, INT64: 0x12, DOUBLE: 0x01, TEXT: 0x02}[encoding]
    return type_byte, value, flag, soft


# Grammar states
TOP = "top"
OBJECT_FIRST = "object first"
OBJECT_VALUE = "object value"
OBJECT_NEXT = "object next"
ARRAY_FIRST = "array first"
ARRAY_NEXT = "array next"
DONE = "done"

OPENERS = (OPEN_OBJECT, OPEN_ARRAY)
VALUES = (OPEN_OBJECT, OPEN_ARRAY, STRING, NUMBER, LITERAL)


class Scope:
    def __init__(self, kind, size_offset):
        self.kind = kind
        self.size_offset = size_offset
        self.count = 0
        self.name_type_offset = None


def grammar_ok(state, token, eco1):
    """Check a token against the grammar state."""
    kind = token.kind
    sep = token.sep
    if state == TOP:
        return kind in OPENERS and sep == SEP_NONE
    if state == OBJECT_FIRST:
        return kind in (STRING, CLOSE_OBJECT) and sep == SEP_NONE
    if state == OBJECT_VALUE:
        return kind in VALUES and sep == SEP_COLON
    if state == OBJECT_NEXT:
        if kind == STRING:
            return sep == SEP_COMMA
        if kind == CLOSE_OBJECT:
            return sep == SEP_NONE or (eco1 and sep == SEP_COMMA)
        return False
    if state == ARRAY_FIRST:
        return (kind in VALUES or kind == CLOSE_ARRAY) and sep == SEP_NONE
    if state == ARRAY_NEXT:
        if kind in VALUES:
            return sep == SEP_COMMA
        if kind == CLOSE_ARRAY:
            return sep == SEP_NONE or (eco1 and sep == SEP_COMMA)
        return False
    return False


def encode(data, keep_fault=False, eco1=False, eco2=False):
    """Encode one packet's bytes. Return a Result with the BSON or the drop reason."""
    out = bytearray()
    stack = []
    size_offsets = []
    state = TOP
    flag = False
    trailing = False
    ended_open = False
    index = 0
    tokens = list(tokenize(bytes(data)))

    # Take SOFT_INT64 from every number of the packet, since the converter also sees those after a drop
    soft = eco2 and any(token.kind == NUMBER and not token.bad_syntax and encode_number(token.text, True)[3]
                        for token in tokens[:-1])

    for token in tokens:
        if isinstance(token, tuple):
            commas, colons = token
            if state == DONE and commas + colons:
                trailing = True
            break
        index += 1

        # Take text after the top-level value as a packet fault
        if state == DONE:
            trailing = True
            continue

        # Check syntax
        if token.bad_syntax or not grammar_ok(state, token, eco1):
            return Result(reason=SYNTAX, soft_int64=soft, token=index)
        is_name = token.kind == STRING and state in (OBJECT_FIRST, OBJECT_NEXT)

        # Check what BSON can carry
        if token.kind == STRING and (token.unpaired or (is_name and token.has_nul)):
            return Result(reason=BSON, soft_int64=soft, token=index)

        # Check depth
        if token.kind in OPENERS and len(stack) >= DEPTH_MAX:
            return Result(reason=DEPTH, soft_int64=soft, token=index)

        # Place the element head of an array member
        scope = stack[-1] if stack else None
        head_offset = None
        if scope is not None and scope.kind == OPEN_ARRAY and token.kind in VALUES:
            head_offset = len(out)
            out.append(0)
            out += str(scope.count).encode() + b"\x00"
            scope.count += 1

        # Place the token's own bytes
        if is_name:
            head_offset = len(out)
            out.append(0)
            out += token.text + b"\x00"
            scope.name_type_offset = head_offset
            state = OBJECT_VALUE
        elif token.kind in OPENERS:
            if scope is not None and scope.kind == OPEN_OBJECT:
                head_offset = scope.name_type_offset
            if head_offset is not None:
                out[head_offset] = 0x03 if token.kind == OPEN_OBJECT else 0x04
            stack.append(Scope(token.kind, len(out)))
            size_offsets.append(len(out))
            out += b"\x00\x00\x00\x00"
            state = OBJECT_FIRST if token.kind == OPEN_OBJECT else ARRAY_FIRST
        elif token.kind in (CLOSE_OBJECT, CLOSE_ARRAY):
            closed = stack.pop()
            out.append(0)
            out[closed.size_offset:closed.size_offset + 4] = struct.pack("<i", len(out) - closed.size_offset)
            if stack:
                state = OBJECT_NEXT if stack[-1].kind == OPEN_OBJECT else ARRAY_NEXT
            else:
                state = DONE
        else:
            if scope.kind == OPEN_OBJECT:
                head_offset = scope.name_type_offset
            type_byte, value, number_flag, _ = value_bytes(token, eco2)
            out[head_offset] = type_byte
            out += value
            flag = flag or number_flag
            state = OBJECT_NEXT if scope.kind == OPEN_OBJECT else ARRAY_NEXT

        # Check size after the token's bytes
        if len(out) > DOC_MAX_BYTES:
            return Result(reason=SIZE, soft_int64=soft, token=index)

        if not token.closed:
            ended_open = True

    # Check the packet's own faults
    if keep_fault or trailing or ended_open or state != DONE:
        return Result(reason=SYNTAX, soft_int64=soft, token=index + 1)
    return Result(bson=bytes(out), flag=flag, soft_int64=soft, size_offsets=size_offsets)


# Beats and keep

def keep_valid(keep, last):
    if not last:
        return keep == 0xFFFFFFFF
    return keep & (keep + 1) == 0


def packet_bytes(beats):
    """Return the bytes read from a packet's beats and whether a keep fault was seen."""
    data = bytearray()
    fault = False
    for beat_data, keep, last in beats:
        if keep_valid(keep, last):
            data += beat_data[:bin(keep).count("1")]
        else:
            fault = True
            data += beat_data
    return bytes(data), fault


def main():
    for path in sys.argv[1:]:
        with open(path, "rb") as handle:
            result = encode(handle.read())
        print("%s: %r" % (path, result))
        if result.released:
            print(result.bson.hex())


if __name__ == "__main__":
    main()
