module rtmr_rx_counted (
    input         tx_clk,
    input         rx_clk,
    input         tx_rst_n,
    input         rx_rst_n,
    input         div_sync,
    input         test_mode,
    input         scan_en,
    input         u3,
    input  [7:0]  phy_rx_data,
    input  [2:0]  phy_rx_status,
    output [2:0]  status_q,
    output [31:0] counted_word,
    output [2:0]  counted_bytes
);

    wire       clk_rx;
    wire       clk_rx_div4;
    wire       rst_rx;
    wire       rst_rx_div4;
    wire [1:0] rx_phase;

    /* verilator lint_off PINCONNECTEMPTY */
    rtmr_lane_clkgen u_clkgen (
        .tx_clk         (tx_clk),
        .rx_clk         (rx_clk),
        .tx_rst_n       (tx_rst_n),
        .rx_rst_n       (rx_rst_n),
        .div_sync       (div_sync),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .u3             (u3),
        .clk_tx_dp      (),
        .clk_tx_free    (),
        .clk_div2_dp    (),
        .clk_div2_ctl   (),
        .clk_div4       (),
        .clk_rx         (clk_rx),
        .clk_rx_div4    (clk_rx_div4),
        .rst_tx_free    (),
        .rst_tx_dp      (),
        .rst_div2_dp    (),
        .rst_div2_ctl   (),
        .rst_div4       (),
        .rst_rx         (rst_rx),
        .rst_rx_div4    (rst_rx_div4),
        .rst_elastic_wr (),
        .rst_elastic_rd (),
        .tx_phase       (),
        .rx_phase       (rx_phase)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire [31:0] raw_word;
    wire [2:0]  raw_count;

    rtmr_rx_capture u_rx_capture (
        .clk_rx        (clk_rx),
        .rst_rx        (rst_rx),
        .rx_phase      (rx_phase),
        .clk_rx_div4   (clk_rx_div4),
        .rst_rx_div4   (rst_rx_div4),
        .phy_rx_data   (phy_rx_data),
        .phy_rx_status (phy_rx_status),
        .status_q      (status_q),
        .raw_word      (raw_word),
        .raw_count     (raw_count)
    );

    // bytes above the count are shown as zero
    assign counted_word[7:0] = (raw_count > 3'd0) ? raw_word[7:0] : 8'd0;
    assign counted_word[15:8] = (raw_count > 3'd1) ? raw_word[15:8] : 8'd0;
    assign counted_word[23:16] = (raw_count > 3'd2) ? raw_word[23:16] : 8'd0;
    assign counted_word[31:24] = (raw_count > 3'd3) ? raw_word[31:24] : 8'd0;
    assign counted_bytes = raw_count;

endmodule
