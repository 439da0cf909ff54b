#!/bin/sh
set -e
files=${1:-tests/clock_switch/rtl.f}
shift || true
build=build/clock_switch/$(basename "$files" .f)
mkdir -p "$build"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module clock_switch_tb -Mdir "$build" -o clock_switch_tb \
  -f "$files" tests/clock_switch/clock_switch_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/clock_switch_tb" "$@"
