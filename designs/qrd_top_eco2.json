{
  "top": "qrd_top",
  "files": [
    "build/qrd_top_eco2/src/rtl/qrd_clock_reset.v",
    "build/qrd_top_eco2/src/rtl/qrd_descriptor_queue.v",
    "build/qrd_top_eco2/src/rtl/qrd_factor_collect.v",
    "build/qrd_top_eco2/src/rtl/qrd_input_stage.v",
    "build/qrd_top_eco2/src/rtl/qrd_output_stage.v",
    "build/qrd_top_eco2/src/rtl/qrd_regs.v",
    "build/qrd_top_eco2/src/rtl/qrd_round_shift.v",
    "build/qrd_top_eco2/src/rtl/qrd_sample_scale.v",
    "build/qrd_top_eco2/src/rtl/qrd_sequencer.v",
    "build/qrd_top_eco2/src/rtl/qrd_sram_channel.v",
    "build/qrd_top_eco2/src/rtl/qrd_sram_factor.v",
    "build/qrd_top_eco2/src/rtl/qrd_sram_snapshot.v",
    "build/qrd_top_eco2/src/rtl/qrd_sram_weight.v",
    "build/qrd_top_eco2/src/rtl/qrd_sync.v",
    "build/qrd_top_eco2/src/rtl/qrd_top.v",
    "build/qrd_top_eco2/src/rtl/qrd_weight_align.v",
    "build/qrd_top_eco2/src/rtl/qrd_tile.v",
    "build/qrd_top_eco2/src/rtl/qrd_tile_back.v",
    "build/qrd_top_eco2/src/rtl/qrd_tile_boundary.v",
    "build/qrd_top_eco2/src/rtl/qrd_tile_forward.v",
    "build/qrd_top_eco2/src/rtl/qrd_tile_product.v",
    "build/qrd_top_eco2/src/rtl/qrd_tile_rotator.v",
    "build/qrd_top_eco2/src/rtl/qrd_tile_row_store.v",
    "build/qrd_top_eco2/src/rtl/qrd_tile_up_delay.v",
    "build/qrd_top_eco2/src/rtl/qrd_tile_wake.v",
    "build/qrd_top_eco2/src/rtl/qrd_tile_y_store.v",
    "build/qrd_top_eco2/src/rtl/qrd_cf_normalize.v",
    "build/qrd_top_eco2/src/rtl/qrd_rsqrt_seed.v",
    "build/qrd_top_eco2/src/rtl/qrd_clock_gate.v"
  ],
  "inc": [
    "build/qrd_top_eco2/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qrd_top_tb",
    "files": [
      "build/qrd_top_eco2/src/tests/qrd_top_tb.sv"
    ],
    "inc": [
      "build/qrd_top_eco2/src/tests/bench"
    ],
    "data": [
      "build/qrd_top_eco2/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lone",
      "+test=small",
      "+test=full",
      "+test=interferer",
      "+test=mixed",
      "+test=reprogram",
      "+test=resets",
      "+test=pressure",
      "+test=registers",
      "+test=version,clip_shift,clip_negate,clip_repeat,array_range,late_mark,late_clean,commit_counts",
      "+test=clip_last,clip_collide,clip_irq,clip_resets,clip_stall,commit_edge,queue_edge,repeat_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/qrd_top_eco2/src/model/qrd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "qrd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/qrd_top_func.sdc",
      "constraints/qrd_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
