{
  "top": "epk_top",
  "files": [
    "rtl/epk_sram_2p.sv",
    "rtl/epk_clock_gate.sv",
    "rtl/epk_clock_mux.sv",
    "rtl/epk_clock_buffer.sv",
    "rtl/epk_sync.sv",
    "rtl/epk_reset_sync.sv",
    "rtl/epk_clock_gen.sv",
    "rtl/epk_frontend.sv",
    "rtl/epk_queue_bank.sv",
    "rtl/epk_merge.sv",
    "rtl/epk_coder.sv",
    "rtl/epk_out_fifo.sv",
    "rtl/epk_regs.sv",
    "rtl/epk_reg_port.sv",
    "rtl/epk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "clk_spi", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "spi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "epk_tb",
    "files": ["tb/epk_tb.sv"],
    "inc": [],
    "data": ["tests/cases/cross_words.hex", "tests/cases/cross_expect.hex", "tests/cases/cross_counts.hex"],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=window",
      "+test=faults",
      "+test=registers",
      "+test=resets",
      "+test=latency,join_latency",
      "+test=enables,joins",
      "+test=stalls",
      "+test=crosscheck",
      "+test=starts,restarts",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/epk_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Streaming data acquisition system for a silicon tracking system"]}
}
