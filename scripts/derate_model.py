import argparse
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(.*\)\s*\{\s*$")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
QUOTED = re.compile(r'"[^"]*"')
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$")
DELAY_TYPES = ("rising_edge", "falling_edge")
OUTPUT_CAPACITANCE = ("capacitance", "rise_capacitance", "fall_capacitance")
CAPACITANCE_RANGE = re.compile(r"^(\s*(?:rise|fall)_capacitance_range\s*)\(.*\)\s*;\s*$")


def global_derates(path):
    derates = {}
    with open(path) as handle:
        for line in handle:
            found = DERATE.match(line)
            if found:
                side, value, kind = found.groups()
                derates.setdefault(side, {})[kind] = float(value)
    for side in ("early", "late"):
        values = derates.get(side, {})
        if set(values) != {"cell_delay", "net_delay"} or len(set(values.values())) != 1:
            sys.exit(f"derate_model: {path} does not give one {side} derate for cells and nets alike")
    return derates["early"]["cell_delay"], derates["late"]["cell_delay"]


def scale(text, factor):
    return NUMBER.sub(lambda number: f"{float(number.group()) * factor:.6g}", text)


def main():
    parser = argparse.ArgumentParser(description="put the OCV derates on a block model's delay arcs and "
                                     "take the block's own nets off its output pins' capacitance")
    parser.add_argument("--input", required=True)
    parser.add_argument("--derates", required=True, help="the constraints file that sets the global derates")
    parser.add_argument("--stamp", required=True, help="first line, in place of the writer's own")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    early, late = global_derates(args.derates)
    with open(args.input) as handle:
        lines = handle.read().splitlines()
    if not lines or not re.fullmatch(r"/\*.*\*/", lines[0].strip()):
        sys.exit(f"derate_model: {args.input} does not begin with a comment line")

    # a timing group is buffered until its type is known, since the tables can precede it
    output = [f"/* {args.stamp} */"]
    group = None
    scaled = {"early": 0, "late": 0}
    # The writer gives an output pin the capacitance of the block's own net to it, whose delay its arcs already
    # hold; a parent would add that capacitance to its load and count the net twice, so it is set to 0
    output_pin = False
    outputs = 0
    for line in lines[1:]:
        if group is None:
            found = GROUP.match(line)
            if found and found.group(1) == "timing":
                group = {"lines": [line], "depth": 1, "type": None, "early": False}
                continue
            if found and found.group(1) in ("pin", "bus"):
                output_pin = False
            attribute = ATTRIBUTE.match(line)
            if attribute and attribute.group(1) == "direction":
                output_pin = attribute.group(2).strip() == "output"
                outputs += output_pin
            elif output_pin and attribute and attribute.group(1) in OUTPUT_CAPACITANCE:
                line = line[: line.index(":") + 1] + " 0;"
            elif output_pin and CAPACITANCE_RANGE.match(line):
                line = CAPACITANCE_RANGE.sub(r"\1(0, 0);", line)
            output.append(line)
            continue

        group["lines"].append(line)
        attribute = ATTRIBUTE.match(line)
        if attribute and group["depth"] == 1:
            if attribute.group(1) == "timing_type":
                group["type"] = attribute.group(2).strip()
            elif attribute.group(1) == "sdf_cond":
                group["early"] = True
        group["depth"] += line.count("{") - line.count("}")
        if group["depth"] > 0:
            continue

        kind = group["type"]
        if kind in DELAY_TYPES:
            side = "early" if group["early"] else "late"
        elif kind == "max_clock_tree_path":
            side = "late"
        elif kind == "min_clock_tree_path":
            side = "early"
        else:
            side = None
        factor = early if side == "early" else late
        table = None
        for body in group["lines"]:
            found = GROUP.match(body)
            if found:
                table = found.group(1)
            elif body.strip() == "}":
                table = None
            elif side and table in ("cell_rise", "cell_fall"):
                body = QUOTED.sub(lambda quoted: scale(quoted.group(), factor), body)
            output.append(body)
        if side:
            scaled[side] += 1
        group = None

    if group is not None:
        sys.exit(f"derate_model: {args.input} ends inside a timing group")
    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"model: {scaled['late']} late arcs derated by {late:g}, {scaled['early']} early arcs by {early:g}, "
          f"capacitance of {outputs} output pins and buses set to 0")


if __name__ == "__main__":
    main()
