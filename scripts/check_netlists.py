"""Check the hand-off netlists as an integrator reads them.

The netlist with supply connections must be the netlist without them plus the
supply ports: the same ports, the same instances of the same cells with the same
signal connections, and on every instance each supply pin on the block's supply
net of that name.  Both must hold every component of the final DEF.
"""
import argparse
import re
import sys

SUPPLIES = ("VDD", "VSS")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({NAME})\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^(input|output|inout)\b\s*(\[[^\]]*\])?\s*(.*)$", re.S)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule\b", text, re.S)
    if not found:
        sys.exit(f"FAIL netlists: {path} holds no module")
    if len(re.findall(r"\bmodule\b", text)) != 1:
        sys.exit(f"FAIL netlists: {path} holds more than one module")
    module, body = found.group(1), found.group(3)
    ports = {}
    instances = {}
    unparsed = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declared = DECLARATION.match(statement)
        if declared:
            for name in declared.group(3).split(","):
                ports[clean(name.strip())] = (declared.group(1), declared.group(2) or "")
            continue
        if statement.startswith(("wire ", "wire[", "assign ")):
            continue
        cell = INSTANCE.match(statement)
        if not cell:
            unparsed.append(statement[:80])
            continue
        master, name, pins = cell.group(1), clean(cell.group(2)), cell.group(3)
        connections = {clean(pin): net for pin, net in CONNECTION.findall(pins)}
        if pins.strip() and not connections:
            unparsed.append(statement[:80])
            continue
        if name in instances:
            sys.exit(f"FAIL netlists: {path} declares instance {name} twice")
        instances[name] = (master, connections)
    if unparsed:
        sys.exit(f"FAIL netlists: {path}: {len(unparsed)} statements not parsed, first '{unparsed[0]}'")
    return module, ports, instances


def def_components(path):
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                expected = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                components[fields[1].replace("\\", "")] = fields[2]
    if not inside:
        sys.exit(f"FAIL netlists: {path} has no COMPONENTS section")
    if len(components) != expected:
        sys.exit(f"FAIL netlists: {path} announces {expected} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the netlist without supply connections")
    parser.add_argument("--pg", required=True, help="the netlist with supply connections")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    failures = []
    module, ports, instances = read_netlist(args.netlist)
    pg_module, pg_ports, pg_instances = read_netlist(args.pg)
    for name, path in ((module, args.netlist), (pg_module, args.pg)):
        if name != args.top:
            failures.append(f"{path} defines module {name}, not {args.top}")

    expected_ports = dict(ports)
    for supply in SUPPLIES:
        if supply in ports:
            failures.append(f"the netlist without supplies has a port {supply}")
        expected_ports[supply] = ("inout", "")
    if pg_ports != expected_ports:
        missing = sorted(set(expected_ports) - set(pg_ports))
        extra = sorted(set(pg_ports) - set(expected_ports))
        changed = sorted(name for name in set(pg_ports) & set(expected_ports) if pg_ports[name] != expected_ports[name])
        failures.append(f"supply netlist ports differ: missing {missing[:5]}, extra {extra[:5]}, changed {changed[:5]}")

    components = def_components(args.def_file)
    for label, cells in (("netlist", instances), ("supply netlist", pg_instances)):
        missing = sorted(set(components) - set(cells))
        extra = sorted(set(cells) - set(components))
        if missing or extra:
            failures.append(f"{label} against the DEF: {len(missing)} components missing (first {missing[:3]}), "
                            f"{len(extra)} instances not in the DEF (first {extra[:3]})")
        wrong = sorted(name for name in set(cells) & set(components) if cells[name][0] != components[name])
        if wrong:
            failures.append(f"{label} against the DEF: {len(wrong)} instances of another cell, first {wrong[0]}")

    differing = []
    unsupplied = []
    for name, (master, pins) in pg_instances.items():
        signals = {pin: net for pin, net in pins.items() if pin not in SUPPLIES}
        if name in instances and (instances[name][0] != master or instances[name][1] != signals):
            differing.append(name)
        for supply in SUPPLIES:
            if pins.get(supply) != supply:
                unsupplied.append(f"{name}.{supply} on {pins.get(supply)}")
    if differing:
        failures.append(f"{len(differing)} instances differ between the netlists apart from supplies, first {differing[0]}")
    if unsupplied:
        failures.append(f"{len(unsupplied)} supply pins not on their supply net, first {unsupplied[0]}")

    if failures:
        for failure in failures:
            print(f"FAIL netlists: {failure}")
        sys.exit(1)
    print(f"PASS netlists: {len(pg_instances)} instances, every DEF component, the same signal connections in both, "
          f"VDD and VSS on every instance, {len(ports)} ports plus the two supplies")


if __name__ == "__main__":
    main()
