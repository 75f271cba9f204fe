{
  "top": "pluvialis_rts",
  "files": [
    "rtl/rts_sync.sv",
    "rtl/rts_reset.sv",
    "rtl/rts_clock_gate.sv",
    "rtl/rts_clock_mux.sv",
    "rtl/rts_sram_128x64.sv",
    "rtl/rts_sram_32x46.sv",
    "rtl/rts_ecc_encode.sv",
    "rtl/rts_ecc_decode.sv",
    "rtl/rts_client_if.sv",
    "rtl/rts_directory.sv",
    "rtl/rts_staging.sv",
    "rtl/rts_config.sv",
    "rtl/rts_bank_queue.sv",
    "rtl/rts_bank_group.sv",
    "rtl/rts_scheduler.sv",
    "rtl/rts_drain.sv",
    "rtl/rts_cmd_xing.sv",
    "rtl/rts_phy_seq.sv",
    "rtl/rts_return.sv",
    "rtl/pluvialis_rts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "phy_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pluvialis_rts_tb",
    "files": [
      "tb/rts_tb_pkg.sv",
      "tb/rts_rldram_model.sv",
      "tb/pluvialis_rts_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=resources",
      "+test=starvation",
      "+test=config",
      "+test=ecc",
      "+test=refresh_config +then=refresh_phy_ready",
      "+test=core_reset",
      "+test=phy_reset",
      "+test=reset_idle +then=reset_edge",
      "+test=return_latency +then=junk_burst",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rts_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/pluvialis_rts.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Survey of Error and Fault Detection Mechanisms"
    ]
  }
}