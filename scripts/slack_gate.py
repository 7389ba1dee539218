#!/usr/bin/env python3
# Setup slack gate against the open items

import re
import sys


def pending_keys(path="signoff/pending"):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    report, key = sys.argv[1], sys.argv[2]
    with open(report) as handle:
        text = handle.read()
    match = re.search(r"wns\s+max\s+(-?[0-9.]+)", text)
    if not match:
        print("slack_gate: FAIL, no slack figure in %s" % report)
        return 1
    slack = float(match.group(1))
    print("slack_gate: worst setup slack %.2f ps in %s" % (slack, report))
    if slack >= 0:
        print("slack_gate: PASS")
        return 0
    if key in pending_keys():
        print("slack_gate: negative, and open as %s in signoff/pending" % key)
        return 0
    print("slack_gate: FAIL, negative slack that signoff/pending does not list")
    return 1


if __name__ == "__main__":
    sys.exit(main())
