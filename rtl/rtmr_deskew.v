module rtmr_deskew #(
    parameter ELASTIC_DEPTH = 24
) (
    input             clk,
    input             rst,
    input             x2,
    input      [1:0]  in_valid,
    input      [39:0] in_word0,
    input      [39:0] in_word1,
    input      [4:0]  fill0,
    input      [4:0]  fill1,
    input      [1:0]  skp_deleted,
    output     [1:0]  out_valid,
    output     [39:0] out_word0,
    output     [39:0] out_word1,
    output     [4:0]  delay0,
    output     [4:0]  delay1,
    output            deskewed,
    output     [1:0]  parity_err,
    output            range_err,
    output     [1:0]  marker_in,
    output     [1:0]  marker_out,
    output     [1:0]  damaged,
    output     [1:0]  candidate,
    output            load,
    output reg        restart
);

    localparam MEASURE = 1'b0;
    localparam HOLD = 1'b1;

    // A marker pairs only if its lane had no marker in the 72 cycles before
    // it, which is more than twice the range plus the lanes' timing spread,
    // so closely spaced sets can never pair with a neighbour's partner
    localparam [6:0] CANDIDATE_QUIET = 7'd72;
    localparam [6:0] CLEAR_QUIET = 7'd60;
    localparam [4:0] RANGE = 5'd30;

    // Every load leaves the later lane this far above 0, as training always
    // has, so the x2 latency is the same after every load
    localparam [4:0] MARGIN_10G = 5'd5;
    localparam [4:0] MARGIN_5G = 5'd13;

    // band of a held lane's fill
    localparam [4:0] HALF_FILL = ELASTIC_DEPTH / 2;
    localparam [4:0] BAND_LOW = HALF_FILL - 5'd4;
    localparam [4:0] BAND_HIGH = HALF_FILL + 5'd4;

    // first word of a SKP block (10 GT/s) or SKP ordered set (5 GT/s), the
    // same words on which the lane advances its set number
    localparam [39:0] MARKER_10G = {1'b0, 1'b1, 2'd3, 4'hF, 32'hCCCCCCCC};
    localparam [39:0] MARKER_5G = {1'b0, 1'b1, 2'd1, 4'h3, 32'h00003C3C};
    localparam [39:0] SKP_WORD_10G = {1'b0, 1'b0, 2'd3, 4'hF, 32'hCCCCCCCC};
    localparam [39:0] SKP_END_10G = {1'b0, 1'b0, 2'd3, 4'hF, 32'h33333333};

    // even parity, one bit per byte
    function [4:0] byte_parity;
        input [39:0] word;
        begin
            byte_parity = {^word[39:32], ^word[31:24], ^word[23:16], ^word[15:8], ^word[7:0]};
        end
    endfunction

    wire [79:0] in_words = {in_word1, in_word0};
    wire [79:0] out_words;

    reg  [4:0] write_address;
    reg  [9:0] delays;
    wire [1:0] parity_bad;
    wire [1:0] broken;
    wire [1:0] ended;
    wire [1:0] stopped;
    wire [1:0] unconfirmed;
    wire [1:0] opening;
    wire [1:0] held;
    wire [1:0] slow_next;
    wire [1:0] slow;
    wire [1:0] set_in;
    wire [1:0] graded_in;
    wire [1:0] graded_out;
    reg  [9:0] marks;
    reg  [9:0] candidate_addresses;

    reg        state;
    reg  [6:0] quiet0;
    reg  [6:0] quiet1;
    reg        waiting0;
    reg        waiting1;
    reg  [4:0] age0;
    reg  [4:0] age1;
    reg  [1:0] mismatches;
    reg  [1:0] parity_err_q;
    reg        range_err_q;
    reg        flush;
    reg        rejoin;
    wire       restart_now;
    wire       leave;

    // CTRL.x2 comes from the register file on tx_clk_div2 and may change
    // only while the tracker is disabled, so a register here takes the half
    // cycle path off the selects into the lanes
    reg        x2_mode;

    always @(posedge clk) begin
        if (rst) begin
            x2_mode <= 1'b0;
        end else begin
            x2_mode <= x2;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_address <= 5'd0;
        end else begin
            write_address <= write_address + 5'd1;
        end
    end

    // delay lines
    genvar lane;
    genvar position;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : line
            wire [39:0] word = in_words[40*lane +: 40];
            wire [4:0]  delay = delays[5*lane +: 5];
            wire        word_marker = (word == MARKER_10G) | (word == MARKER_5G);
            wire [45:0] read_data;
            reg  [31:0] presence;
            reg         present;
            reg  [2:0]  silent;
            reg         starting;
            reg         closing;
            reg         rate_5g;

            always @(posedge clk) begin
                if (rst | ~x2_mode) begin
                    rate_5g <= 1'b0;
                end else if (in_valid[lane] & word_marker) begin
                    rate_5g <= (word == MARKER_5G);
                end
            end

            assign slow_next[lane] = (in_valid[lane] & word_marker) ? (word == MARKER_5G) : rate_5g;
            assign slow[lane] = rate_5g;

            wire [4:0] read_address = write_address - 5'd1 - delay;

            rtmr_sram_32x46 u_sram (
                .clk(clk),
                .write_enable(x2_mode),
                .write_address(write_address),
                .write_data({word_marker, byte_parity(word), word}),
                .read_enable(x2_mode),
                .read_address(read_address),
                .read_data(read_data)
            );

            // A stream is held until the pair loads and its read reaches the
            // paired marker. A stream still running when the pair stops ends
            // before its next block (10 GT/s) or at once (5 GT/s).
            wire cut = closing & (rate_5g | (present & read_data[38]));

            // A 10 GT/s stream whose words stop inside a block ends before
            // that block where its first word is still in the line. A SKP
            // block whose first word has left is closed with a SKPEND word in
            // the place of the first missing word instead. A read side that
            // stops shows an empty buffer with its first missing word, and a
            // running 10 GT/s buffer never leaves two cycles in a row without
            // a word, so either marks the stop.
            reg        block_open;
            reg        block_skp;
            reg  [1:0] block_words;
            reg  [4:0] block_address;
            reg        trimming;
            reg  [4:0] trim_address;
            reg  [4:0] last_address;
            reg        sealing;
            reg  [4:0] seal_address;
            reg        sealed;
            wire [4:0] block_ahead = block_address - read_address;
            wire [4:0] seal_ahead = last_address + 5'd1 - read_address;
            wire [4:0] fill = lane ? fill1 : fill0;
            reg        ending;
            reg  [4:0] end_address;
            wire       stop_open = ~rate_5g & ~in_valid[lane] & ((fill == 5'd0) | (silent == 3'd1)) & block_open
                                   & ~starting & ~trimming & ~sealing & ~ending;
            wire       stop_seen = stop_open & (block_ahead <= delay);
            wire       seal_seen = stop_open & block_skp & (block_ahead > delay) & (seal_ahead <= delay + 5'd1);
            wire       trim_here = trimming ? (read_address == trim_address) : (stop_seen & (block_ahead == 5'd0));
            wire       seal_here = sealing ? (read_address == seal_address) : (seal_seen & (seal_ahead == 5'd0));

            always @(posedge clk) begin
                if (rst | ~x2_mode) begin
                    block_open <= 1'b0;
                    block_skp <= 1'b0;
                    block_words <= 2'd0;
                    block_address <= 5'd0;
                end else if (in_valid[lane] & word[38]) begin
                    block_open <= 1'b1;
                    block_skp <= (word == MARKER_10G);
                    block_words <= 2'd1;
                    block_address <= write_address;
                end else if (in_valid[lane]) begin
                    block_words <= block_words + 2'd1;
                    // the aligner ends a SKP block with any other word, flagged or not
                    if (block_skp ? ((word[38:32] == SKP_END_10G[38:32]) & (word != SKP_WORD_10G)) : (block_words == 2'd3)) begin
                        block_open <= 1'b0;
                    end
                end else if (seal_seen) begin
                    block_open <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (rst | ~x2_mode) begin
                    last_address <= 5'd0;
                end else if (in_valid[lane]) begin
                    last_address <= write_address;
                end
            end

            always @(posedge clk) begin
                if (rst | ~x2_mode | starting | (in_valid[lane] & ~ending) | seal_here) begin
                    sealing <= 1'b0;
                    seal_address <= 5'd0;
                end else if (seal_seen) begin
                    sealing <= 1'b1;
                    seal_address <= last_address + 5'd1;
                end
            end

            always @(posedge clk) begin
                if (rst | ~x2_mode) begin
                    sealed <= 1'b0;
                end else begin
                    sealed <= seal_here & ~starting;
                end
            end

            always @(posedge clk) begin
                if (rst | ~x2_mode | starting | (in_valid[lane] & ~ending)) begin
                    trimming <= 1'b0;
                    trim_address <= 5'd0;
                end else if (stop_seen) begin
                    trimming <= 1'b1;
                    trim_address <= block_address;
                end
            end

            // A stop seen after seven silent cycles holds the lane only once its
            // read has reached the stream's end, since the line can still hold up
            // to 30 cycles of the stream. The end is the trimmed block's first
            // word, the word after a SKPEND that closes a block, or else the first
            // missing word. Where the read is already past it, the lane is held
            // at once.
            wire       stop_onset = broken[lane] & ~starting & ~ending;
            wire [4:0] stream_end = trimming ? trim_address : sealing ? seal_address + 5'd1 : last_address + 5'd1;
            wire [4:0] end_ahead = stream_end - read_address;
            wire       draining = (end_ahead != 5'd0) & (end_ahead <= delay + 5'd1);

            always @(posedge clk) begin
                if (rst | ~x2_mode | starting) begin
                    ending <= 1'b0;
                    end_address <= 5'd0;
                end else if (stop_onset & draining) begin
                    ending <= 1'b1;
                    end_address <= stream_end;
                end
            end

            assign ended[lane] = ~starting & (trim_here | sealed | (ending & (read_address == end_address))
                                              | (stop_onset & ~draining));

            // A lane held at its trimmed block before its seventh silent cycle
            // holds off the restart until that cycle, so that the restart
            // already counts it as stopped.
            reg        early;

            always @(posedge clk) begin
                if (rst | ~x2_mode | broken[lane] | in_valid[lane]) begin
                    early <= 1'b0;
                end else if (ended[lane]) begin
                    early <= 1'b1;
                end
            end

            assign unconfirmed[lane] = early;
            assign stopped[lane] = ended[lane] | (broken[lane] & starting);

            assign opening[lane] = starting & (state == HOLD) & (read_address == marks[5*lane +: 5]);

            always @(posedge clk) begin
                if (rst | ~x2_mode | ended[lane] | cut | trim_here) begin
                    starting <= 1'b1;
                end else if (opening[lane]) begin
                    starting <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (rst | ~x2_mode | starting | cut) begin
                    closing <= 1'b0;
                end else if (leave) begin
                    closing <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (rst | ~x2_mode) begin
                    presence <= 32'd0;
                end else begin
                    presence[write_address] <= in_valid[lane];
                end
            end

            wire read_present = presence[read_address] & (~starting | opening[lane]) & ~trim_here;

            always @(posedge clk) begin
                if (rst | ~x2_mode | cut) begin
                    present <= 1'b0;
                end else begin
                    present <= read_present;
                end
            end

            // A running buffer leaves at most two cycles without a word, and a
            // refill to half takes longer than seven. Seven empty cycles
            // therefore end the stream.
            always @(posedge clk) begin
                if (rst | ~x2_mode) begin
                    silent <= 3'd7;
                end else if (in_valid[lane]) begin
                    silent <= 3'd0;
                end else if (silent != 3'd7) begin
                    silent <= silent + 3'd1;
                end
            end

            assign broken[lane] = (silent == 3'd7);
            assign held[lane] = starting;

            // x1 passes the lane word straight through
            wire sent_word = present & ~cut;
            wire sent = sent_word | sealed;
            wire [39:0] sent_data = sealed ? SKP_END_10G : read_data[39:0];

            assign out_valid[lane] = x2_mode ? sent : in_valid[lane] & ~rst;
            assign out_words[40*lane +: 40] = x2_mode ? (sent ? sent_data : 40'd0) : word;

            // No mode term here. The SKP coordinator takes the mode through a
            // register of its own, and a term from the mode register would
            // put its half cycle path back into the coordinator's cones.
            // Every register that these reach is cleared in x1.
            assign marker_in[lane] = in_valid[lane] & word_marker;
            assign marker_out[lane] = sent_word & read_data[45];

            // A SKP marker hit by a bit error still leaves a word in its place:
            // one with the error flag, a 10 GT/s first word with three SKP symbols,
            // or a 5 GT/s first word that opens with a SKP, which is a lone SKP.
            // A COM ordered set may carry SKP symbols behind its COM, so at 5 GT/s
            // only the opening symbol counts.
            wire [7:0] skp_code = rate_5g ? 8'h3C : 8'hCC;
            wire [3:0] skp_symbol;

            for (position = 0; position < 4; position = position + 1) begin : symbol
                assign skp_symbol[position] = word[32 + position] & (word[8*position +: 8] == skp_code);
            end

            wire skp_block = (skp_symbol[0] & skp_symbol[1] & (skp_symbol[2] | skp_symbol[3]))
                             | (skp_symbol[2] & skp_symbol[3] & (skp_symbol[0] | skp_symbol[1]));
            wire skp_opening = rate_5g ? skp_symbol[0] : skp_block;

            assign damaged[lane] = in_valid[lane] & ~word_marker & (word[39] | (word[38] & skp_opening));

            // A 5 GT/s set that the lane deletes sends no word of its own, only
            // its deletion, alone or with the word read in the same cycle. That
            // cycle takes the marker's place in the line, so that the exits
            // of a pair that deletes its sets are still judged. A 10 GT/s
            // deletion drops a SKP word inside a set and is no set.
            assign set_in[lane] = marker_in[lane] | (skp_deleted[lane] & (~in_valid[lane] | rate_5g));

            // Candidate-grade markers are at least 72 cycles apart and the
            // line is 32 words long, so one address follows the only such
            // marker in the line until its slot is written again.
            reg        graded_valid;
            reg        graded_deleted;
            reg  [4:0] graded_address;
            reg        graded_read;
            reg        passing;

            always @(posedge clk) begin
                if (rst | ~x2_mode) begin
                    graded_valid <= 1'b0;
                    graded_deleted <= 1'b0;
                    graded_address <= 5'd0;
                end else if (graded_in[lane]) begin
                    graded_valid <= 1'b1;
                    graded_deleted <= ~marker_in[lane];
                    graded_address <= write_address;
                end else if (write_address == graded_address) begin
                    graded_valid <= 1'b0;
                end
            end

            // a read that a present word would pass
            always @(posedge clk) begin
                if (rst | ~x2_mode | cut) begin
                    passing <= 1'b0;
                end else begin
                    passing <= (~starting | opening[lane]) & ~trim_here;
                end
            end

            always @(posedge clk) begin
                if (rst | ~x2_mode) begin
                    graded_read <= 1'b0;
                end else begin
                    graded_read <= graded_valid & (read_address == graded_address);
                end
            end

            assign graded_out[lane] = graded_read & (graded_deleted ? passing & ~cut : marker_out[lane]);
            assign parity_bad[lane] = x2_mode & present & (byte_parity(read_data[39:0]) != read_data[44:40]);
        end
    endgenerate

    assign out_word0 = out_words[39:0];
    assign out_word1 = out_words[79:40];

    // Restarts of both read sides: once both lanes are held after a stop,
    // when both run again, and when a held lane leaves its band. A returning
    // lane counts as running from its first write, so that the other lane can
    // still find the returning lane's first SKP set in its own buffer. The
    // restart on a return does not wait for a lane still seeking, because a
    // band restart can fire between the first write and rxq_fill showing it.
    wire [1:0] live = ~broken;
    wire [1:0] filling = {fill1 != 5'd0, fill0 != 5'd0};
    wire [1:0] running = live | filling;
    wire [1:0] restarting;
    wire       outside0 = live[0] & ~restarting[0] & ((fill0 < BAND_LOW) | (fill0 > BAND_HIGH));
    wire       outside1 = live[1] & ~restarting[1] & ((fill1 < BAND_LOW) | (fill1 > BAND_HIGH));

    wire       again;

    assign restart_now = x2_mode & (state == MEASURE) & (&held) & ~(|unconfirmed)
                         & ((~(|restarting) & (flush | outside0 | outside1)) | (rejoin & (&running)) | again);

    always @(posedge clk) begin
        if (rst) begin
            restart <= 1'b0;
        end else begin
            restart <= restart_now;
        end
    end

    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            flush <= 1'b0;
        end else if (leave) begin
            flush <= 1'b1;
        end else if (restart_now) begin
            flush <= 1'b0;
        end
    end

    // A restarting lane stays so until the first marker of its new stream,
    // past the old words still in flight for two cycles. One still silent
    // after 511 cycles, more than two SKP intervals and a refill, has stopped.
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : restart_track
            reg       waiting;
            reg [8:0] age;

            always @(posedge clk) begin
                if (rst | ~x2_mode) begin
                    waiting <= 1'b0;
                end else if (restart_now) begin
                    waiting <= running[lane];
                end else if ((marker_in[lane] & (age > 9'd2)) | (&age)) begin
                    waiting <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (rst | ~x2_mode | restart_now) begin
                    age <= 9'd0;
                end else if (~(&age)) begin
                    age <= age + 9'd1;
                end
            end

            assign restarting[lane] = waiting;
        end
    endgenerate

    // First markers of one set after a restart lie less than 72 cycles
    // apart. Where one lane found a later set, the other lane read on while
    // that lane sought, and their fills no longer match, so both restart
    // again. Both then seek the next set, which neither has reached. Where
    // the SKP interval is short against the skew, that set can already have
    // passed the earlier lane, so this restart is not repeated after itself.
    reg        both_ran;
    reg  [6:0] apart;
    wire       one_restarting = restarting[0] ^ restarting[1];

    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            both_ran <= 1'b0;
        end else if (restart_now) begin
            both_ran <= (&running) & ~again;
        end
    end

    always @(posedge clk) begin
        if (rst | ~x2_mode | restart_now | ~one_restarting | ~both_ran) begin
            apart <= 7'd0;
        end else if (apart != CANDIDATE_QUIET) begin
            apart <= apart + 7'd1;
        end
    end

    assign again = (apart == CANDIDATE_QUIET);

    // a stream that stops outside a restart must be restarted on its return
    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            rejoin <= 1'b1;
        end else if (restart_now) begin
            rejoin <= |(~running);
        end else if (|(broken & ~restarting)) begin
            rejoin <= 1'b1;
        end
    end

    // the pair measures only on streams that started at a restart
    wire measuring = (state == MEASURE) & ~flush & ~rejoin & ~(|restarting);

    assign graded_in = {set_in[1] & (quiet1 >= CANDIDATE_QUIET), set_in[0] & (quiet0 >= CANDIDATE_QUIET)};
    wire candidate0 = graded_in[0] & marker_in[0] & measuring;
    wire candidate1 = graded_in[1] & marker_in[1] & measuring;
    wire together = candidate0 & candidate1;
    wire lane0_first = candidate1 & waiting0;
    wire lane1_first = candidate0 & waiting1;
    wire paired = together | lane0_first | lane1_first;
    wire expired0 = waiting0 & (age0 == RANGE) & ~paired;
    wire expired1 = waiting1 & (age1 == RANGE) & ~paired;
    wire clear0 = ~marker_in[0] & (quiet0 >= CLEAR_QUIET);
    wire clear1 = ~marker_in[1] & (quiet1 >= CLEAR_QUIET);
    wire out_of_range = measuring & ((expired0 & clear1) | (expired1 & clear0));
    assign load = measuring & paired;

    // Both lanes are held at every load. The later lane takes the margin,
    // or what the range leaves of it, and the earlier lane the measured
    // offset above that.
    wire [4:0] offset0 = lane0_first ? age0 : 5'd0;
    wire [4:0] offset1 = lane1_first ? age1 : 5'd0;
    wire [4:0] offset = offset0 | offset1;
    wire       slow_load = candidate0 ? slow_next[0] : slow_next[1];
    wire [4:0] margin = slow_load ? MARGIN_5G : MARGIN_10G;
    wire [4:0] room = RANGE - offset;
    wire [4:0] pad = (margin > room) ? room : margin;

    // the paired markers, where each held stream starts
    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            candidate_addresses <= 10'd0;
            marks <= 10'd0;
        end else begin
            if (candidate0) begin
                candidate_addresses[4:0] <= write_address;
            end
            if (candidate1) begin
                candidate_addresses[9:5] <= write_address;
            end
            if (load) begin
                marks[4:0] <= candidate0 ? write_address : candidate_addresses[4:0];
                marks[9:5] <= candidate1 ? write_address : candidate_addresses[9:5];
            end
        end
    end

    // Exits are judged on candidate-grade markers alone, since the sets
    // behind them may lie at other distances on the two lanes. At 10 GT/s the
    // read credit of each lane places a word up to a cycle late, so the
    // markers of one set can leave up to two cycles apart, and a lone exit
    // waits two cycles for its partner before it counts as a mismatch. A
    // 5 GT/s word takes 2.5 cycles, so a pair that slipped by one word leaves
    // its markers two or three cycles apart, and there a lone exit waits one
    // cycle only.
    reg  [1:0] unmatched0;
    reg  [1:0] unmatched1;
    reg  [1:0] trailing;
    wire       narrow = &slow;
    wire [1:0] window0 = narrow ? {1'b0, unmatched0[0]} : unmatched0;
    wire [1:0] window1 = narrow ? {1'b0, unmatched1[0]} : unmatched1;
    wire       expiring0 = narrow ? unmatched0[0] : unmatched0[1];
    wire       expiring1 = narrow ? unmatched1[0] : unmatched1[1];
    wire       single0 = graded_out[0] & ~graded_out[1];
    wire       single1 = graded_out[1] & ~graded_out[0];
    wire       late0 = single0 & (|window1) & ~(narrow & trailing[1]);
    wire       late1 = single1 & (|window0) & ~(narrow & trailing[0]);
    wire       joint_exit = (&graded_out) | late0 | late1;
    wire       lone_exit = (expiring0 & ~late1) | (expiring1 & ~late0);

    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            unmatched0 <= 2'd0;
            unmatched1 <= 2'd0;
        end else begin
            unmatched0 <= late1 ? 2'd0 : {unmatched0[0], single0 & ~late0};
            unmatched1 <= late0 ? 2'd0 : {unmatched1[0], single1 & ~late1};
        end
    end

    // At 5 GT/s a load can leave one lane reading a fraction of a cycle
    // behind the other, so its graded exits trail by one cycle at some sets
    // and never lead. Once one lane has trailed, an exit of the other lane a
    // cycle late is lone, since a step of one word against that offset
    // leaves the exits one and two cycles apart in turn.
    always @(posedge clk) begin
        if (rst | ~x2_mode | (state == MEASURE)) begin
            trailing <= 2'd0;
        end else if (narrow) begin
            trailing <= trailing | {late1, late0};
        end
    end

    // Quiet counts start empty and restart after a break and during a
    // restart, because a stream that starts between two close sets
    // would otherwise offer the second set as a candidate while the other
    // lane offers the first
    always @(posedge clk) begin
        if (rst | ~x2_mode | broken[0] | set_in[0] | restarting[0]) begin
            quiet0 <= 7'd0;
        end else if (quiet0 != CANDIDATE_QUIET) begin
            quiet0 <= quiet0 + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (rst | ~x2_mode | broken[1] | set_in[1] | restarting[1]) begin
            quiet1 <= 7'd0;
        end else if (quiet1 != CANDIDATE_QUIET) begin
            quiet1 <= quiet1 + 7'd1;
        end
    end

    // unpaired candidates, each waiting out the range for its partner
    always @(posedge clk) begin
        if (rst | ~x2_mode | restart_now) begin
            waiting0 <= 1'b0;
            age0 <= 5'd0;
        end else if (paired | expired0) begin
            waiting0 <= 1'b0;
        end else if (candidate0) begin
            waiting0 <= 1'b1;
            age0 <= 5'd1;
        end else if (waiting0) begin
            age0 <= age0 + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (rst | ~x2_mode | restart_now) begin
            waiting1 <= 1'b0;
            age1 <= 5'd0;
        end else if (paired | expired1) begin
            waiting1 <= 1'b0;
        end else if (candidate1) begin
            waiting1 <= 1'b1;
            age1 <= 5'd1;
        end else if (waiting1) begin
            age1 <= age1 + 5'd1;
        end
    end

    // the pair stops on four lone exits or when a stopped lane's stream has ended
    assign leave = (state == HOLD) & ((lone_exit & (mismatches == 2'd3)) | (|stopped));

    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            state <= MEASURE;
            mismatches <= 2'd0;
            delays <= 10'd0;
        end else if (state == MEASURE) begin
            if (load) begin
                state <= HOLD;
                delays <= {offset1 + pad, offset0 + pad};
            end
            mismatches <= 2'd0;
        end else begin
            if (joint_exit) begin
                mismatches <= 2'd0;
            end else if (lone_exit) begin
                mismatches <= mismatches + 2'd1;
            end
            if (leave) begin
                state <= MEASURE;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            parity_err_q <= 2'd0;
            range_err_q <= 1'b0;
        end else begin
            parity_err_q <= parity_bad;
            range_err_q <= out_of_range;
        end
    end

    assign candidate = {candidate1, candidate0};
    assign delay0 = delays[4:0];
    assign delay1 = delays[9:5];
    assign deskewed = (state == HOLD);
    assign parity_err = parity_err_q;
    assign range_err = range_err_q;

endmodule
