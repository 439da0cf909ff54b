#!/bin/sh
# the clock-switch test of the RTL: run.sh [FILE LIST [PLUSARGS]]; MCLK_PERIOD_NS gives the memory clock of the speed
# grade under test (0.714 by default)
set -e
files=${1:-tests/clock_switch/rtl.f}
shift || true
period=${MCLK_PERIOD_NS:-0.714}
build=build/clock_switch/$(basename "$files" .f)_$period
mkdir -p "$build"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module clock_switch_tb -Mdir "$build" -o clock_switch_tb +define+MCLK_PERIOD_NS=$period \
  -f "$files" tests/clock_switch/clock_switch_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
# the whole test, then the power-up with test_mode high, which ends after its reset; both run, and either fails it
status=0
"$build/clock_switch_tb" "$@" || status=1
"$build/clock_switch_tb" +power_up_test_mode "$@" || status=1
exit $status
