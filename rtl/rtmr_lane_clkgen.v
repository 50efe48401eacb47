module rtmr_lane_clkgen (
    input        tx_clk,
    input        rx_clk,
    input        tx_rst_n,
    input        rx_rst_n,
    input        div_sync,
    input        test_mode,
    input        scan_en,
    input        u3,
    output       clk_tx_dp,
    output       clk_tx_free,
    output       clk_div2_dp,
    output       clk_div2_ctl,
    output       clk_div4,
    output       clk_rx,
    output       clk_rx_div4,
    output       rst_tx_free,
    output       rst_tx_dp,
    output       rst_div2_dp,
    output       rst_div2_ctl,
    output       rst_div4,
    output       rst_rx,
    output       rst_rx_div4,
    output       rst_elastic_wr,
    output       rst_elastic_rd,
    output [1:0] tx_phase,
    output [1:0] rx_phase
);

    // free-running branches
    rtmr_clock_gate u_gate_tx_free (
        .clk         (tx_clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (clk_tx_free)
    );

    rtmr_clock_gate u_gate_rx (
        .clk         (rx_clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (clk_rx)
    );

    // reset synchronizers, two per clock root
    wire tx_rst_n_tx;
    wire rx_rst_n_tx;
    wire rx_rst_n_rx;
    wire tx_rst_n_rx;

    rtmr_reset_sync u_tx_reset_sync (
        .clk       (clk_tx_free),
        .rst_n_in  (tx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (tx_rst_n_tx)
    );

    rtmr_reset_sync u_rx_reset_tx_sync (
        .clk       (clk_tx_free),
        .rst_n_in  (rx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n_tx)
    );

    rtmr_reset_sync u_rx_reset_sync (
        .clk       (clk_rx),
        .rst_n_in  (rx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n_rx)
    );

    rtmr_reset_sync u_tx_reset_rx_sync (
        .clk       (clk_rx),
        .rst_n_in  (tx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (tx_rst_n_rx)
    );

    wire tx_reset = ~tx_rst_n_tx;
    wire rx_reset_tx = ~rx_rst_n_tx;
    wire rx_reset = ~rx_rst_n_rx;
    wire tx_reset_rx = ~tx_rst_n_rx;

    // transmit phase counter
    // the counter has no reset, so the divided clocks keep running while
    // tx_rst_n is low and every synchronous reset behind them takes effect
    // div_sync gives it a known value before any divided logic leaves reset
    reg       div_sync_reg;
    reg [1:0] phase_reg;

    always @(posedge clk_tx_free) begin
        div_sync_reg <= div_sync;
    end

    always @(posedge clk_tx_free) begin
        if (div_sync_reg) begin
            phase_reg <= 2'd2;
        end else begin
            phase_reg <= phase_reg + 2'd1;
        end
    end

    wire last_phase = (phase_reg == 2'd3);

    // settling after div_sync
    reg       u3_seen_reg;
    reg [2:0] settle_count_reg;
    reg       settled_reg;

    wire u3_entry = u3 & ~u3_seen_reg;

    always @(posedge clk_tx_free) begin
        if (tx_reset) begin
            u3_seen_reg <= 1'b0;
        end else begin
            u3_seen_reg <= u3;
        end
    end

    always @(posedge clk_tx_free) begin
        if (tx_reset || u3_entry) begin
            settle_count_reg <= 3'd0;
            settled_reg <= 1'b0;
        end else begin
            if (div_sync_reg) begin
                settle_count_reg <= 3'd1;
            end else if (settle_count_reg != 3'd0) begin
                settle_count_reg <= settle_count_reg + 3'd1;
            end

            if (settle_count_reg == 3'd7) begin
                settled_reg <= 1'b1;
            end
        end
    end

    // divided-clock reset and datapath gate state
    // both change only at the edge that starts phase 0, which is a /4 edge,
    // so a stop or a start always spans whole /4 cycles of every branch
    reg divided_hold_reg;
    reg datapath_open_reg;

    always @(posedge clk_tx_free) begin
        if (tx_reset) begin
            divided_hold_reg <= 1'b1;
        end else if (last_phase && settled_reg) begin
            divided_hold_reg <= 1'b0;
        end
    end

    always @(posedge clk_tx_free) begin
        if (tx_reset) begin
            datapath_open_reg <= 1'b1;
        end else if (last_phase) begin
            datapath_open_reg <= divided_hold_reg | (settled_reg & ~u3);
        end
    end

    // elastic read side reset
    // the hold ends only at a /4 edge that the datapath gate passes, so the
    // read side sees its reset even when the receive reset came during U3
    reg [2:0] read_settle_reg;
    reg       read_hold_reg;

    always @(posedge clk_tx_free) begin
        if (tx_reset || rx_reset_tx) begin
            read_settle_reg <= 3'd0;
            read_hold_reg <= 1'b1;
        end else begin
            if (read_settle_reg != 3'd7) begin
                read_settle_reg <= read_settle_reg + 3'd1;
            end

            if (read_settle_reg == 3'd7 && last_phase && settled_reg && datapath_open_reg) begin
                read_hold_reg <= 1'b0;
            end
        end
    end

    // transmit gates
    wire div2_enable = phase_reg[0];
    wire div4_enable = last_phase;

    rtmr_clock_gate u_gate_tx_dp (
        .clk         (tx_clk),
        .enable      (datapath_open_reg),
        .test_enable (scan_en),
        .gated_clk   (clk_tx_dp)
    );

    rtmr_clock_gate u_gate_div2_dp (
        .clk         (tx_clk),
        .enable      (div2_enable & datapath_open_reg),
        .test_enable (scan_en),
        .gated_clk   (clk_div2_dp)
    );

    rtmr_clock_gate u_gate_div2_ctl (
        .clk         (tx_clk),
        .enable      (div2_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_div2_ctl)
    );

    rtmr_clock_gate u_gate_div4 (
        .clk         (tx_clk),
        .enable      (div4_enable & datapath_open_reg),
        .test_enable (scan_en),
        .gated_clk   (clk_div4)
    );

    // receive phase counter
    reg [1:0] rx_phase_reg;

    always @(posedge clk_rx) begin
        if (rx_reset) begin
            rx_phase_reg <= 2'd0;
        end else begin
            rx_phase_reg <= rx_phase_reg + 2'd1;
        end
    end

    wire rx_last_phase = (rx_phase_reg == 2'd3);

    wire u3_rx;

    rtmr_sync #(
        .WIDTH (1)
    ) u_u3_sync (
        .clk (clk_rx),
        .rst (rx_reset),
        .d   (u3),
        .q   (u3_rx)
    );

    // receive resets and gate state
    reg [2:0] rx_settle_reg;
    reg       rx_hold_reg;
    reg [2:0] write_settle_reg;
    reg       write_hold_reg;
    reg       rx_open_reg;

    always @(posedge clk_rx) begin
        if (rx_reset) begin
            rx_settle_reg <= 3'd0;
            rx_hold_reg <= 1'b1;
        end else begin
            if (rx_settle_reg != 3'd7) begin
                rx_settle_reg <= rx_settle_reg + 3'd1;
            end

            if (rx_settle_reg == 3'd7 && rx_last_phase && rx_open_reg) begin
                rx_hold_reg <= 1'b0;
            end
        end
    end

    always @(posedge clk_rx) begin
        if (rx_reset || tx_reset_rx) begin
            write_settle_reg <= 3'd0;
            write_hold_reg <= 1'b1;
        end else begin
            if (write_settle_reg != 3'd7) begin
                write_settle_reg <= write_settle_reg + 3'd1;
            end

            if (write_settle_reg == 3'd7 && rx_last_phase && rx_open_reg) begin
                write_hold_reg <= 1'b0;
            end
        end
    end

    always @(posedge clk_rx) begin
        if (rx_reset) begin
            rx_open_reg <= 1'b1;
        end else if (rx_last_phase) begin
            rx_open_reg <= rx_hold_reg | write_hold_reg | ~u3_rx;
        end
    end

    rtmr_clock_gate u_gate_rx_div4 (
        .clk         (rx_clk),
        .enable      (rx_last_phase & rx_open_reg),
        .test_enable (scan_en),
        .gated_clk   (clk_rx_div4)
    );

    // reset outputs, which follow the reset ports in test mode
    wire divided_reset = test_mode ? tx_reset : divided_hold_reg;

    assign rst_tx_free = tx_reset;
    assign rst_tx_dp = divided_reset;
    assign rst_div2_dp = divided_reset;
    assign rst_div2_ctl = divided_reset;
    assign rst_div4 = divided_reset;
    assign rst_rx = rx_reset;
    assign rst_rx_div4 = test_mode ? rx_reset : rx_hold_reg;
    assign rst_elastic_wr = test_mode ? (rx_reset | tx_reset_rx) : write_hold_reg;
    assign rst_elastic_rd = test_mode ? (tx_reset | rx_reset_tx) : read_hold_reg;

    assign tx_phase = phase_reg;
    assign rx_phase = rx_phase_reg;

endmodule
