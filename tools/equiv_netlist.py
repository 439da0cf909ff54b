#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def remove_port(text, top, port):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"no module {top}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        fail(f"{top} has no port {port}")
    ports.remove(port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]

    body_start = text.index(");", start) + 2
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        fail(f"no endmodule after the header of {top}")
    body = text[body_start:body_end]

    # some writers declare a port twice, as output and as wire
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;\n", re.M)
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    replacement = "" if wire.search(body) else r"\1wire\2" + port + ";\n"
    body, count = declaration.subn(replacement, body, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    for port in args.ports:
        text = remove_port(text, args.top, port)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
