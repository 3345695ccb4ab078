{
  "top": "atikokan_cat",
  "files": [
    "rtl/cat_clock_gate.sv",
    "rtl/cat_sram_256x128.sv",
    "rtl/cat_sram_256x64.sv",
    "rtl/cat_crc8.sv",
    "rtl/cat_ecc_encode.sv",
    "rtl/cat_ecc_decode.sv",
    "rtl/cat_hash.sv",
    "rtl/cat_clear.sv",
    "rtl/cat_lookup_pipe.sv",
    "rtl/cat_bank_port.sv",
    "rtl/cat_table.sv",
    "rtl/cat_way.sv",
    "rtl/cat_match.sv",
    "rtl/cat_select.sv",
    "rtl/cat_window.sv",
    "rtl/cat_update_engine.sv",
    "rtl/cat_indirect.sv",
    "rtl/cat_tunnel.sv",
    "rtl/cat_counters.sv",
    "rtl/cat_axi_regs.sv",
    "rtl/atikokan_cat.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "atikokan_cat_tb",
    "files": [
      "tb/atikokan_cat_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke +axi_phase=odd +window_depth=12",
      "+test=workload +axi_phase=even +window_depth=12",
      "+test=saturation +axi_phase=odd +window_depth=12",
      "+test=roam +axi_phase=even +window_depth=12",
      "+test=core_reset +axi_phase=odd +window_depth=12",
      "+test=axi_reset +axi_phase=even +window_depth=12",
      "+test=ecc +axi_phase=odd +window_depth=12",
      "+test=failing +axi_phase=even +window_depth=12",
      "+test=axi +axi_phase=odd +window_depth=12",
      "+test=axi +axi_phase=even +window_depth=12",
      "+test=clear +axi_phase=odd +window_depth=12",
      "+test=reset_events +axi_phase=even +window_depth=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cat_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_mlps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
