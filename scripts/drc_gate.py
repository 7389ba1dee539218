#!/usr/bin/env python3
# Router violation gate against the open items

import glob
import os
import re
import sys

import slack_gate


def main():
    report = sys.argv[1]
    key = sys.argv[2] if len(sys.argv) > 2 else "router_violations"
    # The stage's own log stands beside its report, numbered as the stage
    logs = sorted(glob.glob(os.path.join(os.path.dirname(report), "[0-9]_*.log")))
    if not logs:
        print("drc_gate: FAIL, no router log beside %s" % report)
        return 1
    log = logs[-1]
    with open(log) as handle:
        counts = re.findall(r"Number of violations = (\d+)", handle.read())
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
