#!/usr/bin/env python3
# Cycles a document of the three-lane rows against their bound

import argparse
import sys

# Cycles a document may take beyond the bound: the packet end and the last word's flush
LATENCY = 4


def main():
    parser = argparse.ArgumentParser(description="hold each row of documents to its cycle bound")
    parser.add_argument("log")
    parser.add_argument("plan")
    args = parser.parse_args()

    ends = [int(line.split()[1]) for line in open(args.log) if line.startswith("E ")]
    if not any(line.startswith("DONE") for line in open(args.log)):
        print("FAIL: lane rate: the run did not finish")
        return 1

    failures = 0
    first = 0
    for line in open(args.plan):
        label, repeat, pieces, firsts, bson, inner = line.split()
        repeat, pieces, firsts, bson, inner = int(repeat), int(pieces), int(firsts), int(bson), int(inner)
        rows = ends[first:first + repeat]
        first += repeat
        if len(rows) != repeat:
            print("FAIL: lane rate: %s has %d of %d document ends" % (label, len(rows), repeat))
            failures += 1
            continue

        # Measure between ends of the row's own documents, so that the row before it does not count
        cycles = (rows[-1] - rows[0]) / (repeat - 1)
        terms = {"first pieces/2": firsts / 2, "pieces/3": pieces / 3, "BSON words": bson / 32,
                 "2 per inner scope": 2 * inner}
        term, bound = max(terms.items(), key=lambda item: item[1])
        verdict = "ok" if cycles <= bound + LATENCY else "FAIL"
        print("lane rate: %-10s %7.1f cycles a document, bound %6.1f (%s) + %d: %s" %
              (label, cycles, bound, term, LATENCY, verdict))
        if verdict != "ok":
            failures += 1

    if first != len(ends):
        print("FAIL: lane rate: %d document ends for %d documents" % (len(ends), first))
        failures += 1
    if failures:
        print("FAIL: lane rate: %d rows over their bound" % failures)
        return 1
    print("lane rate: every row within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
