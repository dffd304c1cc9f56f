{
  "top": "predecoder_tile",
  "files": [
    "build/predecoder_1250_b/src/rtl/predecoder_pkg.sv",
    "build/predecoder_1250_b/src/rtl/lib/clock_gate.sv",
    "build/predecoder_1250_b/src/rtl/tile/predecoder_tile.sv",
    "build/predecoder_1250_b/src/rtl/tile/tile_check_unit.sv",
    "build/predecoder_1250_b/src/rtl/tile/tile_claim_loop.sv",
    "build/predecoder_1250_b/src/rtl/tile/tile_compactor.sv",
    "build/predecoder_1250_b/src/rtl/tile/tile_config.sv",
    "build/predecoder_1250_b/src/rtl/tile/tile_event_count.sv",
    "build/predecoder_1250_b/src/rtl/tile/tile_hazard_arbiter.sv",
    "build/predecoder_1250_b/src/rtl/tile/tile_intake.sv",
    "build/predecoder_1250_b/src/rtl/tile/tile_row_pairing.sv",
    "build/predecoder_1250_b/src/rtl/tile/tile_tail_store.sv",
    "build/predecoder_1250_b/src/rtl/tile/tile_write_back.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_predecoder",
    "timescale": "1ns/1ps",
    "seconds": 40,
    "inc": [],
    "data": [],
    "files": [
      "build/predecoder_1250_b/src/rtl/lib/sync_2ff.sv",
      "build/predecoder_1250_b/src/rtl/lib/reset_sync.sv",
      "build/predecoder_1250_b/src/rtl/top/predecoder.sv",
      "build/predecoder_1250_b/src/rtl/top/predecoder_band.sv",
      "build/predecoder_1250_b/src/rtl/top/predecoder_bist.sv",
      "build/predecoder_1250_b/src/rtl/top/predecoder_ram.sv",
      "build/predecoder_1250_b/src/rtl/top/predecoder_reg_port.sv",
      "build/predecoder_1250_b/src/rtl/top/predecoder_regs.sv",
      "build/predecoder_1250_b/src/tb/tb_fault_pkg.sv",
      "build/predecoder_1250_b/src/tb/model/predecoder_model_pkg.sv",
      "build/predecoder_1250_b/src/tb/model/predecoder_model_selftest_pkg.sv",
      "build/predecoder_1250_b/src/tb/tb_predecoder.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=random +seed=1",
      "+test=overflow",
      "+test=reset_traffic",
      "+test=bist_gap",
      "+test=reset_masks",
      "+test=commit",
      "+test=reset_port",
      "+test=cut_round",
      "+test=bist_pass,bist_fault",
      "+test=count_clear,revision"
    ],
    "instance": "dut.g_band[0].u_tile"
  },
  "spec": "doc/specification.rst",
  "model": "build/predecoder_1250_b/src/tb/model/predecoder_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/predecoder_tile_1250_b/flow.mk",
    "sdc": [
      "constraints/predecoder_tile_1250/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
