#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"set (\w+) (.+)$", line.strip())
            if found:
                values[found.group(1)] = found.group(2).strip("{}")
    return values


def lef_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef/*.lef")):
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def statements(text, section):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not found:
        return []
    return [part.strip() for part in found.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": box, "components": {}, "pins": {}, "nets": {}, "blockages": []}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)) if place else None
        design["components"][words[1]] = (words[2], location)
    for entry in statements(text, "PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        design["pins"][name] = (layer.group(1) if layer else None,
                                (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
                                use.group(1) if use else "SIGNAL")
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    for entry in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in entry:
            design["blockages"].append(("SOFT" in entry, [float(v) / units for v in re.findall(r"-?\d+", entry.split("RECT")[1])]))
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failures += not passed


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, location) in design["components"].items():
        if master.startswith("fake") and location:
            width, height = sizes[master]
            boxes[name] = (master, location[2], location[0], location[1], location[0] + width, location[1] + height)
    return boxes


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pins", default="flow/pin_order.txt")
    args = parser.parse_args()

    flow = settings(args.settings)
    sizes = lef_sizes()
    report = Report()
    margin = float(flow["core_margin"])
    halo = float(flow["macro_halo"])
    channel = float(flow["channel"])

    # outline and starting utilization
    start = read_def(args.floorplan)
    left, bottom, right, top = start["die"]
    core = (left + margin, bottom + margin, right - margin, top - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    ratio = core_width / core_height
    report.check("outline", abs(ratio - float(flow["aspect_ratio"])) < 0.01,
                 f"core {core_width:.2f} x {core_height:.2f} um, {ratio:.3f}:1")
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in start["components"].values()
               if not master.startswith("TAPCELL"))
    utilization = used / (core_width * core_height)
    target = float(flow["start_utilization"])
    report.check("start utilization", abs(utilization - target) < 0.01,
                 f"{100 * utilization:.1f}% of the core, target {100 * target:.0f}%")

    placed = read_def(args.placed)
    macros = macro_boxes(placed, sizes)

    # macros: count, orientation, inside the core, no overlap
    lanes = sum(1 for box in macros.values() if box[0] == "fakeregfile_64x64")
    report.check("macro count", lanes > 0 and len(macros) == 5 * lanes + 4, f"{len(macros)} macros placed for {lanes} lanes")
    turned = [name for name, box in macros.items() if box[1] not in ("N", "FN")]
    report.check("macro orientation", not turned, f"{len(turned)} not R0 or MY {turned[:3]}")
    outside = [name for name, box in macros.items()
               if box[2] < core[0] - 1e-3 or box[3] < core[1] - 1e-3 or box[4] > core[2] + 1e-3 or box[5] > core[3] + 1e-3]
    report.check("macros inside the core", not outside, f"{len(outside)} outside {outside[:3]}")
    names = sorted(macros)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(macros[a][2:], macros[b][2:])]
    report.check("macro overlap", not clashes, f"{len(clashes)} overlapping pairs")

    # channels: each pin edge faces free space at least a channel wide
    blocked = []
    for name, box in macros.items():
        x = box[2] - channel if box[1] == "N" else box[4]
        lane = (x + 1e-3, box[3] + 1e-3, x + channel - 1e-3, box[5] - 1e-3)
        blocked += [(name, other) for other, obox in macros.items() if other != name and overlaps(lane, obox[2:])]
        if lane[0] < core[0] - 1e-3 or lane[2] > core[2] + 1e-3:
            blocked.append((name, "core edge"))
    report.check("macro channels", not blocked, f"{len(blocked)} pin edges without a {channel:g} um channel {blocked[:2]}")

    # south band memories set back from the pin edge
    south = [box for box in macros.values() if box[0] in ("fakeram_256x64", "fakeram7_64x256")]
    setback = min(box[3] for box in south) - core[1]
    report.check("south band set-back", setback >= float(flow["south_setback"]) - 0.01,
                 f"{setback:.2f} um from the south core edge")

    # keep-outs: no cell within the halo of a macro, soft blockages at the channel mouths
    keepouts = [(box[2] - halo, box[3] - halo, box[4] + halo, box[5] + halo) for box in macros.values()]
    intruders = []
    for name, (master, location) in placed["components"].items():
        if master.startswith("fake") or not location or master not in sizes:
            continue
        width, height = sizes[master]
        cell = (location[0] + 1e-3, location[1] + 1e-3, location[0] + width - 1e-3, location[1] + height - 1e-3)
        if any(overlaps(cell, keepout) for keepout in keepouts):
            intruders.append(name)
    report.check("macro halos", not intruders, f"{len(intruders)} cells within {halo:g} um of a macro {intruders[:3]}")
    mouths = sum(1 for soft, _ in placed["blockages"] if soft)
    report.check("channel mouths", mouths >= 2 * lanes, f"{mouths} soft blockages for {lanes} lanes")

    # pins: every signal pin on the south edge, west to east in list order, on the pin layers
    with open(args.pins) as handle:
        order = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    signal = {name: pin for name, pin in placed["pins"].items() if pin[2] not in ("POWER", "GROUND")}
    missing = [name for name in order if name not in signal or signal[name][1] is None]
    extra = [name for name in signal if name not in order]
    report.check("pin list", not missing and not extra, f"{len(order)} listed, {len(missing)} unplaced, {len(extra)} unlisted")
    placed_order = [name for name in order if name in signal and signal[name][1]]
    off_edge = [name for name in placed_order if signal[name][1][1] > bottom + 1.0]
    report.check("pin edge", not off_edge, f"{len(off_edge)} pins off the south edge {off_edge[:3]}")
    xs = [signal[name][1][0] for name in placed_order]
    swapped = [placed_order[i] for i in range(1, len(xs)) if xs[i] <= xs[i - 1]]
    report.check("pin order", not swapped, f"{len(swapped)} pins out of order {swapped[:3]}")
    layers = set(flow["pin_layers"].split())
    wrong = [name for name in placed_order if signal[name][0] not in layers]
    report.check("pin layers", not wrong, f"{len(wrong)} pins off {sorted(layers)}")

    # routing layers: signals on M1 to M7
    low, high = flow["signal_layers"].split("-")
    top_layer = int(high.lstrip("M"))
    high_pins = [name for name, pin in signal.items() if pin[0] and int(pin[0].lstrip("M")) > 7]
    report.check("routing layers", int(low.lstrip("M")) >= 1 and top_layer <= 7 and not high_pins,
                 f"signal layers {flow['signal_layers']}, {len(high_pins)} signal pins above M7")

    # scan chains: from each scan input through SI and QN to its scan output, across port buffers and across
    # inverter pairs, which the placed repair may put into a scan link
    pin_net = {}
    loads = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    components = placed["components"]

    def fanout(net):
        nets = [(net, 0)]
        visited = set()
        found = []
        while nets:
            current, parity = nets.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN" or pin in ("Y", "QN"):
                    found.append((inst, pin, parity))
                elif components[inst][0].startswith("BUF") and pin == "A":
                    nets.append((pin_net.get((inst, "Y")), parity))
                elif components[inst][0].startswith("INV") and pin == "A":
                    nets.append((pin_net.get((inst, "Y")), 1 - parity))
                elif pin == "SI":
                    found.append((inst, pin, parity))
        return found

    chains = int(flow["scan_chains"])
    lengths = []
    broken = []
    inverted = []
    for index in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        end = f"scan_out[{index}]"
        length = 0
        seen = set()
        whole = False
        while net and net not in seen:
            seen.add(net)
            reached = fanout(net)
            following = [(inst, parity) for inst, pin, parity in reached if pin == "SI"]
            ends = [parity for inst, pin, parity in reached if (inst, pin) == ("PIN", end)]
            if ends:
                whole = not following
                inverted += [(index, end) for parity in ends if parity]
                break
            if len(following) != 1:
                break
            if following[0][1]:
                inverted.append((index, following[0][0]))
            length += 1
            net = pin_net.get((following[0][0], "QN"))
        lengths.append(length)
        if not whole or length == 0:
            broken.append(index)
    scan_flops = sum(1 for master, _ in placed["components"].values() if master.startswith("SDF"))
    report.check("scan chains", not broken and sum(lengths) == scan_flops,
                 f"{chains - len(broken)} of {chains} chains whole, {sum(lengths)} of {scan_flops} scan flops, "
                 f"lengths {min(lengths)} to {max(lengths)}")
    report.check("scan link polarity", not inverted, f"{len(inverted)} links through an odd number of inverters {inverted[:3]}")
    report.check("chain balance", max(lengths) - min(lengths) <= 1, f"longest minus shortest {max(lengths) - min(lengths)}")

    print(f"{report.failures} checks failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
