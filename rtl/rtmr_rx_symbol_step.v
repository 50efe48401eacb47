module rtmr_rx_symbol_step (
    input         symbol_valid,
    input  [7:0]  symbol_data,
    input         symbol_k,
    input         symbol_error,
    input  [1:0]  mode,
    input  [1:0]  count,
    input  [26:0] held,
    input         held_error,
    output [1:0]  next_mode,
    output [1:0]  next_count,
    output [26:0] next_held,
    output        next_error,
    output        emit,
    output [39:0] emit_word
);

    localparam [1:0] MODE_DATA = 2'd0;
    localparam [1:0] MODE_COM = 2'd1;
    localparam [1:0] MODE_SKP = 2'd2;

    wire [8:0] symbol = {symbol_k, symbol_data};
    wire       is_com = symbol_k && !symbol_error && (symbol_data == 8'hBC);
    wire       is_skp = symbol_k && !symbol_error && (symbol_data == 8'h3C);
    wire       opens_set = is_com || is_skp;

    // held slots beyond the count are kept at zero, so words closed early need no masking
    wire [8:0] slot0 = held[8:0];
    wire [8:0] slot1 = held[17:9];
    wire [8:0] slot2 = held[26:18];

    wire in_com = (mode == MODE_COM);
    wire in_skp = (mode == MODE_SKP);
    wire in_data = !in_com && !in_skp;

    // what this symbol does
    wire com_done = in_com && (count == 2'd3);
    wire data_full = in_data && !opens_set && (count == 2'd3);
    wire data_close = in_data && opens_set && (count != 2'd0);
    wire data_open = in_data && opens_set;
    wire skp_pair = in_skp && is_skp;
    wire skp_lone = in_skp && !is_skp;
    wire restart = com_done || data_full || skp_pair;
    wire start_new = data_open || skp_lone;

    // words
    wire [39:0] full_word = {held_error | symbol_error, com_done, 2'd3,
                             symbol[8], slot2[8], slot1[8], slot0[8],
                             symbol[7:0], slot2[7:0], slot1[7:0], slot0[7:0]};
    wire [39:0] held_word = {held_error, 1'b0, count - 2'd1,
                             1'b0, slot2[8], slot1[8], slot0[8],
                             8'd0, slot2[7:0], slot1[7:0], slot0[7:0]};
    wire [39:0] pair_word = {held_error, 1'b1, 2'd1, 2'b00, symbol[8], slot0[8],
                             16'd0, symbol[7:0], slot0[7:0]};
    // a SKP without its partner closes as a one-symbol set, and the symbol after it starts afresh
    wire [39:0] lone_word = {held_error, 1'b1, 2'd0, 3'b000, slot0[8], 24'd0, slot0[7:0]};

    assign emit = symbol_valid && (com_done || data_full || data_close || in_skp);
    assign emit_word = (com_done || data_full) ? full_word
                     : data_close ? held_word
                     : skp_pair ? pair_word
                     : lone_word;

    // next state
    wire [26:0] appended = (count == 2'd0) ? {18'd0, symbol}
                         : (count == 2'd1) ? {9'd0, symbol, slot0}
                         : {symbol, slot1, slot0};

    wire [1:0] opened_mode = is_com ? MODE_COM : is_skp ? MODE_SKP : MODE_DATA;

    assign next_mode = !symbol_valid ? mode
                     : restart ? MODE_DATA
                     : start_new ? opened_mode
                     : in_com ? MODE_COM
                     : MODE_DATA;
    assign next_count = !symbol_valid ? count
                      : restart ? 2'd0
                      : start_new ? 2'd1
                      : count + 2'd1;
    assign next_held = !symbol_valid ? held
                     : restart ? 27'd0
                     : start_new ? {18'd0, symbol}
                     : appended;
    assign next_error = !symbol_valid ? held_error
                      : restart || data_open ? 1'b0
                      : skp_lone ? symbol_error
                      : held_error || symbol_error;

endmodule
