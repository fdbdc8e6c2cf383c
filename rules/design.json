{
  "top": "rlc_ul",
  "files": [
    "build/rules/src/rtl/rlc_pkg.sv",
    "build/rules/src/rtl/rlc_sync.sv",
    "build/rules/src/rtl/rlc_reset_sync.sv",
    "build/rules/src/rtl/rlc_clock_mux.sv",
    "build/rules/src/rtl/reset_control.sv",
    "build/rules/src/rtl/regfile_64x64_wrap.sv",
    "build/rules/src/rtl/sram_2048x39_wrap.sv",
    "build/rules/src/rtl/sram_256x128_wrap.sv",
    "build/rules/src/rtl/ingress_front.sv",
    "build/rules/src/rtl/ingress_back.sv",
    "build/rules/src/rtl/dispatcher.sv",
    "build/rules/src/rtl/parse_engine.sv",
    "build/rules/src/rtl/axi_write_master.sv",
    "build/rules/src/rtl/descriptor_pool.sv",
    "build/rules/src/rtl/reorder_job_fifo.sv",
    "build/rules/src/rtl/reorder_segment.sv",
    "build/rules/src/rtl/reorder_manager.sv",
    "build/rules/src/rtl/delivery.sv",
    "build/rules/src/rtl/follower_table.sv",
    "build/rules/src/rtl/rlc_ul.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_l2",
      "period_ns": 1.8084,
      "target_ns": 1.8084
    },
    {
      "port": "scan_clk",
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
      "port": "rst_l2_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rlc_ul_tb",
    "files": [
      "build/rules/src/tb/rlc_tb_pkg.sv",
      "build/rules/src/tb/rlc_ul_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +l2_period_ns=1.8084",
      "+test=random +seed=1 +packets=480 +l2_period_ns=1.8084",
      "+test=timers +l2_period_ns=1.8084",
      "+test=config +l2_period_ns=1.8084",
      "+test=backpressure +l2_period_ns=1.8084",
      "+test=axi_error +l2_period_ns=1.8084",
      "+test=reset_core +l2_period_ns=1.8084",
      "+test=reset_l2 +l2_period_ns=1.8084",
      "+test=reset_both +l2_period_ns=1.8084",
      "+test=review +cases=duplicates_back_to_back,modes_interleaved,long_sdu_and_timeout,segment_orders,reestablish_held,um5_wrap_pdcp_stall,release_after_pdu,pdu_length_limit,um5_slow_axi_id,many_lis,lower_edge_segments,lower_edge_streaming,segment_trim,am_timer_poll,clearing_and_status,poll_after_walk,poll_full_set_drop,segment_end_limit,setup_mode_check,timer_round_under_load,lower_edge_held_range,reestablish_whole_sdus,um_refused_window +l2_period_ns=1.8084",
      "+test=capacity +l2_period_ns=1.8084",
      "+test=followers +l2_period_ns=1.8084"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rlc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "fast/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_pdu",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
