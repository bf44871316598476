{
  "top": "tce_top",
  "files": [
    "rtl/tce_reset_sync.sv",
    "rtl/tce_clock_gate.sv",
    "rtl/tce_stage_reg.sv",
    "rtl/tce_sram_sp.sv",
    "rtl/tce_sram_2p.sv",
    "rtl/tce_ecc_enc.sv",
    "rtl/tce_ecc_dec.sv",
    "rtl/tce_staging.sv",
    "rtl/tce_snapshot.sv",
    "rtl/tce_restore.sv",
    "rtl/tce_drain.sv",
    "rtl/tce_fetch.sv",
    "rtl/tce_scoreboard.sv",
    "rtl/tce_tracker.sv",
    "rtl/tce_status.sv",
    "rtl/tce_switch_ctrl.sv",
    "rtl/tce_regs.sv",
    "rtl/tce_first_set.sv",
    "rtl/tce_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_eng",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_ctl",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_eng_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tce_tb",
    "files": [
      "tb/tce_tb_pkg.sv",
      "tb/tce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=switch_order",
      "+test=round_robin",
      "+test=formats",
      "+test=credits",
      "+test=compacted",
      "+test=reset_ctl",
      "+test=reset_eng",
      "+test=ecc",
      "+test=ecc_sweep",
      "+test=trap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tce_ref_model.svh",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tce_func.sdc"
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
