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
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/predecoder_tile/flow.mk",
    "sdc": [
      "constraints/predecoder_tile/func.sdc"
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
