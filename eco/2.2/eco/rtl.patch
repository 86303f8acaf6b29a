diff -ru a/rtl/top/nene_ctrl.sv b/rtl/top/nene_ctrl.sv
--- a/rtl/top/nene_ctrl.sv	2026-12-25 18:06:57.069285996 +0000
+++ b/rtl/top/nene_ctrl.sv	2026-12-25 18:26:21.540961531 +0000
@@ -102,6 +102,7 @@
     logic [3:0]  lane_parked;
     logic        train_done_event;
     logic        lane_lost_event;
+    logic        timing_unlock_event;
     logic [4:0]  es_step_status;
     logic        es_done_event;
 
@@ -202,6 +203,7 @@
         .es_done_event     (es_done_event),
         .train_done_event  (train_done_event),
         .lane_lost_event   (lane_lost_event),
+        .timing_unlock_event (timing_unlock_event),
         .line_sent         (line_sent),
         .line_number       (line_number),
         .line_abandon      (line_abandon)
@@ -249,7 +251,8 @@
         .ctl_timing_en    (ctl_timing_en),
         .ctl_align_en     (ctl_align_en),
         .train_done_event (train_done_event),
-        .lane_lost_event  (lane_lost_event)
+        .lane_lost_event  (lane_lost_event),
+        .timing_unlock_event (timing_unlock_event)
     );
 
     // EYE-SCAN ENGINE
diff -ru a/rtl/top/regfile.sv b/rtl/top/regfile.sv
--- a/rtl/top/regfile.sv	2026-12-25 18:06:57.069658664 +0000
+++ b/rtl/top/regfile.sv	2026-12-25 18:26:21.545612166 +0000
@@ -43,6 +43,7 @@
     input  logic         es_done_event,
     input  logic         train_done_event,
     input  logic         lane_lost_event,
+    input  logic         timing_unlock_event,
     input  logic         line_sent,
     input  logic [15:0]  line_number,
     input  logic         line_abandon
@@ -63,7 +64,7 @@
 
     localparam logic [5:0] WORD_SEQ           = 6'd8;
 
-    localparam logic [31:0] ID_VALUE = 32'h4E52_5801;
+    localparam logic [31:0] ID_VALUE = 32'h4E52_5802;
 
     localparam logic [2:0] SEQ_IDLE   = 3'd0;
     localparam logic [2:0] SEQ_READY  = 3'd5;
@@ -98,7 +99,7 @@
     logic       write_skew_window;
     logic       write_es_ctrl;
     logic       write_train_time;
-    logic [3:0] irq_clear;
+    logic [4:0] irq_clear;
 
     assign write_ctrl        = reg_write && write_global && (write_word == WORD_CTRL);
     assign write_cmd         = reg_write && write_global && (write_word == WORD_CMD);
@@ -107,21 +108,21 @@
     assign write_skew_window = reg_write && write_global && (write_word == WORD_SKEW_WINDOW);
     assign write_es_ctrl     = reg_write && write_global && (write_word == WORD_ES_CTRL);
     assign write_train_time  = reg_write && write_global && (write_word == WORD_TRAIN_TIME);
-    assign irq_clear         = (write_irq_status && write_strb[0]) ? write_data[3:0] : 4'd0;
+    assign irq_clear         = (write_irq_status && write_strb[0]) ? write_data[4:0] : 5'd0;
 
     // EVENT HOLDERS
     // A clk-side event stays set until the coming clk edge is also an
     // axi_clk edge, at which IRQ_STATUS takes it.
-    logic [3:0] event_pulse;
-    logic [3:0] event_held;
+    logic [4:0] event_pulse;
+    logic [4:0] event_held;
 
-    assign event_pulse = {lane_lost_event, train_done_event, line_abandon, es_done_event};
+    assign event_pulse = {timing_unlock_event, lane_lost_event, train_done_event, line_abandon, es_done_event};
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            event_held <= 4'd0;
+            event_held <= 5'd0;
         end else begin
-            event_held <= event_pulse | (event_held & {4{axi_phase}});
+            event_held <= event_pulse | (event_held & {5{axi_phase}});
         end
     end
 
@@ -175,8 +176,8 @@
     end
 
     // GLOBAL REGISTERS
-    logic [3:0]  irq_status;
-    logic [3:0]  irq_enable;
+    logic [4:0]  irq_status;
+    logic [4:0]  irq_enable;
 
     logic [31:0] ctrl_image;
     logic [31:0] status_image;
@@ -189,8 +190,8 @@
     logic        lanes_parked;
 
     assign ctrl_image        = {23'd0, line_en, 3'd0, standby, lane_en};
-    assign irq_status_image  = {28'd0, irq_status};
-    assign irq_enable_image  = {28'd0, irq_enable};
+    assign irq_status_image  = {27'd0, irq_status};
+    assign irq_enable_image  = {27'd0, irq_enable};
     assign skew_window_image = {24'd0, skew_window};
     assign es_ctrl_image     = {es_dwell_words, 14'd0, es_lane};
     assign train_time_image  = {16'd0, train_time};
@@ -200,8 +201,8 @@
             lane_en         <= 4'd0;
             standby         <= 1'b0;
             line_en         <= 1'b0;
-            irq_enable      <= 4'd0;
-            irq_status      <= 4'd0;
+            irq_enable      <= 5'd0;
+            irq_status      <= 5'd0;
             irq             <= 1'b0;
             skew_window     <= 8'd16;
             es_lane         <= 2'd0;
@@ -219,7 +220,7 @@
                 line_en <= write_data[8];
             end
             if (write_irq_enable && write_strb[0]) begin
-                irq_enable <= write_data[3:0];
+                irq_enable <= write_data[4:0];
             end
             if (write_skew_window && write_strb[0]) begin
                 skew_window <= write_data[7:0];
diff -ru a/rtl/top/sequencer.sv b/rtl/top/sequencer.sv
--- a/rtl/top/sequencer.sv	2026-12-25 18:06:57.069487273 +0000
+++ b/rtl/top/sequencer.sv	2026-12-25 18:26:21.541541056 +0000
@@ -20,7 +20,8 @@
     output logic [3:0]  ctl_timing_en,
     output logic [3:0]  ctl_align_en,
     output logic        train_done_event,
-    output logic        lane_lost_event
+    output logic        lane_lost_event,
+    output logic        timing_unlock_event
 );
 
     localparam logic [2:0] SEQ_IDLE   = 3'd0;
@@ -142,4 +143,19 @@
     assign train_done_event = all_ready && !all_ready_seen;
     assign lane_lost_event  = |lane_lost;
 
+    // TIMING UNLOCK
+    // A lane is armed while it is READY with its lock set, and the event
+    // follows in the first cycle that the lock reads 0 after that.
+    logic [3:0] lock_armed;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            lock_armed <= 4'd0;
+        end else begin
+            lock_armed <= lane_ready & sts_timing_lock;
+        end
+    end
+
+    assign timing_unlock_event = |(lock_armed & ~sts_timing_lock);
+
 endmodule
