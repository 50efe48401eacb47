module rtmr_skp_coord #(
    parameter ELASTIC_DEPTH = 24
) (
    input            clk,
    input            rst,
    input            x2,
    input            deskewed,
    input      [1:0] marker_in,
    input      [1:0] marker_out,
    input      [1:0] candidate,
    input            load,
    input      [1:0] stopped,
    input      [3:0] seq0,
    input      [3:0] seq1,
    input      [4:0] fill0,
    input      [4:0] fill1,
    output reg [1:0] cmd_valid,
    output reg [1:0] cmd_insert,
    output reg [3:0] cmd_seq0,
    output reg [3:0] cmd_seq1,
    output     [1:0] steered
);

    localparam [4:0] HALF_FILL = ELASTIC_DEPTH / 2;
    localparam [5:0] HALF_SUM = ELASTIC_DEPTH;
    localparam [6:0] STEER_DELAY = 7'd32;
    localparam [6:0] STEER_QUIET = 7'd72;

    // The mode bit comes from the register file on tx_clk_div2. It is taken
    // here on this clock first, so that only one register stands on the half
    // cycle path and the cones below start from a full tx_clk_div4 cycle.
    reg        x2_mode;

    always @(posedge clk) begin
        if (rst) begin
            x2_mode <= 1'b0;
        end else begin
            x2_mode <= x2;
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
    wire [13:0] since;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : track
            reg  [4:0] held;
            reg  [5:0] quiet;
            reg        counted;
            wire       settled = quiet[5];
            wire       entering = marker_in[lane];
            wire       exiting = marker_out[lane];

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
                    if (entering) begin
                        quiet <= 6'd0;
                    end else if (~settled) begin
                        quiet <= quiet + 6'd1;
                    end
                end
            end

            // a set read with no marker entering is a 5 GT/s set that the lane
            // deleted. It moves the set number past the markers still held, so
            // their numbers are not trusted until the line has emptied
            always @(posedge clk) begin
                if (rst | ~x2_mode | ~deskewed) begin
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

            // cycles since the last set was read, up to 72. A 5 GT/s set
            // that the lane deleted counts as read, although no marker enters
            reg [6:0] idle;

            always @(posedge clk) begin
                if (rst | ~x2_mode) begin
                    idle <= STEER_QUIET;
                end else if (entering | (read[lane] & ~restart[lane])) begin
                    idle <= 7'd0;
                end else if (idle != STEER_QUIET) begin
                    idle <= idle + 7'd1;
                end
            end

            assign since[7*lane +: 7] = idle;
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

    always @(posedge clk) begin
        if (rst | ~x2_mode | jump) begin
            offset_known <= 1'b0;
            offset <= 4'd0;
        end else if (load) begin
            offset_known <= 1'b1;
            offset <= paired_set0 - paired_set1;
        end else if (~deskewed) begin
            offset_known <= 1'b0;
            offset <= 4'd0;
        end else if (joint_exit & ~offset_known) begin
            offset_known <= 1'b1;
            offset <= measured;
        end else if (joint_exit & (measured != offset)) begin
            offset_known <= 1'b0;
        end
    end

    // the load decides as a lagging read does, so the first joint action
    // can land two sets after the paired one
    wire [3:0] offset_now = load ? paired_set0 - paired_set1 : offset;
    wire       known_now = offset_known | load;

    // lagging lane and target, in lane 0 numbering
    wire [3:0] seq1_common = seq1 + offset_now;
    wire [3:0] gap = seq0 - seq1_common;
    wire       lane0_leads = ~gap[3];
    wire       lane1_leads = gap[3] | (gap == 4'd0);
    wire       lagging_read = (read[1] & lane0_leads) | (read[0] & lane1_leads) | load;
    wire [3:0] lead = lane0_leads ? seq0 : seq1_common;
    wire [3:0] lag = lane0_leads ? seq1_common : seq0;
    wire [3:0] first_target = lead + 4'd2;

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
    wire       later_target = ~pending | (~beyond[3] & (beyond != 4'd0));
    wire [3:0] next_target = pending_target + 4'd1;
    wire [3:0] queued = next_target - lag;
    wire [3:0] target = later_target ? first_target : next_target;
    wire       issue = known_now & ~jump & lagging_read & (want_insert | want_delete) & (later_target | (queued <= 4'd4));

    always @(posedge clk) begin
        if (rst | ~x2_mode) begin
            pending <= 1'b0;
            pending_target <= 4'd0;
        end else if (issue) begin
            pending <= 1'b1;
            pending_target <= target;
        end else if (~offset_known) begin
            pending <= 1'b0;
            pending_target <= 4'd0;
        end else if (reached) begin
            pending <= 1'b0;
        end
    end

    // A receive reset flushes the queue of its own lane only, so a joint
    // command may act on the other lane alone. A lane whose stream has stopped
    // has flushed its queue and owes nothing. When the pair or its offset is
    // lost before the lagging lane has passed the last commanded set, each lane
    // refuses its markers up to the one behind that set, as for a lone command.
    wire       lost = offset_known & pending & (~deskewed | jump);
    wire [7:0] lost_target = {pending_target - offset, pending_target};
    wire [1:0] flushed;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : flush
            wire [3:0] distance = lost_target[4*lane +: 4] - seqs[4*lane +: 4];
            reg        owed;
            reg  [3:0] owed_set;

            always @(posedge clk) begin
                if (rst | ~x2_mode | restart[lane] | stopped[lane]) begin
                    owed <= 1'b0;
                    owed_set <= 4'd0;
                end else if (lost & ~distance[3]) begin
                    owed <= 1'b1;
                    owed_set <= lost_target[4*lane +: 4];
                end else if (read[lane] & (seqs[4*lane +: 4] == owed_set) & marker_in[lane]) begin
                    // the set kept its marker, so the next one is not refused
                    owed <= 1'b0;
                end else if (read[lane] & (seqs[4*lane +: 4] == owed_set + 4'd1)) begin
                    owed <= 1'b0;
                end
            end

            assign flushed[lane] = owed;
        end
    endgenerate

    // While the pair measures and the other lane is out, a running lane
    // follows its own fill towards half fill, where a returning lane starts.
    // The other lane is out once it has sent no marker for 72 cycles or its
    // words have stopped, and while its buffer reads empty. Steering starts
    // at least 32 cycles after the lane's last marker, when any pairing on
    // that marker has loaded. It ends when the other lane's buffer starts to
    // refill or one of its markers enters its line, so that the lane's next
    // markers can pair.
    wire [1:0] lone_issue;
    wire [1:0] lone_insert;
    wire [7:0] lone_seq;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : steer
            wire [4:0] fill = lane ? fill1 : fill0;
            wire [4:0] partner_fill = lane ? fill0 : fill1;
            wire       partner_empty = (partner_fill == 5'd0);
            wire [3:0] seq = seqs[4*lane +: 4];
            wire [6:0] own_since = since[7*lane +: 7];
            wire [6:0] partner_since = since[7*(1-lane) +: 7];
            wire       partner_marker = marker_in[1-lane];
            reg        steering;
            reg        next_owed;
            reg        next_insert;
            reg        later_owed;
            reg        later_insert;
            reg        acted;

            // The start commands the next set. After it, each set read
            // commands the set after the next one, which the lane reads at
            // least two sets later. A command for the next set could arrive
            // too late where a 10 GT/s deletion brings the following block
            // within three cycles, and it would then hold a queue entry
            // until it expires nine sets later.
            wire start = ~deskewed & ~steering & ~next_owed & ~later_owed & ~read[lane] & ~marker_in[lane]
                         & (((own_since == STEER_DELAY) & (partner_since == STEER_QUIET))
                            | ((own_since >= STEER_DELAY) & stopped[1 - lane]))
                         & partner_empty & ~stopped[lane];
            wire due = (start | (steering & read[lane])) & ~partner_marker & partner_empty & ~deskewed;

            // The fill once the action for the next set is taken. The action
            // for the set after it is left out, because at high offsets it
            // only makes up the drift until it lands.
            wire [5:0] projected = {1'b0, fill}
                                   + {5'd0, next_owed & next_insert} - {5'd0, next_owed & ~next_insert};
            wire       low = (projected < {1'b0, HALF_FILL}) | projected[5];
            wire       high = (projected > {1'b0, HALF_FILL}) & ~projected[5];

            assign lone_issue[lane] = due & (low | high);
            assign lone_insert[lane] = low;
            assign lone_seq[4*lane +: 4] = start ? seq + 4'd1 : seq + 4'd2;

            always @(posedge clk) begin
                if (rst | ~x2_mode | deskewed | stopped[lane] | restart[lane]) begin
                    steering <= 1'b0;
                end else begin
                    steering <= (steering | start) & ~partner_marker & partner_empty;
                end
            end

            // sets that may carry a lone action, the next one, the one after
            // it and the one last read
            always @(posedge clk) begin
                if (rst | ~x2_mode | restart[lane] | stopped[lane]) begin
                    next_owed <= 1'b0;
                    next_insert <= 1'b0;
                    later_owed <= 1'b0;
                    later_insert <= 1'b0;
                    acted <= 1'b0;
                end else if (read[lane]) begin
                    acted <= next_owed & ~marker_in[lane];
                    next_owed <= later_owed;
                    next_insert <= later_insert;
                    later_owed <= lone_issue[lane];
                    later_insert <= lone_insert[lane];
                end else if (lone_issue[lane]) begin
                    next_owed <= 1'b1;
                    next_insert <= lone_insert[lane];
                end
            end

            // A marker of a set that may carry a lone action is not a
            // candidate at the deskew. A commanded set read without a marker
            // is a 5 GT/s set that the lane deleted, and the marker behind it
            // would stand a set early against the other lane, so it is
            // refused as well. A 10 GT/s block keeps its marker.
            assign steered[lane] = steering | next_owed | later_owed | acted | flushed[lane];
        end
    endgenerate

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
            cmd_valid <= lone_issue;
            cmd_insert <= lone_insert;
            cmd_seq0 <= lone_seq[3:0];
            cmd_seq1 <= lone_seq[7:4];
        end
    end

endmodule
