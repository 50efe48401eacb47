module rtmr_deskew (
    input         clk,
    input         rst,
    input         x2,
    input  [1:0]  in_valid,
    input  [39:0] in_word0,
    input  [39:0] in_word1,
    input  [1:0]  in_deleted,
    input  [1:0]  steered,
    output [1:0]  out_valid,
    output [39:0] out_word0,
    output [39:0] out_word1,
    output [4:0]  delay0,
    output [4:0]  delay1,
    output        deskewed,
    output [1:0]  parity_err,
    output        range_err,
    output [1:0]  marker_in,
    output [1:0]  marker_out,
    output [1:0]  candidate,
    output        load,
    output [1:0]  stopped
);

    localparam MEASURE = 1'b0;
    localparam HOLD = 1'b1;

    // A marker pairs only if its lane had no marker in the 72 cycles before
    // it, which is more than twice the range plus the lanes' timing spread,
    // so closely spaced sets can never pair with a neighbour's partner
    localparam [6:0] CANDIDATE_QUIET = 7'd72;
    localparam [6:0] CLEAR_QUIET = 7'd60;
    localparam [4:0] RANGE = 5'd30;

    // first word of a SKP block (10 GT/s) or SKP ordered set (5 GT/s), the
    // same words on which the lane advances its set number
    localparam [39:0] MARKER_10G = {1'b0, 1'b1, 2'd3, 4'hF, 32'hCCCCCCCC};
    localparam [39:0] MARKER_5G = {1'b0, 1'b1, 2'd1, 4'h3, 32'h00003C3C};
    localparam [39:0] SKP_WORD_10G = {1'b0, 1'b0, 2'd3, 4'hF, 32'hCCCCCCCC};
    localparam [4:0]  LONGEST = 5'd30;

    // A 5 GT/s set is 20 code bits, 1.25 cycles of the transmit lane, so
    // four deletions go with five cycles of delay. The fifth cycle is an
    // empty slot skipped before the four, which keeps each gearbox at or
    // above its level before the drain.
    localparam [2:0]  SETS_PER_SLOT = 3'd4;

    // The drain stops with the later lane this far above 0, so that a lane
    // that returns a few words of fill later than before still keeps the
    // offset. A return's fill spread is up to 5 words, 5 cycles at 10 GT/s
    // and 12.5 at 5 GT/s.
    localparam [4:0]  MARGIN_10G = 5'd5;
    localparam [4:0]  MARGIN_5G = 5'd13;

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
    wire [9:0] next_delays;
    wire [1:0] delay_change;
    wire [1:0] parity_bad;
    wire [1:0] broken;
    wire [1:0] opening;
    wire [1:0] held;
    wire       restart;
    wire [7:0] markers_seen;
    wire [1:0] skip;
    wire [7:0] units;
    wire [1:0] slow;
    wire [1:0] slow_next;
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
    reg        draining;
    reg  [1:0] due;
    reg        due_slot;
    reg  [3:0] due_unit;
    reg  [2:0] spare;
    reg  [1:0] parity_err_q;
    reg        range_err_q;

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
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : line
            wire [39:0] word = in_words[40*lane +: 40];
            wire [4:0]  delay = delays[5*lane +: 5];
            wire        word_marker = (word == MARKER_10G) | (word == MARKER_5G);
            wire [45:0] read_data;
            reg  [31:0] presence;
            reg  [31:0] unit;
            reg         present;
            reg  [2:0]  silent;
            reg         starting;
            reg         after_marker;
            reg         rate_5g;
            reg  [4:0]  last_unit;
            reg         unit_open;
            reg  [3:0]  count;
            reg         dropped;

            // A unit is what the drain may take out: the first SKP word after
            // a 10 GT/s marker, or a whole 5 GT/s set
            always @(posedge clk) begin
                if (rst | ~x2_mode) begin
                    after_marker <= 1'b0;
                    rate_5g <= 1'b0;
                end else begin
                    if (in_valid[lane]) begin
                        after_marker <= (word == MARKER_10G);
                    end
                    if (in_valid[lane] & word_marker) begin
                        rate_5g <= (word == MARKER_5G);
                    end
                end
            end

            // The model allows one SKP action a set, so a 10 GT/s block that
            // its lane shortened offers no unit. The lane reports a deletion
            // with the word behind the deleted one, which is normally the
            // unit itself. A later one clears the unit if it is not yet read.
            wire is_unit = ((word == SKP_WORD_10G) & after_marker & ~in_deleted[lane]) | (word == MARKER_5G);

            always @(posedge clk) begin
                if (rst | ~x2_mode) begin
                    last_unit <= 5'd0;
                    unit_open <= 1'b0;
                end else if (in_valid[lane]) begin
                    if (is_unit) begin
                        last_unit <= write_address;
                    end
                    unit_open <= (word == SKP_WORD_10G) & (is_unit | unit_open);
                end
            end

            wire late_deletion = in_deleted[lane] & unit_open & ~(in_valid[lane] & is_unit);

            // read address, one further where the drain skips
            wire [4:0] base_address = write_address - 5'd1 - delay;
            wire       base_present = presence[base_address] & ~starting;
            wire       base_unit = base_present & unit[base_address];
            wire       take_unit = due[lane] & ~due_slot & base_unit & (count + 4'd1 == due_unit);
            wire       take_slot = due[lane] & due_slot & ~presence[base_address] & ~starting;
            wire [4:0] read_address = base_address + {4'd0, skip[lane]};

            assign skip[lane] = take_unit | take_slot;

            rtmr_sram_32x46 u_sram (
                .clk(clk),
                .write_enable(x2_mode),
                .write_address(write_address),
                .write_data({word_marker, byte_parity(word), word}),
                .read_enable(x2_mode),
                .read_address(read_address),
                .read_data(read_data)
            );

            // A stream that starts or returns is held back until the pair
            // loads its delays, and then until its read reaches the paired
            // marker. After a restart each lane reads on but sends nothing
            // until the marker that both lanes count as the first one that
            // the running lane has not sent before, so that both gearboxes
            // start together on one set.
            reg         seeking;
            reg  [3:0]  seen;
            wire        leaving = present & read_data[45];
            wire        found = seeking & armed & leaving & (seen + 4'd1 == restart_marker);

            assign opening[lane] = starting & ~seeking & (state == HOLD) & (read_address == marks[5*lane +: 5]);

            always @(posedge clk) begin
                if (rst | ~x2_mode | broken[lane] | restart) begin
                    starting <= 1'b1;
                end else if (opening[lane] | found) begin
                    starting <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (rst | ~x2_mode | broken[lane] | found) begin
                    seeking <= 1'b0;
                end else if (restart) begin
                    seeking <= 1'b1;
                end
            end

            // markers leaving the line since the restart, sent or not
            always @(posedge clk) begin
                if (rst | ~x2_mode | restart) begin
                    seen <= 4'd0;
                end else begin
                    seen <= seen + {3'd0, leaving};
                end
            end

            assign markers_seen[4*lane +: 4] = seen + {3'd0, leaving};

            // a new delay in a running stream at 10 GT/s clears the presence
            // bits, so the next d + 1 reads, which all address words written
            // before the change, come out invalid and unchecked
            always @(posedge clk) begin
                if (rst | ~x2_mode | (delay_change[lane] & ~starting & ~restart)) begin
                    presence <= 32'd0;
                    unit <= 32'd0;
                end else begin
                    presence[write_address] <= in_valid[lane];
                    unit[write_address] <= in_valid[lane] & is_unit;
                    if (late_deletion & (last_unit != write_address)) begin
                        unit[last_unit] <= 1'b0;
                    end
                end
            end

            wire read_present = presence[read_address] & (~starting | opening[lane] | seeking);

            always @(posedge clk) begin
                if (rst | ~x2_mode | restart) begin
                    present <= 1'b0;
                end else begin
                    present <= read_present;
                end
            end

            // units read or dropped since the load
            wire read_unit = read_present & unit[read_address];

            always @(posedge clk) begin
                if (rst | ~x2_mode | load) begin
                    count <= 4'd0;
                end else begin
                    count <= count + {3'd0, take_unit} + {3'd0, read_unit};
                end
            end

            // a dropped 5 GT/s set takes its marker along, which still counts
            // as an exit for the exit checks and the SKP coordinator
            always @(posedge clk) begin
                if (rst | ~x2_mode) begin
                    dropped <= 1'b0;
                end else begin
                    dropped <= take_unit & rate_5g;
                end
            end

            assign units[4*lane +: 4] = count + {3'd0, read_unit};
            assign held[lane] = starting;
            assign slow[lane] = rate_5g;
            assign slow_next[lane] = (in_valid[lane] & word_marker) ? (word == MARKER_5G) : rate_5g;

            // A running buffer leaves at most two cycles without a word, and a
            // refill to half takes longer than seven. Seven empty cycles
            // therefore end the stream. The pair measures again at once, so
            // that the SKP coordinator can steer the other lane, and the new
            // stream, which may stand at another offset, is paired afresh.
            always @(posedge clk) begin
                if (rst | ~x2_mode | in_valid[lane]) begin
                    silent <= 3'd0;
                end else if (silent != 3'd7) begin
                    silent <= silent + 3'd1;
                end
            end

            assign broken[lane] = (silent == 3'd7);

            // x1 passes the lane word straight through
            wire sent = present & (~seeking | found);

            assign out_valid[lane] = x2_mode ? sent : in_valid[lane] & ~rst;
            assign out_words[40*lane +: 40] = x2_mode ? (sent ? read_data[39:0] : 40'd0) : word;

            // No mode term here. The SKP coordinator takes the mode through a
            // register of its own, and a term from the mode register would
            // put its half cycle path back into the coordinator's cones.
            // Every register that these reach is cleared in x1.
            assign marker_in[lane] = in_valid[lane] & word_marker;
            assign marker_out[lane] = (sent & read_data[45]) | dropped;
            assign parity_bad[lane] = x2_mode & present & (byte_parity(read_data[39:0]) != read_data[44:40]);
        end
    endgenerate

    assign out_word0 = out_words[39:0];
    assign out_word1 = out_words[79:40];

    // A marker that the SKP coordinator marks as steered may stand a SKP
    // action apart from the other lane, so it is never a candidate
    wire candidate0 = marker_in[0] & (quiet0 >= CANDIDATE_QUIET) & ~steered[0];
    wire candidate1 = marker_in[1] & (quiet1 >= CANDIDATE_QUIET) & ~steered[1];
    wire together = candidate0 & candidate1;
    wire lane0_first = candidate1 & waiting0;
    wire lane1_first = candidate0 & waiting1;
    wire paired = together | lane0_first | lane1_first;
    wire expired0 = waiting0 & (age0 == RANGE) & ~paired;
    wire expired1 = waiting1 & (age1 == RANGE) & ~paired;
    wire clear0 = ~marker_in[0] & (quiet0 >= CLEAR_QUIET);
    wire clear1 = ~marker_in[1] & (quiet1 >= CLEAR_QUIET);
    wire out_of_range = (state == MEASURE) & ((expired0 & clear1) | (expired1 & clear0));
    assign load = (state == MEASURE) & paired;

    // Delays as after training, the later lane at the margin or as near it
    // as the range leaves. Where only one lane returns, the lane that runs
    // on keeps its delay and the returning lane takes the measured offset
    // from it, so the running stream is not cut. Where that would leave 0 to
    // 30 cycles, both restart as after training.
    wire [4:0] offset0 = lane0_first ? age0 : 5'd0;
    wire [4:0] offset1 = lane1_first ? age1 : 5'd0;
    wire [4:0] offset = offset0 | offset1;
    wire [4:0] margin = (candidate0 ? slow_next[0] : slow_next[1]) ? MARGIN_5G : MARGIN_10G;
    wire [4:0] room = LONGEST - offset;
    wire [4:0] pad = (margin > room) ? room : margin;
    wire [4:0] fresh0 = offset0 + pad;
    wire [4:0] fresh1 = offset1 + pad;
    wire [6:0] kept0 = {2'd0, delays[9:5]} + {2'd0, offset0} - {2'd0, offset1};
    wire [6:0] kept1 = {2'd0, delays[4:0]} + {2'd0, offset1} - {2'd0, offset0};
    wire       keep0 = ~held[0] & held[1] & ~kept1[6] & (kept1[5:0] <= {1'b0, LONGEST});
    wire       keep1 = ~held[1] & held[0] & ~kept0[6] & (kept0[5:0] <= {1'b0, LONGEST});

    // At 5 GT/s a new delay in a running stream would restart its gearbox
    // in mid-stream at whatever level the break left, which can run empty
    // later. Where both lanes run and a delay changes, both therefore
    // restart at a common marker as well. At 10 GT/s the start level
    // covers such a break, and the shorter gap is kept.
    wire   fresh_break = ~(|held) & (|delay_change);

    assign restart = load & ~keep0 & ~keep1 & ((held[0] ^ held[1]) | (fresh_break & slow_next[0]));

    // After a restart a running lane has already sent the words up to its
    // old read pointer, which its new delay reaches only after the
    // difference of the two delays. From then on both lanes take the marker
    // after the newest that either has let leave.
    wire [4:0] rise0 = (~held[0] & (next_delays[4:0] > delays[4:0])) ? next_delays[4:0] - delays[4:0] : 5'd0;
    wire [4:0] rise1 = (~held[1] & (next_delays[9:5] > delays[9:5])) ? next_delays[9:5] - delays[9:5] : 5'd0;
    wire [4:0] restart_lag = (rise0 > rise1) ? rise0 : rise1;
    reg  [5:0] restart_wait;
    reg        armed;
    reg  [3:0] restart_marker;
    wire [3:0] seen0 = markers_seen[3:0];
    wire [3:0] seen1 = markers_seen[7:4];
    wire [3:0] seen_ahead = seen1 - seen0;

    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            restart_wait <= 6'd0;
            armed <= 1'b0;
            restart_marker <= 4'd0;
        end else if (restart) begin
            restart_wait <= {1'b0, restart_lag} + 6'd1;
            armed <= 1'b0;
        end else if (restart_wait != 6'd0) begin
            restart_wait <= restart_wait - 6'd1;
            if (restart_wait == 6'd1) begin
                armed <= 1'b1;
                restart_marker <= (seen_ahead[3] ? seen0 : seen1) + 4'd1;
            end
        end
    end

    assign next_delays[4:0] = keep0 ? delays[4:0] : keep1 ? kept0[4:0] : fresh0;
    assign next_delays[9:5] = keep1 ? delays[9:5] : keep0 ? kept1[4:0] : fresh1;
    assign delay_change[0] = load & (next_delays[4:0] != delays[4:0]);
    assign delay_change[1] = load & (next_delays[9:5] != delays[9:5]);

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

    // Drain of the delay that both lanes carry beyond the skew and the
    // margin, one cycle a step in both lines. Both lanes take the unit of the
    // same number counted from the load. At 5 GT/s a group of one slot and
    // four sets leaves each gearbox where it was, and a part of a group
    // would leave up to 16 bits in the lane that keeps running, so the drain
    // starts only whole groups.
    wire [3:0] count0 = units[3:0];
    wire [3:0] count1 = units[7:4];
    wire [3:0] ahead = count1 - count0;
    wire [3:0] newest = ahead[3] ? count0 : count1;
    wire [4:0] least = (delays[4:0] < delays[9:5]) ? delays[4:0] : delays[9:5];
    wire       excess = slow[0] ? ((spare != 3'd0) | (least >= MARGIN_5G + 5'd5)) : (least > MARGIN_10G);

    // as with the SKP commands, the paired set and the one after it are left
    reg        settled;

    always @(posedge clk) begin
        if (rst | ~x2_mode | load) begin
            settled <= 1'b0;
        end else if ((count0 >= 4'd2) & (count1 >= 4'd2)) begin
            settled <= 1'b1;
        end
    end

    wire       step = (state == HOLD) & ~(|held) & excess & ~draining & settled;

    always @(posedge clk) begin
        if (rst | ~x2_mode | (state == MEASURE)) begin
            draining <= 1'b0;
            due <= 2'b00;
            due_slot <= 1'b0;
            due_unit <= 4'd0;
        end else if (step) begin
            draining <= 1'b1;
            due <= 2'b11;
            due_slot <= slow[0] & (spare == 3'd0);
            due_unit <= newest + 4'd1;
        end else begin
            draining <= |(due & ~skip);
            due <= due & ~skip;
        end
    end

    always @(posedge clk) begin
        if (rst | ~x2_mode | load) begin
            spare <= 3'd0;
        end else if (step & slow[0]) begin
            spare <= (spare == 3'd0) ? SETS_PER_SLOT : spare - 3'd1;
        end
    end

    // The read credit of each lane places a word up to a cycle late, so the
    // markers of one set can leave up to two cycles apart. A lone marker exit
    // waits two cycles for its partner before it counts as a mismatch.
    reg  [1:0] unmatched0;
    reg  [1:0] unmatched1;
    wire       single0 = marker_out[0] & ~marker_out[1];
    wire       single1 = marker_out[1] & ~marker_out[0];
    wire       late0 = single0 & (|unmatched1);
    wire       late1 = single1 & (|unmatched0);
    wire       joint_exit = (&marker_out) | late0 | late1;
    wire       lone_exit = (unmatched0[1] & ~late1) | (unmatched1[1] & ~late0);

    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            unmatched0 <= 2'd0;
            unmatched1 <= 2'd0;
        end else begin
            unmatched0 <= late1 ? 2'd0 : {unmatched0[0], single0 & ~late0};
            unmatched1 <= late0 ? 2'd0 : {unmatched1[0], single1 & ~late1};
        end
    end

    // Quiet counts start empty and restart after a break, because a stream
    // that starts between two close sets would otherwise offer the second
    // set as a candidate while the other lane offers the first
    always @(posedge clk) begin
        if (rst | ~x2_mode | broken[0] | marker_in[0]) begin
            quiet0 <= 7'd0;
        end else if (quiet0 != CANDIDATE_QUIET) begin
            quiet0 <= quiet0 + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (rst | ~x2_mode | broken[1] | marker_in[1]) begin
            quiet1 <= 7'd0;
        end else if (quiet1 != CANDIDATE_QUIET) begin
            quiet1 <= quiet1 + 7'd1;
        end
    end

    // unpaired candidates, each waiting out the range for its partner
    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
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
        if (rst | ~x2_mode) begin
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

    // A skew change of a few cycles can pair each set with its close
    // neighbour and leave a joint exit between lone ones, so only two joint
    // exits in a row clear the count of lone exits.
    reg joint_before;

    always @(posedge clk) begin
        if (rst | ~x2_mode | (state == MEASURE) | lone_exit) begin
            joint_before <= 1'b0;
        end else if (joint_exit) begin
            joint_before <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            state <= MEASURE;
            mismatches <= 2'd0;
            delays <= 10'd0;
        end else if (state == MEASURE) begin
            if (paired) begin
                state <= HOLD;
                delays <= next_delays;
            end
            mismatches <= 2'd0;
        end else begin
            delays <= delays - {4'd0, skip[1], 4'd0, skip[0]};
            if (joint_exit & joint_before) begin
                mismatches <= 2'd0;
            end else if (lone_exit) begin
                mismatches <= mismatches + 2'd1;
            end
            if ((lone_exit & (mismatches == 2'd3)) | (|broken)) begin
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
    assign stopped = broken;
    assign delay0 = delays[4:0];
    assign delay1 = delays[9:5];
    assign deskewed = (state == HOLD);
    assign parity_err = parity_err_q;
    assign range_err = range_err_q;

endmodule
