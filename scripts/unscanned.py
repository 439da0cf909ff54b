#!/usr/bin/env python3
"""List the instance paths of the modules whose flops are never scanned."""
import argparse
import glob
import json
import os
import subprocess
import sys
import tempfile

PLAIN_MODULES = ("pfe_sync", "pfe_reset_sync", "pfe_clock_switch")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="kerava_pfe")
    parser.add_argument("--output", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libraries = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_2*.lib*")))
    libraries += sorted(glob.glob(os.path.join(lib_dir, "fake*.lib")))
    commands = [f"read_liberty -lib {path}" for path in libraries if "SRAM" not in path]

    with tempfile.TemporaryDirectory() as folder:
        hierarchy = os.path.join(folder, "hierarchy.json")
        commands.append(f"read_slang --keep-hierarchy --top {args.top} {' '.join(args.sources)}")
        commands.append(f"write_json {hierarchy}")
        run = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(hierarchy):
            sys.exit(f"unscanned: yosys could not elaborate the design\n{run.stdout}{run.stderr}")
        with open(hierarchy) as handle:
            modules = json.load(handle)["modules"]

    # read_slang names each kept module after its instance path
    paths = set()
    for name in modules:
        module, _, path = name.partition("$")
        if module in PLAIN_MODULES and path.startswith(args.top + "."):
            paths.add(path[len(args.top) + 1:])
    nested = {path for path in paths if any(path.startswith(other + ".") for other in paths)}
    if not paths:
        sys.exit("unscanned: no synchronizer, reset synchronizer or clock switch found")
    with open(args.output, "w") as handle:
        handle.write("".join(path + "\n" for path in sorted(paths - nested)))


if __name__ == "__main__":
    main()
