{
  "top": "cherbourg_vo",
  "files": [
    "rtl/cvo_pkg.sv",
    "rtl/cherbourg_vo.sv",
    "rtl/cvo_accumulator.sv",
    "rtl/cvo_best.sv",
    "rtl/cvo_clock_gate.sv",
    "rtl/cvo_divider.sv",
    "rtl/cvo_frame_control.sv",
    "rtl/cvo_hyp_datapath.sv",
    "rtl/cvo_hyp_divider.sv",
    "rtl/cvo_hyp_lfsr.sv",
    "rtl/cvo_hyp_program.sv",
    "rtl/cvo_hyp_saturate.sv",
    "rtl/cvo_hyp_sqrt.sv",
    "rtl/cvo_hypothesis.sv",
    "rtl/cvo_input.sv",
    "rtl/cvo_lane.sv",
    "rtl/cvo_memories.sv",
    "rtl/cvo_mult.sv",
    "rtl/cvo_refine.sv",
    "rtl/cvo_refine_rows.sv",
    "rtl/cvo_refine_saturate.sv",
    "rtl/cvo_reg_port.sv",
    "rtl/cvo_registers.sv",
    "rtl/cvo_reset_sync.sv",
    "rtl/cvo_results.sv",
    "rtl/cvo_solver.sv",
    "rtl/cvo_solver_divider.sv",
    "rtl/cvo_sram.sv",
    "rtl/cvo_sync.sv",
    "rtl/cvo_triangulate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "hk_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cherbourg_vo_tb",
    "files": [
      "tb/cherbourg_vo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=registers",
      "+test=pairing",
      "+test=ranges",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_hk",
      "+test=window",
      "+test=window_resets",
      "+test=drops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frame.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cherbourg_vo_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
