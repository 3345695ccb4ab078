{
  "top": "atikokan_cat",
  "files": [
    "build/patch/src/rtl/cat_clock_gate.sv",
    "build/patch/src/rtl/cat_sram_256x128.sv",
    "build/patch/src/rtl/cat_sram_256x64.sv",
    "build/patch/src/rtl/cat_crc8.sv",
    "build/patch/src/rtl/cat_ecc_encode.sv",
    "build/patch/src/rtl/cat_ecc_decode.sv",
    "build/patch/src/rtl/cat_hash.sv",
    "build/patch/src/rtl/cat_clear.sv",
    "build/patch/src/rtl/cat_lookup_pipe.sv",
    "build/patch/src/rtl/cat_bank_port.sv",
    "build/patch/src/rtl/cat_table.sv",
    "build/patch/src/rtl/cat_way.sv",
    "build/patch/src/rtl/cat_match.sv",
    "build/patch/src/rtl/cat_select.sv",
    "build/patch/src/rtl/cat_window.sv",
    "build/patch/src/rtl/cat_update_engine.sv",
    "build/patch/src/rtl/cat_indirect.sv",
    "build/patch/src/rtl/cat_tunnel.sv",
    "build/patch/src/rtl/cat_counters.sv",
    "build/patch/src/rtl/cat_axi_regs.sv",
    "build/patch/src/rtl/cat_error_log.sv",
    "build/patch/src/rtl/atikokan_cat.sv"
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
      "build/patch/src/tb/atikokan_cat_tb.sv"
    ],
    "inc": [
      "build/patch/src/tb"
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
  "model": "build/patch/src/model/cat_model.py",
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
