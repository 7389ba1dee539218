#!/usr/bin/env python3
# Instance count of an ECO against its base

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def components(path):
    """Every component of a DEF: name to master and place."""
    cells = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line.rstrip("\n") + " "
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            pending = ""
            if not match:
                continue
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            cells[name] = (master, place.groups()[1:] if place else None)
    if not inside:
        sys.exit("eco_count: FAIL, %s has no COMPONENTS section" % path)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="final DEF of the base")
    parser.add_argument("eco", help="final DEF of the ECO")
    parser.add_argument("--limit", type=int, default=600)
    parser.add_argument("--list", type=int, default=20, help="names shown for each kind of change")
    args = parser.parse_args()

    base = components(args.base)
    eco = components(args.eco)
    print("eco_count: base %s, %d components; ECO %s, %d components" % (args.base, len(base), args.eco, len(eco)))

    # Sort each change by kind, with the fill and taps apart
    kinds = ("added", "removed", "resized", "moved")
    changes = {(kind, physical): [] for kind in kinds for physical in (False, True)}
    for name, (master, place) in eco.items():
        physical = bool(PHYSICAL.match(master))
        if name not in base:
            changes[("added", physical)].append(name)
            continue
        base_master, base_place = base[name]
        if base_master != master:
            changes[("resized", physical)].append(name)
        elif base_place != place:
            changes[("moved", physical)].append(name)
    for name, (master, place) in base.items():
        if name not in eco:
            changes[("removed", bool(PHYSICAL.match(master)))].append(name)

    print("eco_count: %-8s %8s %8s" % ("change", "logic", "fill, tap"))
    for kind in kinds:
        print("eco_count: %-8s %8d %8d" % (kind, len(changes[(kind, False)]), len(changes[(kind, True)])))
    for kind in kinds:
        names = sorted(changes[(kind, False)])
        for name in names[:args.list]:
            print("eco_count: - %s %s (%s)" % (kind, name, (eco.get(name) or base.get(name))[0]))
        if len(names) > args.list:
            print("eco_count: - %s ... and %d more" % (kind, len(names) - args.list))

    # Count what the ECO adds or moves: a resized cell is one removed and replaced in place.
    # Cells that are only removed, and the fill and taps, are reported but not counted.
    counted = sum(len(changes[(kind, False)]) for kind in ("added", "moved", "resized"))
    print("eco_count: %d instances added, moved or replaced (added %d + moved %d + resized %d), limit %d"
          % (counted, len(changes[("added", False)]), len(changes[("moved", False)]), len(changes[("resized", False)]), args.limit))
    if counted > args.limit:
        print("eco_count: FAIL, %d instances over the limit of %d" % (counted, args.limit))
        return 1
    print("eco_count: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
