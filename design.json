{
  "top": "rlc_ul",
  "files": [
    "rtl/rlc_pkg.sv",
    "rtl/rlc_sync.sv",
    "rtl/rlc_reset_sync.sv",
    "rtl/rlc_clock_mux.sv",
    "rtl/reset_control.sv",
    "rtl/regfile_64x64_wrap.sv",
    "rtl/sram_2048x39_wrap.sv",
    "rtl/sram_256x128_wrap.sv",
    "rtl/ingress_front.sv",
    "rtl/ingress_back.sv",
    "rtl/dispatcher.sv",
    "rtl/parse_engine.sv",
    "rtl/axi_write_master.sv",
    "rtl/descriptor_pool.sv",
    "rtl/reorder_job_fifo.sv",
    "rtl/reorder_segment.sv",
    "rtl/reorder_manager.sv",
    "rtl/delivery.sv",
    "rtl/rlc_ul.sv"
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
      "tb/rlc_tb_pkg.sv",
      "tb/rlc_ul_tb.sv"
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
      "+test=capacity"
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
