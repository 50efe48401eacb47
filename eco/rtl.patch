diff --git a/rtl/rtmr.v b/rtl/rtmr.v
index 2b09ebf..5dc42ee 100644
--- a/rtl/rtmr.v
+++ b/rtl/rtmr.v
@@ -104,6 +104,7 @@ module rtmr (
     wire [1:0]   range_error;
     wire [3:0]   marker_in;
     wire [3:0]   marker_out;
+    wire [3:0]   steered;
 
     // clocks and resets
     rtmr_top_clkgen u_clkgen (
@@ -277,6 +278,7 @@ module rtmr (
         .in_valid   (rxq_valid[1:0]),
         .in_word0   (rxq_word[39:0]),
         .in_word1   (rxq_word[79:40]),
+        .steered    (steered[1:0]),
         .out_valid  (deskew_valid[1:0]),
         .out_word0  (deskew_word[39:0]),
         .out_word1  (deskew_word[79:40]),
@@ -296,6 +298,7 @@ module rtmr (
         .in_valid   (rxq_valid[3:2]),
         .in_word0   (rxq_word[119:80]),
         .in_word1   (rxq_word[159:120]),
+        .steered    (steered[3:2]),
         .out_valid  (deskew_valid[3:2]),
         .out_word0  (deskew_word[119:80]),
         .out_word1  (deskew_word[159:120]),
@@ -323,7 +326,8 @@ module rtmr (
         .cmd_valid  (skp_cmd_valid[1:0]),
         .cmd_insert (skp_cmd_insert[1:0]),
         .cmd_seq0   (skp_cmd_seq[3:0]),
-        .cmd_seq1   (skp_cmd_seq[7:4])
+        .cmd_seq1   (skp_cmd_seq[7:4]),
+        .steered    (steered[1:0])
     );
 
     rtmr_skp_coord u_skp_coord_connector (
@@ -340,7 +344,8 @@ module rtmr (
         .cmd_valid  (skp_cmd_valid[3:2]),
         .cmd_insert (skp_cmd_insert[3:2]),
         .cmd_seq0   (skp_cmd_seq[11:8]),
-        .cmd_seq1   (skp_cmd_seq[15:12])
+        .cmd_seq1   (skp_cmd_seq[15:12]),
+        .steered    (steered[3:2])
     );
 
     // lane map, source receive lane of each transmit lane
diff --git a/rtl/rtmr_deskew.v b/rtl/rtmr_deskew.v
index 9fe5155..7e0df78 100644
--- a/rtl/rtmr_deskew.v
+++ b/rtl/rtmr_deskew.v
@@ -5,6 +5,7 @@ module rtmr_deskew (
     input  [1:0]  in_valid,
     input  [39:0] in_word0,
     input  [39:0] in_word1,
+    input  [1:0]  steered,
     output [1:0]  out_valid,
     output [39:0] out_word0,
     output [39:0] out_word1,
@@ -26,8 +27,6 @@ module rtmr_deskew (
     localparam [6:0] CANDIDATE_QUIET = 7'd72;
     localparam [6:0] CLEAR_QUIET = 7'd60;
     localparam [4:0] RANGE = 5'd30;
-    localparam [6:0] STEER_DELAY = 7'd32;
-    localparam [6:0] STEER_QUIET = 7'd72;
 
     // first word of a SKP block (10 GT/s) or SKP ordered set (5 GT/s), the
     // same words on which the lane advances its set number
@@ -155,59 +154,10 @@ module rtmr_deskew (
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
-
-    always @(posedge clk) begin
-        if (rst | ~x2) begin
-            since0 <= STEER_QUIET;
-        end else if (marker_in[0]) begin
-            since0 <= 7'd0;
-        end else if (since0 != STEER_QUIET) begin
-            since0 <= since0 + 7'd1;
-        end
-    end
-
-    always @(posedge clk) begin
-        if (rst | ~x2) begin
-            since1 <= STEER_QUIET;
-        end else if (marker_in[1]) begin
-            since1 <= 7'd0;
-        end else if (since1 != STEER_QUIET) begin
-            since1 <= since1 + 7'd1;
-        end
-    end
-
-    wire steer_due0 = (state == MEASURE) & (since0 == STEER_DELAY) & ~marker_in[0] & (since1 == STEER_QUIET);
-    wire steer_due1 = (state == MEASURE) & (since1 == STEER_DELAY) & ~marker_in[1] & (since0 == STEER_QUIET);
-
-    always @(posedge clk) begin
-        if (rst | ~x2 | marker_in[0]) begin
-            steered0 <= 1'b0;
-        end else if (steer_due0) begin
-            steered0 <= 1'b1;
-        end
-    end
-
-    always @(posedge clk) begin
-        if (rst | ~x2 | marker_in[1]) begin
-            steered1 <= 1'b0;
-        end else if (steer_due1) begin
-            steered1 <= 1'b1;
-        end
-    end
-
-    // measurement
-    wire candidate0 = marker_in[0] & (quiet0 >= CANDIDATE_QUIET) & ~steered0;
-    wire candidate1 = marker_in[1] & (quiet1 >= CANDIDATE_QUIET) & ~steered1;
+    // A marker that the SKP coordinator marks as steered may stand a SKP
+    // action apart from the other lane, so it is never a candidate
+    wire candidate0 = marker_in[0] & (quiet0 >= CANDIDATE_QUIET) & ~steered[0];
+    wire candidate1 = marker_in[1] & (quiet1 >= CANDIDATE_QUIET) & ~steered[1];
     wire together = candidate0 & candidate1;
     wire lane0_first = candidate1 & waiting0;
     wire lane1_first = candidate0 & waiting1;
diff --git a/rtl/rtmr_skp_coord.v b/rtl/rtmr_skp_coord.v
index 18368c1..701e580 100644
--- a/rtl/rtmr_skp_coord.v
+++ b/rtl/rtmr_skp_coord.v
@@ -14,7 +14,8 @@ module rtmr_skp_coord #(
     output reg [1:0] cmd_valid,
     output reg [1:0] cmd_insert,
     output reg [3:0] cmd_seq0,
-    output reg [3:0] cmd_seq1
+    output reg [3:0] cmd_seq1,
+    output     [1:0] steered
 );
 
     localparam [4:0] FILL_LOW = ELASTIC_DEPTH / 2 - 2;
@@ -49,7 +50,6 @@ module rtmr_skp_coord #(
     wire [7:0]  leaving;
     wire [1:0]  trusted;
     wire [13:0] since;
-    wire [1:0]  steer_due;
 
     genvar lane;
     generate
@@ -102,8 +102,7 @@ module rtmr_skp_coord #(
             assign leaving[4*lane +: 4] = seqs[4*lane +: 4] + 4'd1 - held[3:0] - {3'd0, entering};
             assign trusted[lane] = counted;
 
-            // cycles since the last marker entered, up to 72. The deskew keeps
-            // the same count to know which markers may carry a steering command
+            // cycles since the last marker entered, up to 72
             reg [6:0] idle;
 
             always @(posedge clk) begin
@@ -208,18 +207,86 @@ module rtmr_skp_coord #(
     end
 
     // While the pair measures and the other lane has sent no marker for 72
-    // cycles, a running lane is steered on its own towards half fill, where
-    // a returning lane starts. A decision comes 32 cycles after the
-    // lane's last marker, when any pairing on that marker has loaded, and
-    // names the lane's next set. The deskew takes the same decisions and
-    // never pairs on that next marker.
-    wire [1:0] steer_low = {fill1 < STEER_LOW, fill0 < STEER_LOW};
-    wire [1:0] steer_high = {fill1 > STEER_HIGH, fill0 > STEER_HIGH};
+    // cycles, a running lane follows its own band towards half fill, where a
+    // returning lane starts. Steering starts 32 cycles after the lane's last
+    // marker, when any pairing on that marker has loaded, and it ends when a
+    // marker of the other lane enters its line.
+    wire [1:0] lone_issue;
+    wire [1:0] lone_insert;
+    wire [7:0] lone_seq;
 
-    assign steer_due[0] = ~deskewed & (since[6:0] == STEER_DELAY) & ~marker_in[0] & (since[13:7] == STEER_QUIET);
-    assign steer_due[1] = ~deskewed & (since[13:7] == STEER_DELAY) & ~marker_in[1] & (since[6:0] == STEER_QUIET);
+    generate
+        for (lane = 0; lane < 2; lane = lane + 1) begin : steer
+            wire [4:0] fill = lane ? fill1 : fill0;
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
+                         & (own_since == STEER_DELAY) & (partner_since == STEER_QUIET);
+            wire due = (start | (steering & read[lane])) & ~partner_marker & ~deskewed;
+
+            // the fill once the actions already commanded are taken
+            wire [5:0] projected = {1'b0, fill}
+                                   + {5'd0, next_owed & next_insert} - {5'd0, next_owed & ~next_insert}
+                                   + {5'd0, later_owed & later_insert} - {5'd0, later_owed & ~later_insert};
+            wire       low = (projected < {1'b0, STEER_LOW}) | projected[5];
+            wire       high = (projected > {1'b0, STEER_HIGH}) & ~projected[5];
+
+            assign lone_issue[lane] = due & (low | high);
+            assign lone_insert[lane] = low;
+            assign lone_seq[4*lane +: 4] = start ? seq + 4'd1 : seq + 4'd2;
+
+            always @(posedge clk) begin
+                if (rst | ~x2 | deskewed) begin
+                    steering <= 1'b0;
+                end else begin
+                    steering <= (steering | start) & ~partner_marker;
+                end
+            end
+
+            // sets that may carry a lone action, the next one, the one after
+            // it and the one last read
+            always @(posedge clk) begin
+                if (rst | ~x2) begin
+                    next_owed <= 1'b0;
+                    next_insert <= 1'b0;
+                    later_owed <= 1'b0;
+                    later_insert <= 1'b0;
+                    acted <= 1'b0;
+                end else if (read[lane]) begin
+                    acted <= next_owed;
+                    next_owed <= later_owed;
+                    next_insert <= later_insert;
+                    later_owed <= lone_issue[lane];
+                    later_insert <= lone_insert[lane];
+                end else if (lone_issue[lane]) begin
+                    next_owed <= 1'b1;
+                    next_insert <= lone_insert[lane];
+                end
+            end
 
-    wire [1:0] steer_issue = steer_due & (steer_low | steer_high);
+            // A marker of a set that may carry a lone action is not a
+            // candidate at the deskew, nor is the lane's next marker, because
+            // a 5 GT/s set that the lane deleted has no marker of its own and
+            // the marker behind it would stand a set early against the other
+            // lane.
+            assign steered[lane] = steering | next_owed | later_owed | acted;
+        end
+    endgenerate
 
     // commands, in each lane's own numbering
     always @(posedge clk) begin
@@ -234,10 +301,10 @@ module rtmr_skp_coord #(
             cmd_seq0 <= target;
             cmd_seq1 <= target - offset;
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
 
