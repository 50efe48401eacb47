module rtmr_elastic #(
    parameter ELASTIC_DEPTH = 24
) (
    input             wr_clk,
    input             wr_rst,
    input             wr_valid,
    input      [39:0] wr_word,
    input             rd_clk,
    input             rd_rst,
    input             rate_10g,
    input             x2,
    input             restart,
    input             skp_cmd_valid,
    input             skp_cmd_insert,
    input      [3:0]  skp_cmd_seq,
    output reg        rd_valid,
    output reg [39:0] rd_word,
    output reg [4:0]  rd_fill,
    output reg [3:0]  skp_seq,
    output reg [1:0]  skp_event,
    output reg [1:0]  rd_overflow,
    output reg        rd_underflow
);

    localparam integer DEPTH = ELASTIC_DEPTH;
    localparam integer CODE_WIDTH = (2 * DEPTH <= 16) ? 4 : (2 * DEPTH <= 32) ? 5 : (2 * DEPTH <= 64) ? 6 : 7;
    localparam integer ADDRESS_WIDTH = CODE_WIDTH - 1;

    // pointer constants
    localparam [31:0] OFFSET_VALUE = (1 << (CODE_WIDTH - 1)) - DEPTH;
    localparam [31:0] SPAN_VALUE = 2 * DEPTH;
    localparam [31:0] LAST_ADDRESS_VALUE = DEPTH - 1;
    localparam [CODE_WIDTH-1:0] OFFSET = OFFSET_VALUE[CODE_WIDTH-1:0];
    localparam [CODE_WIDTH:0] SPAN = SPAN_VALUE[CODE_WIDTH:0];
    localparam [CODE_WIDTH-1:0] INITIAL_CODE = OFFSET ^ (OFFSET >> 1);
    localparam [ADDRESS_WIDTH-1:0] LAST_ADDRESS = LAST_ADDRESS_VALUE[ADDRESS_WIDTH-1:0];

    // fill thresholds
    localparam [31:0] FULL_VALUE = DEPTH;
    localparam [31:0] HALF_VALUE = DEPTH / 2;
    localparam [31:0] LOW_VALUE = DEPTH / 2 - 2;
    localparam [31:0] HIGH_VALUE = DEPTH / 2 + 2;
    localparam [31:0] SEEK_HIGHEST_VALUE = DEPTH / 2 + 1;
    localparam [31:0] SEEK_DOUBLE_VALUE = DEPTH / 2 + 2;
    localparam [31:0] BEHIND_HIGH_VALUE = DEPTH / 2 + 3;
    localparam [CODE_WIDTH-1:0] FULL_FILL = FULL_VALUE[CODE_WIDTH-1:0];
    localparam [CODE_WIDTH-1:0] HALF_FILL = HALF_VALUE[CODE_WIDTH-1:0];
    localparam [CODE_WIDTH-1:0] LOW_FILL = LOW_VALUE[CODE_WIDTH-1:0];
    localparam [CODE_WIDTH-1:0] HIGH_FILL = HIGH_VALUE[CODE_WIDTH-1:0];
    localparam [CODE_WIDTH-1:0] SEEK_HIGHEST_FILL = SEEK_HIGHEST_VALUE[CODE_WIDTH-1:0];
    localparam [CODE_WIDTH-1:0] SEEK_DOUBLE_FILL = SEEK_DOUBLE_VALUE[CODE_WIDTH-1:0];
    localparam [CODE_WIDTH-1:0] BEHIND_HIGH_FILL = BEHIND_HIGH_VALUE[CODE_WIDTH-1:0];

    localparam [39:0] SKP_MARKER_10G = {1'b0, 1'b1, 2'd3, 4'hF, 32'hCCCCCCCC};
    localparam [39:0] SKP_WORD_10G = {1'b0, 1'b0, 2'd3, 4'hF, 32'hCCCCCCCC};
    localparam [39:0] SKP_END_10G = {1'b0, 1'b0, 2'd3, 4'hF, 32'h33333333};
    localparam [39:0] SKP_SET_5G = {1'b0, 1'b1, 2'd1, 4'h3, 32'h00003C3C};

    function [CODE_WIDTH-1:0] to_code;
        input [CODE_WIDTH-1:0] count;
        reg [CODE_WIDTH-1:0] shifted;
        begin
            shifted = count + OFFSET;
            to_code = shifted ^ (shifted >> 1);
        end
    endfunction

    function [CODE_WIDTH-1:0] to_count;
        input [CODE_WIDTH-1:0] code;
        reg [CODE_WIDTH-1:0] binary;
        integer bit_index;
        begin
            binary[CODE_WIDTH-1] = code[CODE_WIDTH-1];
            for (bit_index = CODE_WIDTH - 2; bit_index >= 0; bit_index = bit_index - 1) begin
                binary[bit_index] = binary[bit_index + 1] ^ code[bit_index];
            end
            to_count = binary - OFFSET;
        end
    endfunction

    function [CODE_WIDTH-1:0] advance;
        input [CODE_WIDTH-1:0] count;
        input [1:0] step;
        reg [CODE_WIDTH:0] sum;
        begin
            sum = {1'b0, count} + {{(CODE_WIDTH - 1){1'b0}}, step};
            if (sum >= SPAN) begin
                sum = sum - SPAN;
            end
            advance = sum[CODE_WIDTH-1:0];
        end
    endfunction

    function [CODE_WIDTH-1:0] distance;
        input [CODE_WIDTH-1:0] ahead;
        input [CODE_WIDTH-1:0] behind;
        reg [CODE_WIDTH:0] difference;
        begin
            difference = {1'b0, ahead} - {1'b0, behind};
            if (difference[CODE_WIDTH]) begin
                difference = difference + SPAN;
            end
            distance = difference[CODE_WIDTH-1:0];
        end
    endfunction

    function [2:0] event_count;
        input [2:0] code;
        begin
            event_count = {code[2], code[2] ^ code[1], code[2] ^ code[1] ^ code[0]};
        end
    endfunction

    function [ADDRESS_WIDTH-1:0] next_address;
        input [ADDRESS_WIDTH-1:0] address;
        begin
            if (address == LAST_ADDRESS) begin
                next_address = {ADDRESS_WIDTH{1'b0}};
            end else begin
                next_address = address + {{(ADDRESS_WIDTH - 1){1'b0}}, 1'b1};
            end
        end
    endfunction

    // costs and credit count pairs of raw bits
    function [5:0] word_cost;
        input       first;
        input [1:0] count;
        input       rate;
        begin
            if (rate) begin
                word_cost = first ? 6'd18 : 6'd16;
            end else begin
                case (count)
                    2'd0: word_cost = 6'd5;
                    2'd1: word_cost = 6'd10;
                    2'd2: word_cost = 6'd15;
                    default: word_cost = 6'd20;
                endcase
            end
        end
    endfunction

    reg [39:0] storage [0:DEPTH-1];

    reg read_ready;
    reg [CODE_WIDTH-1:0] read_code;

    // write side
    reg [CODE_WIDTH-1:0] write_count;
    reg [ADDRESS_WIDTH-1:0] write_address;
    reg [CODE_WIDTH-1:0] write_code;

    wire [CODE_WIDTH-1:0] read_code_sync;
    wire write_ready;

    rtmr_sync #(
        .WIDTH (CODE_WIDTH)
    ) u_read_code_sync (
        .clk (wr_clk),
        .rst (wr_rst),
        .d   (read_code),
        .q   (read_code_sync)
    );

    rtmr_sync #(
        .WIDTH (1)
    ) u_ready_sync (
        .clk (wr_clk),
        .rst (wr_rst),
        .d   (read_ready),
        .q   (write_ready)
    );

    wire [CODE_WIDTH-1:0] write_fill = distance(write_count, to_count(read_code_sync));
    wire write_full = (write_fill >= FULL_FILL);
    wire write_enable = ~wr_rst & write_ready & wr_valid & ~write_full;
    wire [CODE_WIDTH-1:0] write_count_next = advance(write_count, 2'd1);

    // the pointer returns to its initial value whenever ready is low, so a
    // read side that was reset while this side ran on finds it there
    always @(posedge wr_clk) begin
        if (wr_rst || !write_ready) begin
            write_count <= {CODE_WIDTH{1'b0}};
            write_address <= {ADDRESS_WIDTH{1'b0}};
            write_code <= INITIAL_CODE;
        end else if (write_enable) begin
            write_count <= write_count_next;
            write_address <= next_address(write_address);
            write_code <= to_code(write_count_next);
        end
    end

    always @(posedge wr_clk) begin
        if (write_enable) begin
            storage[write_address] <= wr_word;
        end
    end

    // overflow count
    // it crosses to the read side as a 3-bit Gray code and rewinds with the
    // write pointer, so both sides start again from zero after any reset
    reg [2:0] overflow_code;

    wire overflow = write_ready & wr_valid & write_full;
    wire [2:0] overflow_count_next = event_count(overflow_code) + 3'd1;

    always @(posedge wr_clk) begin
        if (wr_rst || !write_ready) begin
            overflow_code <= 3'd0;
        end else if (overflow) begin
            overflow_code <= overflow_count_next ^ (overflow_count_next >> 1);
        end
    end

    // read side pointer crossing and ready
    wire [CODE_WIDTH-1:0] write_code_sync;

    rtmr_sync #(
        .WIDTH (CODE_WIDTH)
    ) u_write_code_sync (
        .clk (rd_clk),
        .rst (rd_rst),
        .d   (write_code),
        .q   (write_code_sync)
    );

    wire [2:0] overflow_code_sync;

    rtmr_sync #(
        .WIDTH (3)
    ) u_overflow_code_sync (
        .clk (rd_clk),
        .rst (rd_rst),
        .d   (overflow_code),
        .q   (overflow_code_sync)
    );

    // ready stays low for at least eight read cycles after reset, long
    // enough for a running write side to see it low and rewind its pointer
    reg [2:0] ready_wait;

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            ready_wait <= 3'd0;
            read_ready <= 1'b0;
        end else if (!read_ready) begin
            if (ready_wait != 3'd7) begin
                ready_wait <= ready_wait + 3'd1;
            end else if (write_code_sync == INITIAL_CODE && overflow_code_sync == 3'd0) begin
                read_ready <= 1'b1;
            end
        end
    end

    reg [CODE_WIDTH-1:0] read_count;
    reg [ADDRESS_WIDTH-1:0] read_address;
    reg [ADDRESS_WIDTH-1:0] read_address_next;

    // write count seen by the read side
    // a seek takes in at most one new word a cycle, so that two words
    // written in one read cycle cannot raise the fill that it holds at half
    reg  restart_request;
    reg  seeking;
    reg  [CODE_WIDTH-1:0] taken_count;

    wire seek_cycle = seeking | restart_request;
    wire [CODE_WIDTH-1:0] synced_count = to_count(write_code_sync);
    wire two_new = (distance(synced_count, taken_count) > {{(CODE_WIDTH - 1){1'b0}}, 1'b1});
    wire [CODE_WIDTH-1:0] visible_count = (seek_cycle && two_new) ? advance(taken_count, 2'd1) : synced_count;

    always @(posedge rd_clk) begin
        if (rd_rst || !read_ready) begin
            taken_count <= {CODE_WIDTH{1'b0}};
        end else begin
            taken_count <= visible_count;
        end
    end

    wire [CODE_WIDTH-1:0] fill = read_ready ? distance(visible_count, read_count) : {CODE_WIDTH{1'b0}};
    wire has_one = (fill != {CODE_WIDTH{1'b0}});
    wire has_two = (fill > {{(CODE_WIDTH - 1){1'b0}}, 1'b1});

    // both words are used only where the synchronized write pointer shows
    // them written
    wire [39:0] head_word = storage[read_address];
    wire [39:0] next_word = storage[read_address_next];
    wire [39:0] repeat_word = {rd_word[39], 1'b0, rd_word[37:0]};

    wire head_marker_10g = (head_word == SKP_MARKER_10G);
    wire head_skp_10g = (head_word == SKP_WORD_10G);
    // the aligner ends a SKP block on any other word, so its SKPEND word is
    // known by the first, count and control fields whatever its symbols
    wire head_end_10g = (head_word[38:32] == SKP_END_10G[38:32]) && !head_skp_10g;
    wire head_set_5g = (head_word == SKP_SET_5G);
    wire next_skp_10g = (next_word == SKP_WORD_10G);
    wire head_marker = rate_10g ? head_marker_10g : head_set_5g;
    wire next_marker = rate_10g ? (next_word == SKP_MARKER_10G) : (next_word == SKP_SET_5G);

    wire [5:0] head_cost = word_cost(head_word[38], head_word[37:36], rate_10g);
    wire [5:0] next_cost = word_cost(next_word[38], next_word[37:36], rate_10g);
    wire [5:0] repeat_cost = word_cost(repeat_word[38], repeat_word[37:36], rate_10g);

    // command input register
    reg       command_valid;
    reg       command_insert;
    reg [3:0] command_seq;

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            command_valid <= 1'b0;
            command_insert <= 1'b0;
            command_seq <= 4'd0;
        end else begin
            command_valid <= skp_cmd_valid;
            command_insert <= skp_cmd_insert;
            command_seq <= skp_cmd_seq;
        end
    end

    // restart input register
    always @(posedge rd_clk) begin
        if (rd_rst) begin
            restart_request <= 1'b0;
        end else begin
            restart_request <= restart;
        end
    end

    // command queue lookup for the next set
    reg [3:0]  queue_valid;
    reg [3:0]  queue_insert;
    reg [15:0] queue_seq;

    wire [3:0] next_seq = skp_seq + 4'd1;
    wire [3:0] expired_seq = next_seq + 4'd7;

    reg [3:0] queue_match;
    reg [3:0] queue_expired;
    reg       match_found;
    reg       match_insert;
    reg [3:0] queue_free;
    integer   entry;
    integer   update_entry;

    always @(*) begin
        match_found = 1'b0;
        match_insert = 1'b0;
        queue_free = 4'd0;
        for (entry = 3; entry >= 0; entry = entry - 1) begin
            queue_match[entry] = queue_valid[entry] && (queue_seq[4 * entry +: 4] == next_seq);
            queue_expired[entry] = queue_valid[entry] && (queue_seq[4 * entry +: 4] == expired_seq);
            if (queue_match[entry]) begin
                match_found = 1'b1;
                match_insert = queue_insert[entry];
            end
            if (!queue_valid[entry]) begin
                queue_free = 4'd0;
                queue_free[entry] = 1'b1;
            end
        end
    end

    wire marker_insert = x2 ? (match_found & match_insert) : (fill < LOW_FILL);
    wire marker_delete = x2 ? (match_found & ~match_insert) : (fill > HIGH_FILL);

    // a 5 GT/s set behind a word read in the same slot, judged on the fill
    // without that word
    wire behind_delete = x2 ? (match_found & ~match_insert) : (fill > BEHIND_HIGH_FILL);

    // seek
    // a marker found in place is read in the same cycle, so that no write
    // comes between the decision and the read
    wire marker_due = seeking && !restart_request && head_marker && (fill == HALF_FILL || fill == SEEK_HIGHEST_FILL);
    wire marker_waits = head_marker && (fill <= HALF_FILL);
    wire drop_two = (fill >= SEEK_DOUBLE_FILL) && !(next_marker && fill == SEEK_DOUBLE_FILL);

    // read slot
    reg        reading;
    reg [5:0]  credit;
    reg        set_active;
    reg        pending_insert;
    reg        pending_delete;
    reg [2:0]  set_words;

    reg        slot_emit;
    reg [39:0] slot_word;
    reg [1:0]  slot_step;
    reg [5:0]  slot_cost;
    reg        slot_marker;
    reg        slot_inserted;
    reg        slot_deleted;
    reg        slot_underflow;
    reg        set_active_next;
    reg        pending_insert_next;
    reg        pending_delete_next;
    reg [2:0]  set_words_next;

    wire read_active = reading | marker_due;
    wire seeking_next = seek_cycle & ~marker_due;

    always @(*) begin
        slot_emit = 1'b0;
        slot_word = head_word;
        slot_step = 2'd0;
        slot_cost = 6'd0;
        slot_marker = 1'b0;
        slot_inserted = 1'b0;
        slot_deleted = 1'b0;
        slot_underflow = 1'b0;
        set_active_next = set_active;
        pending_insert_next = pending_insert;
        pending_delete_next = pending_delete;
        set_words_next = set_words;

        if (seeking_next) begin
            // Words are dropped until a marker is at the head at half fill or
            // one word above, two at a time only from two words above half,
            // so that the fill comes down to half without passing it. A
            // marker that can still be taken stays at the head, and the word
            // ahead of one that the next cycle can take is dropped alone, so
            // that both lanes of a pair start on the same set. The seek takes
            // the restart register's own cycle too, so that no word of the
            // old stream is read there.
            if (marker_waits) begin
                slot_step = 2'd0;
            end else if (drop_two) begin
                slot_step = 2'd2;
            end else if (fill >= HALF_FILL) begin
                slot_step = 2'd1;
            end
        end else if (read_active) begin
            if (pending_insert && !rate_10g) begin
                // 5 GT/s insertion repeats the set just read
                if (credit >= repeat_cost) begin
                    slot_emit = 1'b1;
                    slot_word = repeat_word;
                    slot_cost = repeat_cost;
                    slot_inserted = 1'b1;
                    pending_insert_next = 1'b0;
                end
            end else if (!has_one) begin
                slot_underflow = 1'b1;
            end else if (rate_10g) begin
                if (set_active && pending_insert && head_end_10g && set_words != 3'd7) begin
                    // 10 GT/s insertion repeats the last SKP word before SKPEND
                    if (credit >= repeat_cost) begin
                        slot_emit = 1'b1;
                        slot_word = repeat_word;
                        slot_cost = repeat_cost;
                        slot_inserted = 1'b1;
                        pending_insert_next = 1'b0;
                        set_words_next = set_words + 3'd1;
                    end
                end else if (set_active && pending_delete && head_skp_10g && has_two) begin
                    // a deleted word gives its slot to the word behind it, so
                    // no credit is lost to the limit of 64 bits
                    if (credit >= next_cost) begin
                        slot_emit = 1'b1;
                        slot_word = next_word;
                        slot_step = 2'd2;
                        slot_cost = next_cost;
                        slot_deleted = 1'b1;
                        pending_delete_next = 1'b0;
                        if (!next_skp_10g) begin
                            set_active_next = 1'b0;
                            pending_insert_next = 1'b0;
                        end
                    end
                end else if (credit >= head_cost) begin
                    slot_emit = 1'b1;
                    slot_step = 2'd1;
                    slot_cost = head_cost;
                    if (head_marker_10g) begin
                        slot_marker = 1'b1;
                        set_active_next = 1'b1;
                        set_words_next = 3'd1;
                        pending_insert_next = marker_insert;
                        pending_delete_next = marker_delete;
                    end else if (set_active && head_skp_10g) begin
                        if (set_words != 3'd7) begin
                            set_words_next = set_words + 3'd1;
                        end
                    end else begin
                        set_active_next = 1'b0;
                        pending_insert_next = 1'b0;
                        pending_delete_next = 1'b0;
                    end
                end
            end else if (head_set_5g && marker_delete) begin
                // A deleted set gives its slot to the word behind it, so that
                // no word that the credit allows waits on a deletion. A set
                // behind it keeps a slot of its own, because the lane reports
                // one set a cycle.
                slot_marker = 1'b1;
                slot_deleted = 1'b1;
                if (has_two && !next_marker && credit >= next_cost) begin
                    slot_emit = 1'b1;
                    slot_word = next_word;
                    slot_step = 2'd2;
                    slot_cost = next_cost;
                end else begin
                    slot_step = 2'd1;
                end
            end else if (credit >= head_cost) begin
                slot_emit = 1'b1;
                slot_step = 2'd1;
                slot_cost = head_cost;
                if (head_set_5g) begin
                    slot_marker = 1'b1;
                    pending_insert_next = marker_insert;
                end else if (has_two && next_marker && behind_delete) begin
                    // a deleted set behind the word goes in the same slot
                    slot_step = 2'd2;
                    slot_marker = 1'b1;
                    slot_deleted = 1'b1;
                end
            end
        end
    end

    // read pointer
    wire [CODE_WIDTH-1:0] read_count_next = advance(read_count, slot_step);

    always @(posedge rd_clk) begin
        if (rd_rst || !read_ready) begin
            read_count <= {CODE_WIDTH{1'b0}};
            read_address <= {ADDRESS_WIDTH{1'b0}};
            read_address_next <= next_address({ADDRESS_WIDTH{1'b0}});
        end else if (slot_step == 2'd1) begin
            read_count <= read_count_next;
            read_address <= read_address_next;
            read_address_next <= next_address(read_address_next);
        end else if (slot_step == 2'd2) begin
            read_count <= read_count_next;
            read_address <= next_address(read_address_next);
            read_address_next <= next_address(next_address(read_address_next));
        end
    end

    // the crossing pointer moves one step a cycle, so a deletion that reads
    // two words at once reaches the write side a cycle late and its code
    // still changes in one bit
    reg [CODE_WIDTH-1:0] published_count;

    wire [CODE_WIDTH-1:0] published_count_next = advance(published_count, 2'd1);

    always @(posedge rd_clk) begin
        if (rd_rst || !read_ready) begin
            published_count <= {CODE_WIDTH{1'b0}};
            read_code <= INITIAL_CODE;
        end else if (published_count != read_count_next) begin
            published_count <= published_count_next;
            read_code <= to_code(published_count_next);
        end
    end

    // start at half fill, stop when empty
    always @(posedge rd_clk) begin
        if (rd_rst || !read_ready) begin
            reading <= 1'b0;
        end else if (!reading || restart_request) begin
            reading <= !seeking_next && (fill >= HALF_FILL);
        end else if (slot_underflow) begin
            reading <= 1'b0;
        end
    end

    always @(posedge rd_clk) begin
        if (rd_rst || !read_ready) begin
            seeking <= 1'b0;
        end else begin
            seeking <= seeking_next;
        end
    end

    // overflows not yet reported
    // up to two are reported in a cycle, so a write side that drops a word
    // in every cycle of a clock up to twice as fast is still followed
    reg [2:0] overflow_reported;

    wire [2:0] overflow_pending = read_ready ? (event_count(overflow_code_sync) - overflow_reported) : 3'd0;
    wire [1:0] overflow_step = (overflow_pending > 3'd2) ? 2'd2 : overflow_pending[1:0];

    always @(posedge rd_clk) begin
        if (rd_rst || !read_ready) begin
            overflow_reported <= 3'd0;
        end else begin
            overflow_reported <= overflow_reported + {1'b0, overflow_step};
        end
    end

    // raw-bit credit
    // A restart sets it full, as the wait after a reset does. It is held at
    // 64 bits only in cycles without a word to read. While the lane reads,
    // a slot left by a deleted set keeps its credit for the words behind it,
    // because credit lost there would lower the gearbox for good.
    wire [6:0] credit_sum = {1'b0, credit} - {1'b0, slot_cost} + (rate_10g ? 7'd16 : 7'd8);
    wire       credit_held = !read_active || seeking_next || slot_underflow;

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            credit <= 6'd0;
        end else if (restart_request || (credit_held && credit_sum > 7'd32)) begin
            credit <= 6'd32;
        end else if (credit_sum[6]) begin
            credit <= 6'd63;
        end else begin
            credit <= credit_sum[5:0];
        end
    end

    // SKP set state
    always @(posedge rd_clk) begin
        if (rd_rst || !read_active || restart_request) begin
            set_active <= 1'b0;
            pending_insert <= 1'b0;
            pending_delete <= 1'b0;
            set_words <= 3'd0;
        end else begin
            set_active <= set_active_next;
            pending_insert <= pending_insert_next;
            pending_delete <= pending_delete_next;
            set_words <= set_words_next;
        end
    end

    // command queue update
    // a command names a set of the stream being read, so the queue empties
    // when reading stops on an empty buffer and the stream ends
    always @(posedge rd_clk) begin
        if (rd_rst || !x2 || !read_active || restart_request) begin
            queue_valid <= 4'd0;
            queue_insert <= 4'd0;
            queue_seq <= 16'd0;
        end else begin
            for (update_entry = 0; update_entry < 4; update_entry = update_entry + 1) begin
                if (slot_marker && (queue_match[update_entry] || queue_expired[update_entry])) begin
                    queue_valid[update_entry] <= 1'b0;
                end
                if (command_valid && queue_free[update_entry]) begin
                    queue_valid[update_entry] <= 1'b1;
                    queue_insert[update_entry] <= command_insert;
                    queue_seq[4 * update_entry +: 4] <= command_seq;
                end
            end
        end
    end

    // output registers
    // the fill never exceeds 24, so the upper bits stay zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0] fill_wide = {{(7 - CODE_WIDTH){1'b0}}, fill};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            rd_valid <= 1'b0;
            rd_word <= 40'd0;
            rd_fill <= 5'd0;
            skp_seq <= 4'd0;
            skp_event <= 2'd0;
            rd_overflow <= 2'd0;
            rd_underflow <= 1'b0;
        end else begin
            rd_valid <= slot_emit;
            if (slot_emit) begin
                rd_word <= slot_word;
            end
            rd_fill <= fill_wide[4:0];
            if (slot_marker) begin
                skp_seq <= next_seq;
            end
            skp_event <= {slot_deleted, slot_inserted};
            rd_overflow <= overflow_step;
            rd_underflow <= slot_underflow;
        end
    end

endmodule
