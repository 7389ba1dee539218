#!/usr/bin/env python3
"""Summarises a whole sign-off run: peak used memory, the checks whose tools
held the most memory at that moment, and each check's time from report.json.

Usage: signoff_profile.py MEMORY_LOG OUT_DIR
MEMORY_LOG is written by memory_sample.sh during the run; OUT_DIR is the run's
--out folder. Exits 1 when the log holds no sample or the report is missing.
"""
import json
import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    log, out = sys.argv[1:]
    samples = []
    for line in open(log):
        if line.startswith("T "):
            m = re.match(r"T (\S+) used_mb=(\d+)", line)
            if not m:
                print(f"memory log: unparsed line: {line.rstrip()}")
                return 1
            samples.append([m.group(1), int(m.group(2)), []])
        elif line.startswith("P ") and samples:
            samples[-1][2].append(line.rstrip())
        elif line.strip():
            print(f"memory log: unparsed line: {line.rstrip()}")
            return 1
    if not samples:
        print("memory log: no sample")
        return 1
    peak = max(samples, key=lambda s: s[1])
    print(f"samples: {len(samples)}, from {samples[0][0]} to {samples[-1][0]}")
    print(f"peak used memory: {peak[1] / 1024:.1f} GiB at {peak[0]}")
    for p in peak[2]:
        m = re.match(r"P (\d+) rss_mb=(\d+) cwd=(\S*) args=(.*)", p)
        if not m:
            print(f"memory log: unparsed line: {p}")
            return 1
        where = m.group(3)
        if out and where.startswith(os.path.abspath(out)):
            where = os.path.relpath(where, os.path.abspath(out))
        print(f"  {int(m.group(2)) / 1024:6.1f} GiB  in {where}: {m.group(4)[:120]}")
    report = os.path.join(out, "report.json")
    if not os.path.exists(report):
        print(f"{report}: missing")
        return 1
    r = json.load(open(report))
    print(f"verdict: {r.get('verdict')}")
    print("check        status  seconds")
    for name, c in r["checks"].items():
        print(f"{name:12s} {c.get('status', '?'):7s} {c.get('seconds', 0):8.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
