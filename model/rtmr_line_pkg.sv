`timescale 1ns/1fs

package rtmr_line_pkg;

    // 10 GT/s blocks
    localparam logic [3:0]  HDR_DATA    = 4'b1100;
    localparam logic [3:0]  HDR_CTRL    = 4'b0011;
    localparam logic [7:0]  SYM_SKP     = 8'hCC;
    localparam logic [7:0]  SYM_SKPEND  = 8'h33;
    localparam logic [22:0] SEED_10G    = 23'h1DBFBC;
    localparam int          SKP_N_MAX   = 7;

    // 5 GT/s special symbols
    localparam logic [7:0]  K_COM       = 8'hBC;
    localparam logic [7:0]  K_SKP       = 8'h3C;
    localparam logic [7:0]  K_EDB       = 8'hFE;
    localparam logic [15:0] SEED_5G     = 16'hFFFF;

    // code bit a is bit 0, the first bit on the line
    localparam logic [9:0]  COMMA_NEG   = 10'b0101111100;
    localparam logic [9:0]  COMMA_POS   = 10'b1010000011;

    // results come back with the next state in one struct, because Verilator miscompiled
    // these functions with an inout state argument
    typedef struct packed {
        logic [22:0] state;
        logic [31:0] data;
    } scrambled10_t;

    typedef struct packed {
        logic [15:0] state;
        logic [7:0]  data;
    } scrambled5_t;

    // 10 GT/s scrambler over 32 payload bits, bit 0 first
    function automatic scrambled10_t scramble10(input logic [31:0] data, input logic [22:0] state);
        scrambled10_t result;
        result.state = state;
        for (int i = 0; i < 32; i++) begin
            result.data[i] = data[i] ^ result.state[22];
            result.state = {result.state[21:0], result.state[22] ^ result.state[20] ^ result.state[15] ^
                            result.state[7] ^ result.state[4] ^ result.state[1]};
        end
        return result;
    endfunction

    // 5 GT/s scrambler over one symbol, as in USB 3.2 Gen 1: the Galois form of
    // x^16 + x^5 + x^4 + x^3 + 1. A symbol that is not scrambled still steps it, with zero data
    function automatic scrambled5_t scramble5(input logic [7:0] data, input logic [15:0] state);
        scrambled5_t result;
        logic        out;
        result.state = state;
        for (int i = 0; i < 8; i++) begin
            out = result.state[15];
            result.data[i] = data[i] ^ out;
            result.state = {result.state[14:5], result.state[4] ^ out, result.state[3] ^ out, result.state[2] ^ out,
                            result.state[1:0], out};
        end
        return result;
    endfunction

    // 5b/6b sub-blocks as written abcdei, a in the msb, as {rd negative, rd positive}
    function automatic logic [11:0] table_6b(input logic [4:0] x);
        case (x)
            5'd0:  return {6'b100111, 6'b011000};
            5'd1:  return {6'b011101, 6'b100010};
            5'd2:  return {6'b101101, 6'b010010};
            5'd3:  return {6'b110001, 6'b110001};
            5'd4:  return {6'b110101, 6'b001010};
            5'd5:  return {6'b101001, 6'b101001};
            5'd6:  return {6'b011001, 6'b011001};
            5'd7:  return {6'b111000, 6'b000111};
            5'd8:  return {6'b111001, 6'b000110};
            5'd9:  return {6'b100101, 6'b100101};
            5'd10: return {6'b010101, 6'b010101};
            5'd11: return {6'b110100, 6'b110100};
            5'd12: return {6'b001101, 6'b001101};
            5'd13: return {6'b101100, 6'b101100};
            5'd14: return {6'b011100, 6'b011100};
            5'd15: return {6'b010111, 6'b101000};
            5'd16: return {6'b011011, 6'b100100};
            5'd17: return {6'b100011, 6'b100011};
            5'd18: return {6'b010011, 6'b010011};
            5'd19: return {6'b110010, 6'b110010};
            5'd20: return {6'b001011, 6'b001011};
            5'd21: return {6'b101010, 6'b101010};
            5'd22: return {6'b011010, 6'b011010};
            5'd23: return {6'b111010, 6'b000101};
            5'd24: return {6'b110011, 6'b001100};
            5'd25: return {6'b100110, 6'b100110};
            5'd26: return {6'b010110, 6'b010110};
            5'd27: return {6'b110110, 6'b001001};
            5'd28: return {6'b001110, 6'b001110};
            5'd29: return {6'b101110, 6'b010001};
            5'd30: return {6'b011110, 6'b100001};
            default: return {6'b101011, 6'b010100};
        endcase
    endfunction

    // 3b/4b sub-blocks as written fghj, f in the msb, as {rd negative, rd positive}
    function automatic logic [7:0] table_4b(input logic [2:0] y, input logic alternate);
        case (y)
            3'd0: return {4'b1011, 4'b0100};
            3'd1: return {4'b1001, 4'b1001};
            3'd2: return {4'b0101, 4'b0101};
            3'd3: return {4'b1100, 4'b0011};
            3'd4: return {4'b1101, 4'b0010};
            3'd5: return {4'b1010, 4'b1010};
            3'd6: return {4'b0110, 4'b0110};
            default: return alternate ? {4'b0111, 4'b1000} : {4'b1110, 4'b0001};
        endcase
    endfunction

    function automatic logic [7:0] table_4b_k(input logic [2:0] y);
        case (y)
            3'd0: return {4'b1011, 4'b0100};
            3'd1: return {4'b0110, 4'b1001};
            3'd2: return {4'b1010, 4'b0101};
            3'd3: return {4'b1100, 4'b0011};
            3'd4: return {4'b1101, 4'b0010};
            3'd5: return {4'b0101, 4'b1010};
            3'd6: return {4'b1001, 4'b0110};
            default: return {4'b0111, 4'b1000};
        endcase
    endfunction

    function automatic int ones(input logic [9:0] bits, input int width);
        int count = 0;
        for (int i = 0; i < width; i++)
            count += bits[i];
        return count;
    endfunction

    // 8b/10b encoder, rd 1 for positive running disparity
    typedef struct packed {
        logic       rd;
        logic [9:0] code;
    } encoded_t;

    function automatic encoded_t encode8b10b(input logic [7:0] data, input logic k, input logic rd_in);
        logic [11:0] six_pair;
        logic [7:0]  four_pair;
        logic [5:0]  six;
        logic [3:0]  four;
        logic [9:0]  written;
        logic        rd;
        logic        alternate;
        encoded_t    result;
        rd = rd_in;
        six_pair = (k && data[4:0] == 5'd28) ? {6'b001111, 6'b110000} : table_6b(data[4:0]);
        six = rd ? six_pair[5:0] : six_pair[11:6];
        if (ones({4'b0, six}, 6) != 3)
            rd = ~rd;
        alternate = (!rd && (data[4:0] == 5'd17 || data[4:0] == 5'd18 || data[4:0] == 5'd20)) ||
                    ( rd && (data[4:0] == 5'd11 || data[4:0] == 5'd13 || data[4:0] == 5'd14));
        four_pair = k ? table_4b_k(data[7:5]) : table_4b(data[7:5], alternate);
        four = rd ? four_pair[3:0] : four_pair[7:4];
        if (ones({6'b0, four}, 4) != 2)
            rd = ~rd;
        written = {six, four};
        for (int i = 0; i < 10; i++)
            result.code[i] = written[9 - i];
        result.rd = rd;
        return result;
    endfunction

    // decode table by running disparity and code
    typedef struct packed {
        logic       valid;
        logic       k;
        logic [7:0] data;
        logic       rd_after;
    } decode_entry_t;

    decode_entry_t decode_table [2][1024];
    bit            decode_ready = 0;

    function automatic void build_decode_table();
        encoded_t   encoded;
        logic [7:0] k_symbols [3];
        k_symbols = '{K_COM, K_SKP, K_EDB};
        for (int start = 0; start < 2; start++) begin
            for (int i = 0; i < 1024; i++)
                decode_table[start][i] = '0;
            for (int value = 0; value < 256; value++) begin
                encoded = encode8b10b(value[7:0], 1'b0, start[0]);
                decode_table[start][encoded.code] = '{1'b1, 1'b0, value[7:0], encoded.rd};
            end
            for (int i = 0; i < 3; i++) begin
                encoded = encode8b10b(k_symbols[i], 1'b1, start[0]);
                decode_table[start][encoded.code] = '{1'b1, 1'b1, k_symbols[i], encoded.rd};
            end
        end
        decode_ready = 1;
    endfunction

    // valid is clear for a code that is invalid or breaks the running disparity
    function automatic decode_entry_t decode8b10b(input logic [9:0] code, input logic rd);
        if (!decode_ready)
            build_decode_table();
        return decode_table[rd][code];
    endfunction

    // D.0.1 in the wrong disparity breaks the running disparity, leaves it where it was
    // however the receiver recovers, and forms no comma next to any symbol
    localparam logic [9:0] CODE_ERROR_NEGATIVE = 10'b1001000110;
    localparam logic [9:0] CODE_ERROR_POSITIVE = 10'b1001111001;

endpackage
