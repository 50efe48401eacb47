module rtmr_sram_32x46 (
    input         clk,
    input         write_enable,
    input  [4:0]  write_address,
    input  [45:0] write_data,
    input         read_enable,
    input  [4:0]  read_address,
    output [45:0] read_data
);

    // both ports on one clock, whole-word writes
    fakeregfile_32x46 u_ram (
        .rdata_out(read_data),
        .raddr_in(read_address),
        .ren_in(read_enable),
        .wdata_in(write_data),
        .waddr_in(write_address),
        .wen_in(write_enable),
        .wmask_in({46{1'b1}}),
        .rclk(clk),
        .wclk(clk)
    );

endmodule
