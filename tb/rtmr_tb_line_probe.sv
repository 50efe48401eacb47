`timescale 1ns/1fs

// Built only into the project's own simulator runs (RTMR_LINE_PROBE), since it reaches inside
// the design. It hands each lane's read side outputs to the testbench's lane word checks
module rtmr_tb_line_probe;

    always @(negedge rtmr_tb.dut.clk_div4) begin
        rtmr_tb.lane_probe(0, rtmr_tb.dut.u_lane0.rxq_valid, rtmr_tb.dut.u_lane0.rxq_word, rtmr_tb.dut.u_lane0.rxq_fill,
                           rtmr_tb.dut.u_lane0.rxq_skp_seq, rtmr_tb.dut.u_lane0.rxq_skp_event,
                           rtmr_tb.dut.u_lane0.rxq_underflow);
        rtmr_tb.lane_probe(1, rtmr_tb.dut.u_lane1.rxq_valid, rtmr_tb.dut.u_lane1.rxq_word, rtmr_tb.dut.u_lane1.rxq_fill,
                           rtmr_tb.dut.u_lane1.rxq_skp_seq, rtmr_tb.dut.u_lane1.rxq_skp_event,
                           rtmr_tb.dut.u_lane1.rxq_underflow);
        rtmr_tb.lane_probe(2, rtmr_tb.dut.u_lane2.rxq_valid, rtmr_tb.dut.u_lane2.rxq_word, rtmr_tb.dut.u_lane2.rxq_fill,
                           rtmr_tb.dut.u_lane2.rxq_skp_seq, rtmr_tb.dut.u_lane2.rxq_skp_event,
                           rtmr_tb.dut.u_lane2.rxq_underflow);
        rtmr_tb.lane_probe(3, rtmr_tb.dut.u_lane3.rxq_valid, rtmr_tb.dut.u_lane3.rxq_word, rtmr_tb.dut.u_lane3.rxq_fill,
                           rtmr_tb.dut.u_lane3.rxq_skp_seq, rtmr_tb.dut.u_lane3.rxq_skp_event,
                           rtmr_tb.dut.u_lane3.rxq_underflow);
    end

endmodule
