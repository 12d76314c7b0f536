#!/bin/sh
# Smoke run of qrd_top on one model case: tests/top_smoke/run.sh [-n] [case] [plusargs...]
# -n runs the last build again. TILE_RTL names the tile sources (default: the tile's RTL).
set -e
cd "$(dirname "$0")/../.."

build=${SMOKE_BUILD:-build/top_rtl/smoke}
rebuild=1
if [ "$1" = "-n" ]; then
  rebuild=0
  shift
fi
name=${1:-small}
if [ $# -gt 0 ]; then
  shift
fi
mkdir -p $build
[ -d build/top_rtl/cases ] || python3 model/gen_cases.py --out build/top_rtl/cases > /dev/null

tile=${TILE_RTL:-"$(ls rtl/qrd_tile*.v) rtl/qrd_cf_normalize.v rtl/qrd_rsqrt_seed.v"}
top="rtl/qrd_top.v rtl/qrd_clock_reset.v rtl/qrd_sync.v rtl/qrd_regs.v rtl/qrd_descriptor_queue.v
     rtl/qrd_input_stage.v rtl/qrd_sample_scale.v rtl/qrd_sequencer.v rtl/qrd_weight_align.v
     rtl/qrd_round_shift.v rtl/qrd_factor_collect.v rtl/qrd_output_stage.v rtl/qrd_sram_snapshot.v
     rtl/qrd_sram_channel.v rtl/qrd_sram_weight.v rtl/qrd_sram_factor.v rtl/qrd_clock_gate.v"

if [ $rebuild = 1 ]; then
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique \
    --top-module top_smoke_tb -Irtl --Mdir $build/obj -o top_smoke_tb \
    $top $tile tests/models/*.v tests/top_smoke/top_smoke_tb.sv > $build/compile.log 2>&1 \
    || { tail -30 $build/compile.log; exit 1; }
fi

$build/obj/top_smoke_tb +verilator+rand+reset+2 +case=$name "$@"
