module rtmr_deskew (
    input         clk,
    input         rst,
    input         x2,
    input  [1:0]  in_valid,
    input  [39:0] in_word0,
    input  [39:0] in_word1,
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
    wire [1:0] returning;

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
            wire [4:0]  read_address = write_address - 5'd1 - delay;
            wire        word_marker = (word == MARKER_10G) | (word == MARKER_5G);
            wire [45:0] read_data;
            reg  [31:0] presence;
            reg         present;
            reg  [2:0]  silent;
            reg         starting;

            rtmr_sram_32x46 u_sram (
                .clk(clk),
                .write_enable(x2),
                .write_address(write_address),
                .write_data({word_marker, byte_parity(word), word}),
                .read_enable(x2),
                .read_address(read_address),
                .read_data(read_data)
            );

            // A stream that starts or returns is held back until the pair
            // loads its delays. The first read after the load then addresses
            // the paired marker in both lanes, so the stream leaves deskewed
            // from that marker on and no slot is lost to the load.
            // A lane that ran on while its partner was out is held as well
            // from the partner's first word. Its gearbox then empties and
            // starts again at the paired marker with the partner's, since a
            // stream that ran on keeps its own phase at the pins and a change
            // of its delay would only cut it.
            always @(posedge clk) begin
                if (rst | ~x2 | broken[lane]) begin
                    starting <= 1'b1;
                end else if (load) begin
                    starting <= 1'b0;
                end else if (returning[1 - lane]) begin
                    starting <= 1'b1;
                end
            end

            assign returning[lane] = starting & in_valid[lane];

            // a change of delay in a running stream clears the presence bits,
            // so the next d + 1 reads, which all address words written before
            // the change, come out invalid and unchecked
            always @(posedge clk) begin
                if (rst | ~x2 | (delay_change[lane] & ~starting)) begin
                    presence <= 32'd0;
                end else begin
                    presence[write_address] <= in_valid[lane];
                end
            end

            always @(posedge clk) begin
                if (rst | ~x2) begin
                    present <= 1'b0;
                end else begin
                    present <= presence[read_address] & ~starting;
                end
            end

            // A running buffer leaves at most two cycles without a word, and a
            // refill to half takes longer than seven. Seven empty cycles
            // therefore end the stream. The pair measures again at once, so
            // that the SKP coordinator can steer the other lane, and the new
            // stream, which may stand at another offset, is paired afresh.
            always @(posedge clk) begin
                if (rst | ~x2 | in_valid[lane]) begin
                    silent <= 3'd0;
                end else if (silent != 3'd7) begin
                    silent <= silent + 3'd1;
                end
            end

            assign broken[lane] = (silent == 3'd7);

            // x1 passes the lane word straight through
            assign out_valid[lane] = x2 ? present : in_valid[lane] & ~rst;
            assign out_words[40*lane +: 40] = x2 ? (present ? read_data[39:0] : 40'd0) : word;

            assign marker_in[lane] = x2 & in_valid[lane] & word_marker;
            assign marker_out[lane] = x2 & present & read_data[45];
            assign parity_bad[lane] = x2 & present & (byte_parity(read_data[39:0]) != read_data[44:40]);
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

    assign next_delays[4:0] = lane0_first ? age0 : 5'd0;
    assign next_delays[9:5] = lane1_first ? age1 : 5'd0;
    assign delay_change[0] = load & (next_delays[4:0] != delays[4:0]);
    assign delay_change[1] = load & (next_delays[9:5] != delays[9:5]);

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
        if (rst | ~x2) begin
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
        if (rst | ~x2 | broken[0] | marker_in[0]) begin
            quiet0 <= 7'd0;
        end else if (quiet0 != CANDIDATE_QUIET) begin
            quiet0 <= quiet0 + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (rst | ~x2 | broken[1] | marker_in[1]) begin
            quiet1 <= 7'd0;
        end else if (quiet1 != CANDIDATE_QUIET) begin
            quiet1 <= quiet1 + 7'd1;
        end
    end

    // unpaired candidates, each waiting out the range for its partner
    always @(posedge clk) begin
        if (rst | ~x2) begin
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
        if (rst | ~x2) begin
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
        if (rst | ~x2 | (state == MEASURE) | lone_exit) begin
            joint_before <= 1'b0;
        end else if (joint_exit) begin
            joint_before <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst | ~x2) begin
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
