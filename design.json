{
  "top": "benitoite_edt",
  "files": [
    "rtl/edt_pkg.sv",
    "rtl/edt_lowest_set.sv",
    "rtl/edt_clock_gate.sv",
    "rtl/edt_reset_sync.sv",
    "rtl/edt_sram_sp512x64.sv",
    "rtl/edt_sram_tp512x32.sv",
    "rtl/edt_queue_bank.sv",
    "rtl/edt_queue.sv",
    "rtl/edt_regs.sv",
    "rtl/edt_bank_slice.sv",
    "rtl/edt_bank_xbar.sv",
    "rtl/edt_tile_lock.sv",
    "rtl/edt_lane.sv",
    "rtl/edt_update_in.sv",
    "rtl/edt_planner_port.sv",
    "rtl/benitoite_edt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edt_tb",
    "files": [
      "tb/edt_tb_pkg.sv",
      "tb/edt_reference.sv",
      "tb/edt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=planner_b2b,clear_twin",
      "+test=regs,sweep_turn",
      "+test=reset_core",
      "+test=reset_ctrl,map_read_reset",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_in_transfer",
      "+test=curve_commit,lane_disable",
      "+test=o3_scene,low_mark",
      "+test=bank_hog,reinsert",
      "+test=review_cases",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/edt_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
