{
  "top": "rtmr_lane",
  "files": [
    "rtl/rtmr_lane.v",
    "rtl/rtmr_lane_clkgen.v",
    "rtl/rtmr_lane_ctrl.v",
    "rtl/rtmr_clock_gate.v",
    "rtl/rtmr_sync.v",
    "rtl/rtmr_reset_sync.v",
    "rtl/rtmr_rx_capture.v",
    "rtl/rtmr_rx_align.v",
    "rtl/rtmr_rx_symbol_step.v",
    "rtl/rtmr_dec_8b10b.v",
    "rtl/rtmr_scramble_10g.v",
    "rtl/rtmr_scramble_5g.v",
    "rtl/rtmr_elastic.v",
    "rtl/rtmr_tx_encode.v",
    "rtl/rtmr_enc_8b10b.v",
    "rtl/rtmr_tx_serial.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "rx_clk",
      "period_ns": 0.7955,
      "target_ns": 0.7955
    }
  ],
  "reset": {
    "port": "tx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtmr_tb",
    "files": [
      "rtl/rtmr.v",
      "rtl/rtmr_top_clkgen.v",
      "rtl/rtmr_tracker.v",
      "rtl/rtmr_regs.v",
      "rtl/rtmr_deskew.v",
      "rtl/rtmr_skp_coord.v",
      "rtl/rtmr_crossbar.v",
      "rtl/rtmr_sram_32x46.v",
      "sim/fakeregfile_32x46.v",
      "model/rtmr_line_pkg.sv",
      "model/rtmr_link_pkg.sv",
      "tb/rtmr_tb_pkg.sv",
      "tb/rtmr_tb_source.sv",
      "tb/rtmr_tb_sink.sv",
      "tb/rtmr_tb_axi.sv",
      "tb/rtmr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=latency,stream_stop,lock_places,hold_comma,skp_block_stop,lane_restart,lone_word_x2,rate_change_x1,stream_end_x2",
      "+test=ppm_x1,ppm_x2,lost_marker,marker_losses,scrambler_5g,skpend_error,skpend_error_x2",
      "+test=skew,skp_groups_5g_long +groups_seed=165",
      "+test=resets,earlier_return,random_resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets,random_resets +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=u3,warm_reset,joint_flush,relearn_fill,u3_stop_together,u1_u2_stop_split,u3_stop_split,skp_groups_5g",
      "+test=deskew,lane_map_x2,repeat_return,return_fill,fill_gap,lane_resets_x2,pair_restart",
      "+test=registers,elastic_counts,repeat_return_10g,polling_glitch,allow_10g,drain_levels",
      "+test=load_stream,unpaired_10g,short_resets,pair_stops_5g",
      "+test=skew,skew_step,skew_step_10g +seed=8",
      "+test=restart_race,deleting_step,lost_marker_skews,restart_seek,lost_marker_deferred"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/specification.rst",
  "model": "model/rtmr_line_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane_func.sdc",
      "constraints/lane.sdc"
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
