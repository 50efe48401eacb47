Release 1.2's RTL change of the SKP coordinators and the deskew. It keeps release 1.1's change: a running lane
steered at every set it reads, the pair steered on the sum of its fills with the first joint decision at the load,
markers of commanded sets refused (and the marker behind a set that lost its own), and markers of a joint command
that a receive reset left to one lane refused (review rows FP-8, FP-9, FP-11 and FR-1 to FR-13). The coordinators
and the deskew each take CTRL.x2 through a register of their own on tx_clk_div4, and the deskew's marker outputs
carry no mode term, so the mode register's half-cycle path ends at those registers (FP-12, FP-15). A lane that runs
on while its partner is out is no longer held: at the load it keeps its delay and the returning lane takes the
measured offset from it. Training, restarts and the drain leave the later lane at a standing margin of 5 cycles at
10 GT/s and 13 at 5 GT/s, or what the range leaves, so that a lane that returns a few words of fill later still
keeps the offset. Delay beyond the skew and the margin is drained by deleting one SKP unit from both streams at the
same set, at 5 GT/s only in whole groups of one slot and four sets, which leave every gearbox where it was. Where the
offset cannot be taken, or both lanes run and a delay changes at 5 GT/s, both lanes restart from training delays at
a marker that both count as the first one that a running lane has not sent, so no 5 GT/s gearbox starts again in
mid-stream (FP-10, FP-13, FP-16, FR-14, FR-15).

diff -ruN a/rtl/rtmr.v b/rtl/rtmr.v
--- a/rtl/rtmr.v
+++ b/rtl/rtmr.v
@@ -104,6 +104,10 @@
     wire [1:0]   range_error;
     wire [3:0]   marker_in;
     wire [3:0]   marker_out;
+    wire [3:0]   steered;
+    wire [3:0]   candidate;
+    wire [1:0]   load;
+    wire [3:0]   stopped;
 
     // clocks and resets
     rtmr_top_clkgen u_clkgen (
@@ -277,6 +281,8 @@
         .in_valid   (rxq_valid[1:0]),
         .in_word0   (rxq_word[39:0]),
         .in_word1   (rxq_word[79:40]),
+        .in_deleted ({rxq_skp_event[3], rxq_skp_event[1]}),
+        .steered    (steered[1:0]),
         .out_valid  (deskew_valid[1:0]),
         .out_word0  (deskew_word[39:0]),
         .out_word1  (deskew_word[79:40]),
@@ -286,7 +292,10 @@
         .parity_err (parity_error[1:0]),
         .range_err  (range_error[0]),
         .marker_in  (marker_in[1:0]),
-        .marker_out (marker_out[1:0])
+        .marker_out (marker_out[1:0]),
+        .candidate  (candidate[1:0]),
+        .load       (load[0]),
+        .stopped    (stopped[1:0])
     );
 
     rtmr_deskew u_deskew_connector (
@@ -296,6 +305,8 @@
         .in_valid   (rxq_valid[3:2]),
         .in_word0   (rxq_word[119:80]),
         .in_word1   (rxq_word[159:120]),
+        .in_deleted ({rxq_skp_event[7], rxq_skp_event[5]}),
+        .steered    (steered[3:2]),
         .out_valid  (deskew_valid[3:2]),
         .out_word0  (deskew_word[119:80]),
         .out_word1  (deskew_word[159:120]),
@@ -305,7 +316,10 @@
         .parity_err (parity_error[3:2]),
         .range_err  (range_error[1]),
         .marker_in  (marker_in[3:2]),
-        .marker_out (marker_out[3:2])
+        .marker_out (marker_out[3:2]),
+        .candidate  (candidate[3:2]),
+        .load       (load[1]),
+        .stopped    (stopped[3:2])
     );
 
     // SKP coordination, host pair and connector pair
@@ -316,6 +330,9 @@
         .deskewed   (deskewed[0]),
         .marker_in  (marker_in[1:0]),
         .marker_out (marker_out[1:0]),
+        .candidate  (candidate[1:0]),
+        .load       (load[0]),
+        .stopped    (stopped[1:0]),
         .seq0       (rxq_skp_seq[3:0]),
         .seq1       (rxq_skp_seq[7:4]),
         .fill0      (rxq_fill[4:0]),
@@ -323,7 +340,8 @@
         .cmd_valid  (skp_cmd_valid[1:0]),
         .cmd_insert (skp_cmd_insert[1:0]),
         .cmd_seq0   (skp_cmd_seq[3:0]),
-        .cmd_seq1   (skp_cmd_seq[7:4])
+        .cmd_seq1   (skp_cmd_seq[7:4]),
+        .steered    (steered[1:0])
     );
 
     rtmr_skp_coord u_skp_coord_connector (
@@ -333,6 +351,9 @@
         .deskewed   (deskewed[1]),
         .marker_in  (marker_in[3:2]),
         .marker_out (marker_out[3:2]),
+        .candidate  (candidate[3:2]),
+        .load       (load[1]),
+        .stopped    (stopped[3:2]),
         .seq0       (rxq_skp_seq[11:8]),
         .seq1       (rxq_skp_seq[15:12]),
         .fill0      (rxq_fill[14:10]),
@@ -340,7 +361,8 @@
         .cmd_valid  (skp_cmd_valid[3:2]),
         .cmd_insert (skp_cmd_insert[3:2]),
         .cmd_seq0   (skp_cmd_seq[11:8]),
-        .cmd_seq1   (skp_cmd_seq[15:12])
+        .cmd_seq1   (skp_cmd_seq[15:12]),
+        .steered    (steered[3:2])
     );
 
     // lane map, source receive lane of each transmit lane
diff -ruN a/rtl/rtmr_deskew.v b/rtl/rtmr_deskew.v
--- a/rtl/rtmr_deskew.v
+++ b/rtl/rtmr_deskew.v
@@ -5,6 +5,8 @@
     input  [1:0]  in_valid,
     input  [39:0] in_word0,
     input  [39:0] in_word1,
+    input  [1:0]  in_deleted,
+    input  [1:0]  steered,
     output [1:0]  out_valid,
     output [39:0] out_word0,
     output [39:0] out_word1,
@@ -14,7 +16,10 @@
     output [1:0]  parity_err,
     output        range_err,
     output [1:0]  marker_in,
-    output [1:0]  marker_out
+    output [1:0]  marker_out,
+    output [1:0]  candidate,
+    output        load,
+    output [1:0]  stopped
 );
 
     localparam MEASURE = 1'b0;
@@ -26,13 +31,26 @@
     localparam [6:0] CANDIDATE_QUIET = 7'd72;
     localparam [6:0] CLEAR_QUIET = 7'd60;
     localparam [4:0] RANGE = 5'd30;
-    localparam [6:0] STEER_DELAY = 7'd32;
-    localparam [6:0] STEER_QUIET = 7'd72;
 
     // first word of a SKP block (10 GT/s) or SKP ordered set (5 GT/s), the
     // same words on which the lane advances its set number
     localparam [39:0] MARKER_10G = {1'b0, 1'b1, 2'd3, 4'hF, 32'hCCCCCCCC};
     localparam [39:0] MARKER_5G = {1'b0, 1'b1, 2'd1, 4'h3, 32'h00003C3C};
+    localparam [39:0] SKP_WORD_10G = {1'b0, 1'b0, 2'd3, 4'hF, 32'hCCCCCCCC};
+    localparam [4:0]  LONGEST = 5'd30;
+
+    // A 5 GT/s set is 20 code bits, 1.25 cycles of the transmit lane, so
+    // four deletions go with five cycles of delay. The fifth cycle is an
+    // empty slot skipped before the four, which keeps each gearbox at or
+    // above its level before the drain.
+    localparam [2:0]  SETS_PER_SLOT = 3'd4;
+
+    // The drain stops with the later lane this far above 0, so that a lane
+    // that returns a few words of fill later than before still keeps the
+    // offset. A return's fill spread is up to 5 words, 5 cycles at 10 GT/s
+    // and 12.5 at 5 GT/s.
+    localparam [4:0]  MARGIN_10G = 5'd5;
+    localparam [4:0]  MARGIN_5G = 5'd13;
 
     // even parity, one bit per byte
     function [4:0] byte_parity;
@@ -51,7 +69,16 @@
     wire [1:0] delay_change;
     wire [1:0] parity_bad;
     wire [1:0] broken;
-    wire       load;
+    wire [1:0] opening;
+    wire [1:0] held;
+    wire       restart;
+    wire [7:0] markers_seen;
+    wire [1:0] skip;
+    wire [7:0] units;
+    wire [1:0] slow;
+    wire [1:0] slow_next;
+    reg  [9:0] marks;
+    reg  [9:0] candidate_addresses;
 
     reg        state;
     reg  [6:0] quiet0;
@@ -61,9 +88,27 @@
     reg  [4:0] age0;
     reg  [4:0] age1;
     reg  [1:0] mismatches;
+    reg        draining;
+    reg  [1:0] due;
+    reg        due_slot;
+    reg  [3:0] due_unit;
+    reg  [2:0] spare;
     reg  [1:0] parity_err_q;
     reg        range_err_q;
 
+    // CTRL.x2 comes from the register file on tx_clk_div2 and may change
+    // only while the tracker is disabled, so a register here takes the half
+    // cycle path off the selects into the lanes
+    reg        x2_mode;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            x2_mode <= 1'b0;
+        end else begin
+            x2_mode <= x2;
+        end
+    end
+
     always @(posedge clk) begin
         if (rst) begin
             write_address <= 5'd0;
@@ -78,62 +123,175 @@
         for (lane = 0; lane < 2; lane = lane + 1) begin : line
             wire [39:0] word = in_words[40*lane +: 40];
             wire [4:0]  delay = delays[5*lane +: 5];
-            wire [4:0]  read_address = write_address - 5'd1 - delay;
             wire        word_marker = (word == MARKER_10G) | (word == MARKER_5G);
             wire [45:0] read_data;
             reg  [31:0] presence;
+            reg  [31:0] unit;
             reg         present;
             reg  [2:0]  silent;
             reg         starting;
+            reg         after_marker;
+            reg         rate_5g;
+            reg  [4:0]  last_unit;
+            reg         unit_open;
+            reg  [3:0]  count;
+            reg         dropped;
+
+            // A unit is what the drain may take out: the first SKP word after
+            // a 10 GT/s marker, or a whole 5 GT/s set
+            always @(posedge clk) begin
+                if (rst | ~x2_mode) begin
+                    after_marker <= 1'b0;
+                    rate_5g <= 1'b0;
+                end else begin
+                    if (in_valid[lane]) begin
+                        after_marker <= (word == MARKER_10G);
+                    end
+                    if (in_valid[lane] & word_marker) begin
+                        rate_5g <= (word == MARKER_5G);
+                    end
+                end
+            end
+
+            // The model allows one SKP action a set, so a 10 GT/s block that
+            // its lane shortened offers no unit. The lane reports a deletion
+            // with the word behind the deleted one, which is normally the
+            // unit itself. A later one clears the unit if it is not yet read.
+            wire is_unit = ((word == SKP_WORD_10G) & after_marker & ~in_deleted[lane]) | (word == MARKER_5G);
+
+            always @(posedge clk) begin
+                if (rst | ~x2_mode) begin
+                    last_unit <= 5'd0;
+                    unit_open <= 1'b0;
+                end else if (in_valid[lane]) begin
+                    if (is_unit) begin
+                        last_unit <= write_address;
+                    end
+                    unit_open <= (word == SKP_WORD_10G) & (is_unit | unit_open);
+                end
+            end
+
+            wire late_deletion = in_deleted[lane] & unit_open & ~(in_valid[lane] & is_unit);
+
+            // read address, one further where the drain skips
+            wire [4:0] base_address = write_address - 5'd1 - delay;
+            wire       base_present = presence[base_address] & ~starting;
+            wire       base_unit = base_present & unit[base_address];
+            wire       take_unit = due[lane] & ~due_slot & base_unit & (count + 4'd1 == due_unit);
+            wire       take_slot = due[lane] & due_slot & ~presence[base_address] & ~starting;
+            wire [4:0] read_address = base_address + {4'd0, skip[lane]};
+
+            assign skip[lane] = take_unit | take_slot;
 
             rtmr_sram_32x46 u_sram (
                 .clk(clk),
-                .write_enable(x2),
+                .write_enable(x2_mode),
                 .write_address(write_address),
                 .write_data({word_marker, byte_parity(word), word}),
-                .read_enable(x2),
+                .read_enable(x2_mode),
                 .read_address(read_address),
                 .read_data(read_data)
             );
 
             // A stream that starts or returns is held back until the pair
-            // loads its delays. The first read after the load then addresses
-            // the paired marker in both lanes, so the stream leaves deskewed
-            // from that marker on and no slot is lost to the load.
+            // loads its delays, and then until its read reaches the paired
+            // marker. After a restart each lane reads on but sends nothing
+            // until the marker that both lanes count as the first one that
+            // the running lane has not sent before, so that both gearboxes
+            // start together on one set.
+            reg         seeking;
+            reg  [3:0]  seen;
+            wire        leaving = present & read_data[45];
+            wire        found = seeking & armed & leaving & (seen + 4'd1 == restart_marker);
+
+            assign opening[lane] = starting & ~seeking & (state == HOLD) & (read_address == marks[5*lane +: 5]);
+
             always @(posedge clk) begin
-                if (rst | ~x2 | broken[lane]) begin
+                if (rst | ~x2_mode | broken[lane] | restart) begin
                     starting <= 1'b1;
-                end else if (load) begin
+                end else if (opening[lane] | found) begin
                     starting <= 1'b0;
                 end
             end
 
-            // a change of delay in a running stream clears the presence bits,
-            // so the next d + 1 reads, which all address words written before
-            // the change, come out invalid and unchecked
             always @(posedge clk) begin
-                if (rst | ~x2 | (delay_change[lane] & ~starting)) begin
+                if (rst | ~x2_mode | broken[lane] | found) begin
+                    seeking <= 1'b0;
+                end else if (restart) begin
+                    seeking <= 1'b1;
+                end
+            end
+
+            // markers leaving the line since the restart, sent or not
+            always @(posedge clk) begin
+                if (rst | ~x2_mode | restart) begin
+                    seen <= 4'd0;
+                end else begin
+                    seen <= seen + {3'd0, leaving};
+                end
+            end
+
+            assign markers_seen[4*lane +: 4] = seen + {3'd0, leaving};
+
+            // a new delay in a running stream at 10 GT/s clears the presence
+            // bits, so the next d + 1 reads, which all address words written
+            // before the change, come out invalid and unchecked
+            always @(posedge clk) begin
+                if (rst | ~x2_mode | (delay_change[lane] & ~starting & ~restart)) begin
                     presence <= 32'd0;
+                    unit <= 32'd0;
                 end else begin
                     presence[write_address] <= in_valid[lane];
+                    unit[write_address] <= in_valid[lane] & is_unit;
+                    if (late_deletion & (last_unit != write_address)) begin
+                        unit[last_unit] <= 1'b0;
+                    end
                 end
             end
 
+            wire read_present = presence[read_address] & (~starting | opening[lane] | seeking);
+
             always @(posedge clk) begin
-                if (rst | ~x2) begin
+                if (rst | ~x2_mode | restart) begin
                     present <= 1'b0;
                 end else begin
-                    present <= presence[read_address] & ~starting;
+                    present <= read_present;
+                end
+            end
+
+            // units read or dropped since the load
+            wire read_unit = read_present & unit[read_address];
+
+            always @(posedge clk) begin
+                if (rst | ~x2_mode | load) begin
+                    count <= 4'd0;
+                end else begin
+                    count <= count + {3'd0, take_unit} + {3'd0, read_unit};
+                end
+            end
+
+            // a dropped 5 GT/s set takes its marker along, which still counts
+            // as an exit for the exit checks and the SKP coordinator
+            always @(posedge clk) begin
+                if (rst | ~x2_mode) begin
+                    dropped <= 1'b0;
+                end else begin
+                    dropped <= take_unit & rate_5g;
                 end
             end
 
+            assign units[4*lane +: 4] = count + {3'd0, read_unit};
+            assign held[lane] = starting;
+            assign slow[lane] = rate_5g;
+            assign slow_next[lane] = (in_valid[lane] & word_marker) ? (word == MARKER_5G) : rate_5g;
+
             // A running buffer leaves at most two cycles without a word, and a
             // refill to half takes longer than seven. Seven empty cycles
             // therefore end the stream. The pair measures again at once, so
             // that the SKP coordinator can steer the other lane, and the new
             // stream, which may stand at another offset, is paired afresh.
             always @(posedge clk) begin
-                if (rst | ~x2 | in_valid[lane]) begin
+                if (rst | ~x2_mode | in_valid[lane]) begin
                     silent <= 3'd0;
                 end else if (silent != 3'd7) begin
                     silent <= silent + 3'd1;
@@ -143,87 +301,172 @@
             assign broken[lane] = (silent == 3'd7);
 
             // x1 passes the lane word straight through
-            assign out_valid[lane] = x2 ? present : in_valid[lane] & ~rst;
-            assign out_words[40*lane +: 40] = x2 ? (present ? read_data[39:0] : 40'd0) : word;
+            wire sent = present & (~seeking | found);
+
+            assign out_valid[lane] = x2_mode ? sent : in_valid[lane] & ~rst;
+            assign out_words[40*lane +: 40] = x2_mode ? (sent ? read_data[39:0] : 40'd0) : word;
 
-            assign marker_in[lane] = x2 & in_valid[lane] & word_marker;
-            assign marker_out[lane] = x2 & present & read_data[45];
-            assign parity_bad[lane] = x2 & present & (byte_parity(read_data[39:0]) != read_data[44:40]);
+            // No mode term here. The SKP coordinator takes the mode through a
+            // register of its own, and a term from the mode register would
+            // put its half cycle path back into the coordinator's cones.
+            // Every register that these reach is cleared in x1.
+            assign marker_in[lane] = in_valid[lane] & word_marker;
+            assign marker_out[lane] = (sent & read_data[45]) | dropped;
+            assign parity_bad[lane] = x2_mode & present & (byte_parity(read_data[39:0]) != read_data[44:40]);
         end
     endgenerate
 
     assign out_word0 = out_words[39:0];
     assign out_word1 = out_words[79:40];
 
-    // While the pair measures, the SKP coordinator may command a SKP action
-    // for one lane only, on its next set, once the other lane has had no
-    // marker for 72 cycles. It decides 32 cycles after the lane's last
-    // marker, from counts kept exactly as here. That next marker is never a
-    // candidate, because its set may be longer, shorter or missing in this
-    // lane only.
-    reg [6:0] since0;
-    reg [6:0] since1;
-    reg       steered0;
-    reg       steered1;
+    // A marker that the SKP coordinator marks as steered may stand a SKP
+    // action apart from the other lane, so it is never a candidate
+    wire candidate0 = marker_in[0] & (quiet0 >= CANDIDATE_QUIET) & ~steered[0];
+    wire candidate1 = marker_in[1] & (quiet1 >= CANDIDATE_QUIET) & ~steered[1];
+    wire together = candidate0 & candidate1;
+    wire lane0_first = candidate1 & waiting0;
+    wire lane1_first = candidate0 & waiting1;
+    wire paired = together | lane0_first | lane1_first;
+    wire expired0 = waiting0 & (age0 == RANGE) & ~paired;
+    wire expired1 = waiting1 & (age1 == RANGE) & ~paired;
+    wire clear0 = ~marker_in[0] & (quiet0 >= CLEAR_QUIET);
+    wire clear1 = ~marker_in[1] & (quiet1 >= CLEAR_QUIET);
+    wire out_of_range = (state == MEASURE) & ((expired0 & clear1) | (expired1 & clear0));
+    assign load = (state == MEASURE) & paired;
 
-    always @(posedge clk) begin
-        if (rst | ~x2) begin
-            since0 <= STEER_QUIET;
-        end else if (marker_in[0]) begin
-            since0 <= 7'd0;
-        end else if (since0 != STEER_QUIET) begin
-            since0 <= since0 + 7'd1;
+    // Delays as after training, the later lane at the margin or as near it
+    // as the range leaves. Where only one lane returns, the lane that runs
+    // on keeps its delay and the returning lane takes the measured offset
+    // from it, so the running stream is not cut. Where that would leave 0 to
+    // 30 cycles, both restart as after training.
+    wire [4:0] offset0 = lane0_first ? age0 : 5'd0;
+    wire [4:0] offset1 = lane1_first ? age1 : 5'd0;
+    wire [4:0] offset = offset0 | offset1;
+    wire [4:0] margin = (candidate0 ? slow_next[0] : slow_next[1]) ? MARGIN_5G : MARGIN_10G;
+    wire [4:0] room = LONGEST - offset;
+    wire [4:0] pad = (margin > room) ? room : margin;
+    wire [4:0] fresh0 = offset0 + pad;
+    wire [4:0] fresh1 = offset1 + pad;
+    wire [6:0] kept0 = {2'd0, delays[9:5]} + {2'd0, offset0} - {2'd0, offset1};
+    wire [6:0] kept1 = {2'd0, delays[4:0]} + {2'd0, offset1} - {2'd0, offset0};
+    wire       keep0 = ~held[0] & held[1] & ~kept1[6] & (kept1[5:0] <= {1'b0, LONGEST});
+    wire       keep1 = ~held[1] & held[0] & ~kept0[6] & (kept0[5:0] <= {1'b0, LONGEST});
+
+    // At 5 GT/s a new delay in a running stream would restart its gearbox
+    // in mid-stream at whatever level the break left, which can run empty
+    // later. Where both lanes run and a delay changes, both therefore
+    // restart at a common marker as well. At 10 GT/s the start level
+    // covers such a break, and the shorter gap is kept.
+    wire   fresh_break = ~(|held) & (|delay_change);
+
+    assign restart = load & ~keep0 & ~keep1 & ((held[0] ^ held[1]) | (fresh_break & slow_next[0]));
+
+    // After a restart a running lane has already sent the words up to its
+    // old read pointer, which its new delay reaches only after the
+    // difference of the two delays. From then on both lanes take the marker
+    // after the newest that either has let leave.
+    wire [4:0] rise0 = (~held[0] & (next_delays[4:0] > delays[4:0])) ? next_delays[4:0] - delays[4:0] : 5'd0;
+    wire [4:0] rise1 = (~held[1] & (next_delays[9:5] > delays[9:5])) ? next_delays[9:5] - delays[9:5] : 5'd0;
+    wire [4:0] restart_lag = (rise0 > rise1) ? rise0 : rise1;
+    reg  [5:0] restart_wait;
+    reg        armed;
+    reg  [3:0] restart_marker;
+    wire [3:0] seen0 = markers_seen[3:0];
+    wire [3:0] seen1 = markers_seen[7:4];
+    wire [3:0] seen_ahead = seen1 - seen0;
+
+    always @(posedge clk) begin
+        if (rst | ~x2_mode) begin
+            restart_wait <= 6'd0;
+            armed <= 1'b0;
+            restart_marker <= 4'd0;
+        end else if (restart) begin
+            restart_wait <= {1'b0, restart_lag} + 6'd1;
+            armed <= 1'b0;
+        end else if (restart_wait != 6'd0) begin
+            restart_wait <= restart_wait - 6'd1;
+            if (restart_wait == 6'd1) begin
+                armed <= 1'b1;
+                restart_marker <= (seen_ahead[3] ? seen0 : seen1) + 4'd1;
+            end
         end
     end
 
+    assign next_delays[4:0] = keep0 ? delays[4:0] : keep1 ? kept0[4:0] : fresh0;
+    assign next_delays[9:5] = keep1 ? delays[9:5] : keep0 ? kept1[4:0] : fresh1;
+    assign delay_change[0] = load & (next_delays[4:0] != delays[4:0]);
+    assign delay_change[1] = load & (next_delays[9:5] != delays[9:5]);
+
+    // the paired markers, where each held stream starts
     always @(posedge clk) begin
-        if (rst | ~x2) begin
-            since1 <= STEER_QUIET;
-        end else if (marker_in[1]) begin
-            since1 <= 7'd0;
-        end else if (since1 != STEER_QUIET) begin
-            since1 <= since1 + 7'd1;
+        if (rst | ~x2_mode) begin
+            candidate_addresses <= 10'd0;
+            marks <= 10'd0;
+        end else begin
+            if (candidate0) begin
+                candidate_addresses[4:0] <= write_address;
+            end
+            if (candidate1) begin
+                candidate_addresses[9:5] <= write_address;
+            end
+            if (load) begin
+                marks[4:0] <= candidate0 ? write_address : candidate_addresses[4:0];
+                marks[9:5] <= candidate1 ? write_address : candidate_addresses[9:5];
+            end
         end
     end
 
-    wire steer_due0 = (state == MEASURE) & (since0 == STEER_DELAY) & ~marker_in[0] & (since1 == STEER_QUIET);
-    wire steer_due1 = (state == MEASURE) & (since1 == STEER_DELAY) & ~marker_in[1] & (since0 == STEER_QUIET);
+    // Drain of the delay that both lanes carry beyond the skew and the
+    // margin, one cycle a step in both lines. Both lanes take the unit of the
+    // same number counted from the load. At 5 GT/s a group of one slot and
+    // four sets leaves each gearbox where it was, and a part of a group
+    // would leave up to 16 bits in the lane that keeps running, so the drain
+    // starts only whole groups.
+    wire [3:0] count0 = units[3:0];
+    wire [3:0] count1 = units[7:4];
+    wire [3:0] ahead = count1 - count0;
+    wire [3:0] newest = ahead[3] ? count0 : count1;
+    wire [4:0] least = (delays[4:0] < delays[9:5]) ? delays[4:0] : delays[9:5];
+    wire       excess = slow[0] ? ((spare != 3'd0) | (least >= MARGIN_5G + 5'd5)) : (least > MARGIN_10G);
+
+    // as with the SKP commands, the paired set and the one after it are left
+    reg        settled;
+
+    always @(posedge clk) begin
+        if (rst | ~x2_mode | load) begin
+            settled <= 1'b0;
+        end else if ((count0 >= 4'd2) & (count1 >= 4'd2)) begin
+            settled <= 1'b1;
+        end
+    end
 
-    always @(posedge clk) begin
-        if (rst | ~x2 | marker_in[0]) begin
-            steered0 <= 1'b0;
-        end else if (steer_due0) begin
-            steered0 <= 1'b1;
+    wire       step = (state == HOLD) & ~(|held) & excess & ~draining & settled;
+
+    always @(posedge clk) begin
+        if (rst | ~x2_mode | (state == MEASURE)) begin
+            draining <= 1'b0;
+            due <= 2'b00;
+            due_slot <= 1'b0;
+            due_unit <= 4'd0;
+        end else if (step) begin
+            draining <= 1'b1;
+            due <= 2'b11;
+            due_slot <= slow[0] & (spare == 3'd0);
+            due_unit <= newest + 4'd1;
+        end else begin
+            draining <= |(due & ~skip);
+            due <= due & ~skip;
         end
     end
 
     always @(posedge clk) begin
-        if (rst | ~x2 | marker_in[1]) begin
-            steered1 <= 1'b0;
-        end else if (steer_due1) begin
-            steered1 <= 1'b1;
+        if (rst | ~x2_mode | load) begin
+            spare <= 3'd0;
+        end else if (step & slow[0]) begin
+            spare <= (spare == 3'd0) ? SETS_PER_SLOT : spare - 3'd1;
         end
     end
 
-    // measurement
-    wire candidate0 = marker_in[0] & (quiet0 >= CANDIDATE_QUIET) & ~steered0;
-    wire candidate1 = marker_in[1] & (quiet1 >= CANDIDATE_QUIET) & ~steered1;
-    wire together = candidate0 & candidate1;
-    wire lane0_first = candidate1 & waiting0;
-    wire lane1_first = candidate0 & waiting1;
-    wire paired = together | lane0_first | lane1_first;
-    wire expired0 = waiting0 & (age0 == RANGE) & ~paired;
-    wire expired1 = waiting1 & (age1 == RANGE) & ~paired;
-    wire clear0 = ~marker_in[0] & (quiet0 >= CLEAR_QUIET);
-    wire clear1 = ~marker_in[1] & (quiet1 >= CLEAR_QUIET);
-    wire out_of_range = (state == MEASURE) & ((expired0 & clear1) | (expired1 & clear0));
-    assign load = (state == MEASURE) & paired;
-
-    assign next_delays[4:0] = lane0_first ? age0 : 5'd0;
-    assign next_delays[9:5] = lane1_first ? age1 : 5'd0;
-    assign delay_change[0] = load & (next_delays[4:0] != delays[4:0]);
-    assign delay_change[1] = load & (next_delays[9:5] != delays[9:5]);
-
     // The read credit of each lane places a word up to a cycle late, so the
     // markers of one set can leave up to two cycles apart. A lone marker exit
     // waits two cycles for its partner before it counts as a mismatch.
@@ -237,7 +480,7 @@
     wire       lone_exit = (unmatched0[1] & ~late1) | (unmatched1[1] & ~late0);
 
     always @(posedge clk) begin
-        if (rst | ~x2) begin
+        if (rst | ~x2_mode) begin
             unmatched0 <= 2'd0;
             unmatched1 <= 2'd0;
         end else begin
@@ -250,7 +493,7 @@
     // that starts between two close sets would otherwise offer the second
     // set as a candidate while the other lane offers the first
     always @(posedge clk) begin
-        if (rst | ~x2 | broken[0] | marker_in[0]) begin
+        if (rst | ~x2_mode | broken[0] | marker_in[0]) begin
             quiet0 <= 7'd0;
         end else if (quiet0 != CANDIDATE_QUIET) begin
             quiet0 <= quiet0 + 7'd1;
@@ -258,7 +501,7 @@
     end
 
     always @(posedge clk) begin
-        if (rst | ~x2 | broken[1] | marker_in[1]) begin
+        if (rst | ~x2_mode | broken[1] | marker_in[1]) begin
             quiet1 <= 7'd0;
         end else if (quiet1 != CANDIDATE_QUIET) begin
             quiet1 <= quiet1 + 7'd1;
@@ -267,7 +510,7 @@
 
     // unpaired candidates, each waiting out the range for its partner
     always @(posedge clk) begin
-        if (rst | ~x2) begin
+        if (rst | ~x2_mode) begin
             waiting0 <= 1'b0;
             age0 <= 5'd0;
         end else if (paired | expired0) begin
@@ -281,7 +524,7 @@
     end
 
     always @(posedge clk) begin
-        if (rst | ~x2) begin
+        if (rst | ~x2_mode) begin
             waiting1 <= 1'b0;
             age1 <= 5'd0;
         end else if (paired | expired1) begin
@@ -300,7 +543,7 @@
     reg joint_before;
 
     always @(posedge clk) begin
-        if (rst | ~x2 | (state == MEASURE) | lone_exit) begin
+        if (rst | ~x2_mode | (state == MEASURE) | lone_exit) begin
             joint_before <= 1'b0;
         end else if (joint_exit) begin
             joint_before <= 1'b1;
@@ -308,7 +551,7 @@
     end
 
     always @(posedge clk) begin
-        if (rst | ~x2) begin
+        if (rst | ~x2_mode) begin
             state <= MEASURE;
             mismatches <= 2'd0;
             delays <= 10'd0;
@@ -319,6 +562,7 @@
             end
             mismatches <= 2'd0;
         end else begin
+            delays <= delays - {4'd0, skip[1], 4'd0, skip[0]};
             if (joint_exit & joint_before) begin
                 mismatches <= 2'd0;
             end else if (lone_exit) begin
@@ -340,6 +584,8 @@
         end
     end
 
+    assign candidate = {candidate1, candidate0};
+    assign stopped = broken;
     assign delay0 = delays[4:0];
     assign delay1 = delays[9:5];
     assign deskewed = (state == HOLD);
diff -ruN a/rtl/rtmr_skp_coord.v b/rtl/rtmr_skp_coord.v
--- a/rtl/rtmr_skp_coord.v
+++ b/rtl/rtmr_skp_coord.v
@@ -7,6 +7,9 @@
     input            deskewed,
     input      [1:0] marker_in,
     input      [1:0] marker_out,
+    input      [1:0] candidate,
+    input            load,
+    input      [1:0] stopped,
     input      [3:0] seq0,
     input      [3:0] seq1,
     input      [4:0] fill0,
@@ -14,15 +17,27 @@
     output reg [1:0] cmd_valid,
     output reg [1:0] cmd_insert,
     output reg [3:0] cmd_seq0,
-    output reg [3:0] cmd_seq1
+    output reg [3:0] cmd_seq1,
+    output     [1:0] steered
 );
 
-    localparam [4:0] FILL_LOW = ELASTIC_DEPTH / 2 - 2;
-    localparam [4:0] FILL_HIGH = ELASTIC_DEPTH / 2 + 2;
+    localparam [4:0] HALF_FILL = ELASTIC_DEPTH / 2;
+    localparam [5:0] HALF_SUM = ELASTIC_DEPTH;
     localparam [6:0] STEER_DELAY = 7'd32;
     localparam [6:0] STEER_QUIET = 7'd72;
-    localparam [4:0] STEER_LOW = ELASTIC_DEPTH / 2 - 1;
-    localparam [4:0] STEER_HIGH = ELASTIC_DEPTH / 2 + 1;
+
+    // The mode bit comes from the register file on tx_clk_div2. It is taken
+    // here on this clock first, so that only one register stands on the half
+    // cycle path and the cones below start from a full tx_clk_div4 cycle.
+    reg        x2_mode;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            x2_mode <= 1'b0;
+        end else begin
+            x2_mode <= x2;
+        end
+    end
 
     // sets read
     reg  [3:0] seq0_previous;
@@ -43,13 +58,13 @@
 
     // a set number that moves by other than one means the lane restarted its
     // count after a receive reset, so the offset is dropped at once
-    wire jump = (read[0] & (seq0 != seq0_previous + 4'd1)) | (read[1] & (seq1 != seq1_previous + 4'd1));
+    wire [1:0] restart = {read[1] & (seq1 != seq1_previous + 4'd1), read[0] & (seq0 != seq0_previous + 4'd1)};
+    wire       jump = |restart;
 
     // markers held in each delay line
     wire [7:0]  leaving;
     wire [1:0]  trusted;
     wire [13:0] since;
-    wire [1:0]  steer_due;
 
     genvar lane;
     generate
@@ -66,7 +81,7 @@
             // restarts there, which also forgets markers that a change of
             // delay discarded without an exit
             always @(posedge clk) begin
-                if (rst | ~x2) begin
+                if (rst | ~x2_mode) begin
                     held <= 5'd0;
                     quiet <= 6'd32;
                 end else begin
@@ -89,7 +104,7 @@
             // deleted. It moves the set number past the markers still held, so
             // their numbers are not trusted until the line has emptied
             always @(posedge clk) begin
-                if (rst | ~x2 | ~deskewed) begin
+                if (rst | ~x2_mode | ~deskewed) begin
                     counted <= 1'b0;
                 end else if (settled) begin
                     counted <= 1'b1;
@@ -102,14 +117,14 @@
             assign leaving[4*lane +: 4] = seqs[4*lane +: 4] + 4'd1 - held[3:0] - {3'd0, entering};
             assign trusted[lane] = counted;
 
-            // cycles since the last marker entered, up to 72. The deskew keeps
-            // the same count to know which markers may carry a steering command
+            // cycles since the last set was read, up to 72. A 5 GT/s set
+            // that the lane deleted counts as read, although no marker enters
             reg [6:0] idle;
 
             always @(posedge clk) begin
-                if (rst | ~x2) begin
+                if (rst | ~x2_mode) begin
                     idle <= STEER_QUIET;
-                end else if (entering) begin
+                end else if (entering | (read[lane] & ~restart[lane])) begin
                     idle <= 7'd0;
                 end else if (idle != STEER_QUIET) begin
                     idle <= idle + 7'd1;
@@ -132,7 +147,7 @@
     wire       late1 = single1 & (|unmatched0);
 
     always @(posedge clk) begin
-        if (rst | ~x2) begin
+        if (rst | ~x2_mode) begin
             unmatched0 <= 2'd0;
             unmatched1 <= 2'd0;
             unmatched_set0 <= 4'd0;
@@ -157,8 +172,37 @@
     wire [3:0] exit_set1 = late0 ? unmatched_set1 : leaving[7:4];
     wire [3:0] measured = exit_set0 - exit_set1;
 
+    // The markers on which the pair loads belong to one set, so the offset is
+    // known from their set numbers at the load. Without it the coordinator
+    // would wait for the held lines to empty and for the next joint exit,
+    // about one SKP interval with no command.
+    reg  [3:0] candidate_set0;
+    reg  [3:0] candidate_set1;
+    wire [3:0] paired_set0 = candidate[0] ? seq0 : candidate_set0;
+    wire [3:0] paired_set1 = candidate[1] ? seq1 : candidate_set1;
+
+    always @(posedge clk) begin
+        if (rst | ~x2_mode) begin
+            candidate_set0 <= 4'd0;
+            candidate_set1 <= 4'd0;
+        end else begin
+            if (candidate[0]) begin
+                candidate_set0 <= seq0;
+            end
+            if (candidate[1]) begin
+                candidate_set1 <= seq1;
+            end
+        end
+    end
+
     always @(posedge clk) begin
-        if (rst | ~x2 | ~deskewed | jump) begin
+        if (rst | ~x2_mode | jump) begin
+            offset_known <= 1'b0;
+            offset <= 4'd0;
+        end else if (load) begin
+            offset_known <= 1'b1;
+            offset <= paired_set0 - paired_set1;
+        end else if (~deskewed) begin
             offset_known <= 1'b0;
             offset <= 4'd0;
         end else if (joint_exit & ~offset_known) begin
@@ -169,57 +213,184 @@
         end
     end
 
+    // the load decides as a lagging read does, so the first joint action
+    // can land two sets after the paired one
+    wire [3:0] offset_now = load ? paired_set0 - paired_set1 : offset;
+    wire       known_now = offset_known | load;
+
     // lagging lane and target, in lane 0 numbering
-    wire [3:0] seq1_common = seq1 + offset;
+    wire [3:0] seq1_common = seq1 + offset_now;
     wire [3:0] gap = seq0 - seq1_common;
     wire       lane0_leads = ~gap[3];
     wire       lane1_leads = gap[3] | (gap == 4'd0);
-    wire       lagging_read = (read[1] & lane0_leads) | (read[0] & lane1_leads);
+    wire       lagging_read = (read[1] & lane0_leads) | (read[0] & lane1_leads) | load;
     wire [3:0] lead = lane0_leads ? seq0 : seq1_common;
     wire [3:0] lag = lane0_leads ? seq1_common : seq0;
-    wire [3:0] target = lead + 4'd2;
+    wire [3:0] first_target = lead + 4'd2;
 
-    // fill band
-    wire [4:0] fill_low = (fill0 < fill1) ? fill0 : fill1;
-    wire [4:0] fill_high = (fill0 < fill1) ? fill1 : fill0;
-    wire       want_insert = (fill_low < FILL_LOW);
-    wire       want_delete = (fill_high > FILL_HIGH);
-
-    // closely spaced sets can give the same target twice before the lagging
-    // lane reaches it. The last target is kept until then and a command is
-    // issued only for a later one
+    // The pair is steered on the sum of its fills. After a receive reset
+    // the two fills can stand 5 words apart, where a band on each fill alone
+    // wanted an insertion and a deletion at once. At 5,600 ppm one action a
+    // set only just outruns the drift, so the sum settles at the edge of the
+    // band, and the band is kept to a sum of 23 to 25 words. Without a dead
+    // band the 5 GT/s deletions at low offsets emptied a gearbox.
+    wire [5:0] fill_sum = {1'b0, fill0} + {1'b0, fill1};
+    wire       want_insert = (fill_sum < HALF_SUM - 6'd1);
+    wire       want_delete = (fill_sum > HALF_SUM + 6'd1);
+
+    // Closely spaced sets can give the same first target twice before the
+    // lagging lane reaches it. The last target is kept until then, and a
+    // read that gives no later first target commands the set after the last
+    // one instead, so that every set read can act. That set must still fit
+    // the lagging lane's queue of four.
     reg        pending;
     reg  [3:0] pending_target;
-    wire [3:0] beyond = target - pending_target;
+    wire [3:0] beyond = first_target - pending_target;
     wire       reached = ((lag - pending_target) < 4'd8);
     wire       later_target = ~pending | (~beyond[3] & (beyond != 4'd0));
-    wire       issue = offset_known & ~jump & lagging_read & (want_insert | want_delete) & later_target;
+    wire [3:0] next_target = pending_target + 4'd1;
+    wire [3:0] queued = next_target - lag;
+    wire [3:0] target = later_target ? first_target : next_target;
+    wire       issue = known_now & ~jump & lagging_read & (want_insert | want_delete) & (later_target | (queued <= 4'd4));
 
     always @(posedge clk) begin
-        if (rst | ~x2 | ~offset_known) begin
+        if (rst | ~x2_mode) begin
             pending <= 1'b0;
             pending_target <= 4'd0;
         end else if (issue) begin
             pending <= 1'b1;
             pending_target <= target;
+        end else if (~offset_known) begin
+            pending <= 1'b0;
+            pending_target <= 4'd0;
         end else if (reached) begin
             pending <= 1'b0;
         end
     end
 
-    // While the pair measures and the other lane has sent no marker for 72
-    // cycles, a running lane is steered on its own towards half fill, where
-    // a returning lane starts. A decision comes 32 cycles after the
-    // lane's last marker, when any pairing on that marker has loaded, and
-    // names the lane's next set. The deskew takes the same decisions and
-    // never pairs on that next marker.
-    wire [1:0] steer_low = {fill1 < STEER_LOW, fill0 < STEER_LOW};
-    wire [1:0] steer_high = {fill1 > STEER_HIGH, fill0 > STEER_HIGH};
+    // A receive reset flushes the queue of its own lane only, so a joint
+    // command may act on the other lane alone. A lane whose stream has stopped
+    // has flushed its queue and owes nothing. When the pair or its offset is
+    // lost before the lagging lane has passed the last commanded set, each lane
+    // refuses its markers up to the one behind that set, as for a lone command.
+    wire       lost = offset_known & pending & (~deskewed | jump);
+    wire [7:0] lost_target = {pending_target - offset, pending_target};
+    wire [1:0] flushed;
 
-    assign steer_due[0] = ~deskewed & (since[6:0] == STEER_DELAY) & ~marker_in[0] & (since[13:7] == STEER_QUIET);
-    assign steer_due[1] = ~deskewed & (since[13:7] == STEER_DELAY) & ~marker_in[1] & (since[6:0] == STEER_QUIET);
+    generate
+        for (lane = 0; lane < 2; lane = lane + 1) begin : flush
+            wire [3:0] distance = lost_target[4*lane +: 4] - seqs[4*lane +: 4];
+            reg        owed;
+            reg  [3:0] owed_set;
 
-    wire [1:0] steer_issue = steer_due & (steer_low | steer_high);
+            always @(posedge clk) begin
+                if (rst | ~x2_mode | restart[lane] | stopped[lane]) begin
+                    owed <= 1'b0;
+                    owed_set <= 4'd0;
+                end else if (lost & ~distance[3]) begin
+                    owed <= 1'b1;
+                    owed_set <= lost_target[4*lane +: 4];
+                end else if (read[lane] & (seqs[4*lane +: 4] == owed_set) & marker_in[lane]) begin
+                    // the set kept its marker, so the next one is not refused
+                    owed <= 1'b0;
+                end else if (read[lane] & (seqs[4*lane +: 4] == owed_set + 4'd1)) begin
+                    owed <= 1'b0;
+                end
+            end
+
+            assign flushed[lane] = owed;
+        end
+    endgenerate
+
+    // While the pair measures and the other lane is out, a running lane
+    // follows its own fill towards half fill, where a returning lane starts.
+    // The other lane is out once it has sent no marker for 72 cycles or its
+    // words have stopped, and while its buffer reads empty. Steering starts
+    // at least 32 cycles after the lane's last marker, when any pairing on
+    // that marker has loaded. It ends when the other lane's buffer starts to
+    // refill or one of its markers enters its line, so that the lane's next
+    // markers can pair.
+    wire [1:0] lone_issue;
+    wire [1:0] lone_insert;
+    wire [7:0] lone_seq;
+
+    generate
+        for (lane = 0; lane < 2; lane = lane + 1) begin : steer
+            wire [4:0] fill = lane ? fill1 : fill0;
+            wire [4:0] partner_fill = lane ? fill0 : fill1;
+            wire       partner_empty = (partner_fill == 5'd0);
+            wire [3:0] seq = seqs[4*lane +: 4];
+            wire [6:0] own_since = since[7*lane +: 7];
+            wire [6:0] partner_since = since[7*(1-lane) +: 7];
+            wire       partner_marker = marker_in[1-lane];
+            reg        steering;
+            reg        next_owed;
+            reg        next_insert;
+            reg        later_owed;
+            reg        later_insert;
+            reg        acted;
+
+            // The start commands the next set. After it, each set read
+            // commands the set after the next one, which the lane reads at
+            // least two sets later. A command for the next set could arrive
+            // too late where a 10 GT/s deletion brings the following block
+            // within three cycles, and it would then hold a queue entry
+            // until it expires nine sets later.
+            wire start = ~deskewed & ~steering & ~next_owed & ~later_owed & ~read[lane] & ~marker_in[lane]
+                         & (((own_since == STEER_DELAY) & (partner_since == STEER_QUIET))
+                            | ((own_since >= STEER_DELAY) & stopped[1 - lane]))
+                         & partner_empty & ~stopped[lane];
+            wire due = (start | (steering & read[lane])) & ~partner_marker & partner_empty & ~deskewed;
+
+            // The fill once the action for the next set is taken. The action
+            // for the set after it is left out, because at high offsets it
+            // only makes up the drift until it lands.
+            wire [5:0] projected = {1'b0, fill}
+                                   + {5'd0, next_owed & next_insert} - {5'd0, next_owed & ~next_insert};
+            wire       low = (projected < {1'b0, HALF_FILL}) | projected[5];
+            wire       high = (projected > {1'b0, HALF_FILL}) & ~projected[5];
+
+            assign lone_issue[lane] = due & (low | high);
+            assign lone_insert[lane] = low;
+            assign lone_seq[4*lane +: 4] = start ? seq + 4'd1 : seq + 4'd2;
+
+            always @(posedge clk) begin
+                if (rst | ~x2_mode | deskewed | stopped[lane] | restart[lane]) begin
+                    steering <= 1'b0;
+                end else begin
+                    steering <= (steering | start) & ~partner_marker & partner_empty;
+                end
+            end
+
+            // sets that may carry a lone action, the next one, the one after
+            // it and the one last read
+            always @(posedge clk) begin
+                if (rst | ~x2_mode | restart[lane] | stopped[lane]) begin
+                    next_owed <= 1'b0;
+                    next_insert <= 1'b0;
+                    later_owed <= 1'b0;
+                    later_insert <= 1'b0;
+                    acted <= 1'b0;
+                end else if (read[lane]) begin
+                    acted <= next_owed & ~marker_in[lane];
+                    next_owed <= later_owed;
+                    next_insert <= later_insert;
+                    later_owed <= lone_issue[lane];
+                    later_insert <= lone_insert[lane];
+                end else if (lone_issue[lane]) begin
+                    next_owed <= 1'b1;
+                    next_insert <= lone_insert[lane];
+                end
+            end
+
+            // A marker of a set that may carry a lone action is not a
+            // candidate at the deskew. A commanded set read without a marker
+            // is a 5 GT/s set that the lane deleted, and the marker behind it
+            // would stand a set early against the other lane, so it is
+            // refused as well. A 10 GT/s block keeps its marker.
+            assign steered[lane] = steering | next_owed | later_owed | acted | flushed[lane];
+        end
+    endgenerate
 
     // commands, in each lane's own numbering
     always @(posedge clk) begin
@@ -232,12 +403,12 @@
             cmd_valid <= 2'b11;
             cmd_insert <= {2{want_insert}};
             cmd_seq0 <= target;
-            cmd_seq1 <= target - offset;
+            cmd_seq1 <= target - offset_now;
         end else begin
-            cmd_valid <= steer_issue;
-            cmd_insert <= steer_low;
-            cmd_seq0 <= seq0 + 4'd1;
-            cmd_seq1 <= seq1 + 4'd1;
+            cmd_valid <= lone_issue;
+            cmd_insert <= lone_insert;
+            cmd_seq0 <= lone_seq[3:0];
+            cmd_seq1 <= lone_seq[7:4];
         end
     end
 
