{
  "top": "quail_aeq",
  "files": [
    "rtl/aeq_clock_gate.v",
    "rtl/aeq_sync.v",
    "rtl/aeq_reset_sync.v",
    "rtl/aeq_sram.v",
    "rtl/aeq_input.v",
    "rtl/aeq_ffe_lane.v",
    "rtl/aeq_taps.v",
    "rtl/aeq_ffe_sum.v",
    "rtl/aeq_derotator.v",
    "rtl/aeq_nco.v",
    "rtl/aeq_carrier.v",
    "rtl/aeq_slicer.v",
    "rtl/aeq_error.v",
    "rtl/aeq_symbol_out.v",
    "rtl/aeq_raster.v",
    "rtl/aeq_bank.v",
    "rtl/aeq_mbist.v",
    "rtl/aeq_regif.v",
    "rtl/aeq_csr.v",
    "rtl/quail_aeq.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quail_aeq_tb",
    "files": [
      "model/aeq_model.v",
      "tb/quail_aeq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=cma,qam256",
      "+test=dd,lock_bounce,qam1024",
      "+test=clear,clear_banks",
      "+test=bist,reset_ack_bist",
      "+test=overflow,hist_sat",
      "+test=phase,tap_update",
      "+test=registers,sticky,sticky_race",
      "+test=reset_core,sticky_reset_core,reset_ack",
      "+test=reset_reg,sticky_reset_reg,sticky_reset_write",
      "+test=reset_both,sticky_reset_both +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aeq_model.v",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
