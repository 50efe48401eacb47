module rtmr_scramble_10g (
    input  [22:0] state,
    output [31:0] mask,
    output [22:0] next_state
);

    reg [22:0] lfsr;
    reg [31:0] bits;
    integer    step;

    // 32 serial steps, flattened into xor equations by synthesis
    always @* begin
        lfsr = state;
        bits = 32'd0;
        for (step = 0; step < 32; step = step + 1) begin
            bits[step] = lfsr[22];
            lfsr = {lfsr[21:0], lfsr[22] ^ lfsr[20] ^ lfsr[15] ^ lfsr[7] ^ lfsr[4] ^ lfsr[1]};
        end
    end

    assign mask = bits;
    assign next_state = lfsr;

endmodule
