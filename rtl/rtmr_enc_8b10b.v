module rtmr_enc_8b10b (
    input  [7:0] data,
    input        k,
    input        disparity_in,
    output [9:0] code,
    output       disparity_out
);

    // a K flag on a byte that has no K code is sent as EDB (K30.7)
    wire [4:0] x_in;
    wire [2:0] y_in;
    wire       k_defined;
    wire       k_undefined;
    wire [7:0] symbol;

    assign x_in = data[4:0];
    assign y_in = data[7:5];
    assign k_defined = (x_in == 5'd28) | ((y_in == 3'd7) & ((x_in == 5'd23) | (x_in == 5'd27) | (x_in == 5'd29) | (x_in == 5'd30)));
    assign k_undefined = k & ~k_defined;
    assign symbol = k_undefined ? 8'hFE : data;

    wire [4:0] x;
    wire [2:0] y;

    assign x = symbol[4:0];
    assign y = symbol[7:5];

    // 5b/6b, negative disparity column, written abcdei
    reg [5:0] six_negative;
    reg       six_unbalanced;

    always @* begin
        six_unbalanced = 1'b0;
        case (x)
            5'd0: begin
                six_negative = 6'b100111;
                six_unbalanced = 1'b1;
            end
            5'd1: begin
                six_negative = 6'b011101;
                six_unbalanced = 1'b1;
            end
            5'd2: begin
                six_negative = 6'b101101;
                six_unbalanced = 1'b1;
            end
            5'd3: six_negative = 6'b110001;
            5'd4: begin
                six_negative = 6'b110101;
                six_unbalanced = 1'b1;
            end
            5'd5: six_negative = 6'b101001;
            5'd6: six_negative = 6'b011001;
            5'd7: six_negative = 6'b111000;
            5'd8: begin
                six_negative = 6'b111001;
                six_unbalanced = 1'b1;
            end
            5'd9: six_negative = 6'b100101;
            5'd10: six_negative = 6'b010101;
            5'd11: six_negative = 6'b110100;
            5'd12: six_negative = 6'b001101;
            5'd13: six_negative = 6'b101100;
            5'd14: six_negative = 6'b011100;
            5'd15: begin
                six_negative = 6'b010111;
                six_unbalanced = 1'b1;
            end
            5'd16: begin
                six_negative = 6'b011011;
                six_unbalanced = 1'b1;
            end
            5'd17: six_negative = 6'b100011;
            5'd18: six_negative = 6'b010011;
            5'd19: six_negative = 6'b110010;
            5'd20: six_negative = 6'b001011;
            5'd21: six_negative = 6'b101010;
            5'd22: six_negative = 6'b011010;
            5'd23: begin
                six_negative = 6'b111010;
                six_unbalanced = 1'b1;
            end
            5'd24: begin
                six_negative = 6'b110011;
                six_unbalanced = 1'b1;
            end
            5'd25: six_negative = 6'b100110;
            5'd26: six_negative = 6'b010110;
            5'd27: begin
                six_negative = 6'b110110;
                six_unbalanced = 1'b1;
            end
            5'd28: begin
                six_negative = k ? 6'b001111 : 6'b001110;
                six_unbalanced = k;
            end
            5'd29: begin
                six_negative = 6'b101110;
                six_unbalanced = 1'b1;
            end
            5'd30: begin
                six_negative = 6'b011110;
                six_unbalanced = 1'b1;
            end
            default: begin
                six_negative = 6'b101011;
                six_unbalanced = 1'b1;
            end
        endcase
    end

    // D.7 is balanced but still has two codes
    wire       six_invert;
    wire [5:0] six;
    wire       disparity_mid;

    assign six_invert = disparity_in & (six_unbalanced | (~k & (x == 5'd7)));
    assign six = six_invert ? ~six_negative : six_negative;
    assign disparity_mid = disparity_in ^ six_unbalanced;

    // alternate D.x.7 keeps runs short across the sub-block boundary
    wire alternate_seven;

    assign alternate_seven = disparity_mid ? ((x == 5'd11) | (x == 5'd13) | (x == 5'd14)) : ((x == 5'd17) | (x == 5'd18) | (x == 5'd20));

    // 3b/4b, negative disparity column, written fghj
    reg [3:0] four_negative;

    always @* begin
        case (y)
            3'd0: four_negative = 4'b1011;
            3'd1: four_negative = k ? 4'b0110 : 4'b1001;
            3'd2: four_negative = k ? 4'b1010 : 4'b0101;
            3'd3: four_negative = 4'b1100;
            3'd4: four_negative = 4'b1101;
            3'd5: four_negative = k ? 4'b0101 : 4'b1010;
            3'd6: four_negative = k ? 4'b1001 : 4'b0110;
            default: four_negative = (k | alternate_seven) ? 4'b0111 : 4'b1110;
        endcase
    end

    wire       four_unbalanced;
    wire       four_invert;
    wire [3:0] four;

    assign four_unbalanced = (y == 3'd0) | (y == 3'd4) | (y == 3'd7);
    assign four_invert = disparity_mid & (k | four_unbalanced | (y == 3'd3));
    assign four = four_invert ? ~four_negative : four_negative;

    // bit a is code[0] and is sent first
    assign code = {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
    assign disparity_out = disparity_mid ^ four_unbalanced;

endmodule
