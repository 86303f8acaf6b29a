diff -ru a/tb/nene_rx_tb.sv b/tb/nene_rx_tb.sv
--- a/tb/nene_rx_tb.sv	2026-12-25 18:19:35.199376879 +0000
+++ b/tb/nene_rx_tb.sv	2026-12-25 19:45:04.763520167 +0000
@@ -31,9 +31,7 @@
   localparam bit [15:0] LINK = 16'h1C;
   localparam bit [15:0] SEQ = 16'h20;
 
-  localparam bit [31:0] ID_VALUE = 32'h4E52_5801;
   localparam bit [31:0] CTRL_MASK = 32'h0000_011F;
-  localparam bit [31:0] IRQ_MASK = 32'h0000_000F;
   localparam bit [31:0] SKEW_MASK = 32'h0000_00FF;
   localparam bit [31:0] ES_MASK = 32'hFFFF_0003;
   localparam bit [31:0] TRAIN_MASK = 32'h0000_FFFF;
@@ -1374,8 +1372,12 @@
       "lanes": test_lanes();
       "line_faults": test_line_faults();
       "limits": test_limits();
-      "training": test_training();
+      "training": begin
+        test_training();
+        test_timing_unlock(1);
+      end
       "standby": test_standby();
+      "timing_unlock": test_timing_unlock(0);
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish();
@@ -1752,6 +1754,8 @@
     expect_reg(ABANDON_COUNT, 26);
 
     // IRQ OUTPUT
+    // The lanes trained for 32 cycles only, so a lock can still fall in READY
+    // and set bit 4, which these checks leave out.
     wr(IRQ_STATUS, 32'hF);
     wr(IRQ_ENABLE, 32'hF);
     wait_cycles(8);
@@ -1760,7 +1764,7 @@
     start = stream_now();
     queue_line(start, 16'd100, skew, FAULT_NO_MARKER, 3, 0, 0);
     wait_cycles(80);
-    expect_reg(IRQ_STATUS, 32'h2);
+    expect_reg(IRQ_STATUS, 32'h2, ~IRQ_UNLOCK);
     wait_cycles(4);
     if (irq !== 1'b1)
       fail("irq low with line_abandon set and enabled");
@@ -1776,7 +1780,7 @@
     wait_cycles(6);
     if (irq !== 1'b0)
       fail("irq set after line_abandon was cleared");
-    expect_reg(IRQ_STATUS, 0);
+    expect_reg(IRQ_STATUS, 0, ~IRQ_UNLOCK);
   endtask
 
   // RESET TESTS
@@ -3808,4 +3812,793 @@
     check_counters();
   endtask
 
+  // TIMING UNLOCK
+
+  // A kick moves a lane's eye by 16 codes for 180 cycles early in a lock
+  // window. The detector's total over that window then ends far beyond the
+  // lock limit, so the lock falls at the window's end, and the loop locks
+  // again two or three windows later. The link stays aligned through it.
+  localparam real KICK_CODES = 16.0;
+  localparam int KICK_CYCLES = 180;
+  localparam int KICK_FIRST = 4;          // window counts at which a kick may start
+  localparam int KICK_LAST = 40;
+  localparam int LOCK_WINDOW = 256;
+  localparam int LOCK_LIMIT = 1024;
+  localparam int MM_MAX = 80;             // largest detector sum of one word
+  localparam int SURE_COUNT = 232;        // window count by which a fall must be certain
+  localparam int LINK_TO_STATE = 6;       // from a word's capture to the sequencer's move on its link status
+  localparam int OVERRIDE_TO_END = 3;     // from the write that ends an interpolator override to the window ends, modulo 256
+  localparam int UNLOCK_TRAIN_TIME = 600;
+  localparam int UNLOCK_TRAIN_LONG = 1100;
+
+  int kick_end [4] = '{-1, -1, -1, -1};
+  bit unlock_watch;
+  bit [3:0] model_lock;
+  bit [3:0] model_aligned;
+  int lock_falls [4][$];          // edge U of every fall of a lane's lock
+  int link_falls [4][$];          // capture edge of the first word that leaves a lane unaligned
+  int link_rises [4][$];          // and of the first aligned word after
+  int irq_rises[$];               // edges after which irq rose
+  int irq_falls[$];
+  bit irq_was;
+  bit [3:2] set_delays;           // U+2 and U+3 seen as the setting edge
+
+  always @(negedge clk) begin
+    #0.45;
+    for (int k = 0; k < 4; k++)
+      if (kick_end[k] >= 0 && cycle >= kick_end[k]) begin
+        channel[k].centre -= KICK_CODES;
+        kick_end[k] = -1;
+      end
+  end
+
+  // The model updates the lock one edge after the partition does, because
+  // it takes each word four edges after its capture. That is the edge at
+  // which the lane bank's copy, and so TIMING[16], falls: the U of the
+  // interface document.
+  always @(negedge clk) begin
+    #0.3;
+    if (unlock_watch) begin
+      for (int k = 0; k < 4; k++) begin
+        if (tracker[k].active && tracker[k].candidates.size() > 0) begin
+          if (model_lock[k] && !tracker[k].lead().timing_lock)
+            lock_falls[k].push_back(cycle);
+          model_lock[k] = tracker[k].lead().timing_lock;
+        end
+        if (link[k].model.aligned && !model_aligned[k])
+          link_rises[k].push_back(cycle);
+        if (!link[k].model.aligned && model_aligned[k])
+          link_falls[k].push_back(cycle);
+        model_aligned[k] = link[k].model.aligned;
+      end
+      if (irq === 1'b1 && !irq_was)
+        irq_rises.push_back(cycle);
+      if (irq !== 1'b1 && irq_was)
+        irq_falls.push_back(cycle);
+      irq_was = irq === 1'b1;
+    end
+  end
+
+  function automatic bit window_known(int k);
+    if (!tracker[k].active || tracker[k].candidates.size() == 0)
+      return 0;
+    foreach (tracker[k].candidates[i])
+      if (tracker[k].candidates[i].model.window_count != tracker[k].lead().window_count
+          || tracker[k].candidates[i].model.timing_lock != tracker[k].lead().timing_lock)
+        return 0;
+    return 1;
+  endfunction
+
+  function automatic bit axi_edge(int edge_index);
+    return ((edge_index - aclk_rise_edge) & 1) == 0;
+  endfunction
+
+  function automatic string from_u(int edge_index, int fall);
+    return edge_index >= fall ? $sformatf("U+%0d", edge_index - fall) : $sformatf("U-%0d", fall - edge_index);
+  endfunction
+
+  function automatic bit fell_at(int k, int edge_index);
+    foreach (lock_falls[k][i])
+      if (lock_falls[k][i] == edge_index)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic int first_after(ref int edges[$], input int from);
+    foreach (edges[i])
+      if (edges[i] > from)
+        return edges[i];
+    return -1;
+  endfunction
+
+  function automatic bit irq_high_at(int edge_index);
+    int rise;
+    int down;
+
+    rise = -1;
+    down = -1;
+    foreach (irq_rises[i])
+      if (irq_rises[i] <= edge_index)
+        rise = irq_rises[i];
+    foreach (irq_falls[i])
+      if (irq_falls[i] <= edge_index)
+        down = irq_falls[i];
+    return rise > down;
+  endfunction
+
+  // Waits until every enabled lane has held its lock for two windows, so
+  // that no loop still rings from an earlier kick, clears the interrupts
+  // unless told not to, and kicks the lanes of the mask early in the next
+  // window that they share. Every schedule of each lane must agree on that
+  // window. Returns the edge U at which their locks will fall.
+  task automatic kick(input bit [3:0] lanes, output int fall, input bit clear = 1);
+    int count;
+    int start;
+    bit ready;
+
+    locks_steady(shadow_ctrl[3:0]);
+    if (clear)
+      wr(IRQ_STATUS, IRQ_MASK);
+    start = cycle;
+    fall = -1;
+    forever begin
+      @(negedge clk);
+      #0.4;
+      ready = 1;
+      count = -1;
+      for (int k = 0; k < 4; k++)
+        if (lanes[k]) begin
+          if (!window_known(k) || !tracker[k].lead().timing_lock || kick_end[k] >= 0
+              || (count >= 0 && tracker[k].lead().window_count != count))
+            ready = 0;
+          count = tracker[k].lead().window_count;
+        end
+      if (ready && count >= KICK_FIRST && count <= KICK_LAST)
+        break;
+      if (cycle - start > 10 * LOCK_WINDOW) begin
+        fail($sformatf("lanes %b never locked on one known window to be kicked", lanes));
+        return;
+      end
+    end
+    for (int k = 0; k < 4; k++)
+      if (lanes[k]) begin
+        channel[k].centre += KICK_CODES;
+        kick_end[k] = cycle + KICK_CYCLES;
+      end
+    fall = cycle + LOCK_WINDOW - count;
+  endtask
+
+  // Near the end of the kicked window, no word left may bring a total back
+  // under the limit.
+  task automatic fall_certain(input bit [3:0] lanes, input int fall);
+    int total;
+
+    while (cycle < fall - (LOCK_WINDOW - SURE_COUNT))
+      @(negedge clk);
+    #0.4;
+    for (int k = 0; k < 4; k++)
+      if (lanes[k]) begin
+        total = tracker[k].lead().window_total;
+        if (total < 0)
+          total = -total;
+        if (total < LOCK_LIMIT + MM_MAX * (fall - cycle))
+          fail($sformatf("the kick left lane %0d a total of %0d with %0d words to come", k, total, fall - cycle));
+      end
+  endtask
+
+  // Waits until the lanes have held their locks through two whole windows.
+  task automatic locks_steady(input bit [3:0] lanes);
+    int start;
+    int since;
+
+    start = cycle;
+    since = cycle;
+    while (cycle - since < 2 * LOCK_WINDOW + 8) begin
+      @(negedge clk);
+      #0.4;
+      for (int k = 0; k < 4; k++)
+        if (lanes[k] && (!tracker[k].active || !tracker[k].lead().timing_lock || kick_end[k] >= 0))
+          since = cycle;
+      if (cycle - start > 12 * LOCK_WINDOW) begin
+        fail($sformatf("the locks of lanes %b never held for a window", lanes));
+        return;
+      end
+    end
+  endtask
+
+  // Lets a transfer started on return be accepted at the given edge of
+  // s_axi_aclk. The agent drives at the next falling edge of s_axi_aclk and
+  // the slave's ready follows the next rising edge, so the transfer is
+  // accepted four clk edges after the rising edge before the drive.
+  task automatic before_accept(input int edge_index, input string what);
+    if (!axi_edge(edge_index))
+      fail($sformatf("%s aimed at edge %0d, which s_axi_aclk does not have", what, edge_index));
+    if (cycle > edge_index - 5)
+      fail($sformatf("%s aimed at edge %0d too late, at edge %0d", what, edge_index, cycle));
+    while (cycle < edge_index - 5)
+      @(negedge clk);
+    @(posedge clk);
+    #0.5;
+  endtask
+
+  task automatic w1c_at(input int edge_index, input string what);
+    before_accept(edge_index, what);
+    write_full(IRQ_STATUS, IRQ_UNLOCK, 4'hF, OKAY);
+    if (last_accept != edge_index)
+      fail($sformatf("%s accepted at edge %0d, not at %0d", what, last_accept, edge_index));
+  endtask
+
+  task automatic read_at(input bit [15:0] addr, input int edge_index, output bit [31:0] data, input string what);
+    before_accept(edge_index, what);
+    rd(addr, data);
+    if (last_accept != edge_index)
+      fail($sformatf("%s accepted at edge %0d, not at %0d", what, last_accept, edge_index));
+  endtask
+
+  // The lanes' locks must have fallen at U, and irq must rise two edges
+  // after the first edge of s_axi_aclk after U+1 when the event counts and its
+  // enable is set, or not at all.
+  task automatic check_unlock(input bit [3:0] lanes, input int fall, input bit counts, input bit enabled,
+                              input string what);
+    int set_edge;
+    int rise;
+
+    while (cycle < fall + 12)
+      @(negedge clk);
+    #0.5;
+    for (int k = 0; k < 4; k++)
+      if (lanes[k] && !fell_at(k, fall))
+        fail($sformatf("%s: the lock of lane %0d did not fall at edge %0d as the model placed it", what, k, fall));
+    set_edge = unlock_set_edge(fall, aclk_rise_edge);
+    rise = first_after(irq_rises, fall);
+    if (enabled && irq_high_at(fall) && (first_after(irq_falls, fall) < 0 || first_after(irq_falls, fall) > set_edge))
+      fail($sformatf("%s: irq already high at U, edge %0d", what, fall));
+    if (counts && enabled)
+      set_delays[set_edge - fall] = 1;
+    if (counts && enabled && rise != set_edge + 2)
+      fail($sformatf("%s: irq rose at %s, at %s expected, with U at edge %0d", what,
+                     rise < 0 ? "no edge" : from_u(rise, fall), from_u(set_edge + 2, fall), fall));
+    if (counts && !enabled && rise >= 0)
+      fail($sformatf("%s: irq rose at %s with IRQ_ENABLE[4] clear", what, from_u(rise, fall)));
+    if (!counts && rise >= 0)
+      fail($sformatf("%s: irq rose at %s, U at edge %0d, for a fall that must set nothing", what,
+                     from_u(rise, fall), fall));
+    if (verbose)
+      note($sformatf("%s: U at edge %0d, bit set at %s", what, fall, from_u(set_edge, fall)));
+  endtask
+
+  // Words that push the timing loop up and then down as training starts.
+  // The code moves at once, which lets the model find the edge at which the
+  // loop started and so the phase of every later lock window, and the
+  // frequency term ends near where it began.
+  task automatic start_training(input bit [3:0] lanes, input bit [3:0] idle, input int time_train);
+    for (int k = 0; k < 4; k++)
+      if (idle[k])
+        pattern[k] = PATTERN_MM_UP;
+    wr(TRAIN_TIME, time_train);
+    wr(CTRL, {28'd0, lanes});
+    wr(CMD, 32'h1);
+    wait_cycles(16);
+    for (int k = 0; k < 4; k++)
+      if (idle[k])
+        pattern[k] = PATTERN_MM_DOWN;
+    wait_cycles(16);
+    for (int k = 0; k < 4; k++)
+      pattern[k] = PATTERN_NONE;
+  endtask
+
+  task automatic unlock_bring_up(input bit [3:0] lanes, input int time_train);
+    start_training(lanes, lanes, time_train);
+    wait_status({28'd0, lanes}, {28'd0, lanes}, 2 * time_train + 4000, "bring-up");
+    wait_status({24'd0, lanes, 4'd0}, {24'd0, lanes, 4'd0}, 200, "alignment");
+    resync_links(lanes);
+    for (int k = 0; k < 4; k++)
+      if (lanes[k] && !window_known(k))
+        fail($sformatf("the schedules of lane %0d disagree on its lock window after training", k));
+  endtask
+
+  // Error words on a lane, queued at a falling edge with its queue empty so
+  // that they reach the link a fixed number of edges later.
+  task automatic queue_errors(input int k, input int words);
+    @(negedge clk);
+    #0.3;
+    if (source[k].queued() != 0)
+      fail($sformatf("lane %0d still had %0d items queued", k, source[k].queued()));
+    repeat (words)
+      source[k].add(ITEM_RAW);
+  endtask
+
+  task automatic wait_ready(input int k, input string what);
+    wait_status(32'h1 << k, 32'h1 << k, 600, what);
+    wr(IRQ_STATUS, IRQ_MASK);
+  endtask
+
+  // LEAVING AND REACHING READY AT U
+  // The lane's link status reaches the sequencer through the bank's copy,
+  // so READY ends or begins at the edge after that copy changes, six edges
+  // after the capture of the word that changes it. A fall at U counts when
+  // the lane is READY in the cycle that ends at U: it leaves at U or later,
+  // or it arrived at U - 1 or earlier.
+  int burst_delay [4];            // queueing edge to the capture of the first unaligned word
+  int burst_return [4];           // queueing edge to the first aligned word, less the burst's length
+  localparam int BURST = 5;
+
+  task automatic calibrate_burst(input int k);
+    int queued_at;
+    int lost;
+    int back;
+
+    queue_errors(k, 4 * BURST);
+    queued_at = cycle;
+    wait_cycles(4 * BURST + 40);
+    lost = first_after(link_falls[k], queued_at);
+    back = first_after(link_rises[k], queued_at);
+    if (lost < 0 || back < 0) begin
+      fail($sformatf("%0d error words on lane %0d did not break its link", 4 * BURST, k));
+      return;
+    end
+    burst_delay[k] = lost - queued_at;
+    burst_return[k] = back - queued_at - 4 * BURST;
+    wait_ready(k, "realignment after the error words");
+    note($sformatf("lane %0d: error words queued at edge E leave it unaligned from the word captured at E+%0d, aligned again from E+%0d+length",
+                   k, burst_delay[k], burst_return[k]));
+  endtask
+
+  // The outcome of a trial, from the edge at which the lane left or reached
+  // READY. Trials at U-1 and at U set bits of seen.
+  task automatic trial_outcome(input int k, input int fall, input int moved, input bit leaving, inout bit [3:0] seen);
+    bit counts;
+    string what;
+    bit [31:0] data;
+
+    if (leaving) begin
+      counts = moved >= fall;
+      what = $sformatf("lane %0d leaving READY at %s", k, from_u(moved, fall));
+    end else begin
+      counts = moved < fall;
+      what = $sformatf("lane %0d reaching READY at %s", k, from_u(moved, fall));
+    end
+    check_unlock(4'(1 << k), fall, counts, 1, what);
+    rd(IRQ_STATUS, data);
+    if (data[4] != counts)
+      fail($sformatf("%s: IRQ_STATUS %h", what, data));
+    if (moved - fall >= -1 && moved - fall <= 0)
+      seen[moved - fall + (leaving ? 1 : 3)] = 1;
+    note($sformatf("%s: bit 4 %0b", what, data[4]));
+    wait_ready(k, what);
+  endtask
+
+  task automatic leave_trial(input int k, input int offset, inout bit [3:0] seen);
+    int fall;
+
+    kick(4'(1 << k), fall);
+    fall_certain(4'(1 << k), fall);
+    while (cycle < fall + offset - LINK_TO_STATE - burst_delay[k] - 1)
+      @(negedge clk);
+    queue_errors(k, BURST);
+    while (cycle < fall + 12)
+      @(negedge clk);
+    trial_outcome(k, fall, first_after(link_falls[k], fall - 40) + LINK_TO_STATE, 1, seen);
+  endtask
+
+  // The lane leaves READY about 50 edges before U, and the end of the burst
+  // sets the edge at which it comes back.
+  task automatic reach_trial(input int k, input int offset, inout bit [3:0] seen);
+    int fall;
+    int start;
+    int left;
+
+    kick(4'(1 << k), fall);
+    start = fall - 60;
+    while (cycle < start - 1)
+      @(negedge clk);
+    queue_errors(k, fall + offset - LINK_TO_STATE - burst_return[k] - start);
+    fall_certain(4'(1 << k), fall);
+    while (cycle < fall + 12)
+      @(negedge clk);
+    left = first_after(link_falls[k], start - 2) + LINK_TO_STATE;
+    if (left > fall - 8)
+      fail($sformatf("lane %0d left READY at %s, too late for the reach trial", k, from_u(left, fall)));
+    trial_outcome(k, fall, first_after(link_rises[k], start - 2) + LINK_TO_STATE, 0, seen);
+  endtask
+
+  task automatic test_timing_unlock(input bit after_reset);
+    bit [31:0] data;
+    bit [1:0] resp;
+    int accepted;
+    int fall;
+    int lane0_end;
+    int set_edge;
+    int edge_index;
+    int start;
+    bit [3:0] seen;
+
+    watchdog_cycles = cycle + 120000;
+    if (after_reset) begin
+      for (int k = 0; k < 4; k++)
+        source[k].flush();
+      master_reset(8);
+      repeat (3)
+        @(posedge s_axi_aclk);
+    end else begin
+      power_up();
+    end
+    expect_reg(ID, ID_VALUE);
+    expect_reg(IRQ_ENABLE, 0);
+    write_full(IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY);
+    expect_reg(IRQ_ENABLE, IRQ_MASK);
+    write_full(IRQ_ENABLE, 32'h0, 4'hF, OKAY);
+    unlock_bring_up(4'hF, UNLOCK_TRAIN_TIME);
+    unlock_watch = 1;
+
+    // EVERY LANE, IRQ_ENABLE[4] SET
+    // Each lane is kicked in a window of its own. irq rises two edges after
+    // the first edge of s_axi_aclk after U+1, which is U+2 or U+3.
+    wr(IRQ_ENABLE, IRQ_UNLOCK);
+    for (int k = 0; k < 4; k++) begin
+      kick(4'(1 << k), fall);
+      fall_certain(4'(1 << k), fall);
+      check_unlock(4'(1 << k), fall, 1, 1, $sformatf("lane %0d in READY", k));
+      expect_reg(IRQ_STATUS, IRQ_UNLOCK, ~32'hF);
+      wr(IRQ_STATUS, IRQ_UNLOCK);
+      wait_cycles(4);
+      if (first_after(irq_falls, fall) != last_accept + 2)
+        fail($sformatf("irq fell at edge %0d after a W1C of bit 4 accepted at edge %0d", first_after(irq_falls, fall),
+                       last_accept));
+    end
+
+    // EVERY LANE, IRQ_ENABLE[4] CLEAR
+    // The bit is set and irq stays low. A read accepted at the edge that
+    // sets the bit returns it clear, and one two edges later returns it set.
+    wr(IRQ_ENABLE, 32'h0);
+    for (int k = 0; k < 4; k++) begin
+      kick(4'(1 << k), fall);
+      fall_certain(4'(1 << k), fall);
+      set_edge = unlock_set_edge(fall, aclk_rise_edge);
+      read_at(IRQ_STATUS, set_edge + 2 * (k % 2), data, $sformatf("read of IRQ_STATUS for lane %0d", k));
+      if (data[4] != k % 2)
+        fail($sformatf("IRQ_STATUS %h read at %s after lane %0d lost its lock", data, from_u(last_accept, fall), k));
+      check_unlock(4'(1 << k), fall, 1, 0, $sformatf("lane %0d in READY, bit 4 masked", k));
+      expect_reg(IRQ_STATUS, IRQ_UNLOCK, ~32'hF);
+      if (k < 3)
+        wr(IRQ_STATUS, IRQ_UNLOCK);
+    end
+    wr(IRQ_ENABLE, IRQ_UNLOCK);
+    edge_index = last_accept;
+    wait_cycles(6);
+    if (first_after(irq_rises, edge_index) != edge_index + 2)
+      fail($sformatf("irq rose at edge %0d after IRQ_ENABLE[4] was set at edge %0d with the bit set",
+                     first_after(irq_rises, edge_index), edge_index));
+
+    // W1C AT THE EDGE THAT TAKES THE EVENT
+    // The bit is still set from the last lane. A W1C accepted at the first
+    // edge of s_axi_aclk after U+1 leaves it set, so irq never falls.
+    kick(4'b0001, fall, 0);
+    fall_certain(4'b0001, fall);
+    set_edge = unlock_set_edge(fall, aclk_rise_edge);
+    w1c_at(set_edge, "W1C at the edge that takes the event");
+    wait_cycles(10);
+    if (!fell_at(0, fall))
+      fail("the lock of lane 0 did not fall for the W1C at the taking edge");
+    if (first_after(irq_falls, fall - 8) >= 0)
+      fail($sformatf("irq fell at %s with a W1C of bit 4 at %s", from_u(first_after(irq_falls, fall - 8), fall),
+                     from_u(set_edge, fall)));
+    expect_reg(IRQ_STATUS, IRQ_UNLOCK, ~32'hF);
+
+    // W1C BEFORE U
+    // Accepted at the last edge of s_axi_aclk before U, the W1C clears the
+    // bit, and the event sets it again at the first edge after U+1.
+    kick(4'b0010, fall, 0);
+    fall_certain(4'b0010, fall);
+    set_edge = unlock_set_edge(fall, aclk_rise_edge);
+    edge_index = axi_edge(fall - 1) ? fall - 1 : fall - 2;
+    w1c_at(edge_index, "W1C before U");
+    check_unlock(4'b0010, fall, 1, 1, "lane 1 after a W1C before U");
+    if (first_after(irq_falls, fall - 8) != edge_index + 2)
+      fail($sformatf("irq fell at edge %0d after a W1C accepted at edge %0d", first_after(irq_falls, fall - 8),
+                     edge_index));
+    expect_reg(IRQ_STATUS, IRQ_UNLOCK, ~32'hF);
+
+    // W1C AT U
+    // Where U is an edge of s_axi_aclk, a W1C accepted there clears the bit,
+    // and the event held from U+1 sets it again at U+2.
+    kick(4'b0100, fall, 0);
+    fall_certain(4'b0100, fall);
+    if (axi_edge(fall)) begin
+      w1c_at(fall, "W1C at U");
+      check_unlock(4'b0100, fall, 1, 1, "lane 2 after a W1C at U");
+      expect_reg(IRQ_STATUS, IRQ_UNLOCK, ~32'hF);
+    end else begin
+      note("U is no edge of s_axi_aclk, so no W1C met it");
+      check_unlock(4'b0100, fall, 1, 1, "lane 2");
+    end
+
+    // SEVERAL LANES AT ONE EDGE
+    // All four locks fall at U. A W1C accepted two edges after the bit was
+    // set clears it for good, since the four falls were one event.
+    kick(4'hF, fall);
+    fall_certain(4'hF, fall);
+    set_edge = unlock_set_edge(fall, aclk_rise_edge);
+    w1c_at(set_edge + 2, "W1C after the event of four lanes");
+    check_unlock(4'hF, fall, 1, 1, "four lanes at one edge");
+    wait_cycles(40);
+    if (first_after(irq_falls, fall) != set_edge + 4 || first_after(irq_rises, set_edge + 2) >= 0)
+      fail($sformatf("irq fell at edge %0d and rose again at %0d after a W1C at %0d of the event of four lanes",
+                     first_after(irq_falls, fall), first_after(irq_rises, set_edge + 2), set_edge + 2));
+    expect_reg(IRQ_STATUS, 0, ~32'hF);
+
+    // TWO LANES AT EDGES TAKEN TOGETHER
+    // An interpolator override on lane 1 restarts its lock window. Released
+    // at the right edge, it leaves lane 1's windows ending one edge before
+    // lane 0's, whose end is an edge of s_axi_aclk. Both falls are taken at
+    // the same edge and set the bit once.
+    locks_steady(4'b0011);
+    @(negedge clk);
+    #0.4;
+    lane0_end = cycle + LOCK_WINDOW - tracker[0].lead().window_count;
+    if (!axi_edge(lane0_end))
+      fail($sformatf("lane 0's window ends at edge %0d, which s_axi_aclk does not have", lane0_end));
+    wr(lane_reg(1, OVR_MISC), {9'd0, 7'(pin_codes(1).pi + 3), 16'd0});
+    start = tracker[1].next_index();
+    wr(lane_reg(1, OVR_EN), 32'h80);
+    wait_cycles(20);
+    tracker[1].keep_together(start, start + 1);
+    edge_index = lane0_end - 1 - OVERRIDE_TO_END;
+    while (edge_index < cycle + 20)
+      edge_index += LOCK_WINDOW;
+    start = tracker[1].next_index();
+    before_accept(edge_index, "release of the interpolator override");
+    wr(lane_reg(1, OVR_EN), 32'h0);
+    if (last_accept != edge_index)
+      fail($sformatf("override released at edge %0d, not at %0d", last_accept, edge_index));
+    wait_cycles(20);
+    tracker[1].keep_together(start, start + 1);
+    locks_steady(4'b0011);
+    @(negedge clk);
+    #0.4;
+    if (tracker[1].lead().window_count != tracker[0].lead().window_count + 1 || !window_known(1))
+      fail($sformatf("lane 1 at window count %0d against lane 0's %0d after the override",
+                     tracker[1].lead().window_count, tracker[0].lead().window_count));
+    kick(4'b0001, fall);
+    channel[1].centre += KICK_CODES;
+    kick_end[1] = kick_end[0];
+    fall_certain(4'b0011, fall);
+    set_edge = unlock_set_edge(fall, aclk_rise_edge);
+    if (unlock_set_edge(fall - 1, aclk_rise_edge) != set_edge)
+      fail($sformatf("falls at edges %0d and %0d are not taken together", fall - 1, fall));
+    w1c_at(set_edge + 2, "W1C after the events of two lanes taken together");
+    check_unlock(4'b0001, fall, 1, 1, "lanes 0 and 1 at U and U-1");
+    if (!fell_at(1, fall - 1))
+      fail($sformatf("the lock of lane 1 did not fall at edge %0d, one before lane 0's", fall - 1));
+    wait_cycles(40);
+    if (first_after(irq_falls, fall) != set_edge + 4 || first_after(irq_rises, set_edge + 2) >= 0)
+      fail($sformatf("irq fell at edge %0d and rose again at %0d after a W1C at %0d of two events taken together",
+                     first_after(irq_falls, fall), first_after(irq_rises, set_edge + 2), set_edge + 2));
+    expect_reg(IRQ_STATUS, 0, ~32'hF);
+
+    // LEAVING AND REACHING READY AT U
+    calibrate_burst(2);
+    seen = 0;
+    for (int offset = -2; offset <= 1; offset++)
+      leave_trial(2, offset, seen);
+    for (int offset = -1; offset <= 1; offset++)
+      reach_trial(2, offset, seen);
+    if (seen != 4'hF)
+      fail($sformatf("the trials never left READY at U-1 and U, or reached it at U-1 and U (%b)", seen));
+
+    // ALIGN
+    // Lane 3 loses its link long before U and finds it again long after.
+    kick(4'b1000, fall);
+    while (cycle < fall - 120)
+      @(negedge clk);
+    queue_errors(3, 200);
+    fall_certain(4'b1000, fall);
+    check_unlock(4'b1000, fall, 0, 1, "lane 3 in ALIGN");
+    expect_reg(IRQ_STATUS, 0, IRQ_UNLOCK);
+    wait_ready(3, "realignment after ALIGN");
+    if (first_after(link_falls[3], fall - 200) + LINK_TO_STATE > fall - 20
+        || first_after(link_rises[3], fall - 120) + LINK_TO_STATE < fall + 20)
+      fail($sformatf("lane 3 left READY at %s and came back at %s, not in ALIGN around U",
+                     from_u(first_after(link_falls[3], fall - 200) + LINK_TO_STATE, fall),
+                     from_u(first_after(link_rises[3], fall - 120) + LINK_TO_STATE, fall)));
+
+    // EYE SCAN, FALL AFTER THE FIRST FREEZE
+    // The lock holds from the first freeze to es_done, so kicks in the scan
+    // set nothing. The bit is read just after es_done, before a window that
+    // starts after the scan can end.
+    locks_steady(4'hF);
+    wr(IRQ_STATUS, IRQ_MASK);
+    wr(ES_CTRL, {16'd16, 14'd0, 2'd0});
+    wr(CMD, 32'h2);
+    start = last_accept;
+    while (!tracker[0].resolved(scan_first_change, edge_index) && cycle - start < 400)
+      wait_cycles(1);
+    if (!tracker[0].resolved(scan_first_change, edge_index))
+      fail("the first freeze of the scan of lane 0 is not placed");
+    for (int i = 0; i < 5; i++) begin
+      wait_cycles(500);
+      channel[0].centre += KICK_CODES;
+      kick_end[0] = cycle + KICK_CYCLES;
+    end
+    wait_engine_idle(scan_cycles(16) + 2000);
+    rd(IRQ_STATUS, data);
+    if (data[4] || !data[0] || first_after(irq_rises, edge_index) >= 0)
+      fail($sformatf("IRQ_STATUS %h after a scan of lane 0 with kicks, irq rising at edge %0d", data,
+                     first_after(irq_rises, edge_index)));
+    if (first_after(lock_falls[0], edge_index) >= 0)
+      fail($sformatf("the lock of lane 0 fell at edge %0d in the scan, which ended before %0d",
+                     first_after(lock_falls[0], edge_index), last_accept));
+    wr(IRQ_STATUS, IRQ_MASK);
+
+    // EYE SCAN, FALL BEFORE THE FIRST FREEZE
+    // The engine takes the command 40 edges before U, and its first freeze
+    // comes 80 edges after that take.
+    wr(ES_CTRL, {16'd16, 14'd0, 2'd1});
+    kick(4'b0010, fall);
+    edge_index = fall - 40 - COMMAND_PATH;
+    if (!axi_edge(edge_index))
+      edge_index--;
+    before_accept(edge_index, "scan command");
+    wr(CMD, 32'h2);
+    if (last_accept != edge_index)
+      fail($sformatf("scan command accepted at edge %0d, not at %0d", last_accept, edge_index));
+    fall_certain(4'b0010, fall);
+    check_unlock(4'b0010, fall, 1, 1, "lane 1 in the re-track before its scan's first freeze");
+    while (!tracker[1].resolved(scan_first_change, edge_index) && cycle - fall < 400)
+      wait_cycles(1);
+    if (!tracker[1].resolved(scan_first_change, edge_index) || edge_index <= fall)
+      fail($sformatf("the scan of lane 1 froze at edge %0d, not after U at %0d", edge_index, fall));
+    wait_engine_idle(scan_cycles(16) + 2000);
+    expect_reg(IRQ_STATUS, 32'h11, 32'h11);
+    locks_steady(4'b0010);
+
+    // AXI RESET, BIT SET
+    // The bit, its enable and irq stay through the reset, and the first
+    // read after the release returns the bit.
+    if (irq !== 1'b1)
+      fail("irq low before the AXI reset with bit 4 set");
+    start = cycle;
+    axi_reset();
+    axi.read(IRQ_STATUS, data, resp, accepted, 0, 1, 1);
+    if (first_after(irq_falls, start) >= 0)
+      fail($sformatf("irq fell at edge %0d in an AXI reset", first_after(irq_falls, start)));
+    if (resp !== OKAY || data[4] !== 1'b1)
+      fail($sformatf("first read after the AXI reset: IRQ_STATUS %h with response %0d", data, resp));
+    expect_reg(IRQ_ENABLE, IRQ_UNLOCK);
+
+    // AXI RESET, EVENT DURING IT
+    kick(4'b0100, fall);
+    fall_certain(4'b0100, fall);
+    while (cycle < fall - 8)
+      @(negedge clk);
+    axi.abort = 1;
+    s_axi_aresetn = 0;
+    while (cycle < fall + 16)
+      @(negedge clk);
+    @(negedge s_axi_aclk);
+    s_axi_aresetn = 1;
+    axi.abort = 0;
+    check_unlock(4'b0100, fall, 1, 1, "lane 2 in an AXI reset");
+    axi.read(IRQ_STATUS, data, resp, accepted, 0, 1, 1);
+    if (resp !== OKAY || data[4] !== 1'b1)
+      fail($sformatf("first read after the AXI reset with an event in it: IRQ_STATUS %h with response %0d", data,
+                     resp));
+
+    // STANDBY
+    // Parked lanes keep their locks, and nothing is set from standby to
+    // READY again.
+    locks_steady(4'hF);
+    wr(IRQ_STATUS, IRQ_MASK);
+    start = cycle;
+    wr(CTRL, 32'h1F);
+    wait_status(32'h100, 32'h10F, 300, "standby");
+    wait_cycles(3 * LOCK_WINDOW);
+    wr(CTRL, 32'hF);
+    wait_status(32'hF, 32'h10F, 600, "release from standby");
+    resync_links(4'hF);
+    rd(IRQ_STATUS, data);
+    if (data[4] || first_after(irq_rises, start) >= 0)
+      fail($sformatf("IRQ_STATUS %h through standby", data));
+    locks_steady(4'hF);
+    wr(IRQ_STATUS, IRQ_MASK);
+
+    // DISABLED LANE
+    // Lane 3's lock clears in IDLE.
+    start = cycle;
+    wr(CTRL, 32'h7);
+    wait_cycles(40);
+    if (first_after(lock_falls[3], start) < 0)
+      fail("the lock of lane 3 did not fall when the lane was disabled");
+    rd(IRQ_STATUS, data);
+    if (data[4] || first_after(irq_rises, start) >= 0)
+      fail($sformatf("IRQ_STATUS %h after lane 3 was disabled", data));
+
+    // TRAINING
+    // Lane 3 is trained again and kicked at the start of every window that
+    // follows a set lock, up to the end of DFE. Its lock falls in CTLE and in
+    // DFE, and in neither may set the bit.
+    begin
+      int first_change;
+      int ctle_edge;
+      int dfe_edge;
+      int ctle_falls;
+      int dfe_falls;
+
+      first_change = tracker[3].next_index();
+      start = cycle;
+      start_training(4'hF, 4'h8, UNLOCK_TRAIN_LONG);
+      while (cycle < start + 2 * UNLOCK_TRAIN_LONG - LOCK_WINDOW) begin
+        @(negedge clk);
+        #0.4;
+        if (tracker[3].lead().timing_lock && tracker[3].lead().window_count == KICK_FIRST && kick_end[3] < 0) begin
+          channel[3].centre += KICK_CODES;
+          kick_end[3] = cycle + KICK_CYCLES;
+        end
+      end
+      if (!tracker[3].resolved(first_change, ctle_edge) || !tracker[3].resolved(first_change + 1, dfe_edge))
+        fail("the model did not place lane 3's training states");
+      ctle_falls = 0;
+      dfe_falls = 0;
+      foreach (lock_falls[3][i]) begin
+        if (lock_falls[3][i] > ctle_edge + 8 && lock_falls[3][i] < dfe_edge - 8)
+          ctle_falls++;
+        if (lock_falls[3][i] > dfe_edge + 8 && lock_falls[3][i] < dfe_edge + UNLOCK_TRAIN_LONG - 8)
+          dfe_falls++;
+      end
+      wait_status(32'h8, 32'h8, 4000, "training of lane 3");
+      rd(IRQ_STATUS, data);
+      if (data[4] || first_after(irq_rises, start) >= 0)
+        fail($sformatf("IRQ_STATUS %h after lane 3 trained with %0d falls in CTLE and %0d in DFE", data, ctle_falls,
+                       dfe_falls));
+      if (ctle_falls == 0 || dfe_falls == 0)
+        fail($sformatf("lane 3's lock fell %0d times in CTLE and %0d in DFE", ctle_falls, dfe_falls));
+      note($sformatf("lane 3 trained with %0d falls of its lock in CTLE and %0d in DFE", ctle_falls, dfe_falls));
+      resync_links(4'h8);
+    end
+
+    // MASTER RESET WITH AN EVENT HELD
+    // With the bit set, lane 3 loses its lock at R1, so its event is held
+    // when the synchronized reset asserts at R2. The bit, its enable, the
+    // held event and irq clear, and a read held through the release returns
+    // 0 at E8.
+    kick(4'b0001, fall);
+    fall_certain(4'b0001, fall);
+    check_unlock(4'b0001, fall, 1, 1, "lane 0 before the master reset");
+    kick(4'b1000, fall, 0);
+    fall_certain(4'b1000, fall);
+    while (cycle < fall - 1)
+      @(negedge clk);
+    if (axi_edge(fall))
+      note("lane 3 loses its lock at R1, an edge of s_axi_aclk, so no edge takes its event before the reset");
+    else
+      note("lane 3 loses its lock at R1, no edge of s_axi_aclk, so its event meets the reset at R2");
+    for (int k = 0; k < 4; k++)
+      source[k].flush();
+    master_reset_assert(1);
+    repeat (3)
+      @(negedge clk);
+    side_done = 0;
+    fork
+      begin
+        axi.read(IRQ_STATUS, data, resp, accepted, 0, 1, 1);
+        side_done = 1;
+      end
+    join_none
+    repeat (4)
+      @(negedge clk);
+    master_reset_release();
+    start = cycle + 1;
+    wait (side_done);
+    if (resp !== OKAY || data !== 0 || accepted != start + 7)
+      fail($sformatf("read held through the release: IRQ_STATUS %h with response %0d, accepted at E%0d", data, resp,
+                     accepted - start + 1));
+    expect_reg(IRQ_ENABLE, 0);
+    wait_cycles(300);
+    expect_reg(IRQ_STATUS, 0);
+    if (first_after(irq_rises, fall) >= 0)
+      fail($sformatf("irq rose at edge %0d after a master reset with an event held", first_after(irq_rises, fall)));
+    if (set_delays != 2'b11)
+      fail($sformatf("events set the bit at U+2 %0b and at U+3 %0b only", set_delays[2], set_delays[3]));
+  endtask
+
 endmodule
diff -ru a/tb/nrx_model_pkg.sv b/tb/nrx_model_pkg.sv
--- a/tb/nrx_model_pkg.sv	2026-12-25 18:19:35.199484059 +0000
+++ b/tb/nrx_model_pkg.sv	2026-12-25 19:36:26.581224018 +0000
@@ -172,6 +172,19 @@
     endfunction
   endclass
 
+  // REGISTER FILE
+
+  localparam bit [31:0] ID_VALUE = 32'h4E52_5802;
+  localparam bit [31:0] IRQ_MASK = 32'h0000_001F;     // es_done, line_abandon, train_done, lane_lost, timing_unlock
+  localparam bit [31:0] IRQ_UNLOCK = 32'h0000_0010;
+
+  // A lane whose lock falls at edge U, READY in the cycle that ends at U,
+  // has its event held from U+1 and taken into IRQ_STATUS[4] at the first
+  // axi_clk edge after U+1. irq follows one axi_clk cycle later.
+  function automatic int unlock_set_edge(int fall, int axi_edge);
+    return ((fall + 2 - axi_edge) & 1) == 0 ? fall + 2 : fall + 3;
+  endfunction
+
   // LOOP DATAPATH
 
   class loop_model;
diff -ru a/tb/tb_loop_pkg.sv b/tb/tb_loop_pkg.sv
--- a/tb/tb_loop_pkg.sv	2026-12-25 18:19:35.199695515 +0000
+++ b/tb/tb_loop_pkg.sv	2026-12-25 19:04:11.774913221 +0000
@@ -408,6 +408,23 @@
       end
     endfunction
 
+    // Keeps the schedules in which two changes applied at the same edge.
+    function void keep_together(int first, int second);
+      loop_candidate kept[$];
+
+      foreach (candidates[i])
+        if (candidates[i].applied_edge.exists(first) && candidates[i].applied_edge.exists(second)
+            && candidates[i].applied_edge[first] == candidates[i].applied_edge[second])
+          kept.push_back(candidates[i]);
+      if (kept.size() == 0) begin
+        last_miss = $sformatf("no schedule applied changes %s and %s at one edge", changes[first].name,
+                              changes[second].name);
+        failed = 1;
+        active = 0;
+      end
+      candidates = kept;
+    endfunction
+
     // The edge at which a change applied, when every candidate agrees.
     function bit resolved(int index, output int edge_index);
       if (candidates.size() == 0)
