#!/bin/sh
# Builds the top-level testbench in Verilator and runs the named tests, or all of them.
# Usage: tests/bench/run.sh [-n] [test ...]   (-n reuses the last build)
set -e
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench}
jobs=${BENCH_JOBS:-8}
all_tests="workload lone small full interferer mixed reprogram resets pressure registers"

rebuild=1
if [ "$1" = "-n" ]; then
  rebuild=0
  shift
fi
tests=${*:-$all_tests}

# BENCH_RTL="file ..." stands in for the design's file list
if [ -n "$BENCH_RTL" ]; then
  sources=$BENCH_RTL
elif [ -f designs/qrd_top.json ]; then
  sources="$(python3 -c 'import json; print(" ".join(json.load(open("designs/qrd_top.json"))["files"]))') $(ls tests/models/*.v 2>/dev/null || true)"
else
  sources="$(ls rtl/*.v) $(ls tests/models/*.v 2>/dev/null || true)"
fi

# Same build options as the sign-off runs: unique initial values and C++ at -O1
if [ $rebuild = 1 ]; then
  mkdir -p $build
  verilator --cc --main --exe --timing --build -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --timescale 1ns/1ps \
    --top-module qrd_top_tb -Irtl -Itests/bench \
    --Mdir $build/obj -o qrd_top_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $sources tests/qrd_top_tb.sv > $build/compile.log 2>&1 || { tail -40 $build/compile.log; exit 1; }
fi

status=0
total_start=$(date +%s.%N)
for test in $tests; do
  start=$(date +%s.%N)
  if $build/obj/qrd_top_tb +verilator+seed+1 +test=$test +period_ns=1.176 > $build/$test.log 2>&1; then :; fi
  end=$(date +%s.%N)
  verdict=$(grep -m1 "BENCH FAIL" $build/$test.log || grep -E "^BENCH PASS" $build/$test.log || tail -1 $build/$test.log)
  grep -q "^BENCH PASS" $build/$test.log && ! grep -q "BENCH FAIL" $build/$test.log || status=1
  printf '%-11s %6.2f s  %s\n' "$test" "$(echo "$end - $start" | bc)" "$verdict"
  grep "^FIGURE" $build/$test.log | sed 's/^/            /'
done
total_end=$(date +%s.%N)
printf 'total       %6.2f s\n' "$(echo "$total_end - $total_start" | bc)"
exit $status
