import argparse
import glob
import os
import re
import sys

from check_slack import pending_keys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

# fill and decap cells (CORE SPACER) and taps (CORE WELLTAP) hold no logic
UNCOUNTED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")


class InputError(Exception):
    pass


def read_lefs():
    masters = {}
    sites = {}
    files = glob.glob(os.path.join(PLATFORM, "lef/*.lef"))
    if not files:
        raise InputError(f"no cell views in {PLATFORM}/lef")
    for path in files:
        flavour = re.search(r"asap7sc7p5t_\d+_([A-Z]+)_", os.path.basename(path))
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^SITE (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sites[name] = (float(width), float(height))
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            masters[name] = {
                "class": kind.group(1) if kind else "",
                "area": float(size.group(1)) * float(size.group(2)),
                "flavour": flavour.group(1) if flavour else None,
            }
    return masters, sites


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    units = None
    expected = None
    rows = []
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                if units is None:
                    raise InputError(f"{path} has rows before its units")
                words = line.split()
                rows.append((words[2], float(words[3]) / units, float(words[4]) / units, int(words[7]),
                             float(words[11]) / units))
            elif line.startswith("COMPONENTS "):
                inside = True
                expected = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                components.append(line.split()[2])
            elif line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                break
    if not rows or expected is None:
        raise InputError(f"{path} has no rows or no components")
    if len(components) != expected:
        raise InputError(f"{path} lists {expected} components but holds {len(components)}")
    return rows, components


def core_box(rows, sites):
    left = min(row[1] for row in rows)
    bottom = min(row[2] for row in rows)
    right = max(row[1] + row[3] * row[4] for row in rows)
    top = max(row[2] + sites[row[0]][1] for row in rows)
    return right - left, top - bottom


def main():
    parser = argparse.ArgumentParser(description="hold the cells and the outline to the specification")
    parser.add_argument("--floorplan", required=True, help="the floorplan DEF, before placement")
    parser.add_argument("--final", required=True, help="the final DEF")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share of the counted cells")
    parser.add_argument("--aspect", type=float, required=True, help="core width over core height")
    parser.add_argument("--utilization", type=float, required=True, help="starting utilization of the core")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failed = 0

    def verdict(key, passed, detail):
        nonlocal failed
        if passed:
            print(f"PASS {key}: {detail}")
        elif key in keys:
            print(f"OPEN {key}: {detail}, listed as pending")
        else:
            print(f"FAIL {key}: {detail}, not listed as pending")
            failed = 1

    try:
        masters, sites = read_lefs()
        final_rows, final_cells = read_def(args.final)
        start_rows, start_cells = read_def(args.floorplan)
    except InputError as error:
        print(f"FAIL cells: {error}")
        return 1
    unknown = sorted({name for name in final_cells + start_cells if name not in masters})
    unknown += sorted({row[0] for row in final_rows + start_rows if row[0] not in sites})
    if unknown:
        print(f"FAIL cells: {len(unknown)} masters or sites have no view, first {unknown[0]}")
        return 1

    # SLVT share of the standard cells that hold logic, clock tree and tie cells included
    flavours = {}
    for name in final_cells:
        master = masters[name]
        if master["class"].startswith("CORE") and master["class"] not in UNCOUNTED_CLASSES:
            flavours[master["flavour"]] = flavours.get(master["flavour"], 0) + 1
    counted = sum(flavours.values())
    if counted == 0 or None in flavours:
        print(f"FAIL cells: {args.final} holds no standard cells, or cells of no known threshold voltage")
        return 1
    share = flavours.get("SL", 0) / counted
    mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
    verdict("slvt_share", share <= args.max_slvt,
            f"{100 * share:.1f}% of {counted} cells ({mix}), limit {100 * args.max_slvt:g}%")

    # outline of the final core
    # the floorplan takes the core height to the nearest row and the width to the nearest site at the aspect, so the
    # width is within half a site of the aspect times the height
    width, height = core_box(final_rows, sites)
    site_width, row_height = sites[final_rows[0][0]]
    verdict("core_aspect", abs(width - args.aspect * height) <= site_width / 2 + 1e-6,
            f"core {width:.3f} x {height:.3f} um, {width / height:.4f}:1, target {args.aspect:g}:1 "
            f"within half a site ({site_width / 2:g} um) of width")

    # starting utilization of the floorplan, taps left out as the floorplan sizing leaves them out
    # rounding the height to a row moves the core area by up to the row height over the height, and the width by up to
    # half a site over the width, so the utilization may differ from the target by that share of it
    start_width, start_height = core_box(start_rows, sites)
    used = sum(masters[name]["area"] for name in start_cells if masters[name]["class"] != "CORE WELLTAP")
    utilization = used / (start_width * start_height)
    tolerance = args.utilization * (row_height / start_height + site_width / 2 / start_width)
    verdict("start_utilization", abs(utilization - args.utilization) <= tolerance,
            f"{100 * utilization:.2f}% of a {start_width:.3f} x {start_height:.3f} um core, target "
            f"{100 * args.utilization:g}% within {100 * tolerance:.2f} points")
    if abs(start_width - width) > 1e-6 or abs(start_height - height) > 1e-6:
        verdict("core_outline", False, f"the final core {width:.3f} x {height:.3f} um differs from the floorplan's "
                f"{start_width:.3f} x {start_height:.3f} um")

    return failed


if __name__ == "__main__":
    sys.exit(main())
