module rtmr_tx_encode (
    input             clk,
    input             rst,
    input             rate_10g,
    input             x2,
    input             in_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    // the error flag needs no action here, because the receiver already put EDB in place of the bad symbol
    input      [39:0] in_word,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg        raw_valid,
    output reg        raw_low_only,
    output reg [31:0] raw
);

    localparam [22:0] SEED_10G = 23'h1DBFBC;
    localparam [15:0] SEED_5G = 16'hFFFF;
    localparam [7:0] COM = 8'hBC;
    localparam [7:0] SKP = 8'h3C;
    localparam [3:0] HEADER_CONTROL = 4'b0011;
    localparam [3:0] HEADER_DATA = 4'b1100;
    localparam [7:0] STORE_BITS = 8'd128;
    localparam [6:0] STEADY_10G = 7'd32;
    localparam [6:0] STEADY_5G = 7'd12;
    localparam [7:0] GROUP_5G = 8'd60;

    // lane input register
    reg        word_valid;
    reg [38:0] word;

    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= in_valid;
        end
        word <= in_word[38:0];
    end

    wire [31:0] data;
    wire [3:0]  flags;
    wire [1:0]  count;
    wire        first;

    assign data = word[31:0];
    assign flags = word[35:32];
    assign count = word[37:36];
    assign first = word[38];

    // a rate change clears the coding state as a reset does
    reg  rate;
    wire restart;

    always @(posedge clk) begin
        rate <= rate_10g;
    end

    assign restart = rst | (rate != rate_10g);

    // 10 GT/s block coding
    reg        block_control;
    reg        reseed;
    reg [22:0] scrambler_10g;

    wire        word_control;
    wire [22:0] state_10g;
    wire [31:0] mask_10g;
    wire [22:0] next_10g;
    wire [31:0] payload_10g;
    wire [3:0]  header;
    wire [39:0] code_10g;
    wire [5:0]  bits_10g;

    assign word_control = first ? flags[0] : block_control;
    assign state_10g = (reseed & ~word_control) ? SEED_10G : scrambler_10g;

    rtmr_scramble_10g u_scramble_10g (
        .state      (state_10g),
        .mask       (mask_10g),
        .next_state (next_10g)
    );

    assign payload_10g = word_control ? data : data ^ mask_10g;
    assign header = flags[0] ? HEADER_CONTROL : HEADER_DATA;
    assign code_10g = first ? {4'b0000, payload_10g, header} : {8'h00, payload_10g};
    assign bits_10g = first ? 6'd36 : 6'd32;

    // 5 GT/s symbol coding
    reg [15:0] scrambler_5g;
    reg        disparity;

    wire [79:0] state_chain;
    wire [4:0]  disparity_chain;
    wire [3:0]  symbol_valid;
    wire [39:0] code_5g;
    wire [5:0]  bits_5g;

    assign state_chain[15:0] = scrambler_5g;
    assign disparity_chain[0] = disparity;
    assign symbol_valid = {count == 2'd3, count[1], count != 2'd0, 1'b1};

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_symbol
            wire [7:0]  plain;
            wire        k;
            wire [7:0]  mask;
            wire [15:0] next_state;
            wire [15:0] state_after;
            wire [7:0]  scrambled;
            wire [9:0]  code;
            wire        disparity_out;

            assign plain = data[8*index+7:8*index];
            assign k = flags[index];

            rtmr_scramble_5g u_scramble (
                .state      (state_chain[16*index+15:16*index]),
                .mask       (mask),
                .next_state (next_state)
            );

            assign scrambled = k ? plain : plain ^ mask;
            assign state_after = (k & (plain == COM)) ? SEED_5G
                               : (k & (plain == SKP)) ? state_chain[16*index+15:16*index]
                               : next_state;
            assign state_chain[16*index+31:16*index+16] = symbol_valid[index] ? state_after : state_chain[16*index+15:16*index];

            rtmr_enc_8b10b u_enc (
                .data          (scrambled),
                .k             (k),
                .disparity_in  (disparity_chain[index]),
                .code          (code),
                .disparity_out (disparity_out)
            );

            assign disparity_chain[index+1] = symbol_valid[index] ? disparity_out : disparity_chain[index];
            assign code_5g[10*index+9:10*index] = symbol_valid[index] ? code : 10'd0;
        end
    endgenerate

    wire [2:0] symbols;

    assign symbols = {1'b0, count} + 3'd1;
    assign bits_5g = {symbols, 3'b000} + {2'b00, symbols, 1'b0};

    // gearbox, oldest bit in bit 0
    reg [STORE_BITS-1:0] store;
    reg [7:0]            store_count;
    reg                  running;

    wire [39:0]  word_code;
    wire [7:0]   word_bits;
    wire [7:0]   total;
    wire [7:0]   limit;
    wire         take;
    wire [159:0] joined;
    wire [7:0]   level;
    wire [7:0]   raw_bits;
    wire [7:0]   left;
    wire         send;
    wire [STORE_BITS-1:0] remain;

    assign word_code = rate ? code_10g : code_5g;
    assign word_bits = {2'b00, rate ? bits_10g : bits_5g};
    assign total = store_count + word_bits;
    assign raw_bits = rate ? 8'd32 : 8'd16;

    // under the read credit the store plus the incoming word stays below this limit in operation. A
    // word beyond it is dropped whole and the coding state does not move.
    assign limit = STORE_BITS + raw_bits;
    assign take = word_valid & (total <= limit);
    assign joined = {32'd0, store} | ({120'd0, take ? word_code : 40'd0} << store_count);
    assign level = take ? total : store_count;

    // In x1 steady traffic a word finds at least 32 bits (10 GT/s) or 12 bits
    // (5 GT/s) ahead of it. Less follows a break in mid-stream, such as a
    // change of lane map, where no full read credit refills the gearbox, and
    // would empty it later on a short word or a SKP action. The slot of such
    // a word is left empty once, which adds one raw word. In x2 no slot is
    // left, because a slot in one lane of the pair would skew the pair.
    wire [6:0] steady_ahead = rate ? STEADY_10G : STEADY_5G;
    wire       below_steady = ~x2 & running & word_valid & (store_count < {1'b0, steady_ahead});

    // In x2 every stream leaves the deskew hold with the read credit already
    // spent, so at 5 GT/s the start waits for 12 bits more, and 48 bits more
    // for the slots that deleted SKP sets of a group of five take without a
    // word. At 10 GT/s two raw words are enough, since a deleted SKP word
    // always gives its slot to the word behind it.
    wire [7:0] start_bits = {raw_bits[6:0], 1'b0} + ((x2 & ~rate) ? GROUP_5G : 8'd0);

    // In x2 a started store holds a raw word while words arrive at the
    // credit's pace, so less than a raw word in a second cycle without a word
    // ends the stream. A started stream sends a raw word in every cycle
    // without a word while it holds one, and the bits left then go out at
    // once, padded with zeros, so that none leads the next stream. At 5 GT/s
    // a tail of 8 bits or fewer goes out in the low byte alone, since a
    // padding of 10 bits or more would form a code of zeros. Only a stream
    // that never started is dropped, at the seventh cycle without a word.
    reg  [2:0] idle;
    reg        started;
    wire       draining = x2 & started & ~word_valid;
    wire       ending = draining & (idle != 3'd0) & (store_count < raw_bits);
    wire       tail = ending & (store_count != 8'd0);
    wire       low_only = tail & ~rate & (store_count <= 8'd8);
    wire       stale = x2 & ~started & ~word_valid & idle[2] & idle[1] & (store_count != 8'd0);

    always @(posedge clk) begin
        if (restart | word_valid) begin
            idle <= 3'd0;
        end else if (idle != 3'd7) begin
            idle <= idle + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (restart | ending) begin
            started <= 1'b0;
        end else if (send) begin
            started <= 1'b1;
        end
    end

    assign send = tail | (~below_steady & ((running | draining) ? (level >= raw_bits) : (level >= start_bits)));
    assign left = level - raw_bits;
    assign remain = rate ? joined[159:32] : joined[143:16];

    always @(posedge clk) begin
        if (restart | stale | (ending & ~tail)) begin
            store <= {STORE_BITS{1'b0}};
            store_count <= 8'd0;
            running <= 1'b0;
            raw_valid <= 1'b0;
            raw_low_only <= 1'b0;
            raw <= 32'd0;
        end else if (send) begin
            store <= remain;
            store_count <= tail ? 8'd0 : left;
            running <= ~tail;
            raw_valid <= 1'b1;
            raw_low_only <= low_only;
            raw <= rate ? joined[31:0] : {16'd0, joined[15:0]};
        end else begin
            store <= joined[STORE_BITS-1:0];
            store_count <= level;
            running <= 1'b0;
            raw_valid <= 1'b0;
            raw_low_only <= 1'b0;
            raw <= 32'd0;
        end
    end

    // coding state
    always @(posedge clk) begin
        if (restart) begin
            block_control <= 1'b1;
            reseed <= 1'b1;
            scrambler_10g <= SEED_10G;
            scrambler_5g <= SEED_5G;
            disparity <= 1'b0;
        end else if (take & rate) begin
            block_control <= word_control;
            reseed <= word_control;
            scrambler_10g <= word_control ? scrambler_10g : next_10g;
        end else if (take) begin
            scrambler_5g <= state_chain[79:64];
            disparity <= disparity_chain[4];
        end
    end

endmodule
