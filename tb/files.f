+incdir+tb
model/rtmr_line_pkg.sv
model/rtmr_link_pkg.sv
tb/rtmr_tb_pkg.sv
tb/rtmr_tb_source.sv
tb/rtmr_tb_sink.sv
tb/rtmr_tb_axi.sv
tb/rtmr_tb.sv
rtl/rtmr.v
rtl/rtmr_clock_gate.v
rtl/rtmr_crossbar.v
rtl/rtmr_dec_8b10b.v
rtl/rtmr_deskew.v
rtl/rtmr_elastic.v
rtl/rtmr_enc_8b10b.v
rtl/rtmr_lane.v
rtl/rtmr_lane_clkgen.v
rtl/rtmr_lane_ctrl.v
rtl/rtmr_regs.v
rtl/rtmr_reset_sync.v
rtl/rtmr_rx_align.v
rtl/rtmr_rx_capture.v
rtl/rtmr_rx_symbol_step.v
rtl/rtmr_scramble_10g.v
rtl/rtmr_scramble_5g.v
rtl/rtmr_skp_coord.v
rtl/rtmr_sram_32x46.v
rtl/rtmr_sync.v
rtl/rtmr_top_clkgen.v
rtl/rtmr_tracker.v
rtl/rtmr_tx_encode.v
rtl/rtmr_tx_serial.v
sim/fakeregfile_32x46.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
