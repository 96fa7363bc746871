{
  "top": "gpm_preselector",
  "files": [
    "rtl/gpm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/core_regs.sv",
    "rtl/gpm_preselector.sv",
    "rtl/gradient_point.sv",
    "rtl/hadamard4.sv",
    "rtl/ingest.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mem_array.sv",
    "rtl/pair_load.sv",
    "rtl/rank.sv",
    "rtl/refine.sv",
    "rtl/refine_accum.sv",
    "rtl/refine_blend.sv",
    "rtl/refine_cost.sv",
    "rtl/refine_read.sv",
    "rtl/refine_satd.sv",
    "rtl/refine_weight.sv",
    "rtl/reset_sync.sv",
    "rtl/result.sv",
    "rtl/ring_node.sv",
    "rtl/scheduler.sv",
    "rtl/sram_128x64_wrap.sv",
    "rtl/sram_256x32_wrap.sv",
    "rtl/sync_2ff.sv",
    "rtl/vote.sv",
    "rtl/vote_bin.sv",
    "rtl/vote_line.sv",
    "rtl/vote_point.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gpm_tb",
    "files": [
      "tb/gpm_ring_master.sv",
      "tb/gpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cu64",
      "+test=mixed",
      "+test=edges",
      "+test=tagerr",
      "+test=random",
      "+test=src_resync",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=bist_pass",
      "+test=bist_busy",
      "+test=bist_fault +ram_fault=u_pred1_m2,u_grad0_m1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gpm_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.266 Versatile video coding, section 8.5.7.2",
      "A VLSI Architecture Design of an Edge Based Fast Intra Prediction Mode Decision Algorithm for H.264/AVC, section 2.2"
    ]
  }
}
