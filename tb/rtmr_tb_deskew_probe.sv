`timescale 1ns/1fs

// The sign-off bench may not reach inside the design, so this probe is built only into the
// project's own simulator runs (RTMR_DESKEW_PROBE). A read that counts must address a word
// written in an earlier cycle, at most 31 cycles before
module rtmr_tb_deskew_probe;

    import rtmr_tb_pkg::*;

    localparam int LONGEST = 30;

    int reads [4] = '{0, 0, 0, 0};
    int worst [4] = '{0, 0, 0, 0};
    int faults [4] = '{0, 0, 0, 0};

    function automatic void judge(input int lane, input bit mode, input logic [4:0] write_address,
                                  input logic [4:0] read_address, input bit counts, input logic [4:0] delay);
        logic [4:0] age;
        if (!mode || !counts)
            return;
        age = write_address - read_address;
        reads[lane]++;
        if (int'(age) > worst[lane])
            worst[lane] = int'(age);
        if ((age == 0 || delay > LONGEST) && faults[lane] < 4) begin
            faults[lane]++;
            fail($sformatf("deskew line of rx lane %0d reads address %0d while it writes %0d, delay %0d cycles%s", lane,
                           read_address, write_address, delay,
                           age == 0 ? ": a word not yet written in this pass" : ", beyond the line"));
        end
    endfunction

    always @(posedge rtmr_tb.dut.u_deskew_host.clk) begin
        judge(0, rtmr_tb.dut.u_deskew_host.x2_mode, rtmr_tb.dut.u_deskew_host.write_address,
              rtmr_tb.dut.u_deskew_host.line[0].read_address, rtmr_tb.dut.u_deskew_host.line[0].read_present,
              rtmr_tb.dut.u_deskew_host.line[0].delay);
        judge(1, rtmr_tb.dut.u_deskew_host.x2_mode, rtmr_tb.dut.u_deskew_host.write_address,
              rtmr_tb.dut.u_deskew_host.line[1].read_address, rtmr_tb.dut.u_deskew_host.line[1].read_present,
              rtmr_tb.dut.u_deskew_host.line[1].delay);
    end

    // a cycle trace of the host pair's lines between +trace_from_ns and +trace_to_ns
    real trace_from_ns = -1.0;
    real trace_to_ns = -1.0;

    initial begin
        void'($value$plusargs("trace_from_ns=%f", trace_from_ns));
        void'($value$plusargs("trace_to_ns=%f", trace_to_ns));
    end

    always @(posedge rtmr_tb.dut.u_deskew_host.clk)
        if ($realtime >= trace_from_ns && $realtime <= trace_to_ns)
            $display("trace %0.1f ns: load %b restart %b held %b delays %0d %0d write %0d read %0d %0d out %b %010h %010h",
                     $realtime, rtmr_tb.dut.u_deskew_host.load, rtmr_tb.dut.u_deskew_host.restart,
                     rtmr_tb.dut.u_deskew_host.held, rtmr_tb.dut.u_deskew_host.line[0].delay,
                     rtmr_tb.dut.u_deskew_host.line[1].delay, rtmr_tb.dut.u_deskew_host.write_address,
                     rtmr_tb.dut.u_deskew_host.line[0].read_address, rtmr_tb.dut.u_deskew_host.line[1].read_address,
                     rtmr_tb.dut.u_deskew_host.out_valid, rtmr_tb.dut.u_deskew_host.out_word0,
                     rtmr_tb.dut.u_deskew_host.out_word1);

    always @(posedge rtmr_tb.dut.u_deskew_connector.clk) begin
        judge(2, rtmr_tb.dut.u_deskew_connector.x2_mode, rtmr_tb.dut.u_deskew_connector.write_address,
              rtmr_tb.dut.u_deskew_connector.line[0].read_address, rtmr_tb.dut.u_deskew_connector.line[0].read_present,
              rtmr_tb.dut.u_deskew_connector.line[0].delay);
        judge(3, rtmr_tb.dut.u_deskew_connector.x2_mode, rtmr_tb.dut.u_deskew_connector.write_address,
              rtmr_tb.dut.u_deskew_connector.line[1].read_address, rtmr_tb.dut.u_deskew_connector.line[1].read_present,
              rtmr_tb.dut.u_deskew_connector.line[1].delay);
    end

    final
        for (int l = 0; l < 4; l++)
            $display("note: deskew line of rx lane %0d, %0d reads that count, oldest word read %0d cycles after its write",
                     l, reads[l], worst[l]);

endmodule
