module rtmr_dec_8b10b (
    input  [9:0] code,
    input        disparity_in,
    output [7:0] data,
    output       k_flag,
    output       code_error,
    output       disparity_out
);

    // sub-blocks in the bit order of the code tables
    wire [5:0] sub6 = {code[0], code[1], code[2], code[3], code[4], code[5]};
    wire [3:0] sub4 = {code[6], code[7], code[8], code[9]};

    wire [2:0] weight6 = {2'b00, code[0]} + {2'b00, code[1]} + {2'b00, code[2]}
                       + {2'b00, code[3]} + {2'b00, code[4]} + {2'b00, code[5]};
    wire [2:0] weight4 = {2'b00, code[6]} + {2'b00, code[7]} + {2'b00, code[8]} + {2'b00, code[9]};

    // 5b/6b sub-block
    reg [4:0] value5;
    reg       valid6;

    always @* begin
        valid6 = 1'b1;
        case (sub6)
            6'b100111, 6'b011000: value5 = 5'd0;
            6'b011101, 6'b100010: value5 = 5'd1;
            6'b101101, 6'b010010: value5 = 5'd2;
            6'b110001:            value5 = 5'd3;
            6'b110101, 6'b001010: value5 = 5'd4;
            6'b101001:            value5 = 5'd5;
            6'b011001:            value5 = 5'd6;
            6'b111000, 6'b000111: value5 = 5'd7;
            6'b111001, 6'b000110: value5 = 5'd8;
            6'b100101:            value5 = 5'd9;
            6'b010101:            value5 = 5'd10;
            6'b110100:            value5 = 5'd11;
            6'b001101:            value5 = 5'd12;
            6'b101100:            value5 = 5'd13;
            6'b011100:            value5 = 5'd14;
            6'b010111, 6'b101000: value5 = 5'd15;
            6'b011011, 6'b100100: value5 = 5'd16;
            6'b100011:            value5 = 5'd17;
            6'b010011:            value5 = 5'd18;
            6'b110010:            value5 = 5'd19;
            6'b001011:            value5 = 5'd20;
            6'b101010:            value5 = 5'd21;
            6'b011010:            value5 = 5'd22;
            6'b111010, 6'b000101: value5 = 5'd23;
            6'b110011, 6'b001100: value5 = 5'd24;
            6'b100110:            value5 = 5'd25;
            6'b010110:            value5 = 5'd26;
            6'b110110, 6'b001001: value5 = 5'd27;
            6'b001110:            value5 = 5'd28;
            6'b101110, 6'b010001: value5 = 5'd29;
            6'b011110, 6'b100001: value5 = 5'd30;
            6'b101011, 6'b010100: value5 = 5'd31;
            6'b001111, 6'b110000: value5 = 5'd28;
            default: begin
                value5 = 5'd0;
                valid6 = 1'b0;
            end
        endcase
    end

    wire k28 = (sub6 == 6'b001111) | (sub6 == 6'b110000);

    // disparity after the 6-bit sub-block
    reg disparity6;

    always @* begin
        if (weight6 > 3'd3)
            disparity6 = 1'b1;
        else if (weight6 < 3'd3)
            disparity6 = 1'b0;
        else if (sub6 == 6'b000111)
            disparity6 = 1'b1;
        else if (sub6 == 6'b111000)
            disparity6 = 1'b0;
        else
            disparity6 = disparity_in;
    end

    wire disparity6_ok = disparity_in ? (weight6 < 3'd3) | ((weight6 == 3'd3) & (sub6 != 6'b111000))
                                      : (weight6 > 3'd3) | ((weight6 == 3'd3) & (sub6 != 6'b000111));

    // K28 sent at positive running disparity (110000) is followed by the complement
    // of the usual 4-bit code, so that code is looked up inverted
    wire [3:0] sub4_lookup = (sub6 == 6'b110000) ? ~sub4 : sub4;

    reg [2:0] value3;
    reg       valid4;

    always @* begin
        valid4 = 1'b1;
        case (sub4_lookup)
            4'b1011, 4'b0100: value3 = 3'd0;
            4'b1001:          value3 = 3'd1;
            4'b0101:          value3 = 3'd2;
            4'b1100, 4'b0011: value3 = 3'd3;
            4'b1101, 4'b0010: value3 = 3'd4;
            4'b1010:          value3 = 3'd5;
            4'b0110:          value3 = 3'd6;
            4'b1110, 4'b0001: value3 = 3'd7;
            4'b0111, 4'b1000: value3 = 3'd7;
            default: begin
                value3 = 3'd0;
                valid4 = 1'b0;
            end
        endcase
    end

    reg disparity4;

    always @* begin
        if (weight4 > 3'd2)
            disparity4 = 1'b1;
        else if (weight4 < 3'd2)
            disparity4 = 1'b0;
        else if (sub4 == 4'b0011)
            disparity4 = 1'b1;
        else if (sub4 == 4'b1100)
            disparity4 = 1'b0;
        else
            disparity4 = disparity6;
    end

    wire disparity4_ok = disparity6 ? (weight4 < 3'd2) | ((weight4 == 3'd2) & (sub4 != 4'b1100))
                                    : (weight4 > 3'd2) | ((weight4 == 3'd2) & (sub4 != 4'b0011));

    // primary and alternate forms of x.7
    wire alternate7 = (sub4 == 4'b0111) | (sub4 == 4'b1000);
    wire primary7 = (sub4 == 4'b1110) | (sub4 == 4'b0001);

    wire run_avoid = (!disparity6 & ((value5 == 5'd17) | (value5 == 5'd18) | (value5 == 5'd20)))
                   | (disparity6 & ((value5 == 5'd11) | (value5 == 5'd13) | (value5 == 5'd14)));
    wire k_x7 = !k28 & ((value5 == 5'd23) | (value5 == 5'd27) | (value5 == 5'd29) | (value5 == 5'd30));

    wire alternate_ok = !alternate7 | k28 | k_x7 | run_avoid;
    wire primary_ok = !primary7 | !(k28 | run_avoid);

    wire valid = valid6 & valid4 & disparity6_ok & disparity4_ok & alternate_ok & primary_ok;
    wire k_code = k28 | (k_x7 & alternate7);

    // invalid codes come out as EDB
    assign data = valid ? {value3, value5} : 8'hFE;
    assign k_flag = valid ? k_code : 1'b1;
    assign code_error = !valid;
    assign disparity_out = disparity4;

endmodule
