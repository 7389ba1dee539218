#!/usr/bin/env python3
"""Splits the static drop of three instances into the grid's parts.

Usage: ir_parts.py NET FULL_DIR STRAPS_DIR STACKS_DIR RAILS_DIR
Each folder holds NET.voltage.csv from the layout tool's grid analysis: the full grid, then
the same grid with the straps, the stacks or the rails made nearly ideal. A part's share is the
drop that goes away when that part is made ideal. The instances are the macro and the standard
cell with the largest drop, and the cell whose drop is nearest the mean.
"""
import csv
import sys


def read(path, net):
    volts = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts[row["Instance"]] = float(row["Voltage"])
    if not volts:
        raise SystemExit(f"{path}: no pins")
    return volts


def drop(volts, name, net, supply):
    value = volts[name]
    return supply - value if net != "VSS" else value


def main():
    if len(sys.argv) != 6:
        print(__doc__)
        return 2
    net, full, straps, stacks, rails = sys.argv[1:]
    supply = 0.63
    runs = [read(f"{folder}/{net}.voltage.csv", net) for folder in (full, straps, stacks, rails)]
    base = runs[0]
    drops = {name: drop(base, name, net, supply) for name in base}
    macros = [name for name in drops if name.endswith("u_macro")]
    cells = [name for name in drops if not name.endswith("u_macro")]
    if not macros or not cells:
        print("no macro or no cell among the pins")
        return 1
    mean = sum(drops[name] for name in cells) / len(cells)
    chosen = [
        ("worst macro", max(macros, key=drops.get)),
        ("worst cell", max(cells, key=drops.get)),
        ("average cell", min(cells, key=lambda name: abs(drops[name] - mean))),
    ]
    print(f"{net}: mean cell drop {mean * 1000:.2f} mV")
    print(f"{'instance':14s} {'name':50s} {'total':>7s} {'straps':>7s} {'stacks':>7s} {'rails':>7s} {'rest':>7s}  (mV)")
    for label, name in chosen:
        total = drops[name]
        parts = [total - drop(run, name, net, supply) for run in runs[1:]]
        rest = total - sum(parts)
        print(f"{label:14s} {name[:50]:50s} {total * 1000:7.2f} " + " ".join(f"{part * 1000:7.2f}" for part in parts) + f" {rest * 1000:7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
