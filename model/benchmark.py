#!/usr/bin/env python3
# Benchmark document generator

import argparse
import random
import string
import sys

import encoder
import pow10

DOC_BYTES = 4096
MEMBERS = 127
WORD_BYTES = 32


def random_letters(rng, low, high):
    return "".join(rng.choice(string.ascii_lowercase) for _ in range(rng.randint(low, high)))


def random_integer(rng):
    digits = rng.randint(1, 12)
    value = rng.randrange(10 ** (digits - 1) if digits > 1 else 0, 10 ** digits)
    return str(-value if value and rng.random() < 0.3 else value)


def random_fraction(rng):
    # Draw again until the conversion gives a binary64
    while True:
        whole = str(rng.randrange(0, 10 ** rng.randint(1, 5)))
        fraction = "".join(rng.choice(string.digits) for _ in range(rng.randint(1, 6)))
        text = ("-" if rng.random() < 0.3 else "") + whole + "." + fraction
        if pow10.convert_text(text) is not None:
            return text


def member_value(rng, index):
    if index % 2 == 0:
        return '"%s"' % random_letters(rng, 8, 24)
    if index % 8 in (1, 5):
        return random_integer(rng)
    if index % 8 == 3:
        return random_fraction(rng)
    return rng.choice(["true", "false", "null"])


def whitespace(rng, count):
    # Spread spaces with an occasional line break
    gap = [" "] * count
    if count and rng.random() < 0.5:
        gap[-1] = "\n"
    return "".join(gap)


def make_document(rng):
    """Return one benchmark document as bytes."""
    while True:
        names = []
        while len(names) < MEMBERS:
            name = random_letters(rng, 6, 10)
            if name not in names:
                names.append(name)
        text = "{"
        for index in range(MEMBERS):
            text += whitespace(rng, max(0, WORD_BYTES * index - len(text)))
            text += '"%s":%s' % (names[index], member_value(rng, index))
            if index < MEMBERS - 1:
                text += ","

        # Pad up to the closing brace in the last byte
        if len(text) < DOC_BYTES:
            text += whitespace(rng, DOC_BYTES - 1 - len(text)) + "}"
            return text.encode("ascii")


def make_documents(count, seed):
    rng = random.Random(seed)
    return [make_document(rng) for _ in range(count)]


def token_ends(document):
    """Return the byte offsets of the last byte of every token."""
    ends = []
    for token in encoder.tokenize(document):
        if isinstance(token, tuple):
            break
        ends.append(token.end - 1)
    return ends


def word_profile(document):
    """Count the words that hold 0, 1, 2, 3 and more token ends."""
    per_word = [0] * ((len(document) + WORD_BYTES - 1) // WORD_BYTES)
    for end in token_ends(document):
        per_word[end // WORD_BYTES] += 1
    profile = [0] * 5
    for count in per_word:
        profile[min(count, 4)] += 1
    scan_cycles = sum(max(1, (count + 1) // 2) for count in per_word)
    return profile, scan_cycles


def main():
    parser = argparse.ArgumentParser(description="Write or profile benchmark documents.")
    parser.add_argument("--count", type=int, default=12)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--write", metavar="PATH", help="write the documents, one a line")
    arguments = parser.parse_args()

    documents = make_documents(arguments.count, arguments.seed)
    print("doc  json  tokens  bson  words  0-ends 1-end 2-ends 3-ends more  scan-cycles")
    failed = False
    for number, document in enumerate(documents):
        result = encoder.encode(document)
        if not result.released or result.flag:
            print("document %d does not encode cleanly: %r" % (number, result))
            failed = True
            continue
        profile, scan_cycles = word_profile(document)
        words = (len(result.bson) + WORD_BYTES - 1) // WORD_BYTES
        print("%3d  %4d  %6d  %4d  %5d  %6d %5d %6d %6d %4d  %11d" % (
            number, len(document), len(token_ends(document)), len(result.bson), words, *profile, scan_cycles))
    if arguments.write:
        with open(arguments.write, "wb") as handle:
            for document in documents:
                handle.write(document + b"\n")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
