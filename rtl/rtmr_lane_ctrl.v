module rtmr_lane_ctrl (
    input       clk,
    input       rst,
    input       ctl_rate_10g,
    input       ctl_x2,
    input       ctl_tx_idle,
    input       ctl_tx_lfps,
    input       ctl_u3,
    // status_q[0] is the receive valid, which no status port reports
    /* verilator lint_off UNUSEDSIGNAL */
    input [2:0] status_q,
    /* verilator lint_on UNUSEDSIGNAL */
    input       locked,
    output reg  sts_locked,
    output reg  sts_cdr_lock,
    output reg  sts_elec_idle,
    output reg  rate_10g,
    output      rate_10g_next,
    output reg  x2,
    output reg  tx_idle,
    output reg  tx_lfps,
    output reg  u3
);

    // control port registers
    reg rate_10g_port_reg;
    reg x2_port_reg;
    reg tx_idle_port_reg;
    reg tx_lfps_port_reg;
    reg u3_port_reg;

    always @(posedge clk) begin
        if (rst) begin
            rate_10g_port_reg <= 1'b0;
            x2_port_reg <= 1'b0;
            tx_idle_port_reg <= 1'b1;
            tx_lfps_port_reg <= 1'b0;
            u3_port_reg <= 1'b0;
        end else begin
            rate_10g_port_reg <= ctl_rate_10g;
            x2_port_reg <= ctl_x2;
            tx_idle_port_reg <= ctl_tx_idle;
            tx_lfps_port_reg <= ctl_tx_lfps;
            u3_port_reg <= ctl_u3;
        end
    end

    assign rate_10g_next = rate_10g_port_reg;

    // local copies for the lane
    always @(posedge clk) begin
        if (rst) begin
            rate_10g <= 1'b0;
            x2 <= 1'b0;
            tx_idle <= 1'b1;
            tx_lfps <= 1'b0;
            u3 <= 1'b0;
        end else begin
            rate_10g <= rate_10g_port_reg;
            x2 <= x2_port_reg;
            tx_idle <= tx_idle_port_reg;
            tx_lfps <= tx_lfps_port_reg;
            u3 <= u3_port_reg;
        end
    end

    // status synchronizers
    // electrical idle crosses inverted, so that the cleared synchronizer reads
    // as idle and a reset never shows the tracker a false LFPS burst
    wire [2:0] status_sync;

    rtmr_sync #(
        .WIDTH (3)
    ) u_status_sync (
        .clk (clk),
        .rst (rst),
        .d   ({~status_q[2], status_q[1], locked}),
        .q   (status_sync)
    );

    // status port registers
    // Two bits that change together can resolve one sample apart, so a
    // single sample may mix old and new bits. The ports move together, and
    // only to a value seen in two successive samples.
    reg [2:0] status_previous;

    wire status_steady = (status_sync == status_previous);

    always @(posedge clk) begin
        if (rst) begin
            status_previous <= 3'd0;
            sts_locked <= 1'b0;
            sts_cdr_lock <= 1'b0;
            sts_elec_idle <= 1'b1;
        end else begin
            status_previous <= status_sync;
            if (status_steady) begin
                sts_locked <= status_sync[0];
                sts_cdr_lock <= status_sync[1];
                sts_elec_idle <= ~status_sync[2];
            end
        end
    end

endmodule
