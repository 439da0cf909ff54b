#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"equiv_netlist: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]

    for port in args.ports:
        if port not in ports:
            sys.exit(f"equiv_netlist: {args.top} has no port {port}")
        ports.remove(port)

    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]

    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"equiv_netlist: no output declaration of {port}")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
