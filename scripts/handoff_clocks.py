import argparse
import csv
import itertools
import re
import sys

LINE = re.compile(r"^clock (\w+) (\w+) (\w+) (\w+) sinks (\d+) switch (-?[\d.]+) min (-?[\d.]+) mean (-?[\d.]+) "
                  r"max (-?[\d.]+)$")


def main():
    parser = argparse.ArgumentParser(description="gather the core clock's insertion delay by mode and corner")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    rows = {}
    for path in args.tables:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
        if len(lines) != 1 or not LINE.match(lines[0]):
            sys.exit(f"clocks: {path} does not hold exactly one clock line")
        mode, corner, clock, port, sinks, switch, earliest, mean, latest = LINE.match(lines[0]).groups()
        if (mode, corner) in rows:
            sys.exit(f"clocks: {mode} {corner} is given twice")
        rows[mode, corner] = (mode, corner, clock, port, sinks, switch, earliest, mean, latest,
                              f"{float(latest) - float(earliest):.1f}")

    missing = [pair for pair in itertools.product(args.modes, args.corners) if pair not in rows]
    if missing:
        sys.exit(f"clocks: no table for {missing}")
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("mode", "corner", "clock", "port", "sinks", "switch_ps", "min_ps", "mean_ps", "max_ps",
                         "skew_ps"))
        for pair in itertools.product(args.modes, args.corners):
            writer.writerow(rows[pair])
    print(f"clocks: {len(rows)} modes and corners in {args.output}")


if __name__ == "__main__":
    main()
