{
  "top": "cna_top",
  "files": [
    "rtl/cna_pkg.sv",
    "rtl/cna_axi_regs.sv",
    "rtl/cna_bist_ctrl.sv",
    "rtl/cna_bist_engine.sv",
    "rtl/cna_clock_buffer.sv",
    "rtl/cna_clock_gate.sv",
    "rtl/cna_clock_mux.sv",
    "rtl/cna_clocks.sv",
    "rtl/cna_coalescer.sv",
    "rtl/cna_column.sv",
    "rtl/cna_config_pipe.sv",
    "rtl/cna_counters.sv",
    "rtl/cna_echo_merge.sv",
    "rtl/cna_feed.sv",
    "rtl/cna_flush.sv",
    "rtl/cna_lane.sv",
    "rtl/cna_ntf_fifo.sv",
    "rtl/cna_ntf_merge.sv",
    "rtl/cna_op_control.sv",
    "rtl/cna_picker.sv",
    "rtl/cna_ram_128x64.sv",
    "rtl/cna_reset_sync.sv",
    "rtl/cna_rr_arbiter.sv",
    "rtl/cna_scan_select.sv",
    "rtl/cna_skid.sv",
    "rtl/cna_slice.sv",
    "rtl/cna_slice_input.sv",
    "rtl/cna_slice_output.sv",
    "rtl/cna_steer.sv",
    "rtl/cna_sync.sv",
    "rtl/cna_tap.sv",
    "rtl/cna_timebase.sv",
    "rtl/cna_valid_flags.sv",
    "rtl/cna_word_forward.sv",
    "rtl/cna_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cna_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "model/cna_model_pkg.sv",
      "tb/cna_axi_master.sv",
      "tb/cna_tap_driver.sv",
      "tb/cna_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=forwarding +seed=1",
      "+test=flush +seed=1",
      "+test=backpressure +seed=1",
      "+test=config +seed=1",
      "+test=core_reset +seed=1",
      "+test=axi_reset +seed=1",
      "+test=reset_min +seed=1",
      "+test=bist +seed=1",
      "+test=bist_fail +ram_fail=u_slice_0.u_word_c0_b0:u_slice_1.u_word_c1_b0:u_slice_2.u_word_c2_b0:u_slice_3.u_word_c3_b0:u_slice_4.u_word_c0_b1:u_slice_5.u_word_c1_b1:u_slice_6.u_word_c2_b1:u_slice_7.u_word_c3_b1:u_slice_0.u_coal_b0:u_slice_1.u_coal_b0:u_slice_4.u_coal_b1:u_slice_5.u_coal_b1 +seed=1",
      "+test=tap_reset +seed=1",
      "+test=directed +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cna_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "cna_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cna_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
