#!/bin/sh
# measures the cycles from a line's last decoded byte to its staging write, which the
# testbench adds to its head fill latency, and fails if the fastest differs from it
set -e
build=build/latency
mkdir -p "$build"
python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(sorted(__import__('glob').glob('rtl/models/*.sv')) + d['files'] + d['bench']['files']))" > "$build/files.f"
echo tests/latency/latency_probe.sv >> "$build/files.f"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module latency_probe -Mdir "$build/obj" -o latency_probe -f "$build/files.f" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/latency_probe" +test=workload +seed=1 +period_ns=0.714 "$@" > "$build/run.log" 2>&1 || true
grep -E '^(FIGURE|LATENCY)' "$build/run.log"
grep -q '^LATENCY PASS' "$build/run.log" && ! grep -q 'BENCH FAIL' "$build/run.log"
