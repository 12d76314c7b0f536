{
  "top": "qrd_top",
  "files": [
    "rtl/qrd_clock_reset.v",
    "rtl/qrd_descriptor_queue.v",
    "rtl/qrd_factor_collect.v",
    "rtl/qrd_input_stage.v",
    "rtl/qrd_output_stage.v",
    "rtl/qrd_regs.v",
    "rtl/qrd_round_shift.v",
    "rtl/qrd_sample_scale.v",
    "rtl/qrd_sequencer.v",
    "rtl/qrd_sram_channel.v",
    "rtl/qrd_sram_factor.v",
    "rtl/qrd_sram_snapshot.v",
    "rtl/qrd_sram_weight.v",
    "rtl/qrd_sync.v",
    "rtl/qrd_top.v",
    "rtl/qrd_weight_align.v",
    "rtl/qrd_tile.v",
    "rtl/qrd_tile_back.v",
    "rtl/qrd_tile_boundary.v",
    "rtl/qrd_tile_forward.v",
    "rtl/qrd_tile_product.v",
    "rtl/qrd_tile_rotator.v",
    "rtl/qrd_tile_row_store.v",
    "rtl/qrd_tile_up_delay.v",
    "rtl/qrd_tile_wake.v",
    "rtl/qrd_tile_y_store.v",
    "rtl/qrd_cf_normalize.v",
    "rtl/qrd_rsqrt_seed.v",
    "rtl/qrd_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "tests/qrd_top_tb.sv"
    ],
    "inc": [
      "tests/bench"
    ],
    "data": [
      "tests/cases"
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
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qrd_model.py",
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
