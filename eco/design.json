{
  "top": "rlc_ul",
  "files": [
    "build/eco/src/rtl/rlc_pkg.sv",
    "build/eco/src/rtl/rlc_sync.sv",
    "build/eco/src/rtl/rlc_reset_sync.sv",
    "build/eco/src/rtl/rlc_clock_mux.sv",
    "build/eco/src/rtl/reset_control.sv",
    "build/eco/src/rtl/regfile_64x64_wrap.sv",
    "build/eco/src/rtl/sram_2048x39_wrap.sv",
    "build/eco/src/rtl/sram_256x128_wrap.sv",
    "build/eco/src/rtl/ingress_front.sv",
    "build/eco/src/rtl/ingress_back.sv",
    "build/eco/src/rtl/dispatcher.sv",
    "build/eco/src/rtl/parse_engine.sv",
    "build/eco/src/rtl/axi_write_master.sv",
    "build/eco/src/rtl/descriptor_pool.sv",
    "build/eco/src/rtl/reorder_job_fifo.sv",
    "build/eco/src/rtl/reorder_segment.sv",
    "build/eco/src/rtl/reorder_manager.sv",
    "build/eco/src/rtl/delivery.sv",
    "build/eco/src/rtl/follower_table.sv",
    "build/eco/src/rtl/rlc_ul.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9042,
      "target_ns": 0.9042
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
      "build/eco/src/tb/rlc_tb_pkg.sv",
      "build/eco/src/tb/rlc_ul_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +packets=480",
      "+test=timers",
      "+test=config",
      "+test=backpressure",
      "+test=axi_error",
      "+test=reset_core",
      "+test=reset_l2",
      "+test=reset_both",
      "+test=review +cases=duplicates_back_to_back,modes_interleaved,long_sdu_and_timeout,segment_orders,reestablish_held,um5_wrap_pdcp_stall,release_after_pdu,pdu_length_limit,um5_slow_axi_id,many_lis,lower_edge_segments,lower_edge_streaming,segment_trim,am_timer_poll,clearing_and_status",
      "+test=capacity",
      "+test=followers"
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
      "constraints/func.sdc"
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
