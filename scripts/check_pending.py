import argparse
import sys

from check_slack import pending_keys


def main():
    parser = argparse.ArgumentParser(description="after a failed check, pass only if the pending list holds it")
    parser.add_argument("key")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()
    if args.key in pending_keys(args.pending):
        print(f"OPEN {args.key}: the check failed and is listed as pending")
        return 0
    print(f"FAIL {args.key}: the check failed and is not listed as pending")
    return 1


if __name__ == "__main__":
    sys.exit(main())
