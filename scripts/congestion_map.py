import argparse
import glob
import os
import re
import subprocess
import sys

import numpy as np

TRACK_PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
# the memories' obstructions cover M1 to M4
BLOCKED_OVER_MACROS = ("M2", "M3", "M4")


def macro_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/fake*.lef")):
        text = open(path).read()
        match = re.search(r"^MACRO (\S+).*?^\s+SIZE ([\d.]+) BY ([\d.]+)", text, flags=re.M | re.S)
        if match:
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_def(path, sizes):
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / 1000, numbers[3] / 1000)
            match = re.match(r"\s+- \S+ (\S+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                x, y = int(match.group(2)) / 1000, int(match.group(3)) / 1000
                macros.append((x, y, x + width, y + height))
            if line.startswith("NETS"):
                break
    return die, macros


def main():
    parser = argparse.ArgumentParser(description="draw the global route's track use per gcell, with the memories "
                                     "and the edges over their reserve")
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--adjustments", required=True, help="layer and reserve pairs, as route_adjustments")
    parser.add_argument("--gcell", type=float, default=0.57)
    parser.add_argument("--scale", type=int, default=3)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_file, macro_sizes())
    if die is None or not macros:
        print(f"congestion map: no die or no memories in {args.def_file}")
        return 1
    gcell = args.gcell
    columns, rows = int(die[0] / gcell) + 1, int(die[1] / gcell) + 1
    words = args.adjustments.split()
    adjustments = dict(zip(words[::2], map(float, words[1::2])))

    covered = np.zeros((rows, columns), dtype=bool)
    for x1, y1, x2, y2 in macros:
        covered[int(y1 / gcell):int(y2 / gcell), int(x1 / gcell):int(x2 / gcell)] = True
    capacity = {}
    for direction, layers in (("H", HORIZONTAL), ("V", VERTICAL)):
        total = np.zeros((rows, columns))
        for layer in layers:
            tracks = gcell / TRACK_PITCH[layer] * (1 - adjustments.get(layer, 0))
            total += np.where(covered & (layer in BLOCKED_OVER_MACROS), 0, tracks)
        capacity[direction] = total

    # a guide box takes one track in every gcell that it runs through
    demand = {"H": np.zeros((rows, columns)), "V": np.zeros((rows, columns))}
    units = int(round(gcell * 1000))
    boxes = 0
    with open(args.guide) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in TRACK_PITCH:
                continue
            x1, y1, x2, y2 = (int(value) // units for value in fields[:4])
            boxes += 1
            if fields[4] in HORIZONTAL and x2 - x1 > 1:
                demand["H"][y1:y2, x1:x2] += 1
            elif fields[4] in VERTICAL and y2 - y1 > 1:
                demand["V"][y1:y2, x1:x2] += 1
    if boxes == 0:
        print(f"congestion map: no guides in {args.guide}")
        return 1

    ratio = np.maximum(demand["H"] / np.maximum(capacity["H"], 1), demand["V"] / np.maximum(capacity["V"], 1))
    level = np.clip(ratio, 0, 1.2)
    image = np.zeros((rows, columns, 3))
    image[..., 0] = np.clip((level - 0.5) * 4, 0, 1)
    image[..., 1] = np.clip(1.6 - np.abs(level - 0.75) * 4, 0, 1)
    image[..., 2] = np.clip(1 - level * 2, 0, 1)
    image[level >= 1.0] = (1.0, 0.0, 0.0)
    image[level >= 1.1] = (1.0, 1.0, 1.0)
    image = (image * 255).astype(np.uint8)

    # memory outlines grey, edges over the reserve magenta
    for x1, y1, x2, y2 in macros:
        left, right, bottom, top = int(x1 / gcell), int(x2 / gcell), int(y1 / gcell), int(y2 / gcell)
        image[bottom:top, [left, right - 1]] = 160
        image[[bottom, top - 1], left:right] = 160
    edges = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\)", open(args.congestion).read())
    for x, y in edges:
        image[int(float(y) / gcell), int(float(x) / gcell)] = (255, 0, 255)

    image = np.repeat(np.repeat(image[::-1], args.scale, axis=0), args.scale, axis=1)
    raw = args.output + ".ppm"
    with open(raw, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]))
        handle.write(image.tobytes())
    subprocess.run(["convert", raw, "-colors", "64", args.output], check=True)
    os.remove(raw)
    print(f"congestion map: {int((ratio >= 1.0).sum())} of {ratio.size} gcells at or above their capacity, "
          f"{len(edges)} edges over the reserve")
    return 0


if __name__ == "__main__":
    sys.exit(main())
