module rtmr_rx_front_shown (
    input         tx_clk,
    input         rx_clk,
    input         tx_rst_n,
    input         rx_rst_n,
    input         div_sync,
    input         test_mode,
    input         scan_en,
    input         u3,
    input         rate_10g,
    input  [7:0]  phy_rx_data,
    input  [2:0]  phy_rx_status,
    output [2:0]  status_q,
    output        word_valid,
    output [39:0] shown_word,
    output        locked
);

    wire [39:0] word;

    rtmr_rx_front u_front (
        .tx_clk        (tx_clk),
        .rx_clk        (rx_clk),
        .tx_rst_n      (tx_rst_n),
        .rx_rst_n      (rx_rst_n),
        .div_sync      (div_sync),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .u3            (u3),
        .rate_10g      (rate_10g),
        .phy_rx_data   (phy_rx_data),
        .phy_rx_status (phy_rx_status),
        .status_q      (status_q),
        .word_valid    (word_valid),
        .word          (word),
        .locked        (locked)
    );

    // the elastic buffer writes a word only while it is valid
    assign shown_word = word_valid ? word : 40'd0;

endmodule
