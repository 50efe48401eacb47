module rtmr_rx_front_miter (
    input        clk_rx,
    input        clk_rx_div4,
    input        rst_rx,
    input        rst_rx_div4,
    input  [1:0] rx_phase,
    input  [7:0] phy_rx_data,
    input  [2:0] phy_rx_status,
    input        rate_10g
);

    wire [2:0]  status_a, status_b;
    wire [31:0] raw_word_a, raw_word_b;
    wire [2:0]  raw_count_a, raw_count_b;
    wire        valid_a, valid_b, locked_a, locked_b;
    wire [39:0] word_a, word_b;

    rtmr_rx_capture golden_capture (
        .clk_rx (clk_rx), .rst_rx (rst_rx), .rx_phase (rx_phase), .clk_rx_div4 (clk_rx_div4),
        .rst_rx_div4 (rst_rx_div4), .phy_rx_data (phy_rx_data), .phy_rx_status (phy_rx_status),
        .status_q (status_a), .raw_word (raw_word_a), .raw_count (raw_count_a));
    rtmr_rx_capture_mutant mutant_capture (
        .clk_rx (clk_rx), .rst_rx (rst_rx), .rx_phase (rx_phase), .clk_rx_div4 (clk_rx_div4),
        .rst_rx_div4 (rst_rx_div4), .phy_rx_data (phy_rx_data), .phy_rx_status (phy_rx_status),
        .status_q (status_b), .raw_word (raw_word_b), .raw_count (raw_count_b));

    rtmr_rx_align golden_align (
        .clk (clk_rx_div4), .rst (rst_rx_div4), .rate_10g (rate_10g), .cdr_lock (status_a[1]),
        .raw_word (raw_word_a), .raw_count (raw_count_a), .word_valid (valid_a), .word (word_a), .locked (locked_a));
    rtmr_rx_align mutant_align (
        .clk (clk_rx_div4), .rst (rst_rx_div4), .rate_10g (rate_10g), .cdr_lock (status_b[1]),
        .raw_word (raw_word_b), .raw_count (raw_count_b), .word_valid (valid_b), .word (word_b), .locked (locked_b));

    // both resets held until the receive clock and after it the divided clock have ticked three times
    reg [1:0] rx_ticks = 2'd0;
    reg [1:0] div4_ticks = 2'd0;
    reg       clk_rx_last = 1'b0;
    reg       clk_div4_last = 1'b0;
    reg       started = 1'b0;

    always @($global_clock) begin
        clk_rx_last <= clk_rx;
        clk_div4_last <= clk_rx_div4;
        if (clk_rx && !clk_rx_last && rx_ticks != 2'd3)
            rx_ticks <= rx_ticks + 2'd1;
        if (clk_rx_div4 && !clk_div4_last && div4_ticks != 2'd3 && rx_ticks == 2'd3)
            div4_ticks <= div4_ticks + 2'd1;
        if (rx_ticks == 2'd3 && div4_ticks == 2'd3)
            started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            assume (rst_rx);
            assume (rst_rx_div4);
        end
        if (started) begin
            assert (status_a == status_b);
            assert (valid_a == valid_b);
            assert (locked_a == locked_b);
            assert (!valid_a || word_a == word_b);
        end
    end

endmodule
