{
  "top": "predecoder_tile",
  "files": [
    "rtl/predecoder_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/tile/predecoder_tile.sv",
    "rtl/tile/tile_check_unit.sv",
    "rtl/tile/tile_claim_loop.sv",
    "rtl/tile/tile_compactor.sv",
    "rtl/tile/tile_config.sv",
    "rtl/tile/tile_event_count.sv",
    "rtl/tile/tile_hazard_arbiter.sv",
    "rtl/tile/tile_intake.sv",
    "rtl/tile/tile_row_pairing.sv",
    "rtl/tile/tile_tail_store.sv",
    "rtl/tile/tile_write_back.sv"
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
      "rtl/lib/sync_2ff.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/top/predecoder.sv",
      "rtl/top/predecoder_band.sv",
      "rtl/top/predecoder_bist.sv",
      "rtl/top/predecoder_ram.sv",
      "rtl/top/predecoder_reg_port.sv",
      "rtl/top/predecoder_regs.sv",
      "tb/tb_fault_pkg.sv",
      "tb/model/predecoder_model_pkg.sv",
      "tb/model/predecoder_model_selftest_pkg.sv",
      "tb/tb_predecoder.sv"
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
      "+test=bist_pass",
      "+test=bist_fault"
    ],
    "instance": "dut.g_band[0].u_tile"
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/predecoder_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/predecoder_tile_1250/flow.mk",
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
