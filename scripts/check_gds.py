"""Check the hand-off GDS as an integrator opens it.

One top cell of the block's name whose outline is the final DEF's die area, and
for every cell of the DEF's components a GDS cell of that name with layout in it
(the listed black boxes excepted) and as many placements in the top cell as the
DEF has components of it.  Runs under a Python with the klayout module.
"""
import argparse
import collections
import sys

import klayout.db as db


def def_facts(path):
    units = None
    die = None
    masters = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = int(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [int(field) for field in fields if field.lstrip("-").isdigit()]
                die = tuple(numbers)
            elif fields[0] == "COMPONENTS":
                inside = True
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == "COMPONENTS":
                break
            elif inside and fields[0] == "-":
                masters[fields[2]] += 1
    if units is None or die is None or len(die) != 4 or not masters:
        sys.exit(f"FAIL gds: {path} lacks its units, a rectangular die area or components")
    return units, die, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-boxes", nargs="*", default=[], help="cells that have no layout of their own")
    args = parser.parse_args()

    units, die, masters = def_facts(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)
    if top is None:
        for failure in failures:
            print(f"FAIL gds: {failure}")
        sys.exit(1)

    box = top.bbox()
    outline = tuple(round(value * layout.dbu * units) for value in (box.left, box.bottom, box.right, box.top))
    if outline != die:
        failures.append(f"top cell outline {outline} in DEF units, the die area is {die}")

    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    for master, count in sorted(masters.items()):
        cell = layout.cell(master)
        if cell is None:
            failures.append(f"cell {master} ({count} components) is not in the GDS")
            continue
        if cell.bbox().empty() and master not in args.black_boxes:
            failures.append(f"cell {master} has no layout")
        if placed[master] != count:
            failures.append(f"cell {master} placed {placed[master]} times in {args.top}, the DEF has {count}")
    for master in args.black_boxes:
        if master not in masters:
            failures.append(f"black box {master} is not a component of the DEF")

    if failures:
        for failure in failures[:20]:
            print(f"FAIL gds: {failure}")
        sys.exit(1)
    print(f"PASS gds: top cell {args.top} of {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um, "
          f"{sum(masters.values())} components of {len(masters)} cells placed as in the DEF, "
          f"{len(args.black_boxes)} black boxes without layout")


if __name__ == "__main__":
    main()
