--- a/rtl/top/eye_scan.sv
+++ b/rtl/top/eye_scan.sv
@@ -25,10 +25,16 @@
     output logic [15:0] es_dwell
 );
 
-    typedef enum logic [1:0] {
-        ENGINE_IDLE   = 2'd0,
-        ENGINE_SETTLE = 2'd1,
-        ENGINE_WAIT   = 2'd2
+    localparam logic [15:0] SEGMENT_WORDS = 16'd512;
+    localparam logic [6:0]  TRACK_CYCLES  = 7'd80;
+    localparam logic [6:0]  TAIL_CYCLES   = 7'd4;
+
+    typedef enum logic [2:0] {
+        ENGINE_IDLE   = 3'd0,
+        ENGINE_SETTLE = 3'd1,
+        ENGINE_WAIT   = 3'd2,
+        ENGINE_RETURN = 3'd3,
+        ENGINE_TRACK  = 3'd4
     } engine_state_t;
 
     engine_state_t state;
@@ -41,8 +47,14 @@
     logic [1:0]    lane;
     logic [4:0]    step;
     logic [2:0]    settle_count;
+    logic [6:0]    track_count;
+    logic [15:0]   dwell_words;    // taken with the command
+    logic [15:0]   words_left;     // of the current step
+    logic [15:0]   segment;
     logic          clearing;
     logic          freeze;
+    logic          offset_on;
+    logic          last;           // the final return is under way
     logic          start_pulse;
     logic          clear_pulse;
 
@@ -70,8 +82,14 @@
     assign active = pending || busy;
 
     // SCAN SEQUENCE
+    // Each step's dwell is counted in segments of at most 512 words. Before
+    // every segment, the first included, the timing loop tracks for 80
+    // cycles at offset 0, which bounds the walk of the code on a held
+    // frequency term, also when a scan follows another at once.
     assign lane_done = (state == ENGINE_WAIT) && es_done[lane];
-    assign finish    = lane_done && (clearing || (step == 5'd31));
+    assign finish    = (lane_done && clearing)
+                    || (state == ENGINE_TRACK && last && track_count == TAIL_CYCLES - 7'd1);
+    assign segment   = (words_left > SEGMENT_WORDS) ? SEGMENT_WORDS : words_left;
 
     always_ff @(posedge es_clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -80,8 +98,13 @@
             es_dwell     <= 16'd0;
             step         <= 5'd0;
             settle_count <= 3'd0;
+            track_count  <= 7'd0;
+            dwell_words  <= 16'd0;
+            words_left   <= 16'd0;
             clearing     <= 1'b0;
             freeze       <= 1'b0;
+            offset_on    <= 1'b0;
+            last         <= 1'b0;
             start_pulse  <= 1'b0;
             clear_pulse  <= 1'b0;
         end else begin
@@ -97,11 +120,12 @@
                             clear_pulse <= 1'b1;
                             state       <= ENGINE_WAIT;
                         end else begin
-                            es_dwell     <= es_dwell_words;
-                            step         <= 5'd0;
-                            settle_count <= 3'd0;
-                            freeze       <= 1'b1;
-                            state        <= ENGINE_SETTLE;
+                            dwell_words <= es_dwell_words;
+                            words_left  <= es_dwell_words;
+                            step        <= 5'd0;
+                            track_count <= 7'd0;
+                            last        <= 1'b0;
+                            state       <= ENGINE_TRACK;
                         end
                     end
                 end
@@ -109,17 +133,49 @@
                     settle_count <= settle_count + 3'd1;
                     if (settle_count == 3'd7) begin
                         start_pulse <= 1'b1;
+                        es_dwell    <= segment;
+                        words_left  <= words_left - segment;
                         state       <= ENGINE_WAIT;
                     end
                 end
+
+                // The freeze outlasts the offset by the settle, because the
+                // detector sees words sampled at the offset for about seven
+                // cycles after it is gone.
+                ENGINE_RETURN: begin
+                    settle_count <= settle_count + 3'd1;
+                    if (settle_count == 3'd7) begin
+                        freeze      <= 1'b0;
+                        track_count <= 7'd0;
+                        state       <= ENGINE_TRACK;
+                    end
+                end
+
+                // After the last return the scan ends with a short track, so
+                // that the release has reached the lane before the claim ends.
+                ENGINE_TRACK: begin
+                    track_count <= track_count + 7'd1;
+                    if (finish) begin
+                        state <= ENGINE_IDLE;
+                    end else if (!last && track_count == TRACK_CYCLES - 7'd1) begin
+                        freeze       <= 1'b1;
+                        offset_on    <= 1'b1;
+                        settle_count <= 3'd0;
+                        state        <= ENGINE_SETTLE;
+                    end
+                end
                 default: begin
                     if (finish) begin
-                        freeze <= 1'b0;
-                        state  <= ENGINE_IDLE;
+                        state <= ENGINE_IDLE;
                     end else if (lane_done) begin
-                        step         <= step + 5'd1;
+                        if (words_left == 16'd0 && step != 5'd31) begin
+                            step       <= step + 5'd1;
+                            words_left <= dwell_words;
+                        end
+                        last         <= (step == 5'd31) && (words_left == 16'd0);
+                        offset_on    <= 1'b0;
                         settle_count <= 3'd0;
-                        state        <= ENGINE_SETTLE;
+                        state        <= ENGINE_RETURN;
                     end
                 end
             endcase
@@ -144,7 +200,7 @@
         assign selected            = (lane == k);
         assign lane_claim[k]       = (busy && selected) || ((pending || accept) && (es_lane == k));
         assign es_freeze[k]        = freeze && selected;
-        assign es_offset[7*k +: 7] = (freeze && selected) ? offset : 7'd0;
+        assign es_offset[7*k +: 7] = (offset_on && selected) ? offset : 7'd0;
         assign es_start[k]         = start_pulse && selected;
         assign es_clear[k]         = clear_pulse && selected;
     end
