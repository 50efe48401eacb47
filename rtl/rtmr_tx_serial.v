module rtmr_tx_serial (
    input             clk_div4,
    // the raw word arrives already registered on the /4 clock, so its reset drives nothing here
    /* verilator lint_off UNUSEDSIGNAL */
    input             rst_div4,
    /* verilator lint_on UNUSEDSIGNAL */
    input             clk_div2,
    input             rst_div2,
    input             clk_tx,
    input             rst_tx,
    input             clk_tx_free,
    input             rst_tx_free,
    input      [1:0]  tx_phase,
    input             rate_10g,
    input             rate_10g_next,
    input             raw_valid,
    input             raw_low_only,
    input      [31:0] raw,
    input             tx_idle,
    input             tx_lfps,
    output reg [7:0]  phy_tx_data,
    output reg [3:0]  phy_tx_ctrl
);

    // tx_phase is 0 in the tx_clk cycle after a /4 edge and 2 in the cycle after the middle /2 edge.
    // The selects below depend on that numbering.

    // rate of the raw word, as the encoder registers it
    reg word_rate;

    always @(posedge clk_div4) begin
        word_rate <= rate_10g;
    end

    // The byte selects, slots and rate bit follow the rate at once, while the
    // encoder clears the raw word only at its next edge. The /2 stage therefore
    // takes nothing from the edge at which the rate changes until that edge.
    wire drop = (rate_10g_next != rate_10g) | (word_rate != rate_10g);

    // /2 stage, with raw[15:0] held through both halves at 5 GT/s
    reg        high_next;
    reg [15:0] half;
    reg        half_valid;
    reg        half_low_only;

    always @(posedge clk_div2) begin
        high_next <= rate_10g & ~tx_phase[1];
        half <= drop ? 16'd0 : high_next ? raw[31:16] : raw[15:0];
        if (rst_div2 | drop) begin
            half_valid <= 1'b0;
            half_low_only <= 1'b0;
        end else begin
            half_valid <= raw_valid;
            half_low_only <= raw_low_only;
        end
    end

    // byte selects, one cycle ahead of the pin register
    reg take_low;
    reg take_high;

    always @(posedge clk_tx) begin
        if (rst_tx) begin
            take_low <= 1'b0;
            take_high <= 1'b0;
        end else if (rate_10g) begin
            take_low <= tx_phase[0];
            take_high <= ~tx_phase[0];
        end else begin
            take_low <= tx_phase == 2'd1;
            take_high <= tx_phase == 2'd3;
        end
    end

    // one and-or level in front of the pin register keeps the /2 to /1 path a single 800 ps cycle
    always @(posedge clk_tx) begin
        phy_tx_data <= ({8{take_low}} & half[7:0]) | ({8{take_high}} & half[15:8]);
    end

    // byte slots on the free-running clock, every cycle at 10 GT/s and every second one at 5 GT/s
    reg slot;

    always @(posedge clk_tx_free) begin
        if (rst_tx_free) begin
            slot <= 1'b0;
        end else begin
            slot <= rate_10g | tx_phase[0];
        end
    end

    // transmit control pins, held in electrical idle during reset
    always @(posedge clk_tx_free) begin
        if (rst_tx_free) begin
            phy_tx_ctrl <= 4'b0010;
        end else begin
            phy_tx_ctrl <= {rate_10g, tx_lfps, tx_idle, half_valid & ~(half_low_only & take_high) & slot & ~tx_idle};
        end
    end

endmodule
