#!/bin/sh
# Top-level testbench with the boundary clamp checker bound in: run_top.sh [test ...]
# ASSERTIONS_BUILD names the build folder. Sources, options and runs are those of the sign-off
# bench (designs/qrd_top.json), with the kit models of tests/models and the checker added.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${ASSERTIONS_BUILD:-$root/build/bench_assertions}
cd "$root"

design() {
  python3 -c 'import json, sys
value = json.load(open("designs/qrd_top.json"))
for key in sys.argv[1:]:
    value = value[key]
print(" ".join(value))' "$@"
}

sources=$(design files)
plusargs=$(design bench plusargs)
tiles=$(sed -n 's/^`define QRD_N \([0-9]*\).*/\1/p' rtl/qrd_params.vh)
[ -n "$sources" ] && [ -n "$plusargs" ] && [ -n "$tiles" ] || { echo "FAIL: cannot read the design's files, runs or N"; exit 1; }
if [ $# -gt 0 ]; then
  plusargs=$(for test in "$@"; do echo "+test=$test"; done)
fi

# build
mkdir -p "$out"
start=$(date +%s)
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$out/obj" --prefix Vbench --top-module qrd_top_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
  -Itests/bench -Itests -Irtl -I. \
  tests/models/*.v $sources tests/qrd_top_tb.sv tests/assertions/qrd_boundary_clamps.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# runs
status=0
for plusarg in $plusargs; do
  test=${plusarg#+test=}
  log=$out/$test.log
  start=$(date +%s.%N)
  code=0
  prlimit --fsize=50000000 --core=0 --stack=1000000000 "$out/obj/bench" +verilator+seed+1 "$plusarg" \
    +period_ns=1.176 > "$log" 2>&1 || code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  verdict=PASS
  [ $code = 0 ] || verdict="FAIL (exit $code)"
  grep -q "^BENCH PASS" "$log" || verdict="FAIL (no BENCH PASS)"
  grep -q "BENCH FAIL" "$log" && verdict="FAIL ($(grep -m1 'BENCH FAIL' "$log"))"
  grep -qE "%(Error|Fatal)" "$log" && verdict="FAIL ($(grep -m1 -E '%(Error|Fatal)' "$log"))"

  # live slots summed over the boundary cells
  counts=$(awk -v cells="$tiles" -f tests/assertions/clamp_counts.awk "$log") || {
    [ "$verdict" = PASS ] && verdict="FAIL"
  }
  [ "$verdict" = PASS ] || status=1
  printf '%-11s %6.2f s  %s  %s\n' "$test" "$seconds" "$verdict" "$counts"
done
exit $status
