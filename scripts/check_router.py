import argparse
import re
import sys

from check_slack import pending_keys


def main():
    parser = argparse.ArgumentParser(description="fail on router violations that the pending list does not hold")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        print(f"router violations: {error}")
        return 1

    violations = re.findall(r"^violation type: (.+)$", text, flags=re.M)
    layers = re.findall(r" on Layer (\S+)$", text, flags=re.M)
    if len(layers) != len(violations):
        print(f"router violations: {args.report} has {len(violations)} violations but {len(layers)} layers")
        return 1

    count = {}
    for kind, layer in zip(violations, layers):
        count[(kind, layer)] = count.get((kind, layer), 0) + 1
    for (kind, layer), number in sorted(count.items()):
        print(f"  {number} {kind} on {layer}")

    key = "router_violations"
    if not violations:
        print(f"PASS {key}: 0")
        return 0
    if key in pending_keys(args.pending):
        print(f"OPEN {key}: {len(violations)}, listed as pending")
        return 0
    print(f"FAIL {key}: {len(violations)}, not listed as pending")
    return 1


if __name__ == "__main__":
    sys.exit(main())
