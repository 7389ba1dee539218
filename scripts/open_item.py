#!/usr/bin/env python3
# Pass a failed check only when signoff/pending lists it

import sys


def main():
    key = sys.argv[1]
    try:
        with open("signoff/pending") as handle:
            keys = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except FileNotFoundError:
        keys = set()
    if key in keys:
        print("open_item: %s failed and is listed in signoff/pending" % key)
        return 0
    print("open_item: %s failed and signoff/pending does not list it" % key)
    return 1


if __name__ == "__main__":
    sys.exit(main())
