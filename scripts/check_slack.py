import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as rows:
        for row in rows:
            row = row.strip()
            if row and not row.startswith("#"):
                keys.add(row.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="fail on negative placed slack that the pending list does not hold")
    parser.add_argument("--report", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--stage", default="placed")
    parser.add_argument("--corner", default="")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    figures = {}
    with open(args.report) as report:
        for line in report:
            found = re.match(r"^worst slack (max|min) (-?[0-9.]+)\s*$", line)
            if found:
                figures[found.group(1)] = float(found.group(2))
    if set(figures) != {"max", "min"}:
        print(f"slack {args.mode}: report {args.report} has no worst setup and hold slack")
        return 1

    keys = pending_keys(args.pending)
    failed = 0
    for check, value in (("setup", figures["max"]), ("hold", figures["min"])):
        key = f"{args.stage}_{check}_{args.mode}" + (f"_{args.corner}" if args.corner else "")
        if value >= 0:
            print(f"PASS {key}: {value:.1f} ps")
        elif key in keys:
            print(f"OPEN {key}: {value:.1f} ps, listed as pending")
        else:
            print(f"FAIL {key}: {value:.1f} ps, not listed as pending")
            failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
