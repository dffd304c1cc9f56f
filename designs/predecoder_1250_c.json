{
  "top": "predecoder",
  "files": [
    "build/predecoder_1250_c/src/rtl/predecoder_pkg.sv",
    "build/predecoder_1250_c/src/rtl/lib/sync_2ff.sv",
    "build/predecoder_1250_c/src/rtl/lib/reset_sync.sv",
    "build/predecoder_1250_c/src/rtl/lib/clock_gate.sv",
    "build/predecoder_1250_c/src/rtl/tile/predecoder_tile.sv",
    "build/predecoder_1250_c/src/rtl/tile/tile_check_unit.sv",
    "build/predecoder_1250_c/src/rtl/tile/tile_claim_loop.sv",
    "build/predecoder_1250_c/src/rtl/tile/tile_compactor.sv",
    "build/predecoder_1250_c/src/rtl/tile/tile_config.sv",
    "build/predecoder_1250_c/src/rtl/tile/tile_event_count.sv",
    "build/predecoder_1250_c/src/rtl/tile/tile_hazard_arbiter.sv",
    "build/predecoder_1250_c/src/rtl/tile/tile_intake.sv",
    "build/predecoder_1250_c/src/rtl/tile/tile_row_pairing.sv",
    "build/predecoder_1250_c/src/rtl/tile/tile_tail_store.sv",
    "build/predecoder_1250_c/src/rtl/tile/tile_write_back.sv",
    "build/predecoder_1250_c/src/rtl/top/predecoder.sv",
    "build/predecoder_1250_c/src/rtl/top/predecoder_band.sv",
    "build/predecoder_1250_c/src/rtl/top/predecoder_bist.sv",
    "build/predecoder_1250_c/src/rtl/top/predecoder_ram.sv",
    "build/predecoder_1250_c/src/rtl/top/predecoder_reg_port.sv",
    "build/predecoder_1250_c/src/rtl/top/predecoder_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_predecoder",
    "timescale": "1ns/1ps",
    "seconds": 40,
    "inc": [],
    "data": [],
    "files": [
      "build/predecoder_1250_c/src/tb/tb_fault_pkg.sv",
      "build/predecoder_1250_c/src/tb/model/predecoder_model_pkg.sv",
      "build/predecoder_1250_c/src/tb/model/predecoder_model_selftest_pkg.sv",
      "build/predecoder_1250_c/src/tb/tb_predecoder.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=random,commit,bist_pass,bist_fault +seed=1",
      "+test=overflow",
      "+test=reset_traffic",
      "+test=bist_gap",
      "+test=reset_masks",
      "+test=reset_port",
      "+test=cut_round",
      "+test=count_clear,revision",
      "+test=reset_read",
      "+test=gap_lower"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/predecoder_1250_c/src/tb/model/predecoder_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "predecoder_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/predecoder_1250_c/flow.mk",
    "sdc": [
      "constraints/predecoder_1250/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
