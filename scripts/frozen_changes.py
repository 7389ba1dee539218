#!/usr/bin/env python3
"""Cells of a frozen start layout that an ECO layout removed or moved, from the two DEF files.

Prints the lines of a [frozen] except list in the sign-off configuration's form: the removed cells,
the moved cells (sized cells that legalization moved among them), and the added registers, whose
clock pins join the frozen clock tree. Fill cells are left out, since the layout fills again.
A name's brackets and backslashes are given as the sign-off command prints them, with no escapes.

    frozen_changes.py START.def FINAL.def
"""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    cells = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            if match is None:
                sys.exit("frozen_changes: FAIL, %s: cannot read the component %s" % (path, pending.strip()[:120]))
            name, master, x, y, orient = match.groups()
            cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
            pending = ""
    if inside or not cells:
        sys.exit("frozen_changes: FAIL, %s has no complete COMPONENTS section" % path)
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start = read_components(sys.argv[1])
    final = read_components(sys.argv[2])

    def fill(name):
        return name.startswith("FILLER")

    removed = sorted(name for name in start if name not in final and not fill(name))
    moved = sorted(name for name in start if name in final and not fill(name) and start[name][1:] != final[name][1:])
    registers = sorted(name for name in final if name not in start and not fill(name)
                       and final[name][0].startswith(("DFF", "SDF")))
    print("# removed: %d" % len(removed))
    print(", ".join('"%s"' % name for name in removed))
    print("# moved: %d (%d of them with another size)" % (len(moved), sum(1 for name in moved if start[name][0] != final[name][0])))
    print(", ".join('"%s"' % name for name in moved))
    print("# added registers: %d" % len(registers))
    print(", ".join('"%s"' % name for name in registers))


if __name__ == "__main__":
    main()
