diff --git a/tb/nene_rx_tb.sv b/tb/nene_rx_tb.sv
index 02601f3..45138cb 100644
--- a/tb/nene_rx_tb.sv
+++ b/tb/nene_rx_tb.sv
@@ -53,6 +53,13 @@ module nene_rx_tb;
   localparam int LANES_DWELL = 16;
   localparam int LANES_WORDS = 256;
 
+  localparam int SEGMENT_WORDS = 512;
+  localparam int SEGMENT_CYCLES = 33;   // settle, sweep and handshake around a segment's dwell
+  localparam int RETURN_CYCLES = 8;     // freeze held after the offset returns to 0
+  localparam int TRACK_CYCLES = 80;     // freeze released before the next segment
+  localparam int TAIL_CYCLES = 4;       // from the last release to the end of the scan
+  localparam int DWELL_DELAY = 7;       // edges from a segment's offset in the model to its first counted word
+
   typedef enum {LANE_IDLE, LANE_TRAINING, LANE_LINKED, LANE_PARKED} lane_view_e;
   typedef enum {PATTERN_NONE, PATTERN_HIGH, PATTERN_LOW, PATTERN_MM_UP, PATTERN_MM_DOWN,
                 PATTERN_BOOST_UP, PATTERN_BOOST_DOWN, PATTERN_RANDOM} pattern_e;
@@ -200,6 +207,11 @@ module nene_rx_tb;
   int err_history [4][16];
   lane_view_e lane_view [4];
   int park_extra [4];
+  int phase_lane = -1;
+  bit [6:0] phase_code [int];       // code at the pins after each edge
+  real phase_centre [int];          // eye centre of the word driven after each edge
+  int equalizer_low [7];            // taps 1 to 5, reference and CTLE at the pins since the command
+  int equalizer_high [7];
 
   pattern_e pattern [4];
   bit pattern_x [4];
@@ -220,7 +232,13 @@ module nene_rx_tb;
   bit [31:0] shadow_ovr_tap [4];
   bit [31:0] shadow_ovr_misc [4];
   bit engine_busy;
-  int scan_first_change;
+
+  // Changes posted for the last scan
+  int scan_first_change;            // the freeze
+  int segment_change[$];            // sets the segment's offset, and its freeze after a re-track
+  int segment_release[$];           // ends the segment's freeze
+  int segment_step[$];
+  int segment_words[$];
 
   // Statistics log
   bit stats_log_on;
@@ -415,6 +433,11 @@ module nene_rx_tb;
 
     for (int k = 0; k < 4; k++) begin
       tx = source[k].next_word(next_first);
+      if (k == phase_lane) begin
+        phase_code[cycle] = seen[k].pi;
+        phase_centre[cycle] = channel[k].centre;
+        equalizer_range(seen[k], 0);
+      end
       channel[k].make_word(tx, next_first, seen[k].tap, seen[k].reference, seen[k].ctle, seen[k].pi, data, err);
       if (pattern[k] != PATTERN_NONE)
         pattern_word(k, data, err);
@@ -763,31 +786,92 @@ module nene_rx_tb;
     end
   endfunction
 
-  function automatic void start_scan(int at);
+  // Widens the range of each equalizer code seen at the pins, or restarts it
+  function automatic void equalizer_range(lane_codes_t codes, bit restart);
+    int values [7];
+
+    for (int t = 0; t < 5; t++)
+      values[t] = codes.tap[6*t +: 6];
+    values[5] = codes.reference;
+    values[6] = codes.ctle;
+    for (int i = 0; i < 7; i++) begin
+      if (restart || values[i] < equalizer_low[i])
+        equalizer_low[i] = values[i];
+      if (restart || values[i] > equalizer_high[i])
+        equalizer_high[i] = values[i];
+    end
+  endfunction
+
+  // Posts one change of the scan stream and returns its index. A freeze or
+  // offset of -1 is left as it is.
+  function automatic int post_scan(int k, string name, int low, int high, bit relative, int freeze, int offset,
+                                   int at);
     loop_change change;
+
+    change = new(name, low, high, relative, STREAM_SCAN);
+    if (freeze >= 0) begin
+      change.set_freeze = 1;
+      change.es_freeze = freeze[0];
+    end
+    if (offset >= 0) begin
+      change.set_offset = 1;
+      change.es_offset = 7'(offset);
+    end
+    tracker[k].post(change, at);
+    return tracker[k].next_index() - 1;
+  endfunction
+
+  // Each step's dwell is taken in segments of at most 512 words. Every
+  // segment ends with a return, the offset back to 0 and the freeze released
+  // 8 edges later, and every one but the last is followed by 80 edges of
+  // tracking before the next segment's freeze and offset. The spacings after
+  // the first offset are exact: step 16's offset is 0, so its returns show
+  // nothing at the pins, and a loose window there would leave schedules
+  // that no later code can tell apart.
+  function automatic void start_scan(int at);
     int k;
     int dwell;
+    int offset;
+    int left;
+    int words;
 
     k = shadow_es[1:0];
     dwell = shadow_es[31:16];
-    scan_first_change = tracker[k].next_index();
-    change = new("freeze", 1, 16, 0, STREAM_SCAN);
-    change.set_freeze = 1;
-    change.es_freeze = 1;
-    tracker[k].post(change, at);
-    for (int s = 0; s <= 32; s++) begin
-      if (s == 0)
-        change = new("step 0 offset", 0, 8, 1, STREAM_SCAN);
-      else
-        change = new($sformatf("step %0d offset", s), dwell + 14, dwell + 90, 1, STREAM_SCAN);
-      change.set_offset = 1;
-      change.es_offset = s == 32 ? 7'd0 : 7'((4 * s + 64) % 128);
-      tracker[k].post(change, at);
+    segment_change.delete();
+    segment_release.delete();
+    segment_step.delete();
+    segment_words.delete();
+    scan_first_change = post_scan(k, "freeze", 1, 16, 0, 1, -1, at);
+    words = 0;
+    for (int s = 0; s < 32; s++) begin
+      offset = (4 * s + 64) % 128;
+      left = dwell;
+      do begin
+        if (segment_change.size() == 0)
+          segment_change.push_back(post_scan(k, "step 0 offset", 0, 8, 1, -1, offset, at));
+        else
+          segment_change.push_back(post_scan(k, $sformatf("step %0d offset", s), TRACK_CYCLES, TRACK_CYCLES, 1, 1,
+                                             offset, at));
+        words = left < SEGMENT_WORDS ? left : SEGMENT_WORDS;
+        left -= words;
+        segment_step.push_back(s);
+        segment_words.push_back(words);
+        void'(post_scan(k, $sformatf("step %0d return", s), words + SEGMENT_CYCLES, words + SEGMENT_CYCLES, 1, -1, 0,
+                         at));
+        segment_release.push_back(post_scan(k, $sformatf("step %0d release", s), RETURN_CYCLES, RETURN_CYCLES, 1, 0,
+                                            -1, at));
+      end while (left > 0);
     end
-    change = new("release freeze", 0, 4, 1, STREAM_SCAN);
-    change.set_freeze = 1;
-    change.es_freeze = 0;
-    tracker[k].post(change, at);
+  endfunction
+
+  // Cycles from the first segment's offset to the end of the scan, which
+  // comes 4 edges after the last release
+  function automatic int scan_cycles(int dwell);
+    int segments;
+
+    segments = 32 * (dwell == 0 ? 1 : (dwell + SEGMENT_WORDS - 1) / SEGMENT_WORDS);
+    return 32 * dwell + SEGMENT_CYCLES * segments + (RETURN_CYCLES + TRACK_CYCLES) * (segments - 1) + RETURN_CYCLES
+           + TAIL_CYCLES;
   endfunction
 
   function automatic void command(bit [2:0] bits, int at);
@@ -1546,7 +1630,7 @@ module nene_rx_tb;
     wr(CMD, 32'h2);
     wait_cycles(120);
     wr(CMD, 32'h2);
-    wait_engine_idle(4000);
+    wait_engine_idle(scan_cycles(1) + 3000);
     expect_reg(IRQ_STATUS, 32'h1, 32'h1);
     wr(IRQ_STATUS, 32'h1);
     wait_cycles(300);
@@ -1859,7 +1943,7 @@ module nene_rx_tb;
     wr(IRQ_ENABLE, 32'h1);
     wr(ES_CTRL, {16'd16, 14'd0, 2'd1});
     wr(CMD, 32'h2);
-    wait_engine_idle(4000);
+    wait_engine_idle(scan_cycles(16) + 3000);
     wait_status(32'hFF, 32'hFF, 600, "realignment after the scan");
     data = 0;
     for (int w = 0; w < N_CLASSES && data == 0; w++)
@@ -2137,69 +2221,82 @@ module nene_rx_tb;
 
   typedef struct {
     int step;
+    int segment;                  // the step's last, which times the read
     int word;
     bit early;                    // issued during the dwell, before the sweep
     bit [31:0] value;
     bit [1:0] resp;
     int accepted;
+    bit [31:0] want;
   } sweep_read_t;
 
   sweep_read_t sweep_reads[$];
-  int scan_starts [32];
+  int segment_starts[$];            // edge of each segment's offset, -1 where unresolved
   bit [1:0] sweep_phases;           // readouts accepted at each divider phase
 
   // Replays the logged words through the statistics model with every dwell
-  // starting shift edges after its step's offset reached the lane.
-  function automatic void stats_replay(int shift, int dwell);
+  // starting shift edges after its segment's offset reached the lane, and
+  // sets the value that each readout of the scan must return.
+  function automatic void stats_replay(int shift);
     stats_model model;
     bit active;
-    int next_step;
+    int next;
 
     model = new();
     model.reset();
     model.mem = stats_memory;
     active = 0;
-    next_step = 0;
+    next = 0;
     foreach (stats_words[i]) begin
-      if (next_step < 32 && stats_edges[i] == scan_starts[next_step] + shift) begin
-        model.start_dwell(5'(next_step), dwell);
+      if (next < segment_starts.size() && stats_edges[i] == segment_starts[next] + shift) begin
+        foreach (sweep_reads[r])
+          if (sweep_reads[r].segment == next && sweep_reads[r].early)
+            sweep_reads[r].want = model.mem[sweep_reads[r].word];
+        model.start_dwell(5'(segment_step[next]), segment_words[next]);
         active = 1;
-        next_step++;
+        next++;
       end
       model.observe(stats_words[i][39:0], stats_words[i][79:40]);
       if (active && model.dwell_done()) begin
         model.sweep();
         active = 0;
+        foreach (sweep_reads[r])
+          if (sweep_reads[r].segment == next - 1 && !sweep_reads[r].early)
+            sweep_reads[r].want = model.mem[sweep_reads[r].word];
       end
     end
     stats_memory = model.mem;
   endfunction
 
   // Reads entries of the step being counted or swept, timed from the edge at
-  // which the step's offset reached the lane. A readout during the dwell
-  // returns the count from before the step, and one during the sweep waits
-  // for it and returns the count after.
+  // which the offset of the step's last segment reached the lane. A readout
+  // during that dwell returns the count from before the segment, and one
+  // during its sweep waits for it and returns the count of the whole step.
   int scan_step_seen;
 
-  task automatic sweep_reader(input int k, input int first_change, input int dwell);
+  task automatic sweep_reader(input int k, input int dwell);
     bit [31:0] status;
     sweep_read_t entry;
     int edge_index;
     int start;
 
     for (int s = 2; s < 32; s += 3) begin
+      entry.step = s;
+      entry.word = s * N_CLASSES + (s % N_CLASSES);
+      entry.early = s % 9 == 5;
+      entry.want = 0;
+      foreach (segment_step[g])
+        if (segment_step[g] == s)
+          entry.segment = g;
       start = cycle;
-      while (!tracker[k].resolved(first_change + 1 + s, edge_index)) begin
+      while (!tracker[k].resolved(segment_change[entry.segment], edge_index)) begin
         wait_cycles(1);
-        if (cycle - start > 3000) begin
+        if (cycle - start > scan_cycles(dwell)) begin
           fail($sformatf("step %0d of the scan never reached lane %0d", s, k));
           return;
         end
       end
-      entry.step = s;
-      entry.word = s * N_CLASSES + (s % N_CLASSES);
-      entry.early = s % 9 == 5;
-      while (cycle < edge_index + (entry.early ? 7 : dwell + 10))
+      while (cycle < edge_index + (entry.early ? DWELL_DELAY : segment_words[entry.segment] + 10))
         wait_cycles(1);
       axi.read(stats_addr(k, entry.word), entry.value, entry.resp, entry.accepted, 0, 0);
       sweep_reads.push_back(entry);
@@ -2210,10 +2307,28 @@ module nene_rx_tb;
     end
   endtask
 
+  // The scan ends 4 edges after its last release and raises es_done, which
+  // reaches irq through the event register, the event holder and two
+  // registers on axi_clk. A scan is an even number of edges long and starts
+  // from a command taken at an axi_clk edge, so it always ends at the same
+  // phase of the divider, where that path is as long as the one from the
+  // engine to the lane's codes. With only es_done enabled, irq therefore
+  // rises 4 edges after the last release that the model places.
+  int irq_rise = -1;                // last edge after which irq rose
+  bit irq_high;
+  int scan_release_edge;            // of the last segment, -1 where unresolved
+
+  always @(negedge clk) begin
+    if (irq === 1'b1 && !irq_high)
+      irq_rise = cycle;
+    irq_high = irq === 1'b1;
+  end
+
   task automatic run_scan(input int k, input int dwell);
     bit [31:0] data;
-    int first;
     int start;
+    int edge_index;
+    bit irq_timed;
 
     sweep_reads.delete();
     stats_words.delete();
@@ -2222,12 +2337,13 @@ module nene_rx_tb;
     stats_log_on = 1;
     wr(ES_CTRL, {16'(dwell), 14'd0, 2'(k)});
     wait_cycles(4);
+    irq_timed = shadow_irq_enable == 32'h1 && irq === 1'b0;
+    irq_rise = -1;
     wr(CMD, 32'h2);
-    first = scan_first_change;
     side_done = 0;
     fork
       begin
-        sweep_reader(k, first, dwell);
+        sweep_reader(k, dwell);
         side_done = 1;
       end
     join_none
@@ -2241,7 +2357,7 @@ module nene_rx_tb;
       rd(STATUS, data);
       if (!data[9])
         break;
-      if (cycle - start > 32 * (dwell + 120)) begin
+      if (cycle - start > scan_cycles(dwell) + 3000) begin
         fail("scan still busy");
         break;
       end
@@ -2253,11 +2369,26 @@ module nene_rx_tb;
       fail($sformatf("STATUS showed step %0d at most during the scan", scan_step_seen));
     expect_reg(IRQ_STATUS, 32'h1, 32'h1);
     wr(IRQ_STATUS, 32'h1);
-    for (int s = 0; s < 32; s++)
-      if (!tracker[k].resolved(first + 1 + s, scan_starts[s]))
-        fail($sformatf("the offset of step %0d is not resolved", s));
+    segment_starts.delete();
+    foreach (segment_change[g]) begin
+      if (!tracker[k].resolved(segment_change[g], edge_index)) begin
+        if (segment_starts.size() == 0 || segment_starts[$] >= 0)
+          fail($sformatf("the offset of segment %0d (step %0d) is not resolved", g, segment_step[g]));
+        edge_index = -1;
+      end
+      segment_starts.push_back(edge_index);
+    end
     if (!tracker[k].settled())
       fail("the freeze of the scanned lane was not released");
+
+    // TAIL
+    if (!tracker[k].resolved(segment_release[$], scan_release_edge)) begin
+      scan_release_edge = -1;
+      fail("the release after the last segment is not resolved");
+    end else if (irq_timed && irq_rise != scan_release_edge + TAIL_CYCLES) begin
+      fail($sformatf("irq rose %0d edges after the last release of the scan, %0d expected",
+                     irq_rise - scan_release_edge, TAIL_CYCLES));
+    end
   endtask
 
   task automatic read_back(input int k, input int words);
@@ -2279,7 +2410,7 @@ module nene_rx_tb;
     best_misses = 1 << 30;
     for (int d = low; d <= high; d++) begin
       stats_memory = prior;
-      stats_replay(d, dwell);
+      stats_replay(d);
       misses = 0;
       for (int w = 0; w < words; w++)
         if (stats_memory[w] != stats_readback[w])
@@ -2290,7 +2421,7 @@ module nene_rx_tb;
       end
     end
     stats_memory = prior;
-    stats_replay(best, dwell);
+    stats_replay(best);
     if (best_misses != 0) begin
       for (int w = 0, shown = 0; w < words && shown < 4; w++)
         if (stats_memory[w] != stats_readback[w]) begin
@@ -2304,18 +2435,15 @@ module nene_rx_tb;
     shift = best;
     foreach (sweep_reads[i])
       if (!sweep_reads[i].early)
-        sweep_phases[(sweep_reads[i].accepted - scan_starts[sweep_reads[i].step]) & 1] = 1;
+        sweep_phases[(sweep_reads[i].accepted - segment_starts[sweep_reads[i].segment]) & 1] = 1;
     foreach (sweep_reads[i]) begin
-      bit [31:0] want;
-
-      want = sweep_reads[i].early ? prior[sweep_reads[i].word] : stats_memory[sweep_reads[i].word];
-      if (sweep_reads[i].resp !== OKAY || sweep_reads[i].value !== want)
+      if (sweep_reads[i].resp !== OKAY || sweep_reads[i].value !== sweep_reads[i].want)
         fail($sformatf("readout of word %0d %s step %0d: %0d (response %0d), %0d expected",
-                       sweep_reads[i].word, sweep_reads[i].early ? "during the dwell of" : "during the sweep of",
-                       sweep_reads[i].step, sweep_reads[i].value, sweep_reads[i].resp, want));
+                       sweep_reads[i].word, sweep_reads[i].early ? "during the last dwell of" : "during the last sweep of",
+                       sweep_reads[i].step, sweep_reads[i].value, sweep_reads[i].resp, sweep_reads[i].want));
       if (verbose)
-        note($sformatf("readout of step %0d accepted %0d edges after its offset", sweep_reads[i].step,
-                       sweep_reads[i].accepted - scan_starts[sweep_reads[i].step]));
+        note($sformatf("readout of step %0d accepted %0d edges after its last offset", sweep_reads[i].step,
+                       sweep_reads[i].accepted - segment_starts[sweep_reads[i].segment]));
     end
     note($sformatf("scan with dwell %0d: %0d words match, dwell starts %0d edges after the offset, %0d readouts during sweeps",
                    dwell, words, best, sweep_reads.size()));
@@ -2339,6 +2467,7 @@ module nene_rx_tb;
     for (int w = 0; w < 512; w += 73)
       expect_reg(stats_addr(2, w), 0);
     wr(IRQ_STATUS, 32'hF);
+    wr(IRQ_ENABLE, 32'h1);
 
     // FIRST SCAN, DWELL 16
     for (int w = 0; w < 512; w++)
@@ -2354,6 +2483,13 @@ module nene_rx_tb;
     read_back(2, 128);
     match_scan(17, 128, prior, shift);
 
+    // THIRD SCAN, DWELL 0
+    // Every step is one empty segment, which adds nothing.
+    prior = stats_memory;
+    run_scan(2, 0);
+    read_back(2, 128);
+    match_scan(0, 128, prior, shift);
+
     if (sweep_phases != 2'b11)
       fail($sformatf("readouts during sweeps met only divider phase %b", sweep_phases));
 
@@ -2408,7 +2544,7 @@ module nene_rx_tb;
     bit [31:0] prior [512];
     int shift;
 
-    watchdog_cycles = 100000;
+    watchdog_cycles = 480000;
     power_up();
     for (int k = 0; k < 4; k++) begin
       wr(ES_CTRL, {16'd16, 14'd0, 2'(k)});
@@ -2456,25 +2592,47 @@ module nene_rx_tb;
     wait_status(32'hFF, 32'hFF, 600, "realignment after the drift scans");
     for (int k = 0; k < 4; k++)
       check_lane_status(k);
+
+    // LONG DWELLS WITH A DRIFT
+    long_scans();
+    wait_status(32'hFF, 32'hFF, 600, "realignment after the long scans");
+    for (int k = 0; k < 4; k++)
+      check_lane_status(k);
   endtask
 
   // FREQUENCY OFFSET
 
   // The eye of a lane moves by a drift in codes a cycle, which the timing
-  // loop follows through F. During a scan F and the lock hold while P goes on
-  // adding F >>> 8, so the interpolator code must stay on the eye centre plus
-  // the step's offset and be back on the centre at the release. The code
-  // walks away from the eye by the error of the held F, up to 3% here, which
-  // is why the dwell is short: at 0.05 codes a cycle a scan of dwell 16 moves
-  // the eye by 78 codes, which a P held through the dwell would miss by 50,
-  // while the held F loses no more than 3.
+  // loop follows through F. While a segment of a scan is frozen, F and the
+  // lock hold and P goes on adding F >>> 8, so the interpolator code must
+  // stay on the eye centre plus the step's offset. The re-tracks between
+  // segments let F learn again, so only the lock holds through the whole
+  // scan. At 0.05 codes a cycle a segment of dwell 16 is frozen for 57 edges,
+  // over which a P without F >>> 8 would fall about 3 codes behind.
   localparam real DRIFT_BOUND = 8.0;  // codes, as after the phase step of the limits run
   localparam int DRIFT_DWELL = 16;
+  localparam real DRIFT_MEAN_MISS = 0.5;
 
   int drift_lane = -1;
   real drift_worst;
   int drift_last_out;               // last edge with the code out of bounds
   bit [6:0] drift_codes [int];      // code at the pins after each edge
+  int drift_since [4];              // edge at which the lane's drift was last set
+
+  function automatic real wrap_codes(real codes);
+    while (codes >= 64.0)
+      codes -= 128.0;
+    while (codes < -64.0)
+      codes += 128.0;
+    return codes;
+  endfunction
+
+  function automatic int lead_freq(int k);
+    loop_model model;
+
+    model = tracker[k].lead();
+    return model == null ? 0 : model.acc_freq;
+  endfunction
 
   // The code at the pins follows the model's stage-5 offset by an edge, so it
   // is compared with the centre plus each offset of the last five cycles.
@@ -2510,23 +2668,29 @@ module nene_rx_tb;
 
   // Drifts lane k's eye, and scans the lane once the loop has followed.
   task automatic drift_scan(input int k, input real drift);
+    bit [31:0] timing_before;
     bit [31:0] data;
-    bit [31:0] status;
-    bit [31:0] held;
-    bit held_set;
-    int first;
+    bit [31:0] again;
+    bit [31:0] held [$];
+    int read_edges [$];
     int freeze_edge;
     int release_edge;
     int freeze_cycles;
+    int shortest;
+    int longest;
     int step;
+    int edge_index;
     int start;
-    int freq_held;
+    int at;
     bit [6:0] code_before;
     bit [6:0] code_after;
     real expected;
     real miss;
+    real worst_miss;
+    real miss_sum;
 
     channel[k].drift = drift;
+    drift_since[k] = cycle;
     wait_cycles(2500);
 
     // LOCKED
@@ -2536,70 +2700,311 @@ module nene_rx_tb;
     drift_lane = k;
     wait_cycles(256);
     note($sformatf("lane %0d locked on a drift of %.3f codes a cycle: F %0d, at most %.1f codes off the eye centre", k,
-                   drift, tracker[k].lead().acc_freq, drift_worst));
+                   drift, lead_freq(k), drift_worst));
     if (drift_last_out >= 0)
       fail($sformatf("lane %0d locked at most %.1f codes off the eye centre", k, drift_worst));
 
     // SCAN
-    // A TIMING read counts for the dwell when the engine is still busy after it.
+    // TIMING is read twice in the frozen stretch of every segment, where F
+    // and the lock hold. The lock must also keep its value from before.
+    rd(lane_reg(k, TIMING), timing_before);
     drift_worst = 0.0;
     wr(ES_CTRL, {16'(DRIFT_DWELL), 14'd0, 2'(k)});
     wr(CMD, 32'h2);
-    first = scan_first_change;
-    start = cycle;
-    held_set = 0;
-    status = 32'h200;
-    while (status[9] && cycle - start < 32 * (DRIFT_DWELL + 60)) begin
-      wait_cycles(200);
-      rd(lane_reg(k, TIMING), data);
-      rd(STATUS, status);
-      if (!status[9])
+    foreach (segment_change[g]) begin
+      start = cycle;
+      while (!tracker[k].resolved(segment_change[g], edge_index) && cycle - start < scan_cycles(DRIFT_DWELL))
+        wait_cycles(1);
+      if (cycle - start >= scan_cycles(DRIFT_DWELL))
         break;
-      if (held_set && data != held)
-        fail($sformatf("lane %0d TIMING %h during the dwell, %h before", k, data, held));
-      held = data;
-      held_set = 1;
-      freq_held = tracker[k].lead().acc_freq;
+      while (cycle < edge_index + RETURN_CYCLES)
+        wait_cycles(1);
+      rd(lane_reg(k, TIMING), data);
+      at = last_accept;
+      rd(lane_reg(k, TIMING), again);
+      if (data != again || data[31:17] != 0 || data[16] != timing_before[16])
+        fail($sformatf("lane %0d TIMING %h then %h in the frozen stretch of segment %0d, lock %0b before the scan", k,
+                       data, again, g, timing_before[16]));
+      else if (!tracker[k].freq_seen(data[15:0], data[16], at, 8))
+        fail($sformatf("lane %0d TIMING %h in segment %0d matches no recent frequency and lock of the model", k, data,
+                       g));
+      held.push_back(data);
+      read_edges.push_back(last_accept);
     end
     wait_engine_idle(200);
     wait_cycles(8);
 
-    // P advanced by F >>> 8, which is sts_freq, at every edge of the dwell.
-    // The code is P's top seven bits, so it may miss the sum by one code.
-    if (!held_set || !tracker[k].resolved(first, freeze_edge) || !tracker[k].resolved(first + 34, release_edge)) begin
-      fail($sformatf("lane %0d scan with a drift: no TIMING read during the dwell, or its edges unresolved", k));
+    // In each frozen stretch P advanced by F >>> 8, which is sts_freq, at
+    // every edge. The code is P's top seven bits, so it may miss the sum by
+    // one code, but the misses of a scan must cancel out.
+    if (held.size() != segment_change.size() || !tracker[k].resolved(scan_first_change, freeze_edge)
+        || !tracker[k].resolved(segment_release[$], release_edge)) begin
+      fail($sformatf("lane %0d scan with a drift: TIMING read in %0d of %0d segments, or its edges unresolved", k,
+                     held.size(), segment_change.size()));
       drift_lane = -1;
       return;
     end
-    freeze_cycles = release_edge - freeze_edge;
-    code_before = drift_codes[freeze_edge - 1];
-    code_after = drift_codes[release_edge + 2];
-    step = int'($signed(held[15:0]));
-    expected = real'(step) * real'(freeze_cycles) / 8192.0;
-    miss = real'(code_after) - real'(code_before) - expected;
-    while (miss >= 64.0)
-      miss -= 128.0;
-    while (miss < -64.0)
-      miss += 128.0;
-    note($sformatf("lane %0d dwell of %0d edges with F at %0d (F >>> 8 %0d): code %0d before, %0d after, %.1f codes of advance",
-                   k, freeze_cycles, freq_held, step, code_before, code_after, expected));
-    if (freeze_cycles < 32 * DRIFT_DWELL)
-      fail($sformatf("lane %0d dwell of %0d edges", k, freeze_cycles));
-    if (miss > 2.0 || miss < -2.0)
-      fail($sformatf("lane %0d code after the dwell is %.1f codes from the one before plus %0d edges of F >>> 8", k,
-                     miss, freeze_cycles));
+    worst_miss = 0.0;
+    miss_sum = 0.0;
+    shortest = 1 << 30;
+    longest = 0;
+    foreach (held[g]) begin
+      if ((g > 0 && !tracker[k].resolved(segment_change[g], freeze_edge))
+          || !tracker[k].resolved(segment_release[g], release_edge)) begin
+        fail($sformatf("lane %0d scan with a drift: the freeze of segment %0d is unresolved", k, g));
+        drift_lane = -1;
+        return;
+      end
+      freeze_cycles = release_edge - freeze_edge;
+      if (read_edges[g] >= release_edge)
+        fail($sformatf("lane %0d TIMING read of segment %0d at edge %0d, after its freeze ended at %0d", k, g,
+                       read_edges[g], release_edge));
+      if (freeze_cycles < segment_words[g])
+        fail($sformatf("lane %0d segment %0d of %0d words frozen for %0d edges", k, g, segment_words[g],
+                       freeze_cycles));
+      code_before = drift_codes[freeze_edge - 1];
+      code_after = drift_codes[release_edge + 2];
+      step = int'($signed(held[g][15:0]));
+      expected = real'(step) * real'(freeze_cycles) / 8192.0;
+      miss = wrap_codes(real'(code_after) - real'(code_before) - expected);
+      if (miss > 2.0 || miss < -2.0)
+        fail($sformatf("lane %0d code after segment %0d is %.1f codes from the one before plus %0d edges of F >>> 8 (%0d)",
+                       k, g, miss, freeze_cycles, step));
+      miss_sum += miss;
+      if (miss > worst_miss || -miss > worst_miss)
+        worst_miss = miss < 0.0 ? -miss : miss;
+      if (freeze_cycles < shortest)
+        shortest = freeze_cycles;
+      if (freeze_cycles > longest)
+        longest = freeze_cycles;
+    end
+    note($sformatf("lane %0d: %0d frozen stretches of %0d to %0d edges, F >>> 8 from %0d to %0d, code advance missed by at most %.1f codes and by %.2f on average",
+                   k, held.size(), shortest, longest, int'($signed(held[0][15:0])), int'($signed(held[$][15:0])),
+                   worst_miss, miss_sum / real'(held.size())));
+    if (miss_sum / real'(held.size()) > DRIFT_MEAN_MISS || miss_sum / real'(held.size()) < -DRIFT_MEAN_MISS)
+      fail($sformatf("lane %0d code advance over the frozen stretches missed F >>> 8 by %.2f codes on average", k,
+                     miss_sum / real'(held.size())));
 
     // RELEASED
     while (cycle < release_edge + 600)
       wait_cycles(1);
     drift_lane = -1;
     note($sformatf("lane %0d at most %.1f codes off the eye centre from the start of the scan to 600 cycles after it, F %0d",
-                   k, drift_worst, tracker[k].lead().acc_freq));
+                   k, drift_worst, lead_freq(k)));
     if (drift_last_out >= 0)
       fail($sformatf("lane %0d interpolator %.1f codes off the eye centre, the last time %0d cycles after the release",
                      k, drift_worst, drift_last_out - release_edge));
   endtask
 
+  // LONG DWELLS
+
+  // Every lane scans at +0.05 and -0.05 codes a cycle with a dwell of 1,024
+  // words, each scan with a noise seed of its own, once its loop has
+  // followed the drift for 12,000 cycles. In every word that the lane counts
+  // the code that sampled it must lie within 2 codes of the eye centre plus
+  // the step's offset.
+  localparam int LONG_DWELL = 1024;
+  localparam int LONG_TRACKING = 12000;
+  localparam int LONG_WORDS = 64;
+  localparam int LONG_SEED = 101;
+  localparam real LONG_DRIFT = 0.05;
+  localparam real PHASE_BOUND = 2.0;
+  localparam int RELEASE_1_0_CYCLES = 33824;  // the same scan with one freeze
+
+  real phase_worst;
+  bit [31:0] long_memory [4][512];
+
+  // Finds the edges at which the offset steps at the pins, with the offset
+  // after each. The loop moves the code by at most one a cycle, and offsets
+  // are multiples of 4.
+  function automatic void offset_steps(ref int edges[$], ref int offsets[$]);
+    int offset;
+    int delta;
+    int change;
+
+    edges.delete();
+    offsets.delete();
+    offset = 0;
+    foreach (phase_code[c]) begin
+      if (!phase_code.exists(c - 1))
+        continue;
+      delta = int'(wrap_codes(real'(phase_code[c]) - real'(phase_code[c-1])));
+      change = delta >= 0 ? 4 * ((delta + 2) / 4) : -4 * ((2 - delta) / 4);
+      if (change != 0) begin
+        offset = (offset + change + 128) % 128;
+        edges.push_back(c);
+        offsets.push_back(offset);
+      end
+    end
+  endfunction
+
+  task automatic long_scan(input int k);
+    int scan_seed;
+    int shift;
+    int edges[$];
+    int offsets[$];
+    int starts[$];
+    int lengths[$];
+    int segment_offsets[$];
+    int counted;
+    int length;
+    int worst_segment;
+    int worst_word;
+    int start_codes [7];
+    int moved;
+    bit from_model;
+    string source_text;
+    real error;
+    real worst;
+    real drift;
+
+    drift = channel[k].drift;
+    scan_seed = LONG_SEED + 8 * (seed - 1) + 2 * k + (drift < 0.0);
+    if (cycle - drift_since[k] < LONG_TRACKING)
+      fail($sformatf("lane %0d scanned after %0d cycles on its drift", k, cycle - drift_since[k]));
+    channel[k].reseed(scan_seed);
+    phase_code.delete();
+    phase_centre.delete();
+    equalizer_range(pin_codes(k), 1);
+    start_codes = equalizer_low;
+    phase_lane = k;
+    run_scan(k, LONG_DWELL);
+    wait_cycles(200);
+    phase_lane = -1;
+    read_back(k, LONG_WORDS);
+    shift = DWELL_DELAY;
+    match_scan(LONG_DWELL, LONG_WORDS, long_memory[k], shift);
+    long_memory[k] = stats_memory;
+
+    // COUNTED WORDS
+    // The model gives the edge of each segment's offset. Where it has lost
+    // the lane, on an engine that scans otherwise, each stretch between two
+    // offset steps at the pins is taken as a dwell that ends 33 edges before
+    // the next step. That is exact for one dwell a step. With re-tracks it
+    // also takes in their words at offset 0, and step 16's dwells, whose
+    // offset is 0 as well, stay inside such a stretch.
+    offset_steps(edges, offsets);
+    from_model = segment_starts.size() > 0;
+    foreach (segment_starts[g])
+      if (segment_starts[g] < 0)
+        from_model = 0;
+    if (from_model) begin
+      foreach (segment_starts[g]) begin
+        starts.push_back(segment_starts[g]);
+        lengths.push_back(segment_words[g]);
+        segment_offsets.push_back((4 * segment_step[g] + 64) % 128);
+      end
+    end else begin
+      for (int i = 0; i + 1 < edges.size(); i++) begin
+        starts.push_back(edges[i]);
+        lengths.push_back(edges[i+1] - edges[i] - SEGMENT_CYCLES);
+        segment_offsets.push_back(offsets[i]);
+      end
+    end
+
+    // PAIRING OF CODE AND WORD
+    // The word that the lane captures at edge e is made at the falling edge
+    // after edge e - 1, from the code at the pins after edge e - 1 and the
+    // eye centre read in the same call, and the centre moves on only after
+    // the word is made. So word e is paired with phase_code[e - 1] and
+    // phase_centre[e - 1]. A segment whose offset is at the pins after edge
+    // S counts the words captured at edges S + 7 to S + 7 + n - 1, the
+    // alignment that the statistics match above has just confirmed.
+    counted = 0;
+    worst = 0.0;
+    worst_segment = -1;
+    worst_word = -1;
+    foreach (starts[g])
+      for (int w = 0; w < lengths[g]; w++) begin
+        int e;
+
+        e = starts[g] + DWELL_DELAY + w;
+        if (!phase_code.exists(e - 1))
+          continue;
+        counted++;
+        error = wrap_codes(real'(phase_code[e-1]) - real'(segment_offsets[g]) - phase_centre[e-1]);
+        if (error < 0.0)
+          error = -error;
+        if (error > worst) begin
+          worst = error;
+          worst_segment = g;
+          worst_word = w;
+        end
+      end
+    if (worst > phase_worst)
+      phase_worst = worst;
+
+    // SCAN LENGTH
+    // From the edge at which the first offset appears at the pins to the
+    // end of the scan. The last return is seen at the pins, the release 8
+    // edges later is fixed by the model, and the 4 edges of tail by irq.
+    length = edges.size() > 1 ? edges[$] - edges[0] + RETURN_CYCLES + TAIL_CYCLES : 0;
+    source_text = from_model ? "by the model" : "at the pins";
+    note($sformatf("lane %0d at %.2f codes a cycle, noise seed %0d: %0d words counted in %0d segments found %s, at most %.2f codes from the eye centre plus the offset (segment %0d, word %0d), scan of %0d cycles",
+                   k, drift, scan_seed, counted, starts.size(), source_text, worst,
+                   worst_segment, worst_word, length));
+    if (from_model && counted != 32 * LONG_DWELL)
+      fail($sformatf("lane %0d: %0d words of the scan measured, %0d expected", k, counted, 32 * LONG_DWELL));
+    if (scan_release_edge >= 0 && edges.size() > 0 && scan_release_edge != edges[$] + RETURN_CYCLES)
+      fail($sformatf("lane %0d released %0d edges after the last return to 0 at the pins, %0d expected", k,
+                     scan_release_edge - edges[$], RETURN_CYCLES));
+    if (length != scan_cycles(LONG_DWELL))
+      fail($sformatf("lane %0d scan of %0d cycles from its first offset to its end, %0d expected", k, length,
+                     scan_cycles(LONG_DWELL)));
+    if (4 * length > 5 * RELEASE_1_0_CYCLES)
+      fail($sformatf("lane %0d scan of %0d cycles, more than a quarter over %0d", k, length, RELEASE_1_0_CYCLES));
+
+    // EQUALIZER CODES
+    // The adaptation runs in every re-track, so the codes may dither by one
+    // code from their value at the command, through the scan and after it.
+    moved = 0;
+    for (int i = 0; i < 7; i++) begin
+      if (start_codes[i] - equalizer_low[i] > moved)
+        moved = start_codes[i] - equalizer_low[i];
+      if (equalizer_high[i] - start_codes[i] > moved)
+        moved = equalizer_high[i] - start_codes[i];
+      if (equalizer_low[i] < start_codes[i] - 1 || equalizer_high[i] > start_codes[i] + 1)
+        fail($sformatf("lane %0d %s code from %0d to %0d through the scan, %0d at the command", k,
+                       i < 5 ? $sformatf("tap %0d", i + 1) : i == 5 ? "reference" : "CTLE", equalizer_low[i],
+                       equalizer_high[i], start_codes[i]));
+    end
+    note($sformatf("lane %0d equalizer codes at most %0d code from their values at the command", k, moved));
+  endtask
+
+  // Lanes 1 and 3 drift already. All four drift from here on, so that one
+  // wait serves the first round of scans, and each lane's drift is reversed
+  // after its first scan, which leaves it the other three scans to follow.
+  task automatic long_scans();
+    channel[0].drift = LONG_DRIFT;
+    channel[2].drift = -LONG_DRIFT;
+    drift_since[0] = cycle;
+    drift_since[2] = cycle;
+    for (int k = 0; k < 4; k++) begin
+      wr(ES_CTRL, {16'(LONG_DWELL), 14'd0, 2'(k)});
+      wr(CMD, 32'h4);
+      wait_engine_idle(2000);
+      for (int w = 0; w < 512; w++)
+        long_memory[k][w] = 0;
+    end
+    wr(IRQ_STATUS, 32'h1);
+    wr(IRQ_ENABLE, 32'h1);
+    phase_worst = 0.0;
+    for (int round = 0; round < 2; round++)
+      for (int k = 0; k < 4; k++) begin
+        while (cycle - drift_since[k] < LONG_TRACKING)
+          wait_cycles(16);
+        long_scan(k);
+        if (round == 0) begin
+          channel[k].drift = -channel[k].drift;
+          drift_since[k] = cycle;
+        end
+      end
+    $display("FIGURE scan_phase_error_codes %.2f", phase_worst);
+    if (phase_worst > PHASE_BOUND)
+      fail($sformatf("interpolator code up to %.2f codes from the eye centre plus the offset in a counted word",
+                     phase_worst));
+  endtask
+
   // LINE FAULTS
 
   task automatic test_line_faults();
diff --git a/tb/tb_channel_pkg.sv b/tb/tb_channel_pkg.sv
index 5d57bb7..aa2cd88 100644
--- a/tb/tb_channel_pkg.sv
+++ b/tb/tb_channel_pkg.sv
@@ -37,15 +37,20 @@ package tb_channel_pkg;
     real decision_history [1:5];
 
     function new(int seed);
-      random_state = 32'(seed) ^ 32'h9E37_79B9;
-      if (random_state == 0)
-        random_state = 32'h1234_5678;
+      reseed(seed);
       for (int k = 1; k <= 5; k++) begin
         tx_history[k] = -1.0;
         decision_history[k] = -1.0;
       end
     endfunction
 
+    // Restarts the noise only, so the eye and the history carry on.
+    function void reseed(int seed);
+      random_state = 32'(seed) ^ 32'h9E37_79B9;
+      if (random_state == 0)
+        random_state = 32'h1234_5678;
+    endfunction
+
     local function real uniform();
       random_state ^= random_state << 13;
       random_state ^= random_state >> 17;
