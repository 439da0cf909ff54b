import argparse
import os
import re
import sys

from check_slack import pending_keys

MODES = {"fast": "core_mclk", "alternate": "core_lclk"}
CORNERS = ("slow", "fast")
SOURCE_CLOCKS = ("mclk", "lclk")


class TableError(Exception):
    pass


def read_table(path, mode, corner):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    expected = [f"mode {mode}", f"corner {corner}", "pin kind clock arrival_ps"]
    if lines[:3] != expected:
        raise TableError(f"{path} does not begin with the lines {expected}")

    rows = []
    unclocked = []
    end = None
    clocks = (MODES[mode],) + SOURCE_CLOCKS
    for number, line in enumerate(lines[3:], start=4):
        words = line.split()
        if end is not None:
            raise TableError(f"{path}:{number}: line after the end line")
        if len(words) == 4 and words[1] in ("register", "macro") and words[2] in clocks:
            try:
                arrival = float(words[3])
            except ValueError:
                raise TableError(f"{path}:{number}: arrival {words[3]!r} is not a number")
            rows.append((words[0], words[1], words[2], arrival))
        elif len(words) == 4 and words[0] == "unclocked" and words[2] in ("register", "macro"):
            unclocked.append((words[1], words[2], words[3]))
        elif words and words[0] == "summary":
            continue
        elif re.fullmatch(r"end (\d+) sinks", line):
            end = int(line.split()[1])
        else:
            raise TableError(f"{path}:{number}: cannot parse {line!r}")
    if end is None:
        raise TableError(f"{path} has no end line, so it may be cut short")
    if end != len(rows) + len(unclocked):
        raise TableError(f"{path} ends at {end} sinks but holds {len(rows) + len(unclocked)}")
    if not any(row[2] == MODES[mode] for row in rows):
        raise TableError(f"{path} has no sink of {MODES[mode]}")
    return rows, unclocked


def main():
    parser = argparse.ArgumentParser(description="hold the clock trees to the skew and insertion limits")
    parser.add_argument("--reports", required=True, help="folder of the tables clock_tree_MODE_CORNER.txt")
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--pending-prefix", default="",
                        help="a grade's prefix: a pending row of the prefix and the item's name holds for this grade alone")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failed = 0

    def verdict(key, passed, detail):
        nonlocal failed
        if passed:
            print(f"PASS {key}: {detail}")
        elif key in keys or (args.pending_prefix and args.pending_prefix + key in keys):
            print(f"OPEN {key}: {detail}, listed as pending")
        else:
            print(f"FAIL {key}: {detail}, not listed as pending")
            failed = 1

    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.reports, f"clock_tree_{mode}_{corner}.txt")
            try:
                rows, unclocked = read_table(path, mode, corner)
            except TableError as error:
                print(f"FAIL clock tree {mode} {corner}: {error}")
                failed = 1
                continue

            spreads = []
            for clock in (MODES[mode],) + SOURCE_CLOCKS:
                arrivals = [row[3] for row in rows if row[2] == clock]
                if arrivals:
                    spreads.append((max(arrivals) - min(arrivals), clock, len(arrivals)))
            skew, skew_clock, _ = max(spreads, key=lambda spread: spread[0])
            latest = max(rows, key=lambda row: row[3])
            counts = ", ".join(f"{clock} {count} sinks {spread:.1f} ps" for spread, clock, count in spreads)

            verdict(f"clock_skew_{mode}_{corner}", skew <= args.max_skew,
                    f"{skew:.1f} ps on {skew_clock} ({counts}), limit {args.max_skew:g} ps")
            verdict(f"clock_insertion_{mode}_{corner}", latest[3] <= args.max_insertion,
                    f"{latest[3]:.1f} ps at {latest[0]} ({latest[2]}), limit {args.max_insertion:g} ps")
            detail = f"{len(unclocked)} sinks without a clock arrival"
            if unclocked:
                detail += ", first " + " ".join(unclocked[0])
            verdict(f"clock_unclocked_{mode}_{corner}", not unclocked, detail)

    return failed


if __name__ == "__main__":
    sys.exit(main())
