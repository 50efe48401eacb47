module rtmr (
    input         tx_clk,
    input         tx_rst_n,
    input         rx_clk0,
    input         rx_clk1,
    input         rx_clk2,
    input         rx_clk3,
    input         rx_rst_n0,
    input         rx_rst_n1,
    input         rx_rst_n2,
    input         rx_rst_n3,
    input  [7:0]  phy0_rx_data,
    input  [2:0]  phy0_rx_status,
    output [7:0]  phy0_tx_data,
    output [3:0]  phy0_tx_ctrl,
    input  [7:0]  phy1_rx_data,
    input  [2:0]  phy1_rx_status,
    output [7:0]  phy1_tx_data,
    output [3:0]  phy1_tx_ctrl,
    input  [7:0]  phy2_rx_data,
    input  [2:0]  phy2_rx_status,
    output [7:0]  phy2_tx_data,
    output [3:0]  phy2_tx_ctrl,
    input  [7:0]  phy3_rx_data,
    input  [2:0]  phy3_rx_status,
    output [7:0]  phy3_tx_data,
    output [3:0]  phy3_tx_ctrl,
    input         axi_awvalid,
    output        axi_awready,
    input  [11:0] axi_awaddr,
    input         axi_wvalid,
    output        axi_wready,
    input  [31:0] axi_wdata,
    input  [3:0]  axi_wstrb,
    output        axi_bvalid,
    input         axi_bready,
    output [1:0]  axi_bresp,
    input         axi_arvalid,
    output        axi_arready,
    input  [11:0] axi_araddr,
    output        axi_rvalid,
    input         axi_rready,
    output [31:0] axi_rdata,
    output [1:0]  axi_rresp,
    output        axi_phase,
    input         test_mode,
    input         scan_en,
    // the top's own chains 8 and 9 are stitched in the layout flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  [9:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [9:0]  scan_out
);

    wire         clk_div2;
    wire         clk_div4;
    wire         rst_div2;
    wire         rst_div4;
    wire         div_sync;
    wire         div4_second_half;
    wire         u3_exit;

    wire [3:0]   rxq_valid;
    wire [159:0] rxq_word;
    wire [19:0]  rxq_fill;
    wire [15:0]  rxq_skp_seq;
    wire [7:0]   rxq_skp_event;
    wire [7:0]   rxq_overflow;
    wire [3:0]   rxq_underflow;
    wire [3:0]   skp_cmd_valid;
    wire [3:0]   skp_cmd_insert;
    wire [15:0]  skp_cmd_seq;
    wire [3:0]   txq_valid;
    wire [159:0] txq_word;

    wire [3:0]   ctl_rate_10g;
    wire [3:0]   ctl_x2;
    wire [3:0]   ctl_tx_idle;
    wire [3:0]   ctl_tx_lfps;
    wire [3:0]   ctl_u3;
    wire [3:0]   sts_locked;
    wire [3:0]   sts_cdr_lock;
    wire [3:0]   sts_elec_idle;

    wire         ctrl_enable;
    wire         ctrl_x2;
    wire         ctrl_flip;
    wire         ctrl_allow_10g;
    wire         ctrl_map_sel;
    wire [11:0]  lane_map;
    wire         link_cmd_valid;
    wire [1:0]   link_cmd;
    wire [2:0]   link_state;
    wire         link_rate_10g;
    wire [3:0]   lanes_locked;
    wire [3:0]   lanes_cdr_lock;
    wire [3:0]   lanes_elec_idle;

    wire [3:0]   deskew_valid;
    wire [159:0] deskew_word;
    wire [19:0]  deskew_delay;
    wire [1:0]   deskewed;
    wire [3:0]   parity_error;
    wire [1:0]   range_error;
    wire [3:0]   marker_in;
    wire [3:0]   marker_out;
    wire [3:0]   marker_damaged;
    wire [3:0]   candidate;
    wire [1:0]   load;
    wire [1:0]   pair_restart;

    // clocks and resets
    rtmr_top_clkgen u_clkgen (
        .tx_clk           (tx_clk),
        .tx_rst_n         (tx_rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .u3_exit          (u3_exit),
        .clk_div2         (clk_div2),
        .clk_div4         (clk_div4),
        .div_sync         (div_sync),
        .axi_phase        (axi_phase),
        .div4_second_half (div4_second_half),
        .rst_div2         (rst_div2),
        .rst_div4         (rst_div4)
    );

    // lanes
    rtmr_lane u_lane0 (
        .rx_clk             (rx_clk0),
        .rx_rst_n           (rx_rst_n0),
        .phy_rx_data        (phy0_rx_data),
        .phy_rx_status      (phy0_rx_status),
        .phy_tx_data        (phy0_tx_data),
        .phy_tx_ctrl        (phy0_tx_ctrl),
        .tx_clk             (tx_clk),
        .tx_rst_n           (tx_rst_n),
        .div_sync           (div_sync),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[1:0]),
        .scan_out           (scan_out[1:0]),
        .rxq_valid          (rxq_valid[0]),
        .rxq_word           (rxq_word[39:0]),
        .rxq_fill           (rxq_fill[4:0]),
        .rxq_skp_seq        (rxq_skp_seq[3:0]),
        .rxq_skp_event      (rxq_skp_event[1:0]),
        .rxq_overflow       (rxq_overflow[1:0]),
        .rxq_underflow      (rxq_underflow[0]),
        .rxq_skp_cmd_valid  (skp_cmd_valid[0]),
        .rxq_skp_cmd_insert (skp_cmd_insert[0]),
        .rxq_skp_cmd_seq    (skp_cmd_seq[3:0]),
        .rxq_restart        (pair_restart[0]),
        .txq_valid          (txq_valid[0]),
        .txq_word           (txq_word[39:0]),
        .ctl_rate_10g       (ctl_rate_10g[0]),
        .ctl_x2             (ctl_x2[0]),
        .ctl_tx_idle        (ctl_tx_idle[0]),
        .ctl_tx_lfps        (ctl_tx_lfps[0]),
        .ctl_u3             (ctl_u3[0]),
        .sts_locked         (sts_locked[0]),
        .sts_cdr_lock       (sts_cdr_lock[0]),
        .sts_elec_idle      (sts_elec_idle[0])
    );

    rtmr_lane u_lane1 (
        .rx_clk             (rx_clk1),
        .rx_rst_n           (rx_rst_n1),
        .phy_rx_data        (phy1_rx_data),
        .phy_rx_status      (phy1_rx_status),
        .phy_tx_data        (phy1_tx_data),
        .phy_tx_ctrl        (phy1_tx_ctrl),
        .tx_clk             (tx_clk),
        .tx_rst_n           (tx_rst_n),
        .div_sync           (div_sync),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[3:2]),
        .scan_out           (scan_out[3:2]),
        .rxq_valid          (rxq_valid[1]),
        .rxq_word           (rxq_word[79:40]),
        .rxq_fill           (rxq_fill[9:5]),
        .rxq_skp_seq        (rxq_skp_seq[7:4]),
        .rxq_skp_event      (rxq_skp_event[3:2]),
        .rxq_overflow       (rxq_overflow[3:2]),
        .rxq_underflow      (rxq_underflow[1]),
        .rxq_skp_cmd_valid  (skp_cmd_valid[1]),
        .rxq_skp_cmd_insert (skp_cmd_insert[1]),
        .rxq_skp_cmd_seq    (skp_cmd_seq[7:4]),
        .rxq_restart        (pair_restart[0]),
        .txq_valid          (txq_valid[1]),
        .txq_word           (txq_word[79:40]),
        .ctl_rate_10g       (ctl_rate_10g[1]),
        .ctl_x2             (ctl_x2[1]),
        .ctl_tx_idle        (ctl_tx_idle[1]),
        .ctl_tx_lfps        (ctl_tx_lfps[1]),
        .ctl_u3             (ctl_u3[1]),
        .sts_locked         (sts_locked[1]),
        .sts_cdr_lock       (sts_cdr_lock[1]),
        .sts_elec_idle      (sts_elec_idle[1])
    );

    rtmr_lane u_lane2 (
        .rx_clk             (rx_clk2),
        .rx_rst_n           (rx_rst_n2),
        .phy_rx_data        (phy2_rx_data),
        .phy_rx_status      (phy2_rx_status),
        .phy_tx_data        (phy2_tx_data),
        .phy_tx_ctrl        (phy2_tx_ctrl),
        .tx_clk             (tx_clk),
        .tx_rst_n           (tx_rst_n),
        .div_sync           (div_sync),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[5:4]),
        .scan_out           (scan_out[5:4]),
        .rxq_valid          (rxq_valid[2]),
        .rxq_word           (rxq_word[119:80]),
        .rxq_fill           (rxq_fill[14:10]),
        .rxq_skp_seq        (rxq_skp_seq[11:8]),
        .rxq_skp_event      (rxq_skp_event[5:4]),
        .rxq_overflow       (rxq_overflow[5:4]),
        .rxq_underflow      (rxq_underflow[2]),
        .rxq_skp_cmd_valid  (skp_cmd_valid[2]),
        .rxq_skp_cmd_insert (skp_cmd_insert[2]),
        .rxq_skp_cmd_seq    (skp_cmd_seq[11:8]),
        .rxq_restart        (pair_restart[1]),
        .txq_valid          (txq_valid[2]),
        .txq_word           (txq_word[119:80]),
        .ctl_rate_10g       (ctl_rate_10g[2]),
        .ctl_x2             (ctl_x2[2]),
        .ctl_tx_idle        (ctl_tx_idle[2]),
        .ctl_tx_lfps        (ctl_tx_lfps[2]),
        .ctl_u3             (ctl_u3[2]),
        .sts_locked         (sts_locked[2]),
        .sts_cdr_lock       (sts_cdr_lock[2]),
        .sts_elec_idle      (sts_elec_idle[2])
    );

    rtmr_lane u_lane3 (
        .rx_clk             (rx_clk3),
        .rx_rst_n           (rx_rst_n3),
        .phy_rx_data        (phy3_rx_data),
        .phy_rx_status      (phy3_rx_status),
        .phy_tx_data        (phy3_tx_data),
        .phy_tx_ctrl        (phy3_tx_ctrl),
        .tx_clk             (tx_clk),
        .tx_rst_n           (tx_rst_n),
        .div_sync           (div_sync),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[7:6]),
        .scan_out           (scan_out[7:6]),
        .rxq_valid          (rxq_valid[3]),
        .rxq_word           (rxq_word[159:120]),
        .rxq_fill           (rxq_fill[19:15]),
        .rxq_skp_seq        (rxq_skp_seq[15:12]),
        .rxq_skp_event      (rxq_skp_event[7:6]),
        .rxq_overflow       (rxq_overflow[7:6]),
        .rxq_underflow      (rxq_underflow[3]),
        .rxq_skp_cmd_valid  (skp_cmd_valid[3]),
        .rxq_skp_cmd_insert (skp_cmd_insert[3]),
        .rxq_skp_cmd_seq    (skp_cmd_seq[15:12]),
        .rxq_restart        (pair_restart[1]),
        .txq_valid          (txq_valid[3]),
        .txq_word           (txq_word[159:120]),
        .ctl_rate_10g       (ctl_rate_10g[3]),
        .ctl_x2             (ctl_x2[3]),
        .ctl_tx_idle        (ctl_tx_idle[3]),
        .ctl_tx_lfps        (ctl_tx_lfps[3]),
        .ctl_u3             (ctl_u3[3]),
        .sts_locked         (sts_locked[3]),
        .sts_cdr_lock       (sts_cdr_lock[3]),
        .sts_elec_idle      (sts_elec_idle[3])
    );

    // the top's own chains
    assign scan_out[9:8] = 2'b00;

    // deskew, host pair and connector pair
    rtmr_deskew u_deskew_host (
        .clk        (clk_div4),
        .rst        (rst_div4),
        .x2         (ctrl_x2),
        .in_valid   (rxq_valid[1:0]),
        .in_word0   (rxq_word[39:0]),
        .in_word1   (rxq_word[79:40]),
        .fill0      (rxq_fill[4:0]),
        .fill1      (rxq_fill[9:5]),
        .skp_deleted ({rxq_skp_event[3], rxq_skp_event[1]}),
        .out_valid  (deskew_valid[1:0]),
        .out_word0  (deskew_word[39:0]),
        .out_word1  (deskew_word[79:40]),
        .delay0     (deskew_delay[4:0]),
        .delay1     (deskew_delay[9:5]),
        .deskewed   (deskewed[0]),
        .parity_err (parity_error[1:0]),
        .range_err  (range_error[0]),
        .marker_in  (marker_in[1:0]),
        .marker_out (marker_out[1:0]),
        .damaged    (marker_damaged[1:0]),
        .candidate  (candidate[1:0]),
        .load       (load[0]),
        .restart    (pair_restart[0])
    );

    rtmr_deskew u_deskew_connector (
        .clk        (clk_div4),
        .rst        (rst_div4),
        .x2         (ctrl_x2),
        .in_valid   (rxq_valid[3:2]),
        .in_word0   (rxq_word[119:80]),
        .in_word1   (rxq_word[159:120]),
        .fill0      (rxq_fill[14:10]),
        .fill1      (rxq_fill[19:15]),
        .skp_deleted ({rxq_skp_event[7], rxq_skp_event[5]}),
        .out_valid  (deskew_valid[3:2]),
        .out_word0  (deskew_word[119:80]),
        .out_word1  (deskew_word[159:120]),
        .delay0     (deskew_delay[14:10]),
        .delay1     (deskew_delay[19:15]),
        .deskewed   (deskewed[1]),
        .parity_err (parity_error[3:2]),
        .range_err  (range_error[1]),
        .marker_in  (marker_in[3:2]),
        .marker_out (marker_out[3:2]),
        .damaged    (marker_damaged[3:2]),
        .candidate  (candidate[3:2]),
        .load       (load[1]),
        .restart    (pair_restart[1])
    );

    // SKP coordination, host pair and connector pair
    rtmr_skp_coord u_skp_coord_host (
        .clk        (clk_div4),
        .rst        (rst_div4),
        .x2         (ctrl_x2),
        .rate_10g   (link_rate_10g),
        .deskewed   (deskewed[0]),
        .marker_in  (marker_in[1:0]),
        .marker_out (marker_out[1:0]),
        .damaged    (marker_damaged[1:0]),
        .candidate  (candidate[1:0]),
        .load       (load[0]),
        .seq0       (rxq_skp_seq[3:0]),
        .seq1       (rxq_skp_seq[7:4]),
        .fill0      (rxq_fill[4:0]),
        .fill1      (rxq_fill[9:5]),
        .cmd_valid  (skp_cmd_valid[1:0]),
        .cmd_insert (skp_cmd_insert[1:0]),
        .cmd_seq0   (skp_cmd_seq[3:0]),
        .cmd_seq1   (skp_cmd_seq[7:4])
    );

    rtmr_skp_coord u_skp_coord_connector (
        .clk        (clk_div4),
        .rst        (rst_div4),
        .x2         (ctrl_x2),
        .rate_10g   (link_rate_10g),
        .deskewed   (deskewed[1]),
        .marker_in  (marker_in[3:2]),
        .marker_out (marker_out[3:2]),
        .damaged    (marker_damaged[3:2]),
        .candidate  (candidate[3:2]),
        .load       (load[1]),
        .seq0       (rxq_skp_seq[11:8]),
        .seq1       (rxq_skp_seq[15:12]),
        .fill0      (rxq_fill[14:10]),
        .fill1      (rxq_fill[19:15]),
        .cmd_valid  (skp_cmd_valid[3:2]),
        .cmd_insert (skp_cmd_insert[3:2]),
        .cmd_seq0   (skp_cmd_seq[11:8]),
        .cmd_seq1   (skp_cmd_seq[15:12])
    );

    // lane map, source receive lane of each transmit lane
    reg  [7:0] default_source;
    reg  [3:0] default_in_use;

    always @(*) begin
        case ({ctrl_x2, ctrl_flip})
            2'b00: begin
                default_source = {2'd0, 2'd0, 2'd0, 2'd2};
                default_in_use = 4'b0101;
            end
            2'b01: begin
                default_source = {2'd0, 2'd0, 2'd0, 2'd3};
                default_in_use = 4'b1001;
            end
            2'b10: begin
                default_source = {2'd1, 2'd0, 2'd3, 2'd2};
                default_in_use = 4'b1111;
            end
            default: begin
                default_source = {2'd0, 2'd1, 2'd2, 2'd3};
                default_in_use = 4'b1111;
            end
        endcase
    end

    wire [7:0] lane_source = ctrl_map_sel ? lane_map[7:0] : default_source;
    wire [3:0] lane_in_use = ctrl_map_sel ? lane_map[11:8] : default_in_use;

    // The crossbar's selects come from the register file on tx_clk_div2. They
    // are taken into tx_clk_div4 registers, on the edge on which the deskew
    // and the coordinators take CTRL.x2, so that every path into the lanes'
    // transmit inputs starts on tx_clk_div4.
    reg  [7:0] crossbar_source;
    reg  [3:0] crossbar_in_use;

    always @(posedge clk_div4) begin
        if (rst_div4) begin
            crossbar_source <= 8'd0;
            crossbar_in_use <= 4'd0;
        end else begin
            crossbar_source <= lane_source;
            crossbar_in_use <= lane_in_use;
        end
    end

    rtmr_crossbar u_crossbar (
        .sel0      (crossbar_source[1:0]),
        .sel1      (crossbar_source[3:2]),
        .sel2      (crossbar_source[5:4]),
        .sel3      (crossbar_source[7:6]),
        .in_use    (crossbar_in_use),
        .word0     (deskew_word[39:0]),
        .word1     (deskew_word[79:40]),
        .word2     (deskew_word[119:80]),
        .word3     (deskew_word[159:120]),
        .valid     (deskew_valid),
        .txq_valid (txq_valid),
        .txq_word0 (txq_word[39:0]),
        .txq_word1 (txq_word[79:40]),
        .txq_word2 (txq_word[119:80]),
        .txq_word3 (txq_word[159:120])
    );

    // link-state tracker
    rtmr_tracker u_tracker (
        .clk             (clk_div2),
        .rst             (rst_div2),
        .enable          (ctrl_enable),
        .x2              (ctrl_x2),
        .flip            (ctrl_flip),
        .allow_10g       (ctrl_allow_10g),
        .lane_source     (lane_source),
        .lane_in_use     (lane_in_use),
        .link_cmd_valid  (link_cmd_valid),
        .link_cmd        (link_cmd),
        .sts_locked      (sts_locked),
        .sts_cdr_lock    (sts_cdr_lock),
        .sts_elec_idle   (sts_elec_idle),
        .state           (link_state),
        .rate_10g        (link_rate_10g),
        .lanes_locked    (lanes_locked),
        .lanes_cdr_lock  (lanes_cdr_lock),
        .lanes_elec_idle (lanes_elec_idle),
        .u3_exit         (u3_exit),
        .ctl_rate_10g    (ctl_rate_10g),
        .ctl_x2          (ctl_x2),
        .ctl_tx_idle     (ctl_tx_idle),
        .ctl_tx_lfps     (ctl_tx_lfps),
        .ctl_u3          (ctl_u3)
    );

    // registers and counters
    wire [3:0] word_error = rxq_valid & {rxq_word[159], rxq_word[119], rxq_word[79], rxq_word[39]};
    wire [3:0] skp_inserted = {rxq_skp_event[6], rxq_skp_event[4], rxq_skp_event[2], rxq_skp_event[0]};
    wire [3:0] skp_deleted = {rxq_skp_event[7], rxq_skp_event[5], rxq_skp_event[3], rxq_skp_event[1]};

    // a range error belongs to its pair and is counted for both lanes
    wire [3:0] range_error_lane = {range_error[1], range_error[1], range_error[0], range_error[0]};

    rtmr_regs u_regs (
        .clk              (clk_div2),
        .rst              (rst_div2),
        .div4_second_half (div4_second_half),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_awaddr       (axi_awaddr),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_bresp        (axi_bresp),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_araddr       (axi_araddr),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .ctrl_enable      (ctrl_enable),
        .ctrl_x2          (ctrl_x2),
        .ctrl_flip        (ctrl_flip),
        .ctrl_allow_10g   (ctrl_allow_10g),
        .ctrl_map_sel     (ctrl_map_sel),
        .lane_map         (lane_map),
        .link_cmd_valid   (link_cmd_valid),
        .link_cmd         (link_cmd),
        .link_state       (link_state),
        .link_rate_10g    (link_rate_10g),
        .pair_deskewed    (deskewed),
        .lanes_locked     (lanes_locked),
        .lanes_elec_idle  (lanes_elec_idle),
        .lanes_cdr_lock   (lanes_cdr_lock),
        .lane_delay       (deskew_delay),
        .lane_fill        (rxq_fill),
        .word_error       (word_error),
        .parity_error     (parity_error),
        .range_error      (range_error_lane),
        .skp_inserted     (skp_inserted),
        .skp_deleted      (skp_deleted),
        .overflow         (rxq_overflow),
        .underflow        (rxq_underflow)
    );

endmodule
