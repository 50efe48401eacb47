module rtmr_rx_align (
    input         clk,
    input         rst,
    input         rate_10g,
    input         cdr_lock,
    input  [31:0] raw_word,
    input  [2:0]  raw_count,
    output        word_valid,
    output [39:0] word,
    output        locked
);

    localparam [35:0] SKP_PATTERN = {32'hCCCCCCCC, 4'b0011};
    localparam [3:0]  HEADER_DATA = 4'b1100;
    localparam [3:0]  HEADER_CONTROL = 4'b0011;
    localparam [31:0] SKP_SYMBOLS = 32'hCCCCCCCC;
    localparam [31:0] SKPEND_SYMBOLS = 32'h33333333;
    localparam [39:0] SKP_LOCK_WORD = {1'b0, 1'b1, 2'd3, 4'hF, 32'hCCCCCCCC};
    localparam [22:0] SEED_10G = 23'h1DBFBC;

    localparam [9:0]  COM_NEGATIVE = 10'h17C;
    localparam [9:0]  COM_POSITIVE = 10'h283;
    localparam [6:0]  COMMA_NEGATIVE = 7'h7C;
    localparam [6:0]  COMMA_POSITIVE = 7'h03;
    localparam [15:0] SEED_5G = 16'hFFFF;

    localparam [1:0]  MODE_COM = 2'd1;

    integer index;
    genvar  position;

    reg        locked_reg;
    reg        rate_reg;
    reg [34:0] history_reg;
    reg [5:0]  offset_reg;

    // bit window, oldest bit at 0, padded so that every offset reads inside it
    wire [5:0]  new_bits = {raw_count, 3'b000};
    wire [98:0] window = {32'd0, raw_word, history_reg};
    wire [6:0]  available = 7'd35 + {1'b0, new_bits} - {1'b0, offset_reg};
    wire [35:0] aligned = window[{1'b0, offset_reg} +: 36];

    reg [34:0] history_next;

    always @* begin
        case (raw_count)
            3'd0: history_next = window[34:0];
            3'd1: history_next = window[42:8];
            3'd2: history_next = window[50:16];
            3'd3: history_next = window[58:24];
            default: history_next = window[66:32];
        endcase
    end

    // lock search at 10 GT/s, a control header and four SKP symbols ending in the new bits
    wire [31:0] match_10g;
    reg  [5:0]  lock_start_10g;

    generate
        for (position = 0; position < 32; position = position + 1) begin : g_search_10g
            assign match_10g[position] = (window[position +: 36] == SKP_PATTERN) && (position < new_bits);
        end
    endgenerate

    always @* begin
        lock_start_10g = 6'd0;
        for (index = 31; index >= 0; index = index - 1)
            if (match_10g[index])
                lock_start_10g = index[5:0];
    end

    // lock search at 5 GT/s, K28.5 in either disparity ending in the new bits
    wire [15:0] match_5g;
    wire [15:0] match_5g_negative;
    reg  [3:0]  lock_start_5g;
    reg         lock_negative_5g;

    generate
        for (position = 0; position < 16; position = position + 1) begin : g_search_5g
            assign match_5g_negative[position] = (window[26 + position +: 10] == COM_NEGATIVE);
            assign match_5g[position] = (match_5g_negative[position] || (window[26 + position +: 10] == COM_POSITIVE))
                                        && (position < new_bits);
        end
    endgenerate

    always @* begin
        lock_start_5g = 4'd0;
        lock_negative_5g = 1'b0;
        for (index = 15; index >= 0; index = index - 1)
            if (match_5g[index]) begin
                lock_start_5g = index[3:0];
                lock_negative_5g = match_5g_negative[index];
            end
    end

    // 10 GT/s block following
    reg [2:0]  block_word_reg;
    reg        control_block_reg;
    reg        skp_block_reg;
    reg        after_control_reg;
    reg [1:0]  bad_header_reg;
    reg [22:0] scrambler_10g_reg;

    wire        block_start = (block_word_reg == 3'd0);
    wire [6:0]  need_10g = block_start ? 7'd36 : 7'd32;
    wire        have_10g = (available >= need_10g);
    wire [3:0]  header = aligned[3:0];
    wire [31:0] payload = block_start ? aligned[35:4] : aligned[31:0];
    wire        header_control = (header == HEADER_CONTROL);
    wire        header_bad = (header != HEADER_DATA) && !header_control;
    wire        payload_skp = (payload == SKP_SYMBOLS);
    wire        word_control = block_start ? header_control : control_block_reg;
    wire        word_skp = block_start ? (header_control && payload_skp) : skp_block_reg;
    wire        load_seed = block_start && after_control_reg;
    wire        block_end = word_skp ? (!block_start && (!payload_skp || block_word_reg == 3'd7))
                                     : (block_word_reg == 3'd3);
    wire        skpend_bad = word_skp && block_end && (payload != SKPEND_SYMBOLS);

    wire [31:0] mask_state_10g;
    wire [22:0] next_state_10g;
    wire [31:0] mask_seed_10g;
    wire [22:0] next_seed_10g;

    rtmr_scramble_10g u_scramble_state_10g (
        .state      (scrambler_10g_reg),
        .mask       (mask_state_10g),
        .next_state (next_state_10g)
    );

    rtmr_scramble_10g u_scramble_seed_10g (
        .state      (SEED_10G),
        .mask       (mask_seed_10g),
        .next_state (next_seed_10g)
    );

    wire [31:0] mask_10g = load_seed ? mask_seed_10g : mask_state_10g;
    wire [31:0] data_10g = word_control ? payload : payload ^ mask_10g;
    wire        error_10g = (block_start && header_bad) || skpend_bad;
    wire [39:0] word_10g = {error_10g, block_start, 2'd3, {4{word_control}}, data_10g};
    wire        header_loss = have_10g && block_start && header_bad && (bad_header_reg == 2'd3);

    // 5 GT/s symbols, at most two per cycle
    reg        disparity_reg;
    reg [15:0] scrambler_5g_reg;
    reg [1:0]  mode_reg;
    reg [1:0]  count_reg;
    reg [26:0] held_reg;
    reg        held_error_reg;
    reg [4:0]  error_run_reg;
    reg        stray_comma_reg;
    reg        spill_valid_reg;
    reg [39:0] spill_word_reg;

    wire [1:0] symbol_count = (available >= 7'd20) ? 2'd2 : (available >= 7'd10) ? 2'd1 : 2'd0;

    wire [7:0] decoded0;
    wire       k0;
    wire       error0;
    wire       disparity0;
    wire [7:0] decoded1;
    wire       k1;
    wire       error1;
    wire       disparity1;

    rtmr_dec_8b10b u_decode0 (
        .code          (aligned[9:0]),
        .disparity_in  (disparity_reg),
        .data          (decoded0),
        .k_flag        (k0),
        .code_error    (error0),
        .disparity_out (disparity0)
    );

    rtmr_dec_8b10b u_decode1 (
        .code          (aligned[19:10]),
        .disparity_in  (disparity0),
        .data          (decoded1),
        .k_flag        (k1),
        .code_error    (error1),
        .disparity_out (disparity1)
    );

    // every symbol but SKP advances the descrambler, K symbols and code errors included
    wire com0 = k0 && !error0 && (decoded0 == 8'hBC);
    wire com1 = k1 && !error1 && (decoded1 == 8'hBC);
    wire advance0 = !(k0 && !error0 && (decoded0 == 8'h3C));
    wire advance1 = !(k1 && !error1 && (decoded1 == 8'h3C));

    wire [7:0]  mask_state_5g;
    wire [15:0] next_state_5g;
    wire [7:0]  mask_next_5g;
    wire [15:0] next_next_5g;
    wire [7:0]  mask_seed_5g;
    wire [15:0] next_seed_5g;

    rtmr_scramble_5g u_scramble_state_5g (
        .state      (scrambler_5g_reg),
        .mask       (mask_state_5g),
        .next_state (next_state_5g)
    );

    rtmr_scramble_5g u_scramble_next_5g (
        .state      (next_state_5g),
        .mask       (mask_next_5g),
        .next_state (next_next_5g)
    );

    rtmr_scramble_5g u_scramble_seed_5g (
        .state      (SEED_5G),
        .mask       (mask_seed_5g),
        .next_state (next_seed_5g)
    );

    wire [15:0] state1 = com0 ? SEED_5G : advance0 ? next_state_5g : scrambler_5g_reg;
    wire [7:0]  mask1 = com0 ? mask_seed_5g : advance0 ? mask_next_5g : mask_state_5g;
    wire [15:0] state1_advanced = com0 ? next_seed_5g : advance0 ? next_next_5g : next_state_5g;
    wire [15:0] state2 = com1 ? SEED_5G : advance1 ? state1_advanced : state1;

    wire [7:0] symbol0 = (k0 || error0) ? decoded0 : decoded0 ^ mask_state_5g;
    wire [7:0] symbol1 = (k1 || error1) ? decoded1 : decoded1 ^ mask1;

    wire [1:0]  step0_mode;
    wire [1:0]  step0_count;
    wire [26:0] step0_held;
    wire        step0_error;
    wire        emit0;
    wire [39:0] emit0_word;
    wire [1:0]  step1_mode;
    wire [1:0]  step1_count;
    wire [26:0] step1_held;
    wire        step1_error;
    wire        emit1;
    wire [39:0] emit1_word;

    rtmr_rx_symbol_step u_step0 (
        .symbol_valid (symbol_count != 2'd0),
        .symbol_data  (symbol0),
        .symbol_k     (k0),
        .symbol_error (error0),
        .mode         (mode_reg),
        .count        (count_reg),
        .held         (held_reg),
        .held_error   (held_error_reg),
        .next_mode    (step0_mode),
        .next_count   (step0_count),
        .next_held    (step0_held),
        .next_error   (step0_error),
        .emit         (emit0),
        .emit_word    (emit0_word)
    );

    rtmr_rx_symbol_step u_step1 (
        .symbol_valid (symbol_count == 2'd2),
        .symbol_data  (symbol1),
        .symbol_k     (k1),
        .symbol_error (error1),
        .mode         (step0_mode),
        .count        (step0_count),
        .held         (step0_held),
        .held_error   (step0_error),
        .next_mode    (step1_mode),
        .next_count   (step1_count),
        .next_held    (step1_held),
        .next_error   (step1_error),
        .emit         (emit1),
        .emit_word    (emit1_word)
    );

    // consecutive symbol errors, checked after each symbol
    wire [4:0] error_run0 = error0 ? error_run_reg + 5'd1 : 5'd0;
    wire [4:0] error_run1 = error1 ? error_run0 + 5'd1 : 5'd0;
    wire [4:0] error_run_next = (symbol_count == 2'd2) ? error_run1 : (symbol_count == 2'd1) ? error_run0 : error_run_reg;
    wire       error_loss = ((symbol_count != 2'd0) && error_run0[4]) || ((symbol_count == 2'd2) && error_run1[4]);

    // commas ending in the new bits, checked against the symbol boundaries
    wire [44:0] offset_onehot = 45'd1 << offset_reg;
    wire [15:0] comma_found;
    wire [15:0] comma_aligned;

    generate
        for (position = 0; position < 16; position = position + 1) begin : g_comma
            assign comma_found[position] = ((window[29 + position +: 7] == COMMA_NEGATIVE)
                                            || (window[29 + position +: 7] == COMMA_POSITIVE))
                                           && (position < new_bits);
            if (position == 0) begin : g_first
                assign comma_aligned[position] = offset_onehot[29] | offset_onehot[19] | offset_onehot[9];
            end else begin : g_other
                assign comma_aligned[position] = offset_onehot[29 + position] | offset_onehot[19 + position]
                                               | offset_onehot[9 + position] | offset_onehot[position - 1];
            end
        end
    endgenerate

    wire stray_comma = |(comma_found & ~comma_aligned);
    wire good_comma = |(comma_found & comma_aligned);
    wire comma_loss = stray_comma && stray_comma_reg;

    // a data word closed by a SKP set can complete in the same cycle as that set,
    // so the later word waits one cycle in the spill register
    reg        out_valid_5g;
    reg [39:0] out_word_5g;
    reg        spill_valid_next;
    reg [39:0] spill_word_next;

    always @* begin
        out_valid_5g = 1'b0;
        out_word_5g = emit0 ? emit0_word : emit1_word;
        spill_valid_next = 1'b0;
        spill_word_next = emit1_word;
        if (spill_valid_reg) begin
            out_valid_5g = 1'b1;
            out_word_5g = spill_word_reg;
            spill_valid_next = emit0 || emit1;
            if (emit0)
                spill_word_next = emit0_word | {emit1, 39'd0};
        end else begin
            out_valid_5g = emit0 || emit1;
            spill_valid_next = emit0 && emit1;
        end
    end

    // window position after this cycle, counted from the oldest bit while searching
    reg  [6:0] consumed;
    wire [5:0] offset_base = locked_reg ? offset_reg : 6'd0;
    wire [7:0] offset_after = {2'b00, offset_base} + {1'b0, consumed} - {2'b00, new_bits};
    wire       overrun = offset_after[7] || offset_after[6];

    always @* begin
        if (!locked_reg)
            consumed = rate_10g ? {1'b0, lock_start_10g} + 7'd36 : {3'd0, lock_start_5g} + 7'd36;
        else if (rate_10g)
            consumed = have_10g ? need_10g : 7'd0;
        else
            consumed = {4'd0, symbol_count, 1'b0} + {2'd0, symbol_count, 3'd0};
    end

    // lock state
    wire found = rate_10g ? (|match_10g) : (|match_5g);
    wire loss = rate_10g ? header_loss : (error_loss || comma_loss || overrun);
    wire hold_off = rst || !cdr_lock || (rate_10g != rate_reg);

    always @(posedge clk) begin
        rate_reg <= rate_10g;
        if (hold_off)
            locked_reg <= 1'b0;
        else if (locked_reg)
            locked_reg <= !loss;
        else
            locked_reg <= found;
    end

    always @(posedge clk) begin
        if (rst)
            history_reg <= 35'd0;
        else
            history_reg <= history_next;
        offset_reg <= offset_after[5:0];
    end

    // 10 GT/s state
    always @(posedge clk) begin
        if (!locked_reg) begin
            block_word_reg <= 3'd1;
            control_block_reg <= 1'b1;
            skp_block_reg <= 1'b1;
            after_control_reg <= 1'b1;
            bad_header_reg <= 2'd0;
        end else if (rate_10g && have_10g) begin
            block_word_reg <= block_end ? 3'd0 : block_word_reg + 3'd1;
            control_block_reg <= word_control;
            skp_block_reg <= word_skp;
            if (block_start) begin
                after_control_reg <= header_control;
                bad_header_reg <= header_bad ? bad_header_reg + 2'd1 : 2'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (locked_reg && rate_10g && have_10g && !word_control)
            scrambler_10g_reg <= load_seed ? next_seed_10g : next_state_10g;
    end

    // 5 GT/s state
    always @(posedge clk) begin
        if (!locked_reg) begin
            disparity_reg <= lock_negative_5g;
            scrambler_5g_reg <= SEED_5G;
            mode_reg <= MODE_COM;
            count_reg <= 2'd1;
            held_reg <= {18'd0, 1'b1, 8'hBC};
            held_error_reg <= 1'b0;
            error_run_reg <= 5'd0;
            stray_comma_reg <= 1'b0;
            spill_valid_reg <= 1'b0;
        end else if (!rate_10g) begin
            if (symbol_count == 2'd2)
                disparity_reg <= disparity1;
            else if (symbol_count == 2'd1)
                disparity_reg <= disparity0;
            if (symbol_count == 2'd2)
                scrambler_5g_reg <= state2;
            else if (symbol_count == 2'd1)
                scrambler_5g_reg <= state1;
            mode_reg <= step1_mode;
            count_reg <= step1_count;
            held_reg <= step1_held;
            held_error_reg <= step1_error;
            error_run_reg <= error_run_next;
            if (stray_comma)
                stray_comma_reg <= 1'b1;
            else if (good_comma)
                stray_comma_reg <= 1'b0;
            spill_valid_reg <= spill_valid_next;
        end
        spill_word_reg <= spill_word_next;
    end

    // lane word
    reg        word_valid_reg;
    reg [39:0] word_reg;

    always @(posedge clk) begin
        if (hold_off)
            word_valid_reg <= 1'b0;
        else if (!locked_reg)
            word_valid_reg <= rate_10g && found;
        else if (loss)
            word_valid_reg <= 1'b0;
        else
            word_valid_reg <= rate_10g ? have_10g : out_valid_5g;
        if (!locked_reg)
            word_reg <= SKP_LOCK_WORD;
        else
            word_reg <= rate_10g ? word_10g : out_word_5g;
    end

    assign word_valid = word_valid_reg;
    assign word = word_reg;
    assign locked = locked_reg;

endmodule
