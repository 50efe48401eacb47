module rtmr_scramble_5g (
    input  [15:0] state,
    output [7:0]  mask,
    output [15:0] next_state
);

    reg [15:0] lfsr;
    reg [7:0]  bits;
    integer    step;

    always @* begin
        lfsr = state;
        bits = 8'd0;
        for (step = 0; step < 8; step = step + 1) begin
            bits[step] = lfsr[15];
            lfsr = {lfsr[14:5], lfsr[4:2] ^ {3{lfsr[15]}}, lfsr[1:0], lfsr[15]};
        end
    end

    assign mask = bits;
    assign next_state = lfsr;

endmodule
