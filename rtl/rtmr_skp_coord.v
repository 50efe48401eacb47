module rtmr_skp_coord #(
    parameter ELASTIC_DEPTH = 24
) (
    input            clk,
    input            rst,
    input            x2,
    input            rate_10g,
    input            deskewed,
    input      [1:0] marker_in,
    input      [1:0] marker_out,
    input      [1:0] damaged,
    input      [1:0] candidate,
    input            load,
    input      [3:0] seq0,
    input      [3:0] seq1,
    input      [4:0] fill0,
    input      [4:0] fill1,
    output reg [1:0] cmd_valid,
    output reg [1:0] cmd_insert,
    output reg [3:0] cmd_seq0,
    output reg [3:0] cmd_seq1
);

    localparam [5:0] HALF_SUM = ELASTIC_DEPTH;

    // sets read after 72 cycles without a set in their lane, as the deskew
    // grades its markers, and the range within which the two lanes read one set
    localparam [6:0] GRADE_QUIET = 7'd72;
    localparam [4:0] RANGE = 5'd31;

    // The mode and rate bits come from the register file and the tracker on
    // tx_clk_div2. They are taken here on this clock first, so that only one
    // register stands on the half cycle path and the cones below start from a
    // full tx_clk_div4 cycle.
    reg        x2_mode;
    reg        mode_5g;

    always @(posedge clk) begin
        if (rst) begin
            x2_mode <= 1'b0;
            mode_5g <= 1'b0;
        end else begin
            x2_mode <= x2;
            mode_5g <= ~rate_10g;
        end
    end

    // sets read
    reg  [3:0] seq0_previous;
    reg  [3:0] seq1_previous;

    always @(posedge clk) begin
        if (rst) begin
            seq0_previous <= 4'd0;
            seq1_previous <= 4'd0;
        end else begin
            seq0_previous <= seq0;
            seq1_previous <= seq1;
        end
    end

    wire [7:0] seqs = {seq1, seq0};
    wire [1:0] read = {seq1 != seq1_previous, seq0 != seq0_previous};

    // a set number that moves by other than one means the lane restarted its
    // count after a receive reset, so the offset is dropped at once
    wire [1:0] restart = {read[1] & (seq1 != seq1_previous + 4'd1), read[0] & (seq0 != seq0_previous + 4'd1)};
    wire       jump = |restart;

    // markers held in each delay line
    wire [7:0]  leaving;
    wire [1:0]  trusted;
    wire [1:0]  graded;
    wire [1:0]  busy;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : track
            reg  [4:0] held;
            reg  [5:0] quiet;
            reg        counted;
            wire       settled = quiet[5];
            wire       entering = marker_in[lane];
            wire       exiting = marker_out[lane];
            wire       suspect = damaged[lane];

            // a marker leaves, or is discarded, at most 32 cycles after it
            // enters, so after 32 quiet cycles the line holds none. The count
            // restarts there, which also forgets markers that a change of
            // delay discarded without an exit
            always @(posedge clk) begin
                if (rst | ~x2_mode) begin
                    held <= 5'd0;
                    quiet <= 6'd32;
                end else begin
                    if (settled) begin
                        held <= {4'd0, entering};
                    end else if (entering & ~exiting) begin
                        held <= held + 5'd1;
                    end else if (exiting & ~entering & (held != 5'd0)) begin
                        held <= held - 5'd1;
                    end
                    if (entering | suspect) begin
                        quiet <= 6'd0;
                    end else if (~settled) begin
                        quiet <= quiet + 6'd1;
                    end
                end
            end

            // a set read with no marker entering is a 5 GT/s set that the lane
            // deleted. It moves the set number past the markers still held, so
            // their numbers are not trusted until the line has emptied. A damaged
            // marker may stand for a set that the lane never counted, so the
            // markers behind it are not trusted either
            always @(posedge clk) begin
                if (rst | ~x2_mode | ~deskewed | suspect) begin
                    counted <= 1'b0;
                end else if (settled) begin
                    counted <= 1'b1;
                end else if (read[lane] & ~entering & (held != 5'd0)) begin
                    counted <= 1'b0;
                end
            end

            // number of the set now leaving, counted back from the newest set read
            assign leaving[4*lane +: 4] = seqs[4*lane +: 4] + 4'd1 - held[3:0] - {3'd0, entering};
            assign trusted[lane] = counted;

            // sets read, deleted 5 GT/s sets and damaged markers included. A set
            // lost to a bit error would otherwise leave the set behind it graded,
            // and that set would pair with the other lane's copy of the lost one
            reg  [6:0] spacing;

            always @(posedge clk) begin
                if (rst | ~x2_mode | read[lane] | suspect) begin
                    spacing <= 7'd0;
                end else if (spacing != GRADE_QUIET) begin
                    spacing <= spacing + 7'd1;
                end
            end

            assign graded[lane] = read[lane] & ~restart[lane] & (spacing == GRADE_QUIET);

            // a 5 GT/s set read in the last three cycles, as inside a group
            // of sets sent back to back
            assign busy[lane] = mode_5g & (read[lane] | (spacing < 7'd3));
        end
    endgenerate

    // exits of one set can lie up to two cycles apart, so a lone exit keeps
    // its set number for two cycles in case the other lane follows
    reg  [1:0] unmatched0;
    reg  [1:0] unmatched1;
    reg  [3:0] unmatched_set0;
    reg  [3:0] unmatched_set1;
    wire       single0 = marker_out[0] & ~marker_out[1];
    wire       single1 = marker_out[1] & ~marker_out[0];
    wire       late0 = single0 & (|unmatched1);
    wire       late1 = single1 & (|unmatched0);

    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            unmatched0 <= 2'd0;
            unmatched1 <= 2'd0;
            unmatched_set0 <= 4'd0;
            unmatched_set1 <= 4'd0;
        end else begin
            unmatched0 <= late1 ? 2'd0 : {unmatched0[0], single0 & ~late0};
            unmatched1 <= late0 ? 2'd0 : {unmatched1[0], single1 & ~late1};
            if (single0) begin
                unmatched_set0 <= leaving[3:0];
            end
            if (single1) begin
                unmatched_set1 <= leaving[7:4];
            end
        end
    end

    // offset between the numberings, lane 1 to lane 0
    reg        offset_known;
    reg  [3:0] offset;
    wire       joint_exit = ((&marker_out) | late0 | late1) & (&trusted);
    wire [3:0] exit_set0 = late1 ? unmatched_set0 : leaving[3:0];
    wire [3:0] exit_set1 = late0 ? unmatched_set1 : leaving[7:4];
    wire [3:0] measured = exit_set0 - exit_set1;

    // The markers on which the pair loads belong to one set, so the offset is
    // known from their set numbers at the load. Without it the coordinator
    // would wait for the held lines to empty and for the next joint exit,
    // about one SKP interval with no command.
    reg  [3:0] candidate_set0;
    reg  [3:0] candidate_set1;
    wire [3:0] paired_set0 = candidate[0] ? seq0 : candidate_set0;
    wire [3:0] paired_set1 = candidate[1] ? seq1 : candidate_set1;

    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            candidate_set0 <= 4'd0;
            candidate_set1 <= 4'd0;
        end else begin
            if (candidate[0]) begin
                candidate_set0 <= seq0;
            end
            if (candidate[1]) begin
                candidate_set1 <= seq1;
            end
        end
    end

    // Graded sets of the two lanes read within the range are one set, so
    // the offset is known when the later lane reads it, before that read's
    // command. A graded set left without a partner, as after a lost marker,
    // drops the offset until the next pair.
    reg        waiting0;
    reg        waiting1;
    reg  [4:0] age0;
    reg  [4:0] age1;
    reg  [3:0] graded_set0;
    reg  [3:0] graded_set1;
    wire       matched = (graded[0] & graded[1]) | (graded[0] & waiting1) | (graded[1] & waiting0);
    wire [3:0] matched_set0 = graded[0] ? seq0 : graded_set0;
    wire [3:0] matched_set1 = graded[1] ? seq1 : graded_set1;
    wire [3:0] matched_offset = matched_set0 - matched_set1;
    wire       lapsed = ((waiting0 & (age0 == RANGE)) | (waiting1 & (age1 == RANGE))) & ~matched;

    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            waiting0 <= 1'b0;
            age0 <= 5'd0;
            graded_set0 <= 4'd0;
        end else if (graded[0] & ~matched) begin
            waiting0 <= 1'b1;
            age0 <= 5'd1;
            graded_set0 <= seq0;
        end else if (matched | lapsed | damaged[0]) begin
            waiting0 <= 1'b0;
        end else if (waiting0) begin
            age0 <= age0 + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            waiting1 <= 1'b0;
            age1 <= 5'd0;
            graded_set1 <= 4'd0;
        end else if (graded[1] & ~matched) begin
            waiting1 <= 1'b1;
            age1 <= 5'd1;
            graded_set1 <= seq1;
        end else if (matched | lapsed | damaged[1]) begin
            waiting1 <= 1'b0;
        end else if (waiting1) begin
            age1 <= age1 + 5'd1;
        end
    end

    wire       relearn = deskewed & matched & ~load;
    wire       renumbered = relearn & (~offset_known | (matched_offset != offset));

    // A damaged marker can hide a lost set, after which the two numberings
    // no longer differ by the offset. The offset is dropped at once, before
    // any later read can decide a command on it, and is learned again from
    // the next graded pair or trusted joint exit.
    wire       doubt = |damaged;

    always @(posedge clk) begin
        if (rst | ~x2_mode | jump | doubt) begin
            offset_known <= 1'b0;
            offset <= 4'd0;
        end else if (load) begin
            offset_known <= 1'b1;
            offset <= paired_set0 - paired_set1;
        end else if (~deskewed) begin
            offset_known <= 1'b0;
            offset <= 4'd0;
        end else if (relearn) begin
            offset_known <= 1'b1;
            offset <= matched_offset;
        end else if (lapsed) begin
            offset_known <= 1'b0;
        end else if (joint_exit & ~offset_known) begin
            offset_known <= 1'b1;
            offset <= measured;
        end else if (joint_exit & (measured != offset)) begin
            offset_known <= 1'b0;
        end
    end

    // the load decides as a lagging read does, so the first joint action
    // can land two sets after the paired one
    wire [3:0] offset_now = load ? paired_set0 - paired_set1 : relearn ? matched_offset : offset;
    wire       known_now = (offset_known | load | relearn) & ~doubt;

    // lagging lane and target, in lane 0 numbering
    wire [3:0] seq1_common = seq1 + offset_now;
    wire [3:0] gap = seq0 - seq1_common;
    wire       lane0_leads = ~gap[3];
    wire       lane1_leads = gap[3] | (gap == 4'd0);
    wire       lagging_read = (read[1] & lane0_leads) | (read[0] & lane1_leads) | load;
    wire [3:0] lead = lane0_leads ? seq0 : seq1_common;
    wire [3:0] lag = lane0_leads ? seq1_common : seq0;

    // A command reaches a lane's queue three cycles after the read that
    // issues it. A leading lane inside a group of 5 GT/s sets can read a set
    // in each of those cycles, so its target then lies four sets ahead
    // instead of two. At 10 GT/s sets lie further apart.
    wire       lead_busy = lane0_leads ? busy[0] : busy[1];
    wire [3:0] first_target = lead + (lead_busy ? 4'd4 : 4'd2);

    // The pair is steered on the sum of its fills. After a receive reset
    // the two fills can stand 5 words apart, where a band on each fill alone
    // wanted an insertion and a deletion at once. At 5,600 ppm one action a
    // set only just outruns the drift, so the sum settles at the edge of the
    // band, and the band is kept to a sum of 23 to 25 words. Without a dead
    // band the 5 GT/s deletions at low offsets emptied a gearbox.
    wire [5:0] fill_sum = {1'b0, fill0} + {1'b0, fill1};
    wire       want_insert = (fill_sum < HALF_SUM - 6'd1);
    wire       want_delete = (fill_sum > HALF_SUM + 6'd1);

    // Closely spaced sets can give the same first target twice before the
    // lagging lane reaches it. The last target is kept until then, and a
    // read that gives no later first target commands the set after the last
    // one instead, so that every set read can act. That set must still fit
    // the lagging lane's queue of four.
    reg        pending;
    reg  [3:0] pending_target;
    wire [3:0] beyond = first_target - pending_target;
    wire       reached = ((lag - pending_target) < 4'd8);
    wire       later_target = ~pending | renumbered | (~beyond[3] & (beyond != 4'd0));
    wire [3:0] next_target = pending_target + 4'd1;
    wire [3:0] queued = next_target - lag;
    wire [3:0] target = later_target ? first_target : next_target;

    // a target more than seven sets past the lagging lane's last one is
    // taken there for an old one and dropped
    wire [3:0] ahead = target - lag;
    wire       issue = known_now & ~jump & lagging_read & (want_insert | want_delete) & (later_target | (queued <= 4'd4))
                       & ~ahead[3];

    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            pending <= 1'b0;
            pending_target <= 4'd0;
        end else if (issue) begin
            pending <= 1'b1;
            pending_target <= target;
        end else if (~offset_known | renumbered) begin
            pending <= 1'b0;
            pending_target <= 4'd0;
        end else if (reached) begin
            pending <= 1'b0;
        end
    end

    // commands, in each lane's own numbering
    always @(posedge clk) begin
        if (rst) begin
            cmd_valid <= 2'd0;
            cmd_insert <= 2'd0;
            cmd_seq0 <= 4'd0;
            cmd_seq1 <= 4'd0;
        end else if (issue) begin
            cmd_valid <= 2'b11;
            cmd_insert <= {2{want_insert}};
            cmd_seq0 <= target;
            cmd_seq1 <= target - offset_now;
        end else begin
            cmd_valid <= 2'd0;
        end
    end

endmodule
