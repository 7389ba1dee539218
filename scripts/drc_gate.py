#!/usr/bin/env python3
# Router violation gate against the open items

import os
import re
import sys

import slack_gate


def main():
    report = sys.argv[1]
    key = sys.argv[2] if len(sys.argv) > 2 else "router_violations"
    log = os.path.join(os.path.dirname(report), "7_route.log")
    try:
        with open(log) as handle:
            counts = re.findall(r"Number of violations = (\d+)", handle.read())
    except FileNotFoundError:
        print("drc_gate: FAIL, no router log at %s" % log)
        return 1
    if not counts or not os.path.exists(report):
        print("drc_gate: FAIL, no violation count in %s or no report %s" % (log, report))
        return 1
    violations = int(counts[-1])
    print("drc_gate: %d router violations after the last pass of %s" % (violations, log))
    if violations == 0:
        print("drc_gate: PASS")
        return 0
    if key in slack_gate.pending_keys():
        print("drc_gate: violations, and open as %s in signoff/pending" % key)
        return 0
    print("drc_gate: FAIL, router violations that signoff/pending does not list")
    return 1


if __name__ == "__main__":
    sys.exit(main())
