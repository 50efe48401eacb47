module rtmr_lane #(
    parameter ELASTIC_DEPTH = 24
) (
    input         rx_clk,
    input         rx_rst_n,
    input  [7:0]  phy_rx_data,
    input  [2:0]  phy_rx_status,
    output [7:0]  phy_tx_data,
    output [3:0]  phy_tx_ctrl,
    input         tx_clk,
    input         tx_rst_n,
    input         div_sync,
    input         test_mode,
    input         scan_en,
    // scan chains are stitched in the layout flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  [1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [1:0]  scan_out,
    output        rxq_valid,
    output [39:0] rxq_word,
    output [4:0]  rxq_fill,
    output [3:0]  rxq_skp_seq,
    output [1:0]  rxq_skp_event,
    output [1:0]  rxq_overflow,
    output        rxq_underflow,
    input         rxq_skp_cmd_valid,
    input         rxq_skp_cmd_insert,
    input  [3:0]  rxq_skp_cmd_seq,
    input         rxq_restart,
    input         txq_valid,
    input  [39:0] txq_word,
    input         ctl_rate_10g,
    input         ctl_x2,
    input         ctl_tx_idle,
    input         ctl_tx_lfps,
    input         ctl_u3,
    output        sts_locked,
    output        sts_cdr_lock,
    output        sts_elec_idle
);

    assign scan_out = 2'b00;

    // clocks and resets
    wire       clk_tx_dp;
    wire       clk_tx_free;
    wire       clk_div2_dp;
    wire       clk_div2_ctl;
    wire       clk_div4;
    wire       clk_rx;
    wire       clk_rx_div4;
    wire       rst_tx_free;
    wire       rst_tx_dp;
    wire       rst_div2_dp;
    wire       rst_div2_ctl;
    wire       rst_div4;
    wire       rst_rx;
    wire       rst_rx_div4;
    wire       rst_elastic_wr;
    wire       rst_elastic_rd;
    wire [1:0] tx_phase;
    wire [1:0] rx_phase;
    wire       u3;

    rtmr_lane_clkgen u_clkgen (
        .tx_clk         (tx_clk),
        .rx_clk         (rx_clk),
        .tx_rst_n       (tx_rst_n),
        .rx_rst_n       (rx_rst_n),
        .div_sync       (div_sync),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .u3             (u3),
        .clk_tx_dp      (clk_tx_dp),
        .clk_tx_free    (clk_tx_free),
        .clk_div2_dp    (clk_div2_dp),
        .clk_div2_ctl   (clk_div2_ctl),
        .clk_div4       (clk_div4),
        .clk_rx         (clk_rx),
        .clk_rx_div4    (clk_rx_div4),
        .rst_tx_free    (rst_tx_free),
        .rst_tx_dp      (rst_tx_dp),
        .rst_div2_dp    (rst_div2_dp),
        .rst_div2_ctl   (rst_div2_ctl),
        .rst_div4       (rst_div4),
        .rst_rx         (rst_rx),
        .rst_rx_div4    (rst_rx_div4),
        .rst_elastic_wr (rst_elastic_wr),
        .rst_elastic_rd (rst_elastic_rd),
        .tx_phase       (tx_phase),
        .rx_phase       (rx_phase)
    );

    // control and status
    wire [2:0] status_q;
    wire       locked;
    wire       rate_10g;
    wire       rate_10g_next;
    wire       x2;
    wire       tx_idle;
    wire       tx_lfps;

    rtmr_lane_ctrl u_ctrl (
        .clk           (clk_div2_ctl),
        .rst           (rst_div2_ctl),
        .ctl_rate_10g  (ctl_rate_10g),
        .ctl_x2        (ctl_x2),
        .ctl_tx_idle   (ctl_tx_idle),
        .ctl_tx_lfps   (ctl_tx_lfps),
        .ctl_u3        (ctl_u3),
        .status_q      (status_q),
        .locked        (locked),
        .sts_locked    (sts_locked),
        .sts_cdr_lock  (sts_cdr_lock),
        .sts_elec_idle (sts_elec_idle),
        .rate_10g      (rate_10g),
        .rate_10g_next (rate_10g_next),
        .x2            (x2),
        .tx_idle       (tx_idle),
        .tx_lfps       (tx_lfps),
        .u3            (u3)
    );

    // receive path
    wire [31:0] raw_word;
    wire [2:0]  raw_count;
    wire        rx_rate_10g;
    wire        word_valid;
    wire [39:0] word;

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

    rtmr_sync #(
        .WIDTH (1)
    ) u_rate_sync (
        .clk (clk_rx_div4),
        .rst (rst_rx_div4),
        .d   (rate_10g),
        .q   (rx_rate_10g)
    );

    rtmr_rx_align u_rx_align (
        .clk        (clk_rx_div4),
        .rst        (rst_rx_div4),
        .rate_10g   (rx_rate_10g),
        .cdr_lock   (status_q[1]),
        .raw_word   (raw_word),
        .raw_count  (raw_count),
        .word_valid (word_valid),
        .word       (word),
        .locked     (locked)
    );

    rtmr_elastic #(
        .ELASTIC_DEPTH (ELASTIC_DEPTH)
    ) u_elastic (
        .wr_clk         (clk_rx_div4),
        .wr_rst         (rst_elastic_wr),
        .wr_valid       (word_valid),
        .wr_word        (word),
        .rd_clk         (clk_div4),
        .rd_rst         (rst_elastic_rd),
        .rate_10g       (rate_10g),
        .x2             (x2),
        .restart        (rxq_restart),
        .skp_cmd_valid  (rxq_skp_cmd_valid),
        .skp_cmd_insert (rxq_skp_cmd_insert),
        .skp_cmd_seq    (rxq_skp_cmd_seq),
        .rd_valid       (rxq_valid),
        .rd_word        (rxq_word),
        .rd_fill        (rxq_fill),
        .skp_seq        (rxq_skp_seq),
        .skp_event      (rxq_skp_event),
        .rd_overflow    (rxq_overflow),
        .rd_underflow   (rxq_underflow)
    );

    // transmit path
    wire        raw_valid;
    wire        raw_low_only;
    wire [31:0] raw;

    rtmr_tx_encode u_tx_encode (
        .clk       (clk_div4),
        .rst       (rst_div4),
        .rate_10g  (rate_10g),
        .x2        (x2),
        .in_valid  (txq_valid),
        .in_word   (txq_word),
        .raw_valid (raw_valid),
        .raw_low_only (raw_low_only),
        .raw       (raw)
    );

    rtmr_tx_serial u_tx_serial (
        .clk_div4    (clk_div4),
        .rst_div4    (rst_div4),
        .clk_div2    (clk_div2_dp),
        .rst_div2    (rst_div2_dp),
        .clk_tx      (clk_tx_dp),
        .rst_tx      (rst_tx_dp),
        .clk_tx_free (clk_tx_free),
        .rst_tx_free (rst_tx_free),
        .tx_phase    (tx_phase),
        .rate_10g    (rate_10g),
        .rate_10g_next (rate_10g_next),
        .raw_valid   (raw_valid),
        .raw_low_only (raw_low_only),
        .raw         (raw),
        .tx_idle     (tx_idle),
        .tx_lfps     (tx_lfps),
        .phy_tx_data (phy_tx_data),
        .phy_tx_ctrl (phy_tx_ctrl)
    );

endmodule
