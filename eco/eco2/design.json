{
  "top": "tce_top",
  "files": [
    "build/eco2/src/rtl/tce_reset_sync.sv",
    "build/eco2/src/rtl/tce_clock_gate.sv",
    "build/eco2/src/rtl/tce_stage_reg.sv",
    "build/eco2/src/rtl/tce_sram_sp.sv",
    "build/eco2/src/rtl/tce_sram_2p.sv",
    "build/eco2/src/rtl/tce_ecc_enc.sv",
    "build/eco2/src/rtl/tce_ecc_dec.sv",
    "build/eco2/src/rtl/tce_staging.sv",
    "build/eco2/src/rtl/tce_snapshot.sv",
    "build/eco2/src/rtl/tce_restore.sv",
    "build/eco2/src/rtl/tce_drain.sv",
    "build/eco2/src/rtl/tce_fetch.sv",
    "build/eco2/src/rtl/tce_scoreboard.sv",
    "build/eco2/src/rtl/tce_tracker.sv",
    "build/eco2/src/rtl/tce_status.sv",
    "build/eco2/src/rtl/tce_switch_ctrl.sv",
    "build/eco2/src/rtl/tce_regs.sv",
    "build/eco2/src/rtl/tce_first_set.sv",
    "build/eco2/src/rtl/tce_top.sv"
  ],
  "inc": [
    "build/eco2/src/rtl"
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
      "build/eco2/src/tb/tce_tb_pkg.sv",
      "build/eco2/src/tb/tce_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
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
  "model": "build/eco2/src/tb/tce_ref_model.svh",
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
