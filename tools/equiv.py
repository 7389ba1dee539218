#!/usr/bin/env python3
"""Netlist copy for the equivalence check."""

import argparse
import re
import sys


def remove_ports(text, ports):
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(r"\s*\b%s\b\s*,?" % re.escape(port), "", header, count=1)
        if not count:
            sys.exit(f"equiv: port {port} is not in the netlist's port list")
        body, count = re.subn(r"^(\s*)output(\s[^;]*\b%s\s*;)" % re.escape(port), r"\1wire\2", body, count=1, flags=re.M)
        if not count:
            sys.exit(f"equiv: port {port} has no output declaration")
        print(f"equiv: output {port} turned into a wire")
    header = re.sub(r",\s*\)", ")", header)
    return header + body


def invert_data(text, register):
    pattern = r"^ \w+ \\?%s(\$\S*)? +\(" % re.escape(register)
    matches = list(re.finditer(pattern, text, flags=re.M))
    if len(matches) != 1:
        sys.exit(f"equiv: {len(matches)} registers named {register} in the netlist, one expected")
    start = matches[0].start()
    end = text.index(");", start)
    instance = text[start:end]
    match = re.search(r"\.D\(([^()]*?)\s*\)", instance)
    if not match:
        sys.exit(f"equiv: register {register} has no D pin")
    data = match.group(1).strip()
    inverted = "equiv_planted_d"
    instance = instance[:match.start()] + f".D({inverted})" + instance[match.end():]
    inverter = f" wire {inverted};\n INVx1_ASAP7_75t_R equiv_planted_inverter (.A({data} ),\n    .Y({inverted}));\n"
    print(f"equiv: D of {register} inverted (was {data})")
    return text[:start] + inverter + instance + text[end:]


def invert_output(text, port):
    pattern = r"^ (BUF\w+) (\S+) \(\.A\(([^()]*?)\s*\),\s*\.Y\(%s\)\);" % re.escape(port)
    matches = list(re.finditer(pattern, text, flags=re.M))
    if len(matches) != 1:
        sys.exit(f"equiv: {len(matches)} buffers drive {port}, one expected")
    match = matches[0]
    print(f"equiv: buffer {match.group(2)} ({match.group(1)}) before {port} turned into an inverter")
    return text[:match.start(1)] + "INVx1_ASAP7_75t_R" + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--invert-data")
    parser.add_argument("--invert-output")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    text = remove_ports(text, args.remove_port)
    if args.invert_data:
        text = invert_data(text, args.invert_data)
    if args.invert_output:
        text = invert_output(text, args.invert_output)
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"equiv: netlist copy written to {args.target}")


if __name__ == "__main__":
    main()
