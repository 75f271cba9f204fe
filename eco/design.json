{
  "top": "pluvialis_rts",
  "files": [
    "build/eco/src/rtl/rts_sync.sv",
    "build/eco/src/rtl/rts_reset.sv",
    "build/eco/src/rtl/rts_clock_gate.sv",
    "build/eco/src/rtl/rts_clock_mux.sv",
    "build/eco/src/rtl/rts_sram_128x64.sv",
    "build/eco/src/rtl/rts_sram_32x46.sv",
    "build/eco/src/rtl/rts_ecc_encode.sv",
    "build/eco/src/rtl/rts_ecc_decode.sv",
    "build/eco/src/rtl/rts_client_if.sv",
    "build/eco/src/rtl/rts_directory.sv",
    "build/eco/src/rtl/rts_staging.sv",
    "build/eco/src/rtl/rts_config.sv",
    "build/eco/src/rtl/rts_bank_queue.sv",
    "build/eco/src/rtl/rts_bank_group.sv",
    "build/eco/src/rtl/rts_scheduler.sv",
    "build/eco/src/rtl/rts_drain.sv",
    "build/eco/src/rtl/rts_cmd_xing.sv",
    "build/eco/src/rtl/rts_phy_seq.sv",
    "build/eco/src/rtl/rts_return.sv",
    "build/eco/src/rtl/pluvialis_rts.sv"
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
      "build/eco/src/tb/rts_tb_pkg.sv",
      "build/eco/src/tb/rts_rldram_model.sv",
      "build/eco/src/tb/pluvialis_rts_tb.sv"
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
      "+test=refresh_phy_ready",
      "+test=core_reset",
      "+test=phy_reset",
      "+test=reset_idle",
      "+test=return_latency",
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
