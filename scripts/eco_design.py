#!/usr/bin/env python3
# Design description of an ECO

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design description of the base")
    parser.add_argument("target")
    parser.add_argument("files", nargs="+", help="RTL files of the changed copy")
    parser.add_argument("--plusargs", default="", help="added to every bench run")
    parser.add_argument("--run", action="append", default=[], help="a bench run of the ECO's own")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        sys.exit("eco_design: FAIL, RTL files missing: %s" % " ".join(missing))
    design["files"] = args.files
    runs = design["bench"]["plusargs"] + args.run
    design["bench"]["plusargs"] = [" ".join(filter(None, (run, args.plusargs))) for run in runs]
    with open(args.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco_design: %s names %d RTL files of the changed copy and %d bench runs"
          % (args.target, len(args.files), len(design["bench"]["plusargs"])))


if __name__ == "__main__":
    main()
