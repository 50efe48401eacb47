module rtmr_top_clkgen (
    input  tx_clk,
    input  tx_rst_n,
    input  test_mode,
    input  scan_en,
    input  u3_exit,
    output clk_div2,
    output clk_div4,
    output div_sync,
    output axi_phase,
    output div4_second_half,
    output rst_div2,
    output rst_div4
);

    wire clk_free;
    wire rst_n_free;
    wire rst_free;

    reg [1:0] phase_reg;
    reg       div2_enable_reg;
    reg       div4_enable_reg;
    reg       sync_pending_reg;
    reg       div_sync_reg;
    reg       axi_phase_reg;
    reg [2:0] hold_count_reg;
    reg       div_reset_reg;
    reg       div4_reset_reg;

    // clock gates
    rtmr_clock_gate u_gate_free (
        .clk         (tx_clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (clk_free)
    );

    rtmr_clock_gate u_gate_div2 (
        .clk         (tx_clk),
        .enable      (div2_enable_reg),
        .test_enable (scan_en),
        .gated_clk   (clk_div2)
    );

    rtmr_clock_gate u_gate_div4 (
        .clk         (tx_clk),
        .enable      (div4_enable_reg),
        .test_enable (scan_en),
        .gated_clk   (clk_div4)
    );

    rtmr_reset_sync u_reset_sync (
        .clk       (clk_free),
        .rst_n_in  (tx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n_free)
    );

    assign rst_free = ~rst_n_free;

    // phase counter and gate enables
    // Both gates stay open while in reset, so that the synchronous resets of
    // the divided-clock registers take effect. The counter rests in its last
    // phase, so the first cycle after release is phase 0 and both gates pass
    // an edge there without a short cycle.
    always @(posedge clk_free) begin
        if (rst_free) begin
            phase_reg <= 2'd3;
            div2_enable_reg <= 1'b1;
            div4_enable_reg <= 1'b1;
        end else begin
            phase_reg <= phase_reg + 2'd1;
            div2_enable_reg <= ~phase_reg[0];
            div4_enable_reg <= (phase_reg == 2'd2);
        end
    end

    // divider start pulse
    wire sync_request = sync_pending_reg | u3_exit;
    wire sync_issue = sync_request & (phase_reg == 2'd3);

    always @(posedge clk_free) begin
        if (rst_free) begin
            sync_pending_reg <= 1'b1;
            div_sync_reg <= 1'b0;
        end else begin
            sync_pending_reg <= sync_request & ~sync_issue;
            div_sync_reg <= sync_issue;
        end
    end

    always @(posedge clk_free) begin
        if (rst_free) begin
            axi_phase_reg <= 1'b0;
        end else begin
            axi_phase_reg <= phase_reg[0];
        end
    end

    // divided-clock reset, released eight cycles after the first div_sync
    always @(posedge clk_free) begin
        if (rst_free) begin
            hold_count_reg <= 3'd0;
            div_reset_reg <= 1'b1;
        end else if (div_reset_reg) begin
            if (div_sync_reg | (hold_count_reg != 3'd0)) begin
                hold_count_reg <= hold_count_reg + 3'd1;
            end
            if (hold_count_reg == 3'd7) begin
                div_reset_reg <= 1'b0;
            end
        end
    end

    // The /4 logic takes its reset from a /4 register, so that the reset's
    // paths into the lanes' /4 inputs start and end on tx_clk_div4. The gate
    // is open in reset, so the register follows it there.
    always @(posedge clk_div4) begin
        div4_reset_reg <= div_reset_reg;
    end

    assign div_sync = div_sync_reg;
    assign axi_phase = axi_phase_reg;
    assign div4_second_half = phase_reg[1];
    assign rst_div2 = div_reset_reg;
    assign rst_div4 = div4_reset_reg;

endmodule
