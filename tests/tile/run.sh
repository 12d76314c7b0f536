#!/bin/sh
# Build and run the tile-array testbench in Verilator: run.sh [verilator] [case ...] [-- plusargs]
# Cases are those of make_vectors.py, and normalize for the normalizer alone.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tile_rtl
simulator=${1:-verilator}
[ $# -gt 0 ] && shift

cases=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  cases="$cases $1"
  shift
done
[ "${1:-}" = "--" ] && shift
[ -z "$cases" ] && cases="mixed"
mkdir -p "$out"

tile_sources="$root/rtl/qrd_tile.v $root/rtl/qrd_tile_boundary.v $root/rtl/qrd_tile_rotator.v
  $root/rtl/qrd_tile_forward.v $root/rtl/qrd_tile_back.v $root/rtl/qrd_tile_product.v
  $root/rtl/qrd_tile_row_store.v $root/rtl/qrd_tile_y_store.v $root/rtl/qrd_tile_up_delay.v
  $root/rtl/qrd_tile_wake.v $root/rtl/qrd_cf_normalize.v $root/rtl/qrd_clock_gate.v
  $root/rtl/qrd_rsqrt_seed.v $root/tests/models/asap7_icg.v"

build() {
  top=$1
  shift
  case $simulator in
    verilator)
      verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-LATCH -I"$root/rtl" \
        --top-module "$top" --Mdir "$out/verilator_$top" -o "$top" "$@" \
        > "$out/verilator_$top.log" 2>&1 || { tail -30 "$out/verilator_$top.log"; exit 1; }
      ;;
    *)
      echo "unknown simulator $simulator" >&2
      exit 2
      ;;
  esac
}

simulate() {
  top=$1
  log=$2
  shift 2
  case $simulator in
    verilator)
      "$out/verilator_$top/$top" "$@" > "$log" 2>&1 || status=1
      ;;
  esac
  grep -E "FIGURE|PASS|FAIL|ERROR|Error|error" "$log" | head -40
}

status=0
for name in $cases; do
  if [ "$name" = normalize ]; then
    build tb_cf_normalize "$root/rtl/qrd_cf_normalize.v" "$root/tests/tile/tb_cf_normalize.sv"
    python3 "$root/tests/tile/make_normalize_vectors.py" product "$out/vectors/normalize_product.txt"
    python3 "$root/tests/tile/make_normalize_vectors.py" wide "$out/vectors/normalize_wide.txt"
    simulate tb_cf_normalize "$out/normalize.$simulator.log" +vectors="$out/vectors" "$@"
  else
    [ -x "$out/verilator_tb_tile_array/tb_tile_array" ] && [ "$simulator" = verilator ] && [ -n "$built" ] || {
      build tb_tile_array $tile_sources "$root/tests/tile/tb_tile_array.sv"
      built=1
    }
    vectors=$root/tests/tile/vectors/$name
    fresh=$out/vectors/$name
    python3 "$root/tests/tile/make_vectors.py" "$name" "$fresh" --trace "$fresh"
    for file in stim.hex expect_down.hex expect_up.hex; do
      cmp -s "$fresh/$file" "$vectors/$file" || {
        echo "FAIL: $vectors/$file differs from the model; rewrite it with make_vectors.py $name $vectors"
        status=1
      }
    done
    simulate tb_tile_array "$out/$name.$simulator.log" +vectors="$vectors" +trace="$fresh" "$@"
  fi
done
exit $status
