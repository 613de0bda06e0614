{
  "top": "gaillac_txc",
  "files": [
    "rtl/txc_pkg.sv",
    "rtl/gaillac_txc.sv",
    "rtl/txc_addr_match.sv",
    "rtl/txc_ahb_regs.sv",
    "rtl/txc_cdc.sv",
    "rtl/txc_clock_gate.sv",
    "rtl/txc_counters.sv",
    "rtl/txc_datapath.sv",
    "rtl/txc_phase_table.sv",
    "rtl/txc_req_table.sv",
    "rtl/txc_reset_sync.sv",
    "rtl/txc_revision.sv",
    "rtl/txc_rule_engine.sv",
    "rtl/txc_snoop_table.sv",
    "rtl/txc_sram_128x64.sv",
    "rtl/txc_sram_64x64.sv",
    "rtl/txc_sync.sv",
    "rtl/txc_tap_dat_in.sv",
    "rtl/txc_tap_dat_out.sv",
    "rtl/txc_tap_req_in.sv",
    "rtl/txc_tap_rsp_in.sv",
    "rtl/txc_tap_rsp_out.sv",
    "rtl/txc_tap_snp_out.sv",
    "rtl/txc_violation_log.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "hn_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "hn_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txc_tb",
    "files": [
      "model/txc_ref_model.sv",
      "tb/txc_tb_pkg.sv",
      "tb/txc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rules",
      "+test=protocol",
      "+test=hazard",
      "+test=snoop_beats",
      "+test=log_full",
      "+test=ras_random",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/txc_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gaillac_txc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_cycle",
    "claimed": 6.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
