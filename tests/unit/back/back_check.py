#!/usr/bin/env python3
# Rebuild documents from the store interface log and compare them

import argparse
import sys

REASONS = ["syntax", "bson", "depth", "size"]


class Document:
    def __init__(self):
        self.words = []
        self.cycles = []
        self.count = 0
        self.last = False
        self.first_cycle = None

    def apply(self, offset, value, type_byte, cycle):
        """Write a patch into the words received before it, as the patch engine does."""
        data = bytes([value & 0xFF]) if type_byte else value.to_bytes(4, "little")
        for index, byte in enumerate(data):
            position = offset + index
            word = position // 32
            if word < len(self.words) and self.cycles[word] < cycle:
                self.words[word][position % 32] = byte

    def content(self):
        out = bytearray()
        for word in self.words[:-1]:
            out += word
        if self.words:
            out += self.words[-1][:self.count]
        return bytes(out)


def main():  # noqa: C901
    parser = argparse.ArgumentParser(description="check the back-end log")
    parser.add_argument("log")
    parser.add_argument("expected")
    parser.add_argument("--bench", action="store_true", help="report cycles a document")
    args = parser.parse_args()

    expected = [line.split() for line in open(args.expected) if line.strip()]
    failures = 0
    released = 0
    dropped = 0
    ends = []
    drops = []
    current = Document()
    done = False
    results = []

    def report(message):
        nonlocal failures
        failures += 1
        if failures <= 10:
            print(message)

    for line in open(args.log):
        fields = line.split()
        tag = fields[0]
        if tag == "W":
            cycle, first, last, count = (int(field) for field in fields[1:5])
            data = fields[5]
            word = bytearray(bytes.fromhex(data)[::-1])
            if first and current.words:
                report("FAIL: first word in the middle of a document at cycle %d" % cycle)
            if not first and not current.words:
                report("FAIL: document starts without a first word at cycle %d" % cycle)
            if current.last:
                report("FAIL: word after the last word at cycle %d" % cycle)
            if not last and count != 32:
                report("FAIL: count %d on an inner word at cycle %d" % (count, cycle))
            if current.first_cycle is None:
                current.first_cycle = cycle
            current.words.append(word)
            current.cycles.append(cycle)
            current.count = count
            current.last = bool(last)
        elif tag == "P":
            offset, value, type_byte = int(fields[2]), int(fields[3]), int(fields[4])
            current.apply(offset, value, type_byte, int(fields[1]))
        elif tag == "E":
            cycle, drop, flag = int(fields[1]), int(fields[2]), int(fields[3])
            results.append((current, drop, flag, cycle))
            ends.append(cycle)
            current = Document()
        elif tag == "X":
            drops.append(REASONS[int(fields[2])])
        elif tag == "DONE":
            done = True

    if not done:
        print("FAIL: the run did not finish")
        failures += 1
    if len(results) != len(expected):
        print("FAIL: %d documents ended, %d expected" % (len(results), len(expected)))
        failures += 1

    drop_index = 0
    for number, (want, (document, drop, flag, cycle)) in enumerate(zip(expected, results)):
        if want[0] == "R":
            if drop:
                reason = drops[drop_index] if drop_index < len(drops) else "?"
                drop_index += 1
                print("FAIL: document %d dropped (%s), expected release" % (number, reason))
                failures += 1
                continue
            bson = bytes.fromhex(want[2]) if len(want) > 2 else b""
            got = document.content()
            if not document.last:
                print("FAIL: document %d has no last word" % number)
                failures += 1
            if got != bson:
                print("FAIL: document %d differs" % number)
                print("  expected %s" % bson.hex()[:160])
                print("  got      %s" % got.hex()[:160])
                failures += 1
            elif int(want[1]) != flag:
                print("FAIL: document %d flag %d, expected %s" % (number, flag, want[1]))
                failures += 1
            else:
                released += 1
        else:
            if not drop:
                print("FAIL: document %d released, expected drop (%s)" % (number, want[1]))
                failures += 1
                continue
            reason = drops[drop_index] if drop_index < len(drops) else "none"
            drop_index += 1
            if reason != want[1]:
                print("FAIL: document %d dropped as %s, expected %s" % (number, reason, want[1]))
                failures += 1
            else:
                dropped += 1

    if drop_index != len(drops):
        print("FAIL: %d drop pulses for %d drops" % (len(drops), drop_index))
        failures += 1

    if args.bench and len(ends) > 4:
        steady = ends[2:]
        per_doc = (steady[-1] - steady[0]) / (len(steady) - 1)
        print("cycles per document in steady state: %.1f" % per_doc)
        if per_doc > 136:
            print("FAIL: over 136 cycles a document")
            failures += 1

    print("%s: %d released, %d dropped, %d failures" % (args.log, released, dropped, failures))
    print("%d passed, %d failed" % (released + dropped, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
