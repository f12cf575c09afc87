{
  "top": "xru",
  "files": [
    "rtl/xru_pkg.sv",
    "rtl/xru_sram_1p_256x64.sv",
    "rtl/xru_sram_1p_256x32.sv",
    "rtl/xru_sram_2p_256x32.sv",
    "rtl/xru_clock_gate.sv",
    "rtl/xru_sync.sv",
    "rtl/xru_reset_sync.sv",
    "rtl/xru_reset_edge_sync.sv",
    "rtl/xru_ingress.sv",
    "rtl/xru_cmd.sv",
    "rtl/xru_sequencer.sv",
    "rtl/xru_expander.sv",
    "rtl/xru_chain_slice.sv",
    "rtl/xru_extract.sv",
    "rtl/xru_record.sv",
    "rtl/xru_log_fifo.sv",
    "rtl/xru_obs_store.sv",
    "rtl/xru.sv"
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
      "model/xru_model_pkg.sv",
      "tb/xru_tb_pkg.sv",
      "tb/xru_tb.sv"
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
  "model": "model/xru_model_pkg.sv",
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
