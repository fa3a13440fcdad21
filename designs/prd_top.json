{
  "top": "prd_top",
  "files": [
    "rtl/prd_pkg.sv",
    "rtl/ihp/prd_icg.sv",
    "rtl/ihp/prd_sync.sv",
    "rtl/ihp/prd_ram_2p.sv",
    "rtl/ihp/prd_ram_banked.sv",
    "rtl/ihp/prd_ram_1p.sv",
    "rtl/prd_env.sv",
    "rtl/prd_corr.sv",
    "rtl/prd_peak.sv",
    "rtl/prd_rbuf.sv",
    "rtl/prd_farrow.sv",
    "rtl/prd_avg.sv",
    "rtl/prd_rx.sv",
    "rtl/prd_regs.sv",
    "rtl/prd_timer.sv",
    "rtl/prd_tmpl.sv",
    "rtl/prd_dcorr.sv",
    "rtl/prd_log.sv",
    "rtl/prd_axis.sv",
    "rtl/prd_mbist.sv",
    "rtl/prd_rx_port.sv",
    "rtl/prd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "prd_tb",
    "files": [
      "tb/prd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=profile",
      "+test=regs",
      "+test=resets",
      "+test=mbist",
      "+test=axi +next=delays",
      "+test=triggers",
      "+test=log",
      "+test=gaps",
      "+test=mask",
      "+test=mask_resets",
      "+test=polarity"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "prd_rx"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/prd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
