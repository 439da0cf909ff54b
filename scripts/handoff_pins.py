import argparse
import csv
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


class DefError(Exception):
    pass


def read_pin_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def read_def(path):
    units = None
    die = None
    tracks = {}
    pins = {}
    pin = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                in_pins = True
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(number) for point in POINT.findall(line) for number in point)
            elif words[0] == "TRACKS" and words[1] == "X":
                tracks.setdefault(words[-2], set()).add((int(words[2]), int(words[6]), int(words[4])))
            elif words[0] == "-" and in_pins:
                name = words[1]
                direction = re.search(r"DIRECTION (\w+)", line)
                use = re.search(r"USE (\w+)", line)
                if not direction:
                    raise DefError(f"{path}: pin {name} has no direction")
                pin = pins[name] = {"direction": DIRECTIONS[direction.group(1)],
                                    "use": use.group(1) if use else "SIGNAL", "shapes": [], "location": None}
            elif words[0] == "+" and words[1] == "LAYER" and pin is not None:
                numbers = [int(number) for point in POINT.findall(line) for number in point]
                if len(numbers) != 4:
                    raise DefError(f"{path}: cannot read the pin shape '{line.strip()}'")
                pin["shapes"].append((words[2], tuple(numbers)))
            elif words[0] == "+" and words[1] in ("FIXED", "PLACED") and pin is not None:
                numbers = [int(number) for point in POINT.findall(line) for number in point]
                if words[-2] != "N":
                    raise DefError(f"{path}: pin shapes turned {words[-2]} are not read")
                pin["location"] = (numbers[0], numbers[1])
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
    if units is None or die is None or not pins:
        raise DefError(f"{path}: no units, die area or pins")
    for name, pin in pins.items():
        if pin["location"] is None or not pin["shapes"]:
            raise DefError(f"{path}: pin {name} is not placed")
    return units, die, tracks, pins


def placed_shapes(pin):
    x, y = pin["location"]
    return [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in pin["shapes"]]


def main():
    parser = argparse.ArgumentParser(description="list the block's pins with layer and position from the final DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", required=True, help="the pin list, west to east")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        units, _, _, pins = read_def(args.def_path)
    except DefError as error:
        sys.exit(f"pins: {error}")
    order = read_pin_list(args.pins)
    signals = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    missing = [name for name in order if name not in pins]
    extra = sorted(set(signals) - set(order))
    if missing or extra:
        sys.exit(f"pins: the DEF and the pin list differ: missing {missing[:5]}, not listed {extra[:5]}")

    rows = []
    for name in order + sorted(set(pins) - set(signals)):
        for layer, (x0, y0, x1, y1) in placed_shapes(pins[name]):
            rows.append((name, pins[name]["direction"], layer, f"{(x0 + x1) / 2 / units:.4f}",
                         f"{(y0 + y1) / 2 / units:.4f}"))
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("pin", "direction", "layer", "x_um", "y_um"))
        writer.writerows(rows)
    print(f"pins: {len(order)} signal pins and {len(rows) - len(order)} supply shapes in {args.output}")


if __name__ == "__main__":
    main()
