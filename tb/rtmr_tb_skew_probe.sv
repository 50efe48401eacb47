`timescale 1ns/1fs

// Built only into the skew sweep (RTMR_SKEW_PROBE), since it reaches inside the design. Each
// candidate marker that meets its partner's within 40 cycles is one measurement of the skew k,
// printed in cycles of tx_clk_div4 whether or not it lies in the range
module rtmr_tb_skew_probe;

    localparam int WITHIN = 40;

    int since [2][2] = '{'{WITHIN + 1, WITHIN + 1}, '{WITHIN + 1, WITHIN + 1}};

    function automatic void measure(input int pair, input logic [1:0] candidate, input bit range_error);
        string name;
        name = pair == 0 ? "host" : "connector";
        if (candidate == 2'b11) begin
            $display("skew probe %0.3f ns: %s k 0", $realtime, name);
            since[pair] = '{WITHIN + 1, WITHIN + 1};
        end else begin
            for (int lane = 0; lane < 2; lane++)
                if (candidate[lane] && since[pair][lane ^ 1] <= WITHIN) begin
                    $display("skew probe %0.3f ns: %s k %0d", $realtime, name, since[pair][lane ^ 1]);
                    since[pair][lane ^ 1] = WITHIN + 1;
                end else if (candidate[lane]) begin
                    since[pair][lane] = 0;
                end
        end
        for (int lane = 0; lane < 2; lane++)
            if (since[pair][lane] <= WITHIN)
                since[pair][lane]++;
        if (range_error)
            $display("skew probe %0.3f ns: %s range error", $realtime, name);
    endfunction

    always @(posedge rtmr_tb.dut.u_deskew_host.clk)
        measure(0, rtmr_tb.dut.u_deskew_host.candidate, rtmr_tb.dut.u_deskew_host.range_err);

    always @(posedge rtmr_tb.dut.u_deskew_connector.clk)
        measure(1, rtmr_tb.dut.u_deskew_connector.candidate, rtmr_tb.dut.u_deskew_connector.range_err);

endmodule
