import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\b[^;]*?\b(\w+)\s*[,;]?\s*(//.*)?$")
DIRECTIONS = {
    "CLOCK": "input",
    "RESET": "input",
    "CONTROL_IN": "input",
    "DATA_IN": "input",
    "CONTROL_OUT": "output",
    "DATA_OUT": "output",
}


def design_ports(path, module):
    ports = {}
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                inside = re.match(rf"\s*module\s+{module}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = DECLARATION.match(line)
            if match:
                ports[match.group(2)] = match.group(1)
    return ports


def bench_classes(path):
    classes = {}
    with open(path) as log:
        for line in log:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "PORT":
                classes[fields[1]] = fields[2]
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--module", default="kerava_pfe")
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    ports = design_ports(arguments.design, arguments.module)
    classes = bench_classes(arguments.log)
    if not ports:
        print(f"PORTS FAIL no port of {arguments.module} found in {arguments.design}")
        return 1
    if not classes:
        print(f"PORTS FAIL no port table in {arguments.log}")
        return 1

    errors = 0
    for name, direction in sorted(ports.items()):
        kind = classes.get(name)
        if kind is None:
            print(f"PORTS FAIL {name}: {direction} not classified as control or data")
            errors += 1
        elif DIRECTIONS.get(kind) != direction:
            print(f"PORTS FAIL {name}: {direction} classified as {kind}")
            errors += 1
    for name in sorted(set(classes) - set(ports)):
        print(f"PORTS FAIL {name}: classified but not a port of {arguments.module}")
        errors += 1

    if errors:
        return 1
    print(f"PORTS PASS {len(ports)} ports classified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
