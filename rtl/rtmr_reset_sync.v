module rtmr_reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    reg stage1_reg;
    reg stage2_reg;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1_reg <= 1'b0;
            stage2_reg <= 1'b0;
        end else begin
            stage1_reg <= 1'b1;
            stage2_reg <= stage1_reg;
        end
    end

    // test_mode hands the reset port straight to the flops for scan
    assign rst_n_out = test_mode ? rst_n_in : stage2_reg;

endmodule
