{
  "top": "xru",
  "files": [
    "build/eco/src/rtl/xru_pkg.sv",
    "build/eco/src/rtl/xru_sram_1p_256x64.sv",
    "build/eco/src/rtl/xru_sram_1p_256x32.sv",
    "build/eco/src/rtl/xru_sram_2p_256x32.sv",
    "build/eco/src/rtl/xru_clock_gate.sv",
    "build/eco/src/rtl/xru_sync.sv",
    "build/eco/src/rtl/xru_reset_sync.sv",
    "build/eco/src/rtl/xru_reset_edge_sync.sv",
    "build/eco/src/rtl/xru_ingress.sv",
    "build/eco/src/rtl/xru_cmd.sv",
    "build/eco/src/rtl/xru_sequencer.sv",
    "build/eco/src/rtl/xru_expander.sv",
    "build/eco/src/rtl/xru_chain_slice.sv",
    "build/eco/src/rtl/xru_extract.sv",
    "build/eco/src/rtl/xru_record.sv",
    "build/eco/src/rtl/xru_log_fifo.sv",
    "build/eco/src/rtl/xru_obs_store.sv",
    "build/eco/src/rtl/xru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "log_clk",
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
      "port": "log_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xru_tb",
    "files": [
      "build/eco/src/model/xru_model_pkg.sv",
      "build/eco/src/tb/xru_tb_pkg.sv",
      "build/eco/src/tb/xru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=drain",
      "+test=backpressure",
      "+test=reset",
      "+test=commit",
      "+test=dump",
      "+test=seed",
      "+test=restart",
      "+test=malformed",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/xru_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compared_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
