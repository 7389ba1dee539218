#!/usr/bin/env python3
"""Writes the power.sources feed points of a sign-off configuration as source files
for the layout tool's grid analysis: one line per point, x, y, size and volts.

Usage: feed_points.py CONFIG OUT_DIR SIZE_UM VOLTS
"""
import os
import sys
import tomllib


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    config, out_dir, size, volts = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        print(f"{config}: no power.sources")
        return 1
    os.makedirs(out_dir, exist_ok=True)
    for net, points in sources.items():
        level = volts if net != "VSS" else 0.0
        with open(os.path.join(out_dir, f"{net}.vsrc"), "w") as out:
            for layer, x, y in points:
                out.write(f"{x:.3f}, {y:.3f}, {size:.3f}, {level:.3f}\n")
        print(f"feed points: {net}, {len(points)} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
