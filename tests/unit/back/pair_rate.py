#!/usr/bin/env python3
# Scope stack rate on documents of structural pairs

import argparse
import sys

NAMES = {"o": "open", "c": "close", "s": "scalar", "e": "end"}


def pair_name(pair):
    return "/".join(NAMES[kind] for kind in pair)


def main():
    parser = argparse.ArgumentParser(description="hold each document of pairs to one cycle a pair")
    parser.add_argument("log")
    parser.add_argument("plan")
    args = parser.parse_args()

    # Read the documents and the first piece of each
    documents = []
    first = 0
    for line in open(args.plan):
        count, depth, name, kinds = line.split()
        documents.append({"first": first, "count": int(count), "depth": int(depth), "name": name.replace("_", " "),
                          "kinds": kinds, "cycles": 0, "held": {}})
        first += int(count)
    owner = []
    for number, document in enumerate(documents):
        owner += [number] * document["count"]

    # Count the cycles of each document. A held cycle is charged to the pair taken before it, which
    # waits in the scope's skid register while the input pauses.
    taken = 0
    last_taken = 0
    for line in open(args.log):
        fields = line.split()
        if fields[0] not in ("A", "S"):
            continue
        piece = int(fields[2])
        if fields[0] == "A":
            taken += int(fields[3])
            last_taken = piece
            documents[owner[piece]]["cycles"] += 1
        else:
            document = documents[owner[last_taken]]
            document["cycles"] += 1
            offset = last_taken - document["first"]
            level = sum(1 if kind == "o" else -1 if kind == "c" else 0 for kind in document["kinds"][:offset])
            key = (document["kinds"][offset:offset + 2], level)
            document["held"][key] = document["held"].get(key, 0) + 1
    total = sum(document["count"] for document in documents)
    if taken != total:
        print("FAIL: scope pair rate: %d of %d pieces taken" % (taken, total))
        return 1

    # Hold each document to one cycle a pair
    over = [document for document in documents if document["cycles"] > document["count"] // 2]
    print("pair rate: %d documents of depth 1 to 64, %d pairs in %d cycles" %
          (len(documents), total // 2, sum(document["cycles"] for document in documents)))
    for document in over[:12]:
        held = ", ".join("%s at depth %d: %d" % (pair_name(pair), level, cycles)
                         for (pair, level), cycles in sorted(document["held"].items(), key=lambda item: item[0][1]))
        print("pair rate: depth %d %s: %d cycles for %d pairs (held: %s)" %
              (document["depth"], document["name"], document["cycles"], document["count"] // 2, held[:300]))
    held_by_pair = {}
    for document in over:
        for (pair, level), cycles in document["held"].items():
            held_by_pair[pair] = held_by_pair.get(pair, 0) + cycles
    if over:
        worst = max(over, key=lambda document: document["cycles"] - document["count"] // 2)
        print("pair rate: held cycles by the pair taken before them: %s" %
              ", ".join("%s %d" % (pair_name(pair), cycles) for pair, cycles in sorted(held_by_pair.items())))
        print("FAIL: scope pair rate: %d of %d documents take more than one cycle a pair, worst depth %d %s "
              "with %d cycles for %d pairs" % (len(over), len(documents), worst["depth"], worst["name"],
                                               worst["cycles"], worst["count"] // 2))
        return 1
    print("pair rate: every document at one cycle a pair")
    return 0


if __name__ == "__main__":
    sys.exit(main())
