import argparse
import re
import sys

WORST = re.compile(r"^worst slack (max|min) (-?[0-9.]+)\s*$")


def worst_slacks(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            found = WORST.match(line)
            if found:
                if found.group(1) in figures:
                    raise ValueError(f"{path} gives the worst {found.group(1)} slack twice")
                figures[found.group(1)] = float(found.group(2))
    if set(figures) != {"max", "min"}:
        raise ValueError(f"{path} has no worst setup and hold slack")
    return figures


def main():
    parser = argparse.ArgumentParser(description="compare the worst setup and hold slack of two timing runs")
    parser.add_argument("--name", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    try:
        reference = worst_slacks(args.reference)
        check = worst_slacks(args.check)
    except (OSError, ValueError) as error:
        print(f"FAIL slack {args.name}: {error}")
        return 1

    failed = 0
    for kind, label in (("max", "setup"), ("min", "hold")):
        difference = check[kind] - reference[kind]
        verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} slack {args.name} {label}: {check[kind]:.2f} ps against {reference[kind]:.2f} ps "
              f"({difference:+.2f}, tolerance {args.tolerance:g})")
    return failed


if __name__ == "__main__":
    sys.exit(main())
