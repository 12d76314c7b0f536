#!/bin/sh
# Build and run the tile-array testbench in Verilator: run.sh [verilator] [case ...] [-- plusargs]
# Cases are those of make_vectors.py, and normalize for the normalizer alone. Plusargs go ahead of
# the case's own, so they override them. TILE_BUILD names the build folder and TILE_RTL a copy of
# rtl/ to simulate instead.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TILE_BUILD:-$root/build/tile_rtl}
rtl=${TILE_RTL:-$root/rtl}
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

tile_sources="$rtl/qrd_tile.v $rtl/qrd_tile_boundary.v $rtl/qrd_tile_rotator.v
  $rtl/qrd_tile_forward.v $rtl/qrd_tile_back.v $rtl/qrd_tile_product.v
  $rtl/qrd_tile_row_store.v $rtl/qrd_tile_y_store.v $rtl/qrd_tile_up_delay.v
  $rtl/qrd_tile_wake.v $rtl/qrd_cf_normalize.v $rtl/qrd_clock_gate.v
  $rtl/qrd_rsqrt_seed.v $root/tests/models/asap7_icg.v $root/tests/assertions/qrd_boundary_clamps.sv"

build() {
  top=$1
  shift
  case $simulator in
    verilator)
      # C++ at -O0: the compiler, not the runs, takes most of the time
      verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-LATCH -I"$rtl" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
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
      timeout 600 "$out/verilator_$top/$top" "$@" > "$log" 2>&1 || status=1
      ;;
  esac

  # Assertions and final blocks report with %Error or %Fatal, which need not change the exit code.
  if grep -qE "%(Error|Fatal)" "$log"; then
    status=1
  fi
  grep -E "FIGURE|PASS|FAIL|ERROR|Error|error" "$log" | head -40
}

status=0
for name in $cases; do
  if [ "$name" = normalize ]; then
    build tb_cf_normalize "$rtl/qrd_cf_normalize.v" "$root/tests/tile/tb_cf_normalize.sv"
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
    echo "case $name"
    simulate tb_tile_array "$out/$name.$simulator.log" "$@" +vectors="$vectors" +trace="$fresh"
    tiles=$(sed -n 's/^`define QRD_N \([0-9]*\).*/\1/p' "$rtl/qrd_params.vh")
    awk -v cells="$tiles" -f "$root/tests/assertions/clamp_counts.awk" "$out/$name.$simulator.log" || status=1
  fi
done
exit $status
