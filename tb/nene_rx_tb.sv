`timescale 1ns / 1ps

module nene_rx_tb;
  import nrx_model_pkg::*;
  import tb_channel_pkg::*;
  import tb_loop_pkg::*;
  import tb_line_pkg::*;

  typedef class bench;

  // REGISTER MAP

  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] CTRL = 16'h0004;
  localparam bit [15:0] CMD = 16'h0008;
  localparam bit [15:0] STATUS = 16'h000C;
  localparam bit [15:0] IRQ_STATUS = 16'h0010;
  localparam bit [15:0] IRQ_ENABLE = 16'h0014;
  localparam bit [15:0] LINE_COUNT = 16'h0018;
  localparam bit [15:0] ABANDON_COUNT = 16'h001C;
  localparam bit [15:0] SKEW_WINDOW = 16'h0020;
  localparam bit [15:0] ES_CTRL = 16'h0024;
  localparam bit [15:0] TRAIN_TIME = 16'h0028;
  localparam bit [15:0] LAST_LINE = 16'h002C;
  localparam bit [15:0] CLASSES = 16'h0030;

  localparam bit [15:0] LANE_CFG = 16'h00;
  localparam bit [15:0] OVR_EN = 16'h04;
  localparam bit [15:0] OVR_TAP = 16'h08;
  localparam bit [15:0] OVR_MISC = 16'h0C;
  localparam bit [15:0] CODE_TAP = 16'h10;
  localparam bit [15:0] CODE_MISC = 16'h14;
  localparam bit [15:0] TIMING = 16'h18;
  localparam bit [15:0] LINK = 16'h1C;
  localparam bit [15:0] SEQ = 16'h20;

  localparam bit [31:0] CTRL_MASK = 32'h0000_011F;
  localparam bit [31:0] SKEW_MASK = 32'h0000_00FF;
  localparam bit [31:0] ES_MASK = 32'hFFFF_0003;
  localparam bit [31:0] TRAIN_MASK = 32'h0000_FFFF;
  localparam bit [31:0] LANE_CFG_MASK = 32'h0001_7777;
  localparam bit [31:0] LANE_CFG_RESET = 32'h0001_3324;
  localparam bit [31:0] OVR_EN_MASK = 32'h0000_00FF;
  localparam bit [31:0] OVR_TAP_MASK = 32'h3FFF_FFFF;
  localparam bit [31:0] OVR_MISC_MASK = 32'h007F_0F3F;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] DECERR = 2'd3;

  // The eight-class derivative's bench defines NENE_RX_CLASSES.
`ifdef NENE_RX_CLASSES
  localparam int N_CLASSES = `NENE_RX_CLASSES;
`else
  localparam int N_CLASSES = 16;
`endif
  localparam int STATS_WORDS = 32 * N_CLASSES;      // of a lane's 512-word window
  localparam bit [31:0] ID_VALUE = id_value(N_CLASSES);

  localparam int LINE_PERIOD = 139;
  localparam int LANES_TRAIN_TIME = 1000;
  localparam int LANES_DWELL = 16;
  localparam int LANES_WORDS = 256;

  localparam int SEGMENT_WORDS = 512;
  localparam int SEGMENT_CYCLES = 17 + N_CLASSES;  // settle, sweep and handshake around a segment's dwell
  localparam int RETURN_CYCLES = 8;     // freeze held after the offset returns to 0
  localparam int TRACK_CYCLES = 80;     // freeze released before each segment
  localparam int TAIL_CYCLES = 4;       // from the last release to the end of the scan
  localparam int DWELL_DELAY = 7;       // edges from a segment's offset in the model to its first counted word
  localparam int FOLLOW_WINDOW = 48;    // edges from the first command of a burst to the first re-track
  localparam int RETRACK_SLACK = 8;     // model's window around 80 for a re-track that ends in a visible offset
  localparam int WRITE_DELAY = 2;       // from a write's accepting edge to the axi_clk edge at which it acts
  localparam int TAKE_DELAY = WRITE_DELAY + 2;    // from a command's accepting edge to the engine's take
  localparam int COMMAND_PATH = TAKE_DELAY + 4;   // the same, as the lane sees it

  typedef enum {LANE_IDLE, LANE_TRAINING, LANE_LINKED, LANE_PARKED} lane_view_e;
  typedef enum {PATTERN_NONE, PATTERN_HIGH, PATTERN_LOW, PATTERN_MM_UP, PATTERN_MM_DOWN,
                PATTERN_BOOST_UP, PATTERN_BOOST_DOWN, PATTERN_RANDOM} pattern_e;
  typedef enum {FAULT_NONE, FAULT_DROP, FAULT_NO_MARKER, FAULT_LATE, FAULT_K_WORD} fault_e;

  // SETTINGS

  string test;
  int seed = 1;
  real period_ns = 13.333;
  int errors;
  int watchdog_cycles = 200000;
  bit verbose;

  // CLOCK AND RESETS

  logic clk = 0;
  logic rst_n = 1;
  logic s_axi_aresetn = 1;
  int cycle;

  // DUT

  logic [159:0] fe_data = '0;
  logic [159:0] fe_err = '0;
  wire [119:0] fe_dfe_tap;
  wire [23:0] fe_slicer_ref;
  wire [15:0] fe_ctle;
  wire [27:0] fe_pi_code;
  wire [127:0] ol_data;
  wire ol_valid;
  wire ol_sol;
  wire s_axi_aclk;
  wire [15:0] s_axi_awaddr;
  wire s_axi_awvalid;
  wire s_axi_awready;
  wire [31:0] s_axi_wdata;
  wire [3:0] s_axi_wstrb;
  wire s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_bready;
  wire [15:0] s_axi_araddr;
  wire s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire s_axi_rready;
  wire irq;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

`ifdef NENE_RX_CLASSES
  nene_rx_c8 dut (
`else
  nene_rx dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .fe_data(fe_data),
    .fe_err(fe_err),
    .fe_dfe_tap(fe_dfe_tap),
    .fe_slicer_ref(fe_slicer_ref),
    .fe_ctle(fe_ctle),
    .fe_pi_code(fe_pi_code),
    .ol_data(ol_data),
    .ol_valid(ol_valid),
    .ol_sol(ol_sol),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tb_axi_agent axi (
    .aclk(s_axi_aclk),
    .aresetn(s_axi_aresetn),
    .cycle(cycle),
    .awaddr(s_axi_awaddr),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .bresp(s_axi_bresp),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .araddr(s_axi_araddr),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready)
  );

  // REPORTING

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %t: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %t: %s", $realtime, text);
  endfunction

  // LANE STATE

  lane_source source [4];
  lane_channel channel [4];
  loop_tracker tracker [4];
  lane_link link [4];
  line_model lines;
  bit tracker_reported [4];
  bit link_on [4];
  int lines_quiet_until = 1 << 30;
  bit [39:0] drive_data [4];
  bit [39:0] drive_err [4];
  lane_codes_t pins [4][16];
  bit [5:0] offset_history [4][16];
  bit aligned_history [4][16];
  int err_history [4][16];
  lane_view_e lane_view [4];
  int park_extra [4];
  int phase_lane = -1;
  bit [6:0] phase_code [int];       // code at the pins after each edge
  real phase_centre [int];          // eye centre of the word driven after each edge
  int equalizer_low [7];            // taps 1 to 5, reference and CTLE at the pins since the command
  int equalizer_high [7];

  pattern_e pattern [4];
  bit pattern_x [4];
  bit pattern_e_last [4];
  bit [31:0] random_state = 32'h2545_F491;

  int bit_offset [4] = '{3, 17, 29, 38};
  int lane_skew [4] = '{0, 6, 11, 16};

  // Shadow registers
  bit [31:0] shadow_ctrl;
  bit [31:0] shadow_irq_enable;
  bit [31:0] shadow_skew = 16;
  bit [31:0] shadow_es = 32'h0400_0000;
  bit [31:0] shadow_train = 4096;
  bit [31:0] shadow_lane_cfg [4] = '{4{LANE_CFG_RESET}};
  bit [31:0] shadow_ovr_en [4];
  bit [31:0] shadow_ovr_tap [4];
  bit [31:0] shadow_ovr_misc [4];
  bit engine_busy;

  // Changes posted for the last scan, or for the last scans where each
  // followed the one before at once
  int scan_first_change;            // the freeze
  int segment_change[$];            // sets the segment's offset, and its freeze after a re-track
  int segment_release[$];           // ends the segment's freeze
  int segment_step[$];
  int segment_words[$];
  int scan_first_segment[$];        // of each scan in the lists above
  int scan_first_freeze[$];         // change that sets each scan's first freeze
  int scan_first_offset[$];         // edge of each scan's first offset at the pins
  int offset_watch = -1;            // lane whose first offset is awaited
  bit scan_follows;                 // the next command adds to the lists
  int scan_lane = -1;               // lane of the last scan
  int deferred_park [4] = '{-1, -1, -1, -1};  // park posted behind a scan
  bit link_blind [4];               // scanned, and not seen READY since the scan ended

  // Statistics log
  bit stats_log_on;
  int stats_log_lane;
  bit [79:0] stats_words[$];
  int stats_edges[$];
  bit [31:0] stats_memory [STATS_WORDS];
  bit [31:0] stats_readback [STATS_WORDS];

  // Latency probe
  bit probe_armed;
  int probe_target;               // 0 interpolator, 1 first tap
  int probe_edge;
  int probe_result;
  int probe_budget;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit [31:0] payload(bit [15:0] number, int lane, int word);
    bit [31:0] x;

    x = {number, 8'(lane), 8'(word)} ^ (32'(seed) * 32'h9E37_79B1);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    x = x * 32'h2C1B_3C6D;
    x ^= x >> 15;
    return x;
  endfunction

  function automatic lane_codes_t pin_codes(int k);
    lane_codes_t codes;

    codes.tap = fe_dfe_tap[30*k +: 30];
    codes.reference = fe_slicer_ref[6*k +: 6];
    codes.ctle = fe_ctle[4*k +: 4];
    codes.pi = fe_pi_code[7*k +: 7];
    return codes;
  endfunction

  // SYNTHETIC WORDS

  function automatic void pattern_word(int k, output bit [39:0] data, output bit [39:0] err);
    bit x;
    bit e;

    x = pattern_x[k];
    e = pattern_e_last[k];
    for (int i = 0; i < 40; i++) begin
      case (pattern[k])
        PATTERN_HIGH: begin
          x = 0;
          e = 1;
        end
        PATTERN_LOW: begin
          x = 0;
          e = 0;
        end
        PATTERN_MM_UP: begin
          e = !e;
          x = x ^ !e;
        end
        PATTERN_MM_DOWN: begin
          e = !e;
          x = x ^ e;
        end
        PATTERN_BOOST_UP: begin
          x = !x;
          e = 0;
        end
        PATTERN_BOOST_DOWN: begin
          x = !x;
          e = 1;
        end
        default: begin
          x = next_random() & 1;
          e = next_random() & 1;
        end
      endcase
      data[i] = x;
      err[i] = e;
    end
    pattern_x[k] = x;
    pattern_e_last[k] = e;
  endfunction

  // LATENCY PROBE

  // Looks for a word that moves only the probed code, by stepping a copy of
  // the lane model through the words already in the pipeline. Returns the
  // word to drive instead, or 0 when this cycle does not qualify.
  function automatic bit probe_word(bit [39:0] real_data, bit [39:0] real_err, output bit [39:0] data,
                                    output bit [39:0] err);
    loop_candidate base;
    loop_candidate with_step;
    loop_candidate without_step;
    lane_codes_t start_codes;
    lane_codes_t after;
    bit [6:0] pi_before;
    bit [5:0] tap_before;
    bit x;
    bit e;

    if (tracker[0].candidates.size() != 1 || !tracker[0].settled() || !tracker[0].active)
      return 0;
    if (source[0].queued() > 0)
      return 0;
    base = tracker[0].lead_candidate().copy();
    if (base.pipe.size() != 4)
      return 0;
    pi_before = base.stage5().pi;
    tap_before = base.stage5().tap[5:0];
    for (int i = 0; i < 4; i++) begin
      bit [79:0] word;

      word = base.pipe.pop_front();
      base.model.step(word[39:0], word[79:40]);
      if (base.stage5().pi != pi_before || base.stage5().tap[5:0] != tap_before)
        return 0;
    end
    start_codes = base.stage5();

    without_step = base.copy();
    without_step.model.step(real_data, real_err);
    after = without_step.stage5();
    if (after.pi != start_codes.pi || after.tap[5:0] != start_codes.tap[5:0])
      return 0;

    for (int direction = 0; direction < 2; direction++) begin
      x = drive_data[0][39];
      e = drive_err[0][39];
      for (int i = 0; i < 40; i++) begin
        e = !e;
        x = direction == 0 ? x ^ !e : x ^ e;
        data[i] = x;
        err[i] = e;
      end
      with_step = base.copy();
      with_step.model.step(data, err);
      after = with_step.stage5();
      if (probe_target == 0 && after.pi != start_codes.pi && after.tap[5:0] == start_codes.tap[5:0])
        return 1;
      if (probe_target == 1 && after.tap[5:0] != start_codes.tap[5:0] && after.pi == start_codes.pi)
        return 1;
    end
    return 0;
  endfunction

  // CYCLE PROCESS

  // At each falling edge: score the word that the last rising edge captured,
  // then drive the next one.
  always @(negedge clk) begin
    lane_codes_t seen [4];
    bit [39:0] tx;
    bit next_first;
    bit [39:0] data;
    bit [39:0] err;

    for (int k = 0; k < 4; k++) begin
      seen[k] = pin_codes(k);
      pins[k][cycle & 15] = seen[k];
      if (k == offset_watch && scan_first_offset.size() > 0) begin
        int jump;

        jump = int'(seen[k].pi) - int'(pins[k][(cycle - 1) & 15].pi);
        if (jump >= 32 && jump <= 96 || jump <= -32 && jump >= -96) begin
          scan_first_offset[$] = cycle;
          offset_watch = -1;
        end
      end
      tracker[k].edge_step(cycle, drive_data[k], drive_err[k], seen[k]);
      if (tracker[k].failed && !tracker_reported[k]) begin
        tracker_reported[k] = 1;
        fail($sformatf("lane %0d codes: %s (edge %0d, %0d edges compared)", k, tracker[k].last_miss, cycle,
                       tracker[k].compared_edges));
      end
      if (stats_log_on && k == stats_log_lane) begin
        stats_words.push_back({drive_err[k], drive_data[k]});
        stats_edges.push_back(cycle);
      end
      if (link_on[k])
        link[k].step(drive_data[k]);
      offset_history[k][cycle & 15] = 6'(link[k].model.offset);
      aligned_history[k][cycle & 15] = link[k].model.aligned;
      err_history[k][cycle & 15] = link[k].err_count;
    end

    lines.step(cycle, link);
    if (cycle >= lines_quiet_until)
      lines.output_step(cycle, ol_valid, ol_sol, ol_data);
    if (ol_valid && lines.in_run && cycle >= lines_quiet_until)
      check_payload();
    while (lines.errors.size() > 0)
      fail($sformatf("ol_: %s", lines.errors.pop_front()));

    for (int k = 0; k < 4; k++) begin
      tx = source[k].next_word(next_first);
      if (k == phase_lane) begin
        phase_code[cycle] = seen[k].pi;
        phase_centre[cycle] = channel[k].centre;
        equalizer_range(seen[k], 0);
      end
      channel[k].make_word(tx, next_first, seen[k].tap, seen[k].reference, seen[k].ctle, seen[k].pi, data, err);
      if (pattern[k] != PATTERN_NONE)
        pattern_word(k, data, err);
      if (k == 0 && probe_armed && probe_edge < 0) begin
        bit [39:0] probe_data;
        bit [39:0] probe_err;

        if (probe_word(data, err, probe_data, probe_err)) begin
          data = probe_data;
          err = probe_err;
          probe_edge = cycle + 1;
        end else if (--probe_budget == 0) begin
          probe_armed = 0;
        end
      end
      drive_data[k] = data;
      drive_err[k] = err;
      fe_data[40*k +: 40] = data;
      fe_err[40*k +: 40] = err;
    end

    if (probe_armed && probe_edge >= 0 && cycle > probe_edge) begin
      lane_codes_t previous;

      previous = pins[0][(cycle - 1) & 15];
      if ((probe_target == 0 && seen[0].pi != previous.pi) || (probe_target == 1 && seen[0].tap[5:0] != previous.tap[5:0])) begin
        probe_result = cycle - probe_edge + 1;
        probe_armed = 0;
      end else if (cycle - probe_edge > 20) begin
        probe_armed = 0;
      end
    end
  end

  // A word that carried a bad code group is compared with the word as sent,
  // which may differ from the payload in the byte ahead of the group.
  function automatic void check_payload();
    int word;
    int tag;
    bit [127:0] want;
    bit [127:0] care;

    word = lines.run_word - 1;
    if (word < 0)
      return;
    tag = group_tag(lines.current.number, word);
    for (int k = 0; k < 4; k++) begin
      want[32*k +: 32] = payload(lines.current.number, k, word);
      care[32*k +: 32] = '1;
      if (source[k].sent.exists(tag)) begin
        want[32*k +: 32] = source[k].sent[tag];
        care[32*k +: 32] = ~source[k].free[tag];
      end
    end
    if ((ol_data & care) != (want & care))
      fail($sformatf("line %0d word %0d differs from the payload sent: %h expected, %h seen", lines.current.number,
                     word, want, ol_data));
  endfunction

  always @(posedge clk)
    cycle++;

  // CLOCK CHECKS

  // s_axi_aclk must rise only with clk, at the fourth edge that samples
  // rst_n high and every second edge after, and stop during the reset.
  int high_edges;
  int low_edges;
  int aclk_rise_edge = -100;
  bit clock_checks;

  always @(posedge clk) begin
    if (rst_n) begin
      high_edges++;
      low_edges = 0;
    end else begin
      low_edges++;
      high_edges = 0;
    end
    #0.1;
    if (clock_checks) begin
      if (high_edges >= 1) begin
        if (s_axi_aclk !== ((high_edges >= 4) && ((high_edges - 4) % 2 == 0)))
          fail($sformatf("s_axi_aclk %b at the clk edge %0d after the reset release", s_axi_aclk, high_edges));
      end else if (low_edges >= 4 && s_axi_aclk !== 1'b0) begin
        fail("s_axi_aclk running during the master reset");
      end else if (s_axi_aclk === 1'b1 && aclk_rise_edge != cycle - 2) begin
        fail("s_axi_aclk out of step while the master reset took effect");
      end
    end
    if (s_axi_aclk === 1'b1)
      aclk_rise_edge = cycle;
  end

  always @(negedge clk)
    if (clock_checks && s_axi_aclk !== 1'b0)
      fail("s_axi_aclk high in the low phase of clk");

  // The ol_ registers are cleared from the edge at which the synchronized
  // reset asserts, the second that samples rst_n low.
  always @(negedge clk)
    if (clock_checks && low_edges >= 2 && (ol_valid !== 1'b0 || ol_sol !== 1'b0))
      fail($sformatf("ol_valid %b and ol_sol %b at edge %0d of the master reset", ol_valid, ol_sol, low_edges));

  always @(posedge s_axi_aclk)
    if (clock_checks && clk !== 1'b1)
      fail("s_axi_aclk rose away from a clk rising edge");

  // OUTPUTS DURING THE MASTER RESET

  // R1 is the first clk edge that samples rst_n low and R2 the next, at which
  // the synchronized reset and the lanes' copies assert. From the cycle that
  // starts at R2, the top's own outputs hold their reset values through the
  // cycle that starts at E2, and the fe_ outputs, which come straight from
  // the lanes, through the one that starts at E3. The AXI outputs keep what
  // the last s_axi_aclk edge gave them, or 0 where s_axi_aresetn fell since.
  bit reset_window;
  int reset_reports;
  int reset_windows;
  logic [40:0] axi_held;
  bit axi_reset_since_edge;

  function automatic logic [40:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rdata,
            s_axi_rresp};
  endfunction

  function automatic void reset_fail(string text);
    if (reset_reports++ < 4)
      fail($sformatf("%s, %s", text, high_edges > 0 ? $sformatf("in the cycle from E%0d", high_edges)
                                                      : $sformatf("in the cycle from R%0d", low_edges)));
  endfunction

  bit axi_edge_seen;

  always @(posedge s_axi_aclk) begin
    #0.1;
    axi_reset_since_edge = !s_axi_aresetn;
    axi_edge_seen = 1;
  end

  always @(negedge s_axi_aresetn)
    axi_reset_since_edge = 1;

  always @(posedge clk) begin
    #0.2;
    if (low_edges == 2) begin
      reset_window = 1;
      reset_reports = 0;
      reset_windows++;
    end
    if (reset_window && low_edges != 2 && s_axi_aclk !== 1'b0)
      reset_fail("s_axi_aclk high in the master reset");
  end

  // The outputs are sampled 0.5 ns before the next rising edge, not just
  // after this one, because the netlist runs put a unit delay on every flop
  // and the reset reaches the outputs a few nanoseconds after R2. The AXI
  // values held from an s_axi_aclk edge are taken at the same point.
  always @(posedge clk) begin
    logic [40:0] axi_want;

    #(period_ns - 0.5);
    if (axi_edge_seen) begin
      axi_held = axi_outputs();
      axi_edge_seen = 0;
    end
    if (reset_window) begin
      if (low_edges > 0 || high_edges <= 2) begin
        if (ol_data !== '0 || ol_valid !== 1'b0 || ol_sol !== 1'b0)
          reset_fail($sformatf("ol_data %h, ol_valid %b and ol_sol %b in the master reset", ol_data, ol_valid,
                               ol_sol));
        if (irq !== 1'b0)
          reset_fail($sformatf("irq %b in the master reset", irq));
      end
      if (fe_dfe_tap !== '0 || fe_slicer_ref !== {4{6'd32}} || fe_ctle !== {4{4'd8}} || fe_pi_code !== '0)
        reset_fail($sformatf("fe_ taps %h, references %h, CTLE %h and interpolator %h in the master reset",
                             fe_dfe_tap, fe_slicer_ref, fe_ctle, fe_pi_code));
      axi_want = axi_reset_since_edge ? '0 : axi_held;
      if (axi_outputs() !== axi_want || $isunknown(axi_want))
        reset_fail($sformatf("AXI outputs %h in the master reset, %h expected", axi_outputs(), axi_want));
      if (high_edges == 3)
        reset_window = 0;
    end
  end

  always @(negedge clk)
    if (reset_window && s_axi_aclk !== 1'b0)
      reset_fail("s_axi_aclk high in the low phase of clk during the master reset");

  // AXI HELPERS

  int last_accept;
  bit [31:0] last_data;

  function automatic bit [31:0] merge(bit [31:0] old, bit [31:0] data, bit [3:0] strb, bit [31:0] mask);
    bit [31:0] result;

    result = old;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        result[8*b +: 8] = data[8*b +: 8];
    return result & mask;
  endfunction

  function automatic bit [15:0] lane_reg(int k, bit [15:0] offset);
    return 16'h1000 + 16'(k * 256) + offset;
  endfunction

  function automatic bit [15:0] stats_addr(int k, int word);
    return 16'h8000 + 16'(k * 16'h800) + 16'(word * 4);
  endfunction

  bit write_finished;
  int writes_before;

  // LINK EVENTS OF A SCANNED LANE
  // The link status, lane_lost, train_done and ABANDON_COUNT say nothing of
  // a scanned lane until the scan has ended and STATUS has shown the lane
  // READY again, so the bench must not check them before that.
  function automatic void link_seen(bit [31:0] status);
    for (int k = 0; k < 4; k++)
      if (!status[9] && status[k])
        link_blind[k] = 0;
  endfunction

  function automatic bit link_events_blind(string what);
    for (int k = 0; k < 4; k++)
      if (link_blind[k]) begin
        fail($sformatf("%s checked while lane %0d was not READY after its scan", what, k));
        return 1;
      end
    return 0;
  endfunction

  // REGISTER EFFECTS ON THE LANES

  function automatic loop_change seq_change(string name, int low, int high, bit relative, bit ctle_en, bit dfe_en,
                                            bit timing_en);
    loop_change change;

    change = new(name, low, high, relative);
    change.set_seq = 1;
    change.ctle_en = ctle_en;
    change.dfe_en = dfe_en;
    change.timing_en = timing_en;
    return change;
  endfunction

  function automatic void lane_config_changed(int k, int at);
    loop_change mux;
    loop_change freeze;
    bit [31:0] cfg;
    bit [31:0] misc;

    cfg = shadow_lane_cfg[k];
    misc = shadow_ovr_misc[k];
    mux = new("override outputs", 1, 14, 0, STREAM_CONFIG);
    mux.set_mux = 1;
    mux.ovr_en = shadow_ovr_en[k][7:0];
    mux.ovr_tap = shadow_ovr_tap[k][29:0];
    mux.ovr_ref = misc[5:0];
    mux.ovr_ctle = misc[11:8];
    mux.ovr_pi = misc[22:16];
    freeze = new("gains and freezes", 0, 1, 1, STREAM_CONFIG);
    freeze.set_ovr = 1;
    freeze.ovr_en = mux.ovr_en;
    freeze.ovr_tap = mux.ovr_tap;
    freeze.ovr_ref = mux.ovr_ref;
    freeze.ovr_ctle = mux.ovr_ctle;
    freeze.ovr_pi = mux.ovr_pi;
    freeze.set_gain = 1;
    freeze.dfe_gain = cfg[2:0];
    freeze.ctle_gain = cfg[6:4];
    freeze.pi_kp = cfg[10:8];
    freeze.pi_ki = cfg[14:12];
    tracker[k].post(mux, at);
    tracker[k].post(freeze, at);
    link[k].model.descramble_en = cfg[16];
  endfunction

  function automatic void control_changed(bit [31:0] old, bit [31:0] now, int at);
    loop_change change;

    for (int k = 0; k < 4; k++) begin
      if (old[k] && !now[k] && lane_view[k] != LANE_IDLE) begin
        change = seq_change("lane disabled", 1, 16, 0, 0, 0, 0);
        change.set_park = 1;
        change.park = 0;
        tracker[k].post_over(change, at);
        lane_view[k] = LANE_IDLE;
        link[k].model.align_en = 0;
      end
    end
    // The lane of a running scan parks only once the engine has let it go at
    // the end of the scan's tail, so its park follows the scan's changes.
    if (!old[4] && now[4]) begin
      for (int k = 0; k < 4; k++) begin
        if (lane_view[k] != LANE_IDLE) begin
          if (engine_busy && k == scan_lane) begin
            change = new("park after the scan", 1, TAIL_CYCLES + 16, 1, STREAM_SCAN);
            deferred_park[k] = tracker[k].next_index();
          end else begin
            change = new("park", 1, 16 + park_extra[k]);
          end
          change.set_park = 1;
          change.park = 1;
          tracker[k].post(change, at);
          lane_view[k] = LANE_PARKED;
          link_on[k] = 0;
        end
      end
    end
    if (old[4] && !now[4]) begin
      for (int k = 0; k < 4; k++) begin
        if (deferred_park[k] >= 0 && !tracker[k].settled())
          fail($sformatf("standby released before lane %0d parked after its scan", k));
        deferred_park[k] = -1;
        if (lane_view[k] == LANE_PARKED) begin
          change = seq_change("release", 1, 16, 0, 0, 1, 1);
          change.set_park = 1;
          change.park = 0;
          tracker[k].post_over(change, at);
          lane_view[k] = LANE_LINKED;
        end
      end
    end
  endfunction

  // Widens the range of each equalizer code seen at the pins, or restarts it
  function automatic void equalizer_range(lane_codes_t codes, bit restart);
    int values [7];

    for (int t = 0; t < 5; t++)
      values[t] = codes.tap[6*t +: 6];
    values[5] = codes.reference;
    values[6] = codes.ctle;
    for (int i = 0; i < 7; i++) begin
      if (restart || values[i] < equalizer_low[i])
        equalizer_low[i] = values[i];
      if (restart || values[i] > equalizer_high[i])
        equalizer_high[i] = values[i];
    end
  endfunction

  // Posts one change of the scan stream and returns its index. A freeze or
  // offset of -1 is left as it is.
  function automatic int post_scan(int k, string name, int low, int high, bit relative, int freeze, int offset,
                                   int at);
    loop_change change;

    change = new(name, low, high, relative, STREAM_SCAN);
    if (freeze >= 0) begin
      change.set_freeze = 1;
      change.es_freeze = freeze[0];
    end
    if (offset >= 0) begin
      change.set_offset = 1;
      change.es_offset = 7'(offset);
    end
    tracker[k].post(change, at);
    return tracker[k].next_index() - 1;
  endfunction

  // Each step's dwell is taken in segments of at most 512 words. Every
  // segment follows 80 edges of tracking at offset 0 and ends with a return,
  // the offset back to 0 and the freeze released 8 edges later. The first
  // segment's tracking starts when the engine takes the command, which the
  // model can only bound, so its freeze is placed within a window. The
  // spacings after the first offset are exact: step 16's offset is 0, so its
  // returns show nothing at the pins, and a loose window there would leave
  // schedules that no later code can tell apart.
  function automatic void start_scan(int at);
    int k;
    int dwell;
    int offset;
    int left;
    int words;

    k = shadow_es[1:0];
    dwell = shadow_es[31:16];
    scan_lane = k;
    if (!scan_follows) begin
      segment_change.delete();
      segment_release.delete();
      segment_step.delete();
      segment_words.delete();
      scan_first_segment.delete();
      scan_first_freeze.delete();
      scan_first_offset.delete();
    end
    scan_first_segment.push_back(segment_change.size());
    scan_first_change = post_scan(k, "freeze", TRACK_CYCLES + 1, TRACK_CYCLES + (scan_follows ? FOLLOW_WINDOW : 16), 0,
                                  1, -1, at);
    scan_first_freeze.push_back(scan_first_change);
    scan_first_offset.push_back(-1);
    offset_watch = k;
    words = 0;
    for (int s = 0; s < 32; s++) begin
      offset = (4 * s + 64) % 128;
      left = dwell;
      do begin
        if (segment_change.size() == scan_first_segment[$])
          segment_change.push_back(post_scan(k, "step 0 offset", 0, 8, 1, -1, offset, at));
        else if (offset == 0)
          segment_change.push_back(post_scan(k, $sformatf("step %0d offset", s), TRACK_CYCLES, TRACK_CYCLES, 1, 1,
                                             offset, at));
        else
          segment_change.push_back(post_scan(k, $sformatf("step %0d offset", s), TRACK_CYCLES - RETRACK_SLACK,
                                             TRACK_CYCLES + RETRACK_SLACK, 1, 1, offset, at));
        words = left < SEGMENT_WORDS ? left : SEGMENT_WORDS;
        left -= words;
        segment_step.push_back(s);
        segment_words.push_back(words);
        void'(post_scan(k, $sformatf("step %0d return", s), words + SEGMENT_CYCLES, words + SEGMENT_CYCLES, 1, -1, 0,
                         at));
        segment_release.push_back(post_scan(k, $sformatf("step %0d release", s), RETURN_CYCLES, RETURN_CYCLES, 1, 0,
                                            -1, at));
      end while (left > 0);
    end
  endfunction

  // Cycles from the engine's take of the command to es_done
  function automatic int scan_cycles(int dwell);
    int segments;

    segments = 32 * (dwell == 0 ? 1 : (dwell + SEGMENT_WORDS - 1) / SEGMENT_WORDS);
    return 32 * dwell + SEGMENT_CYCLES * segments + 88 * (segments - 1) + 92;
  endfunction

  function automatic void command(bit [2:0] bits, int at);
    int time_train;

    if (bits[0]) begin
      time_train = shadow_train[15:0];
      for (int k = 0; k < 4; k++) begin
        if (shadow_ctrl[k] && lane_view[k] == LANE_IDLE && !shadow_ctrl[4]) begin
          tracker[k].post(seq_change("CTLE", 1, 20, 0, 1, 0, 1), at);
          tracker[k].post(seq_change("DFE", time_train - 1, time_train + 2, 1, 0, 1, 1), at);
          lane_view[k] = LANE_TRAINING;
        end
      end
    end
    if (bits[1] && !engine_busy && lane_view[shadow_es[1:0]] != LANE_PARKED) begin
      engine_busy = 1;
      link_blind[shadow_es[1:0]] = 1;
      start_scan(at);
    end
    if (bits[2] && !engine_busy && lane_view[shadow_es[1:0]] != LANE_PARKED) begin
      engine_busy = 1;
      scan_lane = -1;
    end
  endfunction

  // A write is noted at its accepting edge and acts one axi_clk cycle later,
  // and its changes to the lanes are placed from that edge.
  function automatic void apply_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb, int accepted);
    bit [15:0] a;
    bit [31:0] old;
    int at;
    int k;

    a = addr & 16'hFFFC;
    at = accepted + WRITE_DELAY;
    if (a == CTRL) begin
      old = shadow_ctrl;
      shadow_ctrl = merge(old, data, strb, CTRL_MASK);
      control_changed(old, shadow_ctrl, at);
    end else if (a == CMD) begin
      if (strb[0])
        command(data[2:0], at);
    end else if (a == IRQ_ENABLE) begin
      shadow_irq_enable = merge(shadow_irq_enable, data, strb, IRQ_MASK);
    end else if (a == SKEW_WINDOW) begin
      shadow_skew = merge(shadow_skew, data, strb, SKEW_MASK);
      lines.skew_window = shadow_skew[7:0];
    end else if (a == ES_CTRL) begin
      shadow_es = merge(shadow_es, data, strb, ES_MASK);
    end else if (a == TRAIN_TIME) begin
      shadow_train = merge(shadow_train, data, strb, TRAIN_MASK);
    end else if (a >= 16'h1000 && a < 16'h1400 && a[7:0] < 8'h10) begin
      k = (a - 16'h1000) >> 8;
      case (a[7:0])
        8'h00: shadow_lane_cfg[k] = merge(shadow_lane_cfg[k], data, strb, LANE_CFG_MASK);
        8'h04: shadow_ovr_en[k] = merge(shadow_ovr_en[k], data, strb, OVR_EN_MASK);
        8'h08: shadow_ovr_tap[k] = merge(shadow_ovr_tap[k], data, strb, OVR_TAP_MASK);
        default: shadow_ovr_misc[k] = merge(shadow_ovr_misc[k], data, strb, OVR_MISC_MASK);
      endcase
      lane_config_changed(k, at);
    end
  endfunction

  // RESETS

  function automatic void shadow_reset();
    shadow_ctrl = 0;
    shadow_irq_enable = 0;
    shadow_skew = 16;
    shadow_es = 32'h0400_0000;
    shadow_train = 4096;
    for (int k = 0; k < 4; k++) begin
      shadow_lane_cfg[k] = LANE_CFG_RESET;
      shadow_ovr_en[k] = 0;
      shadow_ovr_tap[k] = 0;
      shadow_ovr_misc[k] = 0;
      lane_view[k] = LANE_IDLE;
      park_extra[k] = 0;
      deferred_park[k] = -1;
    end
    engine_busy = 0;
    lines.skew_window = 16;
  endfunction

  // LANE BRING-UP AND TRAFFIC

  // Bad code groups of the next line that is queued
  typedef struct {
    int lane;
    int word;
    int symbol;
    bit [9:0] group;
  } group_fault_t;

  group_fault_t line_groups[$];

  function automatic int group_tag(bit [15:0] number, int word);
    return {number, 8'(word)};
  endfunction

  function automatic bit group_fault_at(int k, int w, output group_fault_t fault);
    foreach (line_groups[i])
      if (line_groups[i].lane == k && line_groups[i].word == w) begin
        fault = line_groups[i];
        return 1;
      end
    return 0;
  endfunction

  function automatic void build_line(int start, bit [15:0] number, int skew [4], fault_e fault, int fault_lane,
                                     int fault_length, int words);
    int pad;
    group_fault_t group;

    for (int k = 0; k < 4; k++) begin
      pad = start + skew[k] - (source[k].position + source[k].queued());
      if (pad < 0)
        fail($sformatf("line %0d scheduled %0d cycles late on lane %0d", number, -pad, k));
      repeat (pad)
        source[k].add(ITEM_IDLE);
      if (fault == FAULT_NO_MARKER && fault_lane == k)
        source[k].add(ITEM_IDLE);
      else
        source[k].add(ITEM_MARKER, number);
      for (int w = 0; w < words; w++) begin
        if (fault == FAULT_K_WORD && fault_lane == k && w == 60)
          source[k].add(ITEM_K_DATA, ~payload(number, k, w));
        if (fault == FAULT_DROP && fault_lane == k && w >= 60 && w < 60 + fault_length)
          source[k].add(ITEM_RAW);
        else if (group_fault_at(k, w, group))
          source[k].add_bad_group(payload(number, k, w), group.symbol, group.group, group_tag(number, w));
        else
          source[k].add(ITEM_PAYLOAD, payload(number, k, w));
        if (fault == FAULT_LATE && fault_lane == k && w == 60)
          repeat (fault_length)
            source[k].add(ITEM_IDLE);
      end
    end
  endfunction

  function automatic int stream_now();
    int now;

    now = 0;
    for (int k = 0; k < 4; k++)
      if (source[k].position + source[k].queued() > now)
        now = source[k].position + source[k].queued();
    return now + 4;
  endfunction

  // SERVICES

  // The bench calls these from many places. Each runs in one process of its
  // own, so that its body is built once and not at every call.
  bit [15:0] service_addr;
  bit [31:0] service_data;
  bit [3:0] service_strb;
  int service_at;
  bit write_note_go;
  bit write_note_done;

  initial
    forever begin
      wait (write_note_go);
      write_note_go = 0;
      apply_write(service_addr, service_data, service_strb, service_at);
      write_note_done = 1;
    end

  int line_start;
  bit [15:0] line_number;
  int line_skew [4];
  fault_e line_fault;
  int line_fault_lane;
  int line_fault_length;
  int line_words;
  bit line_go;
  bit line_done;

  initial
    forever begin
      wait (line_go);
      line_go = 0;
      build_line(line_start, line_number, line_skew, line_fault, line_fault_lane, line_fault_length, line_words);
      line_done = 1;
    end

  int status_lane;
  bit status_go;
  bit status_done;

  initial
    forever begin
      wait (status_go);
      status_go = 0;
      bench::lane_status_once(status_lane);
      status_done = 1;
    end

  // SETUP

  initial begin
    string text;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    random_state ^= 32'(seed) * 32'h0100_0193;
    for (int k = 0; k < 4; k++) begin
      source[k] = new(bit_offset[k]);
      channel[k] = new(seed * 7 + k);
      tracker[k] = new(k);
      tracker[k].active = 0;
      link[k] = new();
      link[k].restart(0, 1);
      link_on[k] = 1;
      pattern[k] = PATTERN_NONE;
    end
    channel[0].centre = 12;
    channel[1].centre = 116;
    channel[2].centre = 5;
    channel[3].centre = 122;
    lines = new();
  end

  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    #1;
    case (test)
      "workload": bench::test_workload();
      "registers": bench::test_registers();
      "reset_master": bench::test_reset_master();
      "reset_axi": bench::test_reset_axi();
      "reset_both": bench::test_reset_both();
      "eyescan": bench::test_eyescan();
      "lanes": bench::test_lanes();
      "line_faults": bench::test_line_faults();
      "limits": bench::test_limits();
      // The bench has the twelve runs that sign-off allows, so the training
      // run also takes the timing-unlock cases.
      "training": begin
        bench::test_training();
        bench::test_timing_unlock(1);
      end
      "standby": bench::test_standby();
      "timing_unlock": bench::test_timing_unlock(0);
      default: fail($sformatf("unknown test %s", test));
    endcase
    bench::finish();

    // Never reached. Verilator resumes the processes that wait at one time
    // step in the order in which the module first names each event, and some
    // runs meet the cycle process at a falling edge of clk. These waits keep
    // the order that the tests had when they were module tasks.
    wait (axi.read_done);
    @(negedge clk);
    @(posedge s_axi_aclk);
    @(negedge s_axi_aclk);
    wait (axi.write_done);
    wait (axi.writes_accepted != writes_before || write_finished);
    wait (write_note_done);
    wait (write_finished);
    @(posedge clk);
    wait (line_done);
    wait (status_done);
    wait (side_done);
    wait (transfer_done);
    wait (write_returned);
    wait (engine_busy);
    wait (standby_done);
  end

  initial begin
    #1;
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
    bench::finish();
  end

  // TESTS

  typedef struct {
    bit [15:0] addr;
    bit [31:0] value;
    bit [31:0] mask;
  } expected_reg_t;

  // Every register's value after reset, with the lanes idle.
  function automatic void reset_table(ref expected_reg_t table_out[$]);
    expected_reg_t entry;
    bit [15:0] global_addr [13] = '{ID, CTRL, CMD, STATUS, IRQ_STATUS, IRQ_ENABLE, LINE_COUNT, ABANDON_COUNT,
                                   SKEW_WINDOW, ES_CTRL, TRAIN_TIME, LAST_LINE, CLASSES};
    bit [31:0] global_value [13] = '{ID_VALUE, 0, 0, 0, 0, 0, 0, 0, 16, 32'h0400_0000, 4096, 0, N_CLASSES};
    bit [15:0] lane_offset [9] = '{LANE_CFG, OVR_EN, OVR_TAP, OVR_MISC, CODE_TAP, CODE_MISC, TIMING, LINK, SEQ};
    bit [31:0] lane_value [9] = '{LANE_CFG_RESET, 0, 0, 0, 0, 32'h0000_0820, 0, 0, 0};

    table_out.delete();
    for (int i = 0; i < 13; i++) begin
      entry.addr = global_addr[i];
      entry.value = global_value[i];
      entry.mask = '1;
      table_out.push_back(entry);
    end
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 9; i++) begin
        entry.addr = lane_reg(k, lane_offset[i]);
        entry.value = lane_value[i];
        entry.mask = lane_offset[i] == LINK ? 32'hFFFF_FF00 : '1;
        table_out.push_back(entry);
      end
  endfunction

  // RESET TESTS

  typedef enum {TRANSFER_WRITE, TRANSFER_READ, TRANSFER_STATS} transfer_e;

  localparam int SWEEP_LANE = 0;        // scanned when the reset cuts a sweep
  localparam int SWEEP_DWELL = 16;

  bit side_done;
  bit [1:0] transfer_resp;
  bit [31:0] transfer_data;
  int transfer_accept;
  int transfer_issue;
  bit transfer_done;
  int rvalid_edge;
  bit write_returned;

  always @(negedge s_axi_aclk) begin
    #1.5;
    if (s_axi_rvalid === 1'b1 && rvalid_edge < 0)
      rvalid_edge = cycle;
  end

  // AXI RESET

  // The ready and valid outputs fall with s_axi_aresetn and stay low through
  // the cycles that follow the first three s_axi_aclk edges of the release,
  // since the interface state leaves reset two clk edges after the
  // synchronized AXI reset. A read held through the release is accepted at
  // the fifth edge.
  localparam int RELEASE_LOW_EDGES = 3;
  localparam int RELEASE_READ_EDGE = 5;
  localparam int MET_LINES = 16;        // lines sent while the AXI reset meets writes

  int axi_release_edges;

  function automatic bit outputs_known();
    return !$isunknown({fe_dfe_tap, fe_slicer_ref, fe_ctle, fe_pi_code, ol_data, ol_valid, ol_sol, irq,
                        axi_outputs()});
  endfunction

  always @(posedge s_axi_aclk)
    axi_release_edges = s_axi_aresetn ? axi_release_edges + 1 : 0;

  always @(negedge s_axi_aclk) begin
    #1.5;
    if (clock_checks && axi_release_edges <= RELEASE_LOW_EDGES
        && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0
            || s_axi_rvalid !== 1'b0))
      fail($sformatf("AXI handshake active after edge %0d of the AXI reset's release", axi_release_edges));
  end

  // The outputs are judged 5 ns after the fall and then at every falling
  // edge of clk. The 5 ns cover the netlist runs' path through the reset
  // synchronizer and the output flops, and end before the second rising edge
  // of clk after any fall that the bench makes, the edge from which the
  // interface state is cleared.
  always @(negedge s_axi_aresetn) begin
    #5;
    while (!s_axi_aresetn) begin
      if (axi_outputs() !== '0)
        fail($sformatf("AXI outputs %h with s_axi_aresetn asserted", axi_outputs()));
      @(negedge clk or posedge s_axi_aresetn);
    end
  end

  // EYE SCAN

  typedef struct {
    int step;
    int segment;                  // the step's last, which times the read
    int word;
    bit early;                    // issued during the dwell, before the sweep
    bit [31:0] value;
    bit [1:0] resp;
    int accepted;
    bit [31:0] want;
  } sweep_read_t;

  sweep_read_t sweep_reads[$];
  int segment_starts[$];            // edge of each segment's offset, -1 where unresolved
  bit [1:0] sweep_phases;           // readouts accepted at each divider phase

  // Replays the logged words through the statistics model with every dwell
  // starting shift edges after its segment's offset reached the lane, and
  // sets the value that each readout of the scan must return.
  function automatic void stats_replay(int shift);
    stats_model #(N_CLASSES) model;
    bit active;
    int next;

    model = new();
    model.reset();
    model.mem = stats_memory;
    active = 0;
    next = 0;
    foreach (stats_words[i]) begin
      if (next < segment_starts.size() && stats_edges[i] == segment_starts[next] + shift) begin
        foreach (sweep_reads[r])
          if (sweep_reads[r].segment == next && sweep_reads[r].early)
            sweep_reads[r].want = model.mem[sweep_reads[r].word];
        model.start_dwell(5'(segment_step[next]), segment_words[next]);
        active = 1;
        next++;
      end
      model.observe(stats_words[i][39:0], stats_words[i][79:40]);
      if (active && model.dwell_done()) begin
        model.sweep();
        active = 0;
        foreach (sweep_reads[r])
          if (sweep_reads[r].segment == next - 1 && !sweep_reads[r].early)
            sweep_reads[r].want = model.mem[sweep_reads[r].word];
      end
    end
    stats_memory = model.mem;
  endfunction

  int scan_step_seen;

  // The scan ends 4 edges after its last release and raises es_done, which
  // reaches irq through the event register, the event holder and two
  // registers on axi_clk. A scan is an even number of edges long and starts
  // from a command taken at an axi_clk edge, so it always ends at the same
  // phase of the divider, where that path is as long as the one from the
  // engine to the lane's codes. With only es_done enabled, irq therefore
  // rises 4 edges after the last release that the model places.
  int irq_rise = -1;                // last edge after which irq rose
  bit irq_high;

  always @(negedge clk) begin
    if (irq === 1'b1 && !irq_high)
      irq_rise = cycle;
    irq_high = irq === 1'b1;
  end

  int scan_release_edges[$];        // of each scan's last segment, -1 where unresolved
  int scan_command_edges[$];        // accepting edge of each scan's command
  int scan_lengths[$];              // from the command to es_done, -1 where not measured

  // RE-TRACK AND LENGTH

  // Every rise of the scanned lane's es_freeze must follow at least 80
  // cycles with that lane's freeze low and offset 0. For a scan's first
  // segment they count from the engine's take of the command, or from the
  // last release of the scan before where that is later. For the other
  // segments they count from the release that ended the segment before.
  // Edges are those at which the lane model applies freeze and offset, a
  // fixed pipeline behind the ports, so the counts are those at the ports.
  // The first freeze rises with the first offset, a step of 64 codes at the
  // pins, and is taken from the pins so that an engine that starts too soon
  // is measured rather than lost by the model. The offset is 0 over the same
  // stretches, since every segment returns it to 0 before its release and
  // sets it only with the next freeze.
  function automatic void check_retracks(int k, int n, int first, int last, int command_edge, int previous_release);
    int rise;
    int quiet;
    int unplaced;
    string from_text;

    unplaced = 0;
    for (int g = first; g <= last; g++) begin
      if (g == first) begin
        rise = scan_first_offset[n];
        quiet = command_edge + COMMAND_PATH;
        from_text = "the command";
        if (previous_release > quiet) begin
          quiet = previous_release;
          from_text = "the last release of the scan before";
        end
        if (rise < 0) begin
          fail($sformatf("lane %0d: no first offset at the pins after the scan's command", k));
          continue;
        end
      end else if (!tracker[k].resolved(segment_change[g], rise) || !tracker[k].resolved(segment_release[g-1], quiet)) begin
        unplaced++;
        continue;
      end else begin
        from_text = "the release of the segment before";
      end
      if (rise - quiet < TRACK_CYCLES)
        fail($sformatf("lane %0d es_freeze rose for segment %0d (step %0d) %0d cycles after %s, at least %0d with the freeze low and the offset 0 expected",
                       k, g, segment_step[g], rise - quiet, from_text, TRACK_CYCLES));
    end
    if (unplaced > 0)
      fail($sformatf("lane %0d: %0d of %0d re-tracks between segments not placed by the model", k, unplaced, last - first));
  endfunction

  function automatic int check_length(int k, int dwell, int command_edge, int done_edge);
    int length;

    length = done_edge - command_edge - COMMAND_PATH;
    if (length != scan_cycles(dwell))
      fail($sformatf("lane %0d scan at dwell %0d ended %0d cycles after the command, %0d expected", k, dwell, length,
                     scan_cycles(dwell)));
    return length;
  endfunction

  // Places the offsets of segments first to last, which end scan n, and
  // checks the scan's re-tracks, its tail against irq and its length. A scan
  // commanded by a burst of writes has no single command edge, so its length
  // is not measured.
  function automatic void close_scan(int k, int n, int first, int last, bit irq_timed, int dwell, bit burst);
    int edge_index;
    int scan_release_edge;

    for (int g = first; g <= last; g++) begin
      if (!tracker[k].resolved(segment_change[g], edge_index)) begin
        if (segment_starts.size() == 0 || segment_starts[$] >= 0)
          fail($sformatf("the offset of segment %0d (step %0d) is not resolved", g, segment_step[g]));
        edge_index = -1;
      end
      segment_starts.push_back(edge_index);
    end

    // TAIL
    if (!tracker[k].resolved(segment_release[last], scan_release_edge)) begin
      scan_release_edge = -1;
      fail("the release after the last segment is not resolved");
    end else if (irq_timed && irq_rise != scan_release_edge + TAIL_CYCLES) begin
      fail($sformatf("irq rose %0d edges after the last release of the scan, %0d expected",
                     irq_rise - scan_release_edge, TAIL_CYCLES));
    end

    check_retracks(k, n, first, last, scan_command_edges[n], n > 0 ? scan_release_edges[n-1] : -1);
    if (irq_timed && !burst)
      scan_lengths.push_back(check_length(k, dwell, scan_command_edges[n], irq_rise));
    else if (scan_release_edge >= 0 && !burst)
      scan_lengths.push_back(check_length(k, dwell, scan_command_edges[n], scan_release_edge + TAIL_CYCLES));
    else
      scan_lengths.push_back(-1);
    scan_release_edges.push_back(scan_release_edge);
  endfunction

  // For a scan that the lists hold alone
  function automatic void close_single_scan(int k, int dwell, int command_edge);
    int release_edge;

    check_retracks(k, 0, 0, segment_change.size() - 1, command_edge, -1);
    if (!tracker[k].resolved(segment_release[$], release_edge))
      fail($sformatf("lane %0d: the release after the last segment is not placed", k));
    else
      void'(check_length(k, dwell, command_edge, release_edge + TAIL_CYCLES));
  endfunction

  // FREQUENCY OFFSET

  // The eye of a lane moves by a drift in codes a cycle, which the timing
  // loop follows through F. While a segment of a scan is frozen, F and the
  // lock hold and P goes on adding F >>> 8, so the interpolator code must
  // stay on the eye centre plus the step's offset. The re-tracks between
  // segments let F learn again, so only the lock holds through the whole
  // scan. At 0.05 codes a cycle a segment of dwell 16 is frozen for 57 edges,
  // over which a P without F >>> 8 would fall about 3 codes behind.
  localparam real DRIFT_BOUND = 8.0;  // codes, as after the phase step of the limits run
  localparam int DRIFT_DWELL = 16;
  localparam real DRIFT_MEAN_MISS = 0.5;

  int drift_lane = -1;
  real drift_worst;
  int drift_last_out;               // last edge with the code out of bounds
  bit [6:0] drift_codes [int];      // code at the pins after each edge
  int drift_since [4];              // edge at which the lane's drift was last set

  function automatic real wrap_codes(real codes);
    while (codes >= 64.0)
      codes -= 128.0;
    while (codes < -64.0)
      codes += 128.0;
    return codes;
  endfunction

  function automatic int lead_freq(int k);
    loop_model model;

    model = tracker[k].lead();
    return model == null ? 0 : model.acc_freq;
  endfunction

  // The code at the pins follows the model's stage-5 offset by an edge, so it
  // is compared with the centre plus each offset of the last five cycles.
  always @(negedge clk) begin
    bit [6:0] offset_history [5];
    loop_model model;
    bit [6:0] code;
    real error;
    real best;

    #0.1;
    if (drift_lane >= 0) begin
      model = tracker[drift_lane].lead();
      code = pin_codes(drift_lane).pi;
      drift_codes[cycle] = code;
      for (int i = 4; i > 0; i--)
        offset_history[i] = offset_history[i-1];
      offset_history[0] = model == null ? 7'd0 : model.es_offset;
      best = 64.0;
      for (int d = 0; d < 5; d++) begin
        error = 128.0 * channel[drift_lane].phase_error(code - offset_history[d]);
        if (error < 0.0)
          error = -error;
        if (error < best)
          best = error;
      end
      if (best > drift_worst)
        drift_worst = best;
      if (best > DRIFT_BOUND)
        drift_last_out = cycle;
    end
  end

  // LONG DWELLS

  // Every lane scans at +0.05 and -0.05 codes a cycle with a dwell of 1,024
  // words, each scan with a noise seed of its own, once its loop has
  // followed the drift for 12,000 cycles. In every word that the lane counts
  // the code that sampled it must lie within 2 codes of the eye centre plus
  // the step's offset.
  localparam int LONG_DWELL = 1024;
  localparam int LONG_TRACKING = 12000;
  localparam int LONG_WORDS = 64;
  localparam int LONG_SEED = 101;
  localparam real LONG_DRIFT = 0.05;
  localparam real PHASE_BOUND = 2.0;
  localparam int RELEASE_1_0_CYCLES = 33824;  // the same scan with one freeze

  real phase_worst;
  bit [31:0] long_memory [4][STATS_WORDS];

  // Finds the edges from first to before last at which the offset steps at
  // the pins, with the offset after each. The loop moves the code by at most
  // one a cycle, and offsets are multiples of 4.
  function automatic void offset_steps(ref int edges[$], ref int offsets[$], input int first, input int last);
    int offset;
    int delta;
    int change;

    edges.delete();
    offsets.delete();
    offset = 0;
    foreach (phase_code[c]) begin
      if (c < first || c >= last || !phase_code.exists(c - 1))
        continue;
      delta = int'(wrap_codes(real'(phase_code[c]) - real'(phase_code[c-1])));
      change = delta >= 0 ? 4 * ((delta + 2) / 4) : -4 * ((2 - delta) / 4);
      if (change != 0) begin
        offset = (offset + change + 128) % 128;
        edges.push_back(c);
        offsets.push_back(offset);
      end
    end
  endfunction

  // STANDBY DURING A SCAN

  bit standby_done;

  // TIMING UNLOCK

  // A kick moves a lane's eye by 16 codes for 180 cycles early in a lock
  // window. The detector's total over that window then ends far beyond the
  // lock limit, so the lock falls at the window's end, and the loop locks
  // again two or three windows later. The link stays aligned through it.
  localparam real KICK_CODES = 16.0;
  localparam int KICK_CYCLES = 180;
  localparam int KICK_FIRST = 4;          // window counts at which a kick may start
  localparam int KICK_LAST = 40;
  localparam int LOCK_WINDOW = 256;
  localparam int LOCK_LIMIT = 1024;
  localparam int MM_MAX = 80;             // largest detector sum of one word
  localparam int SURE_COUNT = 232;        // window count by which a fall must be certain
  localparam int LINK_TO_STATE = 6;       // from a word's capture to the sequencer's move on its link status
  localparam int OVERRIDE_TO_END = WRITE_DELAY + 3;  // from the write that ends an interpolator override to the window ends, modulo 256
  localparam int UNLOCK_TRAIN_TIME = 600;
  localparam int UNLOCK_TRAIN_LONG = 1100;

  int kick_end [4] = '{-1, -1, -1, -1};
  bit unlock_watch;
  bit [3:0] model_lock;
  bit [3:0] model_aligned;
  int lock_falls [4][$];          // edge U of every fall of a lane's lock
  int link_falls [4][$];          // capture edge of the first word that leaves a lane unaligned
  int link_rises [4][$];          // and of the first aligned word after
  int irq_rises[$];               // edges after which irq rose
  int irq_falls[$];
  bit irq_was;
  bit [3:2] set_delays;           // U+2 and U+3 seen as the setting edge

  always @(negedge clk) begin
    #0.45;
    for (int k = 0; k < 4; k++)
      if (kick_end[k] >= 0 && cycle >= kick_end[k]) begin
        channel[k].centre -= KICK_CODES;
        kick_end[k] = -1;
      end
  end

  // The model updates the lock one edge after the partition does, because
  // it takes each word four edges after its capture. That is the edge at
  // which the lane bank's copy, and so TIMING[16], falls: the U of the
  // interface document.
  always @(negedge clk) begin
    #0.3;
    if (unlock_watch) begin
      for (int k = 0; k < 4; k++) begin
        if (tracker[k].active && tracker[k].candidates.size() > 0) begin
          if (model_lock[k] && !tracker[k].lead().timing_lock)
            lock_falls[k].push_back(cycle);
          model_lock[k] = tracker[k].lead().timing_lock;
        end
        if (link[k].model.aligned && !model_aligned[k])
          link_rises[k].push_back(cycle);
        if (!link[k].model.aligned && model_aligned[k])
          link_falls[k].push_back(cycle);
        model_aligned[k] = link[k].model.aligned;
      end
      if (irq === 1'b1 && !irq_was)
        irq_rises.push_back(cycle);
      if (irq !== 1'b1 && irq_was)
        irq_falls.push_back(cycle);
      irq_was = irq === 1'b1;
    end
  end

  function automatic bit window_known(int k);
    if (!tracker[k].active || tracker[k].candidates.size() == 0)
      return 0;
    foreach (tracker[k].candidates[i])
      if (tracker[k].candidates[i].model.window_count != tracker[k].lead().window_count
          || tracker[k].candidates[i].model.timing_lock != tracker[k].lead().timing_lock)
        return 0;
    return 1;
  endfunction

  function automatic bit axi_edge(int edge_index);
    return ((edge_index - aclk_rise_edge) & 1) == 0;
  endfunction

  function automatic string from_u(int edge_index, int fall);
    return edge_index >= fall ? $sformatf("U+%0d", edge_index - fall) : $sformatf("U-%0d", fall - edge_index);
  endfunction

  // How many of lane k's schedules let its lock fall at the edge
  function automatic int schedules_fell_at(int k, int edge_index);
    int count;

    foreach (tracker[k].candidates[i])
      foreach (tracker[k].candidates[i].lock_falls[j])
        if (tracker[k].candidates[i].lock_falls[j] == edge_index)
          count++;
    return count;
  endfunction

  // The watcher follows the leading schedule, which can be dropped after a
  // fall that depends on a change not yet placed, so the schedules left are
  // asked as well.
  function automatic bit fell_at(int k, int edge_index);
    foreach (lock_falls[k][i])
      if (lock_falls[k][i] == edge_index)
        return 1;
    return tracker[k].candidates.size() > 0 && schedules_fell_at(k, edge_index) == tracker[k].candidates.size();
  endfunction

  function automatic int first_after(ref int edges[$], input int from);
    foreach (edges[i])
      if (edges[i] > from)
        return edges[i];
    return -1;
  endfunction

  function automatic bit irq_high_at(int edge_index);
    int rise;
    int down;

    rise = -1;
    down = -1;
    foreach (irq_rises[i])
      if (irq_rises[i] <= edge_index)
        rise = irq_rises[i];
    foreach (irq_falls[i])
      if (irq_falls[i] <= edge_index)
        down = irq_falls[i];
    return rise > down;
  endfunction

  // LEAVING AND REACHING READY AT U
  // The lane's link status reaches the sequencer through the bank's copy,
  // so READY ends or begins at the edge after that copy changes, six edges
  // after the capture of the word that changes it. A fall at U counts when
  // the lane is READY in the cycle that ends at U: it leaves at U or later,
  // or it arrived at U - 1 or earlier.
  int burst_delay [4];            // queueing edge to the capture of the first unaligned word
  int burst_return [4];           // queueing edge to the first aligned word, less the burst's length
  localparam int BURST = 5;

  // SCANS AROUND A FALL
  // The window in which a scan lets the lock fall runs from the engine's
  // take of the command, COMMAND_PATH edges after its accepting edge A, to
  // the first freeze TRACK_CYCLES edges later. Both come from the interface
  // document's count from A. The bench probes nothing inside the design, so
  // the freeze is checked against the edge at which the model places it
  // from the codes at the pins, in the edges of TIMING[16].
  localparam int FIRST_FREEZE = COMMAND_PATH + TRACK_CYCLES;

  // A lane whose lock windows end the given number of edges after an edge
  // of s_axi_aclk, so that a command accepted there meets the fall.
  function automatic int lane_at_offset(bit [3:0] lanes, int offset);
    for (int k = 0; k < 4; k++)
      if (lanes[k] && window_known(k)
          && axi_edge(cycle + LOCK_WINDOW - tracker[k].lead().window_count - offset))
        return k;
    return -1;
  endfunction

  // TASKS

  // Every task is a static method of this class, because Verilator copies a
  // module's task into each of its callers, and the tests call the AXI and
  // wait tasks from hundreds of places. A method is compiled once.
  class bench;

    // AXI HELPERS

    // The lane models learn of a write at its accepting edge, not at its
    // response, since the change can reach the lanes before BVALID.
    static task write_full(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           input bit [1:0] want, input int bready_delay = 0);
      bit [1:0] resp;
      int accepted;

      write_finished = 0;
      writes_before = axi.writes_accepted;
      fork
        begin
          axi.write(addr, data, strb, resp, accepted, bready_delay);
          write_finished = 1;
        end
      join_none
      wait (axi.writes_accepted != writes_before || write_finished);
      if (axi.writes_accepted != writes_before && want == OKAY)
        note_write(addr, data, strb, axi.write_accepted);
      wait (write_finished);
      last_accept = accepted;
      if (accepted < 0)
        return;
      if (resp !== want)
        fail($sformatf("write %h to %h: response %0d, %0d expected", data, addr, resp, want));
    endtask

    static task wr(input bit [15:0] addr, input bit [31:0] data);
      write_full(addr, data, 4'hF, OKAY);
    endtask

    static task read_full(input bit [15:0] addr, output bit [31:0] data, input bit [1:0] want,
                          input bit register_read = 1);
      bit [1:0] resp;
      int accepted;

      axi.read(addr, data, resp, accepted, 0, register_read);
      last_accept = accepted;
      last_data = data;
      if (accepted >= 0 && resp !== want)
        fail($sformatf("read of %h: response %0d, %0d expected", addr, resp, want));
    endtask

    // LINK EVENTS OF A SCANNED LANE

    static task rd(input bit [15:0] addr, output bit [31:0] data);
      read_full(addr, data, OKAY, addr < 16'h8000);
      if (addr == STATUS)
        link_seen(data);
    endtask

    static task expect_reg(input bit [15:0] addr, input bit [31:0] want, input bit [31:0] mask = '1);
      bit [31:0] data;

      if (addr == ABANDON_COUNT && link_events_blind("ABANDON_COUNT"))
        return;
      if (addr == IRQ_STATUS && (mask & 32'hE) != 0 && link_events_blind("IRQ_STATUS[3:1]"))
        return;
      rd(addr, data);
      if ((data & mask) !== (want & mask))
        fail($sformatf("register %h reads %h, %h expected (mask %h)", addr, data, want, mask));
    endtask

    static task wait_cycles(input int count);
      repeat (count)
        @(posedge clk);
    endtask

    // RESETS

    // rst_n falls at a falling edge of clk, the next one or, with at_once, the
    // one the caller stands at. The lanes clear a few edges later.
    static task master_reset_assert(input bit at_once = 0);
      loop_change change;

      if (!at_once)
        @(negedge clk);
      rst_n = 0;
      for (int k = 0; k < 4; k++) begin
        change = new("lane reset", 1, 6);
        change.set_reset = 1;
        change.hold_reset = 1;
        tracker[k].post_over(change, cycle, 1);
        link[k].restart(0, 1);
      end
      lines.restart();
      lines_quiet_until = cycle + 1000000;
      shadow_reset();
    endtask

    static task master_reset_release();
      loop_change change;

      @(negedge clk);
      rst_n = 1;
      for (int k = 0; k < 4; k++) begin
        change = new("lane release", 1, 8);
        change.set_reset = 1;
        change.hold_reset = 0;
        tracker[k].post(change, cycle);
      end
    endtask

    static task master_reset(input int length = 8);
      master_reset_assert();
      repeat (length - 1)
        @(negedge clk);
      master_reset_release();
      lines_quiet_until = cycle + 8;
    endtask

    // The AXI reset falls at a falling edge of clk, is held over two rising
    // edges of s_axi_aclk and is released at a falling edge. The master drops
    // its transfers as it falls.
    static task axi_reset();
      @(negedge clk);
      s_axi_aresetn = 0;
      axi.abort = 1;
      repeat (2)
        @(posedge s_axi_aclk);
      @(negedge s_axi_aclk);
      s_axi_aresetn = 1;
      axi.abort = 0;
    endtask

    // Both resets start high and fall after a few cycles, so that every
    // asynchronous reset in the design sees a falling edge.
    static task power_up();
      repeat (4)
        @(negedge clk);
      rst_n = 0;
      s_axi_aresetn = 0;
      repeat (10)
        @(negedge clk);
      for (int k = 0; k < 4; k++)
        tracker[k] = new(k);
      clock_checks = 1;
      axi.watching = 1;
      master_reset_release();
      repeat (2)
        @(posedge s_axi_aclk);
      @(negedge s_axi_aclk);
      s_axi_aresetn = 1;
      repeat (3)
        @(posedge s_axi_aclk);
      lines_quiet_until = cycle + 8;
    endtask

    // LANE BRING-UP AND TRAFFIC

    static task resync_links(input bit [3:0] lanes);
      for (int k = 0; k < 4; k++) begin
        if (lanes[k]) begin
          link[k].restart(1, shadow_lane_cfg[k][16]);
          link_on[k] = 1;
          lane_view[k] = LANE_LINKED;
        end
      end
    endtask

    static task wait_status(input bit [31:0] want, input bit [31:0] mask, input int limit, input string what);
      bit [31:0] data;
      int start;

      start = cycle;
      forever begin
        rd(STATUS, data);
        if ((data & mask) == (want & mask))
          return;
        if (cycle - start > limit) begin
          fail($sformatf("%s: STATUS %h after %0d cycles", what, data, cycle - start));
          return;
        end
        wait_cycles(32);
      end
    endtask

    static task bring_up(input bit [3:0] lanes, input int time_train, input bit line_en = 1);
      wr(TRAIN_TIME, time_train);
      wr(CTRL, {23'd0, line_en, 4'd0, lanes});
      wr(CMD, 32'h1);
      wait_status({28'd0, lanes}, 32'h0000_000F, 2 * time_train + 3000, "bring-up");
      wait_status({24'd0, lanes, 4'd0}, 32'h0000_00F0, 200, "alignment");
      resync_links(lanes);
    endtask

    static task wait_traffic_done(input int margin = 300);
      int start;

      start = cycle;
      while (source[0].queued() + source[1].queued() + source[2].queued() + source[3].queued() > 0)
        wait_cycles(16);
      wait_cycles(margin);
      if (lines.expected.size() > 0 || lines.in_run)
        fail($sformatf("%0d complete lines never left ol_", lines.expected.size()));
    endtask

    // STATUS REGISTERS AGAINST THE MODELS

    static task lane_status_once(input int k);
      bit [31:0] data;
      bit found;
      int at;
      lane_codes_t codes;

      rd(lane_reg(k, CODE_TAP), data);
      at = last_accept;
      found = 0;
      for (int d = 0; d <= 6; d++)
        if (pins[k][(at - d) & 15].tap == data[29:0])
          found = 1;
      if (!found || data[31:30] != 0)
        fail($sformatf("lane %0d CODE_TAP %h matches none of the recent tap codes", k, data));

      rd(lane_reg(k, CODE_MISC), data);
      at = last_accept;
      found = 0;
      for (int d = 0; d <= 6; d++) begin
        codes = pins[k][(at - d) & 15];
        if (data == {9'd0, codes.pi, 4'd0, codes.ctle, 2'd0, codes.reference})
          found = 1;
      end
      if (!found)
        fail($sformatf("lane %0d CODE_MISC %h matches none of the recent codes", k, data));

      rd(lane_reg(k, TIMING), data);
      at = last_accept;
      if (tracker[k].active && (data[31:17] != 0 || !tracker[k].freq_seen(data[15:0], data[16], at, 8)))
        fail($sformatf("lane %0d TIMING %h matches no recent frequency and lock of the model", k, data));

      if (link_on[k] && link_blind[k]) begin
        fail($sformatf("LINK of lane %0d checked before the lane was READY after its scan", k));
      end else if (link_on[k]) begin
        rd(lane_reg(k, LINK), data);
        at = last_accept;
        found = 0;
        for (int d = 0; d <= 12; d++)
          if (data == {16'(err_history[k][(at - d) & 15]), 7'd0, aligned_history[k][(at - d) & 15], 2'd0,
                       offset_history[k][(at - d) & 15]})
            found = 1;
        if (!found)
          fail($sformatf("lane %0d LINK %h: offset %0d aligned %0b errors %0d expected", k, data,
                         link[k].model.offset, link[k].model.aligned, link[k].err_count));
      end
    endtask

    static task check_counters();
      expect_reg(LINE_COUNT, lines.lines_out);
      expect_reg(ABANDON_COUNT, lines.abandons);
      if (lines.lines_out > 0)
        expect_reg(LAST_LINE, {16'd0, lines.last_line});
    endtask

    // SERVICES

    static task note_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb, input int at);
      service_addr = addr;
      service_data = data;
      service_strb = strb;
      service_at = at;
      write_note_done = 0;
      write_note_go = 1;
      wait (write_note_done);
    endtask

    // Queues one line on every lane. start counts cycles of the lane streams,
    // and skew[k] delays lane k's marker.
    static task queue_line(input int start, input bit [15:0] number, input int skew [4],
                           input fault_e fault = FAULT_NONE, input int fault_lane = 0, input int fault_length = 0,
                           input int words = WORDS);
      line_start = start;
      line_number = number;
      line_skew = skew;
      line_fault = fault;
      line_fault_lane = fault_lane;
      line_fault_length = fault_length;
      line_words = words;
      line_done = 0;
      line_go = 1;
      wait (line_done);
    endtask

    static task check_lane_status(input int k);
      status_lane = k;
      status_done = 0;
      status_go = 1;
      wait (status_done);
    endtask

    // SETUP

    static task finish();
      int most;

      // Away from the clock edges, so that no memory model prints after the verdict
      wait_cycles(2);
      @(negedge clk);
      #2;
      if (verbose)
        foreach (lines.notes[i])
          note(lines.notes[i]);
      while (axi.messages.size() > 0)
        fail($sformatf("AXI: %s", axi.messages.pop_front()));
      for (int k = 0; k < 4; k++)
        if (tracker[k].max_candidates > most)
          most = tracker[k].max_candidates;
      note($sformatf("test %s: %0d cycles, %0d lines out, %0d abandoned, at most %0d lane schedules", test, cycle,
                     lines.lines_out, lines.abandons, most));
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

    // TESTS

    static task measure_latency(output int latency);
      int found [2];

      latency = -1;
      for (int target = 0; target < 2; target++) begin
        probe_target = target;
        probe_edge = -1;
        probe_result = -1;
        probe_budget = 4000;
        probe_armed = 1;
        while (probe_armed)
          wait_cycles(1);
        found[target] = probe_result;
        if (probe_result < 0)
          fail($sformatf("no word moved the %s alone, so the loop latency was not measured",
                         target == 0 ? "interpolator code" : "first tap"));
        wait_cycles(16);
      end
      latency = found[0] > found[1] ? found[0] : found[1];
      note($sformatf("word to interpolator code %0d cycles, to first tap %0d cycles", found[0], found[1]));
    endtask

    static task test_workload();
      int start;
      int latency;
      bit [15:0] first;
      bit [31:0] data;
      int lines_sent;
      realtime traffic_start;

      watchdog_cycles = 12000;
      power_up();
      bring_up(4'hF, 256);
      expect_reg(STATUS, 32'h0000_00FF, 32'h001F_03FF);
      for (int k = 0; k < 4; k++)
        expect_reg(lane_reg(k, SEQ), 5);

      first = 16'hFFFD;
      lines_sent = 8;
      start = stream_now();
      for (int i = 0; i < lines_sent; i++)
        queue_line(start + i * LINE_PERIOD, first + 16'(i), lane_skew);
      traffic_start = $realtime;
      wait_cycles(400);
      for (int k = 0; k < 4; k++)
        check_lane_status(k);
      wait_traffic_done(280);

      if (lines.lines_out != lines_sent || lines.abandons != 0)
        fail($sformatf("%0d lines out and %0d abandoned, %0d and 0 expected", lines.lines_out, lines.abandons,
                       lines_sent));
      check_counters();
      expect_reg(IRQ_STATUS, 32'h4, 32'h6);
      for (int k = 0; k < 4; k++)
        check_lane_status(k);
      $display("FIGURE traffic_start_ns %0d", int'(traffic_start));
      $display("FIGURE traffic_end_ns %0d", int'($realtime));

      measure_latency(latency);
      for (int k = 0; k < 4; k++)
        check_lane_status(k);
      $display("FIGURE line_cycles %0d", lines.longest_run);
      $display("FIGURE loop_latency_cycles %0d", latency);
    endtask

    // Writes every byte lane of a RW register and reads it back.
    static task rw_check(input bit [15:0] addr, input bit [31:0] mask, input bit [31:0] reset);
      bit [31:0] value;
      bit [31:0] data;

      expect_reg(addr, reset);
      write_full(addr, 32'hFFFF_FFFF, 4'hF, OKAY);
      expect_reg(addr, mask);
      write_full(addr, 32'h0, 4'hF, OKAY);
      expect_reg(addr, 32'h0);
      value = 0;
      for (int b = 0; b < 4; b++) begin
        data = 32'hA55A_C33C ^ (32'h1111_1111 * b);
        write_full(addr, data, 4'(1 << b), OKAY);
        value = merge(value, data, 4'(1 << b), mask);
        expect_reg(addr, value);
      end
      write_full(addr, 32'h5A5A_5A5A, 4'b0101, OKAY);
      value = merge(value, 32'h5A5A_5A5A, 4'b0101, mask);
      expect_reg(addr, value);
      write_full(addr, 32'hFFFF_FFFF, 4'b0000, OKAY);
      expect_reg(addr, value);
      write_full(addr, reset, 4'hF, OKAY);
      expect_reg(addr, reset);
    endtask

    static task ro_check(input bit [15:0] addr, input bit [31:0] want, input bit [31:0] mask = '1);
      expect_reg(addr, want, mask);
      write_full(addr, ~want, 4'hF, OKAY);
      expect_reg(addr, want, mask);
    endtask

    static task check_reset_values();
      expected_reg_t table_regs[$];

      reset_table(table_regs);
      foreach (table_regs[i])
        expect_reg(table_regs[i].addr, table_regs[i].value, table_regs[i].mask);
      if (irq !== 1'b0)
        fail("irq set after reset");
      if (ol_valid !== 1'b0 || ol_sol !== 1'b0)
        fail("ol_valid or ol_sol set after reset");
    endtask

    // A write, and a read started lag s_axi_aclk cycles after it.
    static task write_with_read(input bit [15:0] write_addr, input bit [31:0] data, input bit [15:0] read_addr,
                                output bit [31:0] read_data, output int write_at, output int read_at,
                                input int lag = 0);
      bit [1:0] write_resp;
      bit [1:0] read_resp;

      fork
        axi.write(write_addr, data, 4'hF, write_resp, write_at);
        begin
          repeat (lag)
            @(negedge s_axi_aclk);
          axi.read(read_addr, read_data, read_resp, read_at);
        end
      join
      if (write_resp !== OKAY || read_resp !== OKAY)
        fail($sformatf("write %h and read %h: responses %0d and %0d", write_addr, read_addr, write_resp, read_resp));
      if (read_at != write_at + 2 * lag)
        fail($sformatf("write and read issued %0d s_axi_aclk cycles apart were accepted at edges %0d and %0d", lag,
                       write_at, read_at));
      note_write(write_addr, data, 4'hF, write_at);
    endtask

    // REQUESTS BEHIND A PENDING RESPONSE

    static function void expect_write_port(input bit ready, input bit valid, input string when);
      if (s_axi_awready !== ready || s_axi_wready !== ready || s_axi_bvalid !== valid)
        fail($sformatf("AWREADY %b, WREADY %b and BVALID %b %s, %b, %b and %b expected", s_axi_awready,
                       s_axi_wready, s_axi_bvalid, when, ready, ready, valid));
    endfunction

    static function void expect_read_port(input bit ready, input bit valid, input string when);
      if (s_axi_arready !== ready || s_axi_rvalid !== valid)
        fail($sformatf("ARREADY %b and RVALID %b %s, %b and %b expected", s_axi_arready, s_axi_rvalid, when, ready,
                       valid));
    endfunction

    // The agent never raises a request while its channel's response waits,
    // so these cases drive the ports by hand. Ports change at a falling edge
    // of s_axi_aclk and are sampled 1 ns later, as the agent does.
    static task write_behind_response();
      bit ready;

      @(negedge s_axi_aclk);
      axi.awaddr = SKEW_WINDOW;
      axi.wdata = 32'h21;
      axi.wstrb = 4'hF;
      axi.awvalid = 1;
      axi.wvalid = 1;
      axi.bready = 0;
      for (int waited = 0; waited < 8; waited++) begin
        #1;
        ready = s_axi_awready && s_axi_wready;
        @(negedge s_axi_aclk);
        if (ready)
          break;
      end
      if (!ready)
        fail("the first write of the pair was never accepted");
      note_write(SKEW_WINDOW, 32'h21, 4'hF, cycle);

      // Second write held while BREADY is low
      axi.wdata = 32'h42;
      fork
        expect_reg(SKEW_WINDOW, 32'h21);
        repeat (12) begin
          #1;
          expect_write_port(0, 1, "with a second write behind an untaken response");
          @(negedge s_axi_aclk);
        end
      join

      // The edge that takes the response still counts it as pending.
      axi.bready = 1;
      #1;
      expect_write_port(0, 1, "as BREADY rises");
      if (s_axi_bresp !== OKAY)
        fail($sformatf("first write of the pair: response %0d", s_axi_bresp));
      @(negedge s_axi_aclk);
      axi.bready = 0;
      #1;
      expect_write_port(0, 0, "after the edge that took the response");
      @(negedge s_axi_aclk);
      #1;
      expect_write_port(1, 0, "one edge after the response was taken");
      @(negedge s_axi_aclk);
      axi.awvalid = 0;
      axi.wvalid = 0;
      note_write(SKEW_WINDOW, 32'h42, 4'hF, cycle);

      // Second response, then the channel stays idle
      #1;
      expect_write_port(0, 1, "after the second write's edge");
      @(negedge s_axi_aclk);
      axi.bready = 1;
      #1;
      if (s_axi_bresp !== OKAY)
        fail($sformatf("second write of the pair: response %0d", s_axi_bresp));
      @(negedge s_axi_aclk);
      axi.bready = 0;
      repeat (4) begin
        #1;
        expect_write_port(0, 0, "after the second write's response");
        @(negedge s_axi_aclk);
      end
      expect_reg(SKEW_WINDOW, 32'h42);
    endtask

    // A lane write whose master moves the bus to another lane's word at the
    // falling edge after the accepting edge. The write acts one s_axi_aclk
    // cycle later, but with what the port showed at the accepting edge.
    static task lane_write_bus_moves();
      bit ready;

      @(negedge s_axi_aclk);
      axi.awaddr = lane_reg(3, OVR_TAP);
      axi.wdata = 32'h1234_5678;
      axi.wstrb = 4'hF;
      axi.awvalid = 1;
      axi.wvalid = 1;
      axi.bready = 1;
      for (int waited = 0; waited < 8; waited++) begin
        #1;
        ready = s_axi_awready && s_axi_wready;
        @(negedge s_axi_aclk);
        if (ready)
          break;
      end
      if (!ready)
        fail("the lane write before the moving bus was never accepted");
      axi.awvalid = 0;
      axi.wvalid = 0;
      axi.awaddr = lane_reg(0, OVR_EN);
      axi.wdata = 32'hFF;
      note_write(lane_reg(3, OVR_TAP), 32'h1234_5678, 4'hF, cycle);
      #1;
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY)
        fail($sformatf("lane write before the moving bus: BVALID %b with response %0d", s_axi_bvalid, s_axi_bresp));
      @(negedge s_axi_aclk);
      axi.bready = 0;
      expect_reg(lane_reg(3, OVR_TAP), 32'h1234_5678);
      expect_reg(lane_reg(0, OVR_EN), 0);
      wr(lane_reg(3, OVR_TAP), 0);
    endtask

    static task read_behind_response();
      bit ready;

      @(negedge s_axi_aclk);
      axi.araddr = SKEW_WINDOW;
      axi.arvalid = 1;
      axi.rready = 0;
      for (int waited = 0; waited < 8; waited++) begin
        #1;
        ready = s_axi_arready;
        @(negedge s_axi_aclk);
        if (ready)
          break;
      end
      if (!ready)
        fail("the first read of the pair was never accepted");

      // Second read held while RREADY is low
      axi.araddr = ID;
      repeat (8) begin
        #1;
        expect_read_port(0, 1, "with a second read behind an untaken response");
        if (s_axi_rdata !== 32'h42 || s_axi_rresp !== OKAY)
          fail($sformatf("first read of the pair: data %h and response %0d while RVALID waited", s_axi_rdata,
                         s_axi_rresp));
        @(negedge s_axi_aclk);
      end

      // The edge that takes the response still counts it as pending.
      axi.rready = 1;
      #1;
      expect_read_port(0, 1, "as RREADY rises");
      @(negedge s_axi_aclk);
      axi.rready = 0;
      #1;
      expect_read_port(0, 0, "after the edge that took the response");
      @(negedge s_axi_aclk);
      #1;
      expect_read_port(1, 0, "one edge after the response was taken");
      @(negedge s_axi_aclk);
      axi.arvalid = 0;

      // Second response, then the channel stays idle
      #1;
      expect_read_port(0, 1, "after the second read's edge");
      if (s_axi_rdata !== ID_VALUE || s_axi_rresp !== OKAY)
        fail($sformatf("second read of the pair: data %h and response %0d", s_axi_rdata, s_axi_rresp));
      @(negedge s_axi_aclk);
      axi.rready = 1;
      @(negedge s_axi_aclk);
      axi.rready = 0;
      repeat (4) begin
        #1;
        expect_read_port(0, 0, "after the second read's response");
        @(negedge s_axi_aclk);
      end
    endtask

    static task wait_engine_idle(input int limit);
      bit [31:0] data;
      int start;

      start = cycle;
      forever begin
        rd(STATUS, data);
        if (!data[9])
          break;
        if (cycle - start > limit) begin
          fail("eye-scan engine still busy");
          break;
        end
        wait_cycles(16);
      end
      engine_busy = 0;
    endtask

    static task test_registers();
      bit [31:0] data;
      bit [31:0] original;
      bit [31:0] sim_read;
      bit [31:0] later;
      int write_at;
      int read_at;
      int start;
      int event_edge;
      int seen_set;
      int seen_clear;
      int busy_start;
      int command_edge;
      int skew [4];
      bit [15:0] unmapped [$];

      watchdog_cycles = 40000;
      power_up();
      check_reset_values();

      // READ-WRITE REGISTERS
      begin
        expected_reg_t rw[$];
        expected_reg_t entry;
        bit [15:0] lane_offset [4] = '{LANE_CFG, OVR_EN, OVR_TAP, OVR_MISC};
        bit [31:0] lane_mask [4] = '{LANE_CFG_MASK, OVR_EN_MASK, OVR_TAP_MASK, OVR_MISC_MASK};
        bit [31:0] lane_reset [4] = '{LANE_CFG_RESET, 0, 0, 0};

        rw = '{'{CTRL, 0, CTRL_MASK}, '{IRQ_ENABLE, 0, IRQ_MASK}, '{SKEW_WINDOW, 16, SKEW_MASK},
               '{ES_CTRL, 32'h0400_0000, ES_MASK}, '{TRAIN_TIME, 4096, TRAIN_MASK}};
        for (int k = 0; k < 4; k++)
          for (int i = 0; i < 4; i++) begin
            entry.addr = lane_reg(k, lane_offset[i]);
            entry.value = lane_reset[i];
            entry.mask = lane_mask[i];
            rw.push_back(entry);
          end
        foreach (rw[i])
          rw_check(rw[i].addr, rw[i].mask, rw[i].value);
      end

      // Overrides reach the pins while the loops idle
      wr(lane_reg(2, OVR_TAP), 32'h2AAA_5555);
      wr(lane_reg(2, OVR_MISC), 32'h0055_0A2B);
      wr(lane_reg(2, OVR_EN), 32'hFF);
      wait_cycles(40);
      if (pin_codes(2) != lane_codes_t'{tap: 30'h2AAA_5555, reference: 6'h2B, ctle: 4'hA, pi: 7'h55})
        fail($sformatf("lane 2 pins %h with every override set", pin_codes(2)));
      wr(lane_reg(2, OVR_EN), 0);
      wr(lane_reg(2, OVR_TAP), 0);
      wr(lane_reg(2, OVR_MISC), 0);
      wait_cycles(40);

      // READ-ONLY REGISTERS
      begin
        expected_reg_t table_regs[$];

        reset_table(table_regs);
        foreach (table_regs[i])
          if (table_regs[i].addr inside {ID, STATUS, IRQ_STATUS, LINE_COUNT, ABANDON_COUNT, LAST_LINE, CLASSES}
              || (table_regs[i].addr >= 16'h1000 && table_regs[i].addr[7:0] >= CODE_TAP[7:0]))
            ro_check(table_regs[i].addr, table_regs[i].value, table_regs[i].mask);
      end
      expect_reg(CMD, 0);

      // Every register keeps its reset value through a write of CLASSES.
      write_full(CLASSES, 32'hFFFF_FFFF, 4'hF, OKAY);
      check_reset_values();

      // ADDRESS DECODING
      write_full(SKEW_WINDOW + 2, 32'h33, 4'hF, OKAY);
      expect_reg(SKEW_WINDOW + 1, 32'h33);
      expect_reg(SKEW_WINDOW + 3, 32'h33);
      wr(SKEW_WINDOW, 16);
      unmapped = '{16'h0034, 16'h00FC, 16'h0100, 16'h0FFC, 16'h1024, 16'h10FC, 16'h1324, 16'h1400, 16'h7FFC,
                   16'hA000, 16'hFFFC};
      foreach (unmapped[i]) begin
        read_full(unmapped[i], data, DECERR);
        if (data !== 0)
          fail($sformatf("DECERR read of %h returned data %h", unmapped[i], data));
        write_full(unmapped[i], 32'hFFFF_FFFF, 4'hF, DECERR);
      end
      expect_reg(CTRL, 0);
      expect_reg(SKEW_WINDOW, 16);
      expect_reg(ES_CTRL, 32'h0400_0000);
      expect_reg(TRAIN_TIME, 4096);
      expect_reg(lane_reg(0, LANE_CFG), LANE_CFG_RESET);
      expect_reg(lane_reg(3, OVR_EN), 0);

      // STATISTICS WINDOW WRITES
      read_full(stats_addr(1, 37), original, OKAY, 0);
      write_full(stats_addr(1, 37), ~original, 4'hF, SLVERR);
      read_full(stats_addr(1, 37), data, OKAY, 0);
      if (data !== original)
        fail($sformatf("a statistics write changed word 37 from %h to %h", original, data));
      for (int k = 0; k < 4; k++)
        free_stats_words(k);

      // WRITE AND READ AT ONE EDGE OR NEXT
      // A write acts at the axi_clk edge after its accepting edge, so a read
      // accepted at either edge returns the old value.
      write_with_read(SKEW_WINDOW, 32'h5A, SKEW_WINDOW, data, write_at, read_at);
      if (data !== 16)
        fail($sformatf("a read with a write at the same edge returned %h, the old value 16 expected", data));
      write_with_read(SKEW_WINDOW, 32'h3C, SKEW_WINDOW, data, write_at, read_at, 1);
      if (data !== 32'h5A)
        fail($sformatf("a read one edge after a write returned %h, the old value 5a expected", data));
      write_with_read(SKEW_WINDOW, 32'h66, SKEW_WINDOW, data, write_at, read_at, 2);
      if (data !== 32'h66)
        fail($sformatf("a read two edges after a write returned %h, the new value 66 expected", data));

      // REQUESTS BEHIND A PENDING RESPONSE
      write_behind_response();
      read_behind_response();
      lane_write_bus_moves();
      wr(SKEW_WINDOW, 16);

      // COMMAND STROBES
      wr(ES_CTRL, 32'h0000_0001);
      expect_reg(ES_CTRL, 32'h0000_0001);
      wr(CMD, 32'h4);
      busy_start = last_accept;
      expect_reg(STATUS, 32'h200, 32'h200);
      wr(CMD, 32'h4);
      wait_engine_idle(2000);
      if (cycle - busy_start < STATS_WORDS || cycle - busy_start > STATS_WORDS + 188)
        fail($sformatf("es_clear kept the engine busy for %0d cycles", cycle - busy_start));
      wr(IRQ_STATUS, 32'hF);
      wr(ES_CTRL, 32'h0001_0001);
      wr(CMD, 32'h2);
      command_edge = last_accept;
      wait_cycles(120);
      wr(CMD, 32'h2);
      wait_engine_idle(scan_cycles(1) + 3000);
      close_single_scan(1, 1, command_edge);
      expect_reg(IRQ_STATUS, 32'h1, 32'h1);
      wr(IRQ_STATUS, 32'h1);
      wait_cycles(300);
      expect_reg(IRQ_STATUS, 32'h0, 32'h1);
      if (!tracker[1].settled())
        fail("the scan of lane 1 did not end as one scan");

      // W1C AGAINST A SIMULTANEOUS EVENT
      // The read is accepted at the edge at which the W1C acts, so it shows
      // the bit as the W1C finds it.
      bring_up(4'hF, 32);
      wr(IRQ_STATUS, 32'hF);
      skew = '{0, 0, 0, 0};
      seen_set = 0;
      seen_clear = 0;
      for (int trial = 0; trial < 26; trial++) begin
        int abandons;

        abandons = lines.abandons;
        start = stream_now();
        queue_line(start, 16'(2 * trial), skew, FAULT_NO_MARKER, 3, 0, 0);
        while (!(lines.collecting[0] && lines.tracker_line[0] == 16'(2 * trial)))
          wait_cycles(1);
        event_edge = cycle;
        while (cycle < event_edge + trial * 2 - 6)
          wait_cycles(1);
        write_with_read(IRQ_STATUS, 32'h2, IRQ_STATUS, sim_read, write_at, read_at, WRITE_DELAY / 2);
        wait_cycles(60);
        rd(IRQ_STATUS, later);
        if (lines.abandons != abandons + 1)
          fail($sformatf("trial %0d: the line model saw %0d abandons", trial, lines.abandons - abandons));
        if (sim_read[1] == later[1])
          fail($sformatf("W1C at edge %0d after the marker: bit 1 read %0b as the write acted and %0b after", write_at -
                         event_edge, sim_read[1], later[1]));
        if (sim_read[1])
          seen_set++;
        else
          seen_clear++;
        wr(IRQ_STATUS, 32'h2);
      end
      if (seen_set == 0 || seen_clear == 0)
        fail($sformatf("the W1C sweep never crossed the event (%0d before, %0d after)", seen_clear, seen_set));
      expect_reg(ABANDON_COUNT, 26);

      // IRQ OUTPUT
      // The lanes trained for 32 cycles only, so a lock can still fall in READY
      // and set bit 4, which these checks leave out.
      wr(IRQ_STATUS, 32'hF);
      wr(IRQ_ENABLE, 32'hF);
      wait_cycles(8);
      if (irq !== 1'b0)
        fail("irq set with IRQ_STATUS clear");
      start = stream_now();
      queue_line(start, 16'd100, skew, FAULT_NO_MARKER, 3, 0, 0);
      wait_cycles(80);
      expect_reg(IRQ_STATUS, 32'h2, ~IRQ_UNLOCK);
      wait_cycles(4);
      if (irq !== 1'b1)
        fail("irq low with line_abandon set and enabled");
      wr(IRQ_ENABLE, 32'hD);
      wait_cycles(6);
      if (irq !== 1'b0)
        fail("irq set with line_abandon masked");
      wr(IRQ_ENABLE, 32'h2);
      wait_cycles(6);
      if (irq !== 1'b1)
        fail("irq low after line_abandon was enabled again");
      wr(IRQ_STATUS, 32'h2);
      wait_cycles(6);
      if (irq !== 1'b0)
        fail("irq set after line_abandon was cleared");
      expect_reg(IRQ_STATUS, 0, ~IRQ_UNLOCK);
    endtask

    // The words of a lane's window above its statistics answer DECERR with
    // data 0 to reads and writes, parked or not, and a write there leaves the
    // statistics word with the same low address bits alone.
    static task free_stats_words(input int k, input bit parked = 0);
      bit [31:0] data;
      bit [31:0] original;
      int free [4] = '{STATS_WORDS, STATS_WORDS + 1, STATS_WORDS + 129, 511};

      if (STATS_WORDS >= 512)
        return;
      foreach (free[i]) begin
        if (!parked)
          read_full(stats_addr(k, free[i] - STATS_WORDS), original, OKAY, 0);
        read_full(stats_addr(k, free[i]), data, DECERR);
        if (data !== 0)
          fail($sformatf("DECERR read of free word %0d of lane %0d returned data %h", free[i], k, data));
        write_full(stats_addr(k, free[i]), ~original, 4'hF, DECERR);
        if (parked)
          continue;
        read_full(stats_addr(k, free[i] - STATS_WORDS), data, OKAY, 0);
        if (data !== original)
          fail($sformatf("a write of free word %0d of lane %0d changed word %0d from %h to %h", free[i], k,
                         free[i] - STATS_WORDS, original, data));
      end
    endtask

    // RESET TESTS

    static task run_transfer(input transfer_e kind, input bit [15:0] addr, input bit [31:0] data,
                             input int hold);
      transfer_done = 0;
      rvalid_edge = -1;
      if (kind == TRANSFER_WRITE)
        axi.write(addr, data, 4'hF, transfer_resp, transfer_accept, hold);
      else
        axi.read(addr, transfer_data, transfer_resp, transfer_accept, hold, kind == TRANSFER_READ);
      transfer_done = 1;
    endtask

    // Issues one transfer and asserts rst_n a given number of clk cycles after
    // the rising edge of s_axi_aclk before the one that drives it.
    static task master_reset_during(input transfer_e kind, input int delay);
      bit [31:0] data;
      int release_edge;
      int first_access;
      bit [1:0] resp;
      bit answered_before;
      bit accepted_before;
      int reset_edge;

      if (kind == TRANSFER_READ)
        wr(TRAIN_TIME, 1234);
      @(posedge s_axi_aclk);
      transfer_issue = cycle + 1;
      fork
        case (kind)
          TRANSFER_WRITE: run_transfer(kind, SKEW_WINDOW, 32'h22, 3);
          TRANSFER_READ: run_transfer(kind, TRAIN_TIME, 0, 3);
          default: run_transfer(kind, stats_addr(1, 5), 0, 0);
        endcase
      join_none
      while (cycle < transfer_issue + delay)
        @(negedge clk);
      master_reset_assert();
      reset_edge = cycle;
      repeat (7)
        @(negedge clk);
      if (ol_valid !== 1'b0)
        fail("ol_valid set during the master reset");
      release_edge = cycle + 2;
      accepted_before = (kind == TRANSFER_WRITE ? axi.write_accepted : axi.read_accepted) >= 0;
      answered_before = rvalid_edge >= 0;
      master_reset_release();
      lines_quiet_until = cycle + 8;

      // First access, waiting at the first edge of s_axi_aclk
      if (kind == TRANSFER_WRITE) begin
        axi.read(ID, data, resp, first_access, 0, 1, 1);
        if (resp !== OKAY || data !== ID_VALUE)
          fail($sformatf("first read after the release: %h with response %0d", data, resp));
      end else begin
        axi.write(IRQ_ENABLE, 32'h0, 4'hF, resp, first_access, 0, 1);
        if (resp !== OKAY)
          fail($sformatf("first write after the release: response %0d", resp));
      end
      if (first_access < release_edge + 3 || first_access > release_edge + 11)
        fail($sformatf("first access after the release accepted %0d edges after E1", first_access - release_edge));
      if (verbose)
        note($sformatf("reset at delay %0d: transfer issued %0d, rst_n low after edge %0d, accepted %0d, E1 %0d, first access %0d",
                       delay, transfer_issue, reset_edge, transfer_accept, release_edge, first_access));
      wait (transfer_done);

      case (kind)
        TRANSFER_WRITE: begin
          if (transfer_resp !== OKAY)
            fail($sformatf("write across the reset (delay %0d): response %0d", delay, transfer_resp));
          expect_reg(SKEW_WINDOW, accepted_before ? 16 : 32'h22);
          if (!accepted_before)
            note_write(SKEW_WINDOW, 32'h22, 4'hF, transfer_accept);
        end
        TRANSFER_READ: begin
          if (transfer_resp !== OKAY || transfer_data !== (accepted_before ? 32'd1234 : 32'd4096))
            fail($sformatf("read across the reset (delay %0d): %0d with response %0d", delay, transfer_data,
                           transfer_resp));
        end
        default: begin
          if (accepted_before && !answered_before) begin
            if (transfer_resp !== SLVERR || transfer_data !== 0)
              fail($sformatf("statistics read cut by the reset (delay %0d): %h with response %0d, SLVERR and 0 expected",
                             delay, transfer_data, transfer_resp));
          end else if (transfer_resp !== OKAY) begin
            fail($sformatf("statistics read not cut by the reset (delay %0d): response %0d", delay, transfer_resp));
          end
        end
      endcase
      check_short_reset_values();
    endtask

    static task check_short_reset_values();
      expect_reg(CTRL, 0);
      expect_reg(STATUS, 0);
      expect_reg(IRQ_STATUS, 0);
      expect_reg(LINE_COUNT, 0);
      expect_reg(ABANDON_COUNT, 0);
      expect_reg(TRAIN_TIME, 4096);
      for (int k = 0; k < 4; k++)
        expect_reg(lane_reg(k, SEQ), 0);
    endtask

    static task test_reset_master();
      int start;
      bit [1:0] resp;
      int accepted;
      bit [31:0] data;
      int completed;
      int sol_delay;
      int sol_edge;

      watchdog_cycles = 40000;
      power_up();
      wr(ES_CTRL, 32'h0400_0001);
      wr(CMD, 32'h4);
      wait_engine_idle(2000);
      bring_up(4'hF, 32);

      // MID-TRAFFIC
      start = stream_now();
      for (int i = 0; i < 4; i++)
        queue_line(start + i * LINE_PERIOD, 16'(40 + i), lane_skew);
      while (lines.lines_out < 1 || !lines.in_run || lines.run_word < 50)
        wait_cycles(1);
      side_done = 0;
      fork
        begin
          write_full(SKEW_WINDOW, 32'h22, 4'hF, OKAY, 60);
          side_done = 1;
        end
      join_none
      wait_cycles(8);
      for (int k = 0; k < 4; k++)
        source[k].flush();
      if (lines.lines_out != 1)
        fail($sformatf("%0d lines out before the reset, 1 expected", lines.lines_out));
      master_reset(8);
      wait (side_done);
      if (verbose)
        note($sformatf("mid-traffic write accepted at %0d, reset at %0d", last_accept, cycle));
      expect_reg(SKEW_WINDOW, 16);
      shadow_skew = 16;
      lines.skew_window = 16;
      check_short_reset_values();
      wait_cycles(300);
      if (lines.lines_out != 0)
        fail($sformatf("%0d lines out after the reset, none expected", lines.lines_out));

      // EVERY CYCLE OF A TRANSFER
      for (int kind = 0; kind < 3; kind++)
        for (int delay = 0; delay < (kind == 2 ? 18 : 12); delay++)
          master_reset_during(transfer_e'(kind), delay);

      // RESET AT THE FIRST WORD OF A LINE
      // The first line gives the delay from its completion in the line model to
      // ol_sol, and rst_n then falls so that the synchronized reset asserts at
      // the edge that would raise ol_sol for the second.
      bring_up(4'hF, 32);
      start = stream_now();
      for (int i = 0; i < 2; i++)
        queue_line(start + i * LINE_PERIOD, 16'(70 + i), lane_skew);
      while (lines.expected.size() == 0)
        @(negedge clk);
      completed = lines.expected[0].completed_at;
      while (ol_sol !== 1'b1)
        @(negedge clk);
      sol_delay = cycle - completed;
      while (lines.expected.size() == 0 || lines.expected[0].number != 16'd71)
        @(negedge clk);
      sol_edge = lines.expected[0].completed_at + sol_delay;
      if (cycle > sol_edge - 3)
        fail($sformatf("line 71 completed too late to time the reset on its first word (delay %0d)", sol_delay));
      while (cycle < sol_edge - 3)
        @(negedge clk);
      for (int k = 0; k < 4; k++)
        if (pin_codes(k).tap == 0)
          fail($sformatf("lane %0d taps still 0 before the reset", k));
      for (int k = 0; k < 4; k++)
        source[k].flush();
      master_reset(8);
      axi.read(lane_reg(2, CODE_TAP), data, resp, accepted, 0, 1, 1);
      if (resp !== OKAY || data !== 0)
        fail($sformatf("first read after the release: CODE_TAP of lane 2 %h with response %0d", data, resp));
      for (int k = 0; k < 4; k++)
        if (pin_codes(k) != RESET_CODES)
          fail($sformatf("lane %0d codes %h after the reset", k, pin_codes(k)));
      check_reset_values();
      if (verbose)
        note($sformatf("reset aimed at edge %0d, %0d edges after the completion of line 71", sol_edge, sol_delay));

      reset_from_busy_state();
      reset_in_sweep();

      // NORMAL OPERATION AFTERWARDS
      bring_up(4'hF, 32);
      start = stream_now();
      for (int i = 0; i < 2; i++)
        queue_line(start + i * LINE_PERIOD, 16'(60 + i), lane_skew);
      wait_traffic_done(280);
      if (lines.lines_out != 2)
        fail($sformatf("%0d lines after the last reset, 2 expected", lines.lines_out));
      check_counters();
      note($sformatf("outputs checked through %0d master resets", reset_windows));
    endtask

    // Drives as many outputs as the bench can away from their reset values and
    // asserts rst_n there, so that a flop left without its reset shows in the
    // cycle that starts at R2. Lane 0 has its reference and CTLE codes
    // overridden, lane 1 has returned a readout, lane 2 is clearing its
    // statistics and lane 3 is in a burst of error words, while a line leaves
    // on ol_ and irq is set. A read is held through the release, and ARREADY
    // must rise in the s_axi_aclk cycle after E6, the read being accepted at E8.
    static task reset_from_busy_state();
      bit [31:0] data;
      bit [1:0] resp;
      int accepted;
      int release_edge;
      int arready_edge;
      int start;
      int command_edge;
      int skew [4];

      bring_up(4'hF, 32);
      wr(IRQ_STATUS, 32'hF);
      wr(IRQ_ENABLE, 32'h1);
      wr(ES_CTRL, {16'd16, 14'd0, 2'd1});
      wr(CMD, 32'h2);
      command_edge = last_accept;
      wait_engine_idle(scan_cycles(16) + 3000);
      close_single_scan(1, 16, command_edge);
      wait_status(32'hFF, 32'hFF, 600, "realignment after the scan");
      data = 0;
      for (int w = 0; w < N_CLASSES && data == 0; w++)
        read_full(stats_addr(1, w), data, OKAY, 0);
      if (data == 0)
        fail("no count in step 0 of the scan of lane 1");
      wr(lane_reg(0, OVR_MISC), 32'h0000_0B28);
      wr(lane_reg(0, OVR_EN), 32'h60);
      wr(ES_CTRL, {16'd16, 14'd0, 2'd2});

      // One line, with three error words on lane 3 after its payload
      skew = '{0, 0, 0, 0};
      start = stream_now();
      queue_line(start, 16'd90, skew);
      repeat (24)
        source[3].add(ITEM_IDLE);
      repeat (3)
        source[3].add(ITEM_RAW);
      while (source[3].queued() > 30)
        @(negedge clk);
      wr(CMD, 32'h4);
      start = cycle;
      while (link[3].err_count == 0 && cycle - start < 200)
        @(negedge clk);
      repeat (4)
        @(negedge clk);
      if (link[3].err_count == 0)
        fail("the error words on lane 3 never reached its link");
      if (ol_valid !== 1'b1 || irq !== 1'b1)
        fail($sformatf("ol_valid %b and irq %b before the busy reset", ol_valid, irq));
      if (fe_slicer_ref[5:0] !== 6'd40 || fe_ctle[3:0] !== 4'd11)
        fail($sformatf("lane 0 reference %0d and CTLE %0d before the busy reset, 40 and 11 expected", fe_slicer_ref[5:0],
                       fe_ctle[3:0]));
      for (int k = 0; k < 4; k++)
        if (pin_codes(k).tap == 0)
          fail($sformatf("lane %0d taps still 0 before the busy reset", k));
      if (fe_pi_code == 0)
        fail("every interpolator code 0 before the busy reset");
      for (int k = 0; k < 4; k++)
        source[k].flush();
      master_reset_assert(1);
      repeat (3)
        @(negedge clk);

      // Read held through the release
      side_done = 0;
      fork
        begin
          axi.read(ID, data, resp, accepted, 0, 1, 1);
          side_done = 1;
        end
      join_none
      repeat (4)
        @(negedge clk);
      master_reset_release();
      release_edge = cycle + 1;
      lines_quiet_until = cycle + 8;
      arready_edge = -1;
      while (!side_done) begin
        @(posedge clk);
        #0.5;
        if (s_axi_arready === 1'b1 && arready_edge < 0)
          arready_edge = cycle;
      end
      if (resp !== OKAY || data !== ID_VALUE)
        fail($sformatf("read held through the release: %h with response %0d", data, resp));
      if (arready_edge != release_edge + 5 || accepted != release_edge + 7)
        fail($sformatf("read held through the release: ARREADY rose after E%0d and the read was accepted at E%0d, E6 and E8 expected",
                       arready_edge - release_edge + 1, accepted - release_edge + 1));
      note($sformatf("read held through the release: ARREADY rose after E%0d, accepted at E%0d",
                     arready_edge - release_edge + 1, accepted - release_edge + 1));
      check_reset_values();
    endtask

    // RESET IN A SWEEP
    // The lanes' reset copy asserts at R2, the edge at which the first sweep
    // of a scan of SWEEP_LANE should stand at its middle class. The sweep
    // follows the dwell's last word, DWELL_DELAY + SWEEP_DWELL - 1 edges after
    // the step's offset reached the pins. A class counter that kept its value
    // through the reset would start the next sweep there and leave the classes
    // below it unwritten, so the scan after the release is compared with the
    // model in every class of its first step, each of which must have hits.
    static task reset_in_sweep();
      bit [31:0] prior [STATS_WORDS];
      int offset_edge;
      int cut_edge;
      int shift;

      bring_up(4'hF, 32);
      wr(ES_CTRL, {16'(SWEEP_DWELL), 14'd0, 2'(SWEEP_LANE)});
      wr(CMD, 32'h2);
      while (scan_first_offset[$] < 0 && cycle - last_accept < 200)
        @(negedge clk);
      offset_edge = scan_first_offset[$];
      if (offset_edge < 0) begin
        fail($sformatf("lane %0d: no first offset at the pins after the scan's command", SWEEP_LANE));
        return;
      end

      // CUT
      cut_edge = offset_edge + DWELL_DELAY + SWEEP_DWELL + N_CLASSES / 2;
      while (cycle < cut_edge - 3)
        @(negedge clk);
      if (cycle != cut_edge - 3)
        fail($sformatf("reset in the sweep aimed at edge %0d, reached at %0d", cut_edge - 3, cycle));
      master_reset(8);
      if (verbose)
        note($sformatf("reset in the sweep: offset at the pins at edge %0d, rst_n first sampled low at R1 = offset + %0d, lanes reset at R2 = offset + %0d, class %0d of %0d expected there",
                       offset_edge, cut_edge - 1 - offset_edge, cut_edge - offset_edge,
                       cut_edge - offset_edge - DWELL_DELAY - SWEEP_DWELL, N_CLASSES));

      // SCAN AFTER THE RELEASE
      // Random words reach every class in the dwell.
      bring_up(4'hF, 32);
      wr(ES_CTRL, {16'(SWEEP_DWELL), 14'd0, 2'(SWEEP_LANE)});
      wr(CMD, 32'h4);
      wait_engine_idle(2000);
      wr(IRQ_STATUS, 32'hF);
      for (int w = 0; w < STATS_WORDS; w++)
        prior[w] = 0;
      pattern[SWEEP_LANE] = PATTERN_RANDOM;
      run_scan(SWEEP_LANE, SWEEP_DWELL);
      pattern[SWEEP_LANE] = PATTERN_NONE;
      read_back(SWEEP_LANE, 2 * N_CLASSES);
      shift = DWELL_DELAY;
      match_scan(SWEEP_DWELL, 2 * N_CLASSES, prior, shift);

      // The hits are counted only where the model has placed the first
      // segment, and close_scan has already failed the run where it has not.
      if (segment_starts.size() > 0 && segment_starts[0] >= 0)
        for (int c = 0; c < N_CLASSES; c++)
          if (stats_memory[c] == 0)
            fail($sformatf("class %0d of step 0 had no hits in the scan after the reset in the sweep", c));
      wait_status(32'hFF, 32'hFF, 600, "realignment after the scan");
    endtask

    // AXI RESET

    static task axi_reset_during(input transfer_e kind, input int delay);
      bit [31:0] data;
      bit [31:0] old_skew;
      bit [1:0] resp;
      int release_edge;
      int first_access;

      old_skew = shadow_skew;
      @(posedge s_axi_aclk);
      transfer_issue = cycle + 1;
      fork
        case (kind)
          TRANSFER_WRITE: run_transfer(kind, SKEW_WINDOW, old_skew ^ 32'h3, 6);
          TRANSFER_READ: run_transfer(kind, TRAIN_TIME, 0, 6);
          default: run_transfer(kind, stats_addr(1, 9), 0, 0);
        endcase
      join_none
      while (cycle < transfer_issue + delay)
        @(negedge clk);
      axi_reset();
      release_edge = cycle;
      side_done = 0;
      fork
        begin
          axi.read(ID, data, resp, first_access, 0, 1, 1);
          side_done = 1;
        end
      join_none
      wait (transfer_done);
      if (kind == TRANSFER_WRITE && transfer_accept >= 0)
        note_write(SKEW_WINDOW, old_skew ^ 32'h3, 4'hF, transfer_accept);
      wait (side_done);
      if (resp !== OKAY || data !== ID_VALUE)
        fail($sformatf("first read after the AXI reset (delay %0d): %h with response %0d", delay, data, resp));

      // A statistics read taken before the reset holds back the first read
      // until its readout has drained.
      if (kind == TRANSFER_STATS ? first_access < release_edge + 2 * RELEASE_READ_EDGE
                                 : first_access != release_edge + 2 * RELEASE_READ_EDGE)
        fail($sformatf("read held through the AXI reset's release (delay %0d) accepted %0d clk edges after it", delay,
                       first_access - release_edge));
      expect_reg(SKEW_WINDOW, shadow_skew);
    endtask

    // The reset falls a quarter of a clk cycle before the s_axi_aclk edge that
    // would accept a CTRL write, with AWREADY and WREADY up and the master's
    // request held. No handshake takes place at that edge, so the write never
    // acts and every register keeps its reset value.
    static task axi_reset_at_write();
      bit [1:0] resp;
      int accepted;
      realtime rise;
      expected_reg_t table_regs[$];

      write_returned = 0;
      fork
        begin
          axi.write(CTRL, 32'h0000_010F, 4'hF, resp, accepted);
          write_returned = 1;
        end
      join_none
      do begin
        @(posedge s_axi_aclk);
        rise = $realtime;
        #2;
      end while (s_axi_awready !== 1'b1);
      #(rise + 2.0 * period_ns - period_ns / 4.0 - $realtime);
      if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_awaddr != CTRL)
        fail("AWREADY and WREADY were not up for the CTRL write as the AXI reset fell");
      s_axi_aresetn = 0;
      axi.abort = 1;
      #2;
      if (!outputs_known())
        fail("an output unknown as s_axi_aresetn fell");
      repeat (2)
        @(posedge s_axi_aclk);
      @(negedge s_axi_aclk);
      if (!outputs_known())
        fail("an output unknown in the AXI reset");
      s_axi_aresetn = 1;
      axi.abort = 0;
      wait (write_returned);
      if (accepted >= 0)
        fail($sformatf("the CTRL write cut by the AXI reset was accepted at edge %0d", accepted));

      reset_table(table_regs);
      foreach (table_regs[i])
        expect_reg(table_regs[i].addr, table_regs[i].value, table_regs[i].mask);
      if (!outputs_known())
        fail("an output unknown after the AXI reset");
    endtask

    // WRITES MET BY THE AXI RESET
    // The ports are driven by hand. A write to addr is presented at a falling
    // edge of s_axi_aclk, and AWVALID and WVALID are seen at the next edge E,
    // so AWREADY and WREADY are up from E. s_axi_aresetn falls the given
    // number of half clk cycles after E, and the master drops its valids at
    // once and drives the bus address and data instead. The handshake takes
    // place at E+1, four half cycles after E, only when the reset is still
    // high there, and then the write acts whole with what the port showed at
    // E+1. Otherwise it must never act.
    static task write_met_by_reset(input bit [15:0] addr, input bit [31:0] data, input int half_cycles,
                                   input bit [15:0] bus_addr, input bit [31:0] bus_data, input int hold,
                                   input string what);
      realtime rise;
      int seen;
      int lines_before;

      lines_before = lines.lines_out;
      @(negedge s_axi_aclk);
      axi.awaddr = addr;
      axi.wdata = data;
      axi.wstrb = 4'hF;
      axi.awvalid = 1;
      axi.wvalid = 1;
      @(posedge s_axi_aclk);
      rise = $realtime;
      #2;
      seen = cycle;
      if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
        fail($sformatf("%s: AWREADY %b and WREADY %b after the edge that saw the write", what, s_axi_awready,
                       s_axi_wready));
      #(rise + half_cycles * period_ns / 2.0 - $realtime);
      s_axi_aresetn = 0;
      axi.awvalid = 0;
      axi.wvalid = 0;
      axi.awaddr = bus_addr;
      axi.wdata = bus_data;
      if (half_cycles > 4)
        note_write(addr, data, 4'hF, seen + 2);
      repeat (hold)
        @(posedge s_axi_aclk);
      @(negedge s_axi_aclk);
      s_axi_aresetn = 1;
      check_after_reset(lines_before, what);
    endtask

    // Every register that a write can change reads as the shadows hold it,
    // no event has been set since IRQ_STATUS was cleared, the lanes are READY
    // and aligned, and a line has left ol_ since the reset.
    static task check_after_reset(input int lines_before, input string what);
      expected_reg_t table_regs[$];
      bit [31:0] data;

      table_regs = '{'{ID, ID_VALUE, '1}, '{CTRL, shadow_ctrl, '1}, '{CMD, 0, '1}, '{IRQ_STATUS, 0, ~IRQ_UNLOCK},
                     '{IRQ_ENABLE, shadow_irq_enable, '1}, '{SKEW_WINDOW, shadow_skew, '1}, '{ES_CTRL, shadow_es, '1},
                     '{TRAIN_TIME, shadow_train, '1}, '{CLASSES, N_CLASSES, '1}, '{STATUS, 32'hFF, 32'h3FF}};
      for (int k = 0; k < 4; k++) begin
        table_regs.push_back('{lane_reg(k, LANE_CFG), shadow_lane_cfg[k], '1});
        table_regs.push_back('{lane_reg(k, OVR_EN), shadow_ovr_en[k], '1});
        table_regs.push_back('{lane_reg(k, OVR_TAP), shadow_ovr_tap[k], '1});
        table_regs.push_back('{lane_reg(k, OVR_MISC), shadow_ovr_misc[k], '1});
      end
      foreach (table_regs[i]) begin
        rd(table_regs[i].addr, data);
        if ((data & table_regs[i].mask) !== (table_regs[i].value & table_regs[i].mask))
          fail($sformatf("%s: register %h reads %h, %h expected (mask %h)", what, table_regs[i].addr, data,
                         table_regs[i].value, table_regs[i].mask));
      end
      for (int k = 0; k < 4; k++)
        if (shadow_ovr_en[k] == 0 && pin_codes(k) == '0)
          fail($sformatf("%s: lane %0d codes pinned at 0", what, k));
      if (lines.lines_out == lines_before || lines.abandons != 0)
        fail($sformatf("%s: %0d lines out and %0d abandoned since the reset", what, lines.lines_out - lines_before,
                       lines.abandons));
      note($sformatf("%s: %0d registers checked, %0d lines out since the reset, %0d queued", what, table_regs.size(),
                     lines.lines_out - lines_before, source[0].queued()));
    endtask

    static task writes_met_by_reset();
      int start;

      wr(IRQ_STATUS, IRQ_MASK);
      start = stream_now();
      for (int i = 0; i < MET_LINES; i++)
        queue_line(start + i * LINE_PERIOD, 16'(208 + i), lane_skew);

      // No handshake
      write_met_by_reset(TRAIN_TIME, 32'h0000_0123, 1, SKEW_WINDOW, 32'h0000_0055, 2,
                         "TRAIN_TIME write, reset half a clk cycle after E");
      write_met_by_reset(TRAIN_TIME, 32'h0000_0123, 3, SKEW_WINDOW, 32'h0000_0055, 3,
                         "TRAIN_TIME write, reset half a clk cycle before E+1");
      write_met_by_reset(CTRL, 32'h0000_010F, 1, CTRL, 32'h0, 4, "CTRL rewrite whose data the reset clears");
      write_met_by_reset(lane_reg(2, OVR_TAP), 32'h1555_2AAA, 3, lane_reg(1, OVR_EN), 32'hFF, 2,
                         "lane 2 OVR_TAP write with lane 1 OVR_EN on the bus");
      write_met_by_reset(SKEW_WINDOW, 32'h0000_0005, 1, SKEW_WINDOW, 32'h0000_0005, 3,
                         "SKEW_WINDOW write held on the bus through the reset");

      // Handshake at E+1
      write_met_by_reset(lane_reg(2, OVR_TAP), 32'h0AAA_5555, 5, lane_reg(1, OVR_EN), 32'hFF, 4,
                         "lane 2 OVR_TAP write taken at E+1, reset half a clk cycle after");
      write_met_by_reset(TRAIN_TIME, 32'h0000_0040, 5, SKEW_WINDOW, 32'h0000_0055, 2,
                         "TRAIN_TIME write taken at E+1, reset half a clk cycle after");
    endtask

    static task test_reset_axi();
      int start;
      int lines_sent;

      watchdog_cycles = 30000;
      power_up();
      axi_reset_at_write();
      wr(ES_CTRL, 32'h0400_0001);
      wr(CMD, 32'h4);
      wait_engine_idle(2000);
      bring_up(4'hF, 32);

      lines_sent = 8;
      start = stream_now();
      for (int i = 0; i < lines_sent; i++)
        queue_line(start + i * LINE_PERIOD, 16'(200 + i), lane_skew);
      for (int kind = 0; kind < 3; kind++)
        for (int delay = 0; delay < (kind == 2 ? 16 : 10); delay++)
          axi_reset_during(transfer_e'(kind), delay);
      writes_met_by_reset();
      lines_sent += MET_LINES;
      for (int k = 0; k < 4; k++)
        check_lane_status(k);
      wait_traffic_done(280);
      if (lines.lines_out != lines_sent || lines.abandons != 0)
        fail($sformatf("%0d lines out and %0d abandoned across AXI resets", lines.lines_out, lines.abandons));
      check_counters();
      expect_reg(STATUS, 32'hFF, 32'h3FF);
    endtask

    // BOTH RESETS

    // Both resets fall together. rst_n is held for 8 clk cycles and
    // s_axi_aresetn for two s_axi_aclk cycles after the clocks restart.
    static task both_resets(input bit fresh = 0);
      loop_change change;

      axi.abort = 1;
      @(negedge clk);
      rst_n = 0;
      s_axi_aresetn = 0;
      for (int k = 0; k < 4; k++) begin
        change = new("lane reset", 1, 6);
        change.set_reset = 1;
        change.hold_reset = 1;
        tracker[k].post_over(change, cycle, 1);
        link[k].restart(0, 1);
        source[k].flush();
        pattern[k] = PATTERN_NONE;
      end
      lines.restart();
      lines_quiet_until = cycle + 1000000;
      shadow_reset();
      axi.drop_all();
      repeat (7)
        @(negedge clk);
      if (fresh) begin
        for (int k = 0; k < 4; k++) begin
          tracker[k] = new(k);
          tracker_reported[k] = 0;
        end
        clock_checks = 1;
        axi.watching = 1;
      end
      axi.abort = 0;
      master_reset_release();
      repeat (2)
        @(posedge s_axi_aclk);
      @(negedge s_axi_aclk);
      s_axi_aresetn = 1;
      lines_quiet_until = cycle + 4;
    endtask

    // Random front-end words and AXI inputs before any reset.
    static task random_traffic(input int length);
      for (int k = 0; k < 4; k++)
        pattern[k] = PATTERN_RANDOM;
      repeat (length) begin
        @(negedge clk);
        scan_in = 20'(next_random());
        axi.awaddr = 16'(next_random());
        axi.awvalid = next_random() & 1;
        axi.wdata = next_random();
        axi.wstrb = 4'(next_random());
        axi.wvalid = next_random() & 1;
        axi.bready = next_random() & 1;
        axi.araddr = 16'(next_random());
        axi.arvalid = next_random() & 1;
        axi.rready = next_random() & 1;
      end
    endtask

    static task test_reset_both();
      int start;
      int when;
      bit [31:0] data;

      watchdog_cycles = 30000;
      rst_n = 1;
      s_axi_aresetn = 1;
      axi.abort = 1;
      for (int k = 0; k < 4; k++)
        tracker[k].active = 0;
      random_traffic(30 + seed % 23);
      both_resets(1);
      repeat (3)
        @(posedge s_axi_aclk);
      check_reset_values();

      // RANDOM CONFIGURATION AND TRAFFIC
      wr(SKEW_WINDOW, 12 + next_random() % 8);
      wr(IRQ_ENABLE, next_random() & 32'hF);
      wr(ES_CTRL, {16'(16 + next_random() % 64), 14'd0, 2'(next_random())});
      for (int k = 0; k < 4; k++)
        wr(lane_reg(k, LANE_CFG), 32'h0001_3304 | ((2 + next_random() % 3) << 4));
      bring_up(4'hF, 32 + next_random() % 64);
      start = stream_now();
      for (int i = 0; i < 3; i++)
        queue_line(start + i * LINE_PERIOD, 16'(next_random()), lane_skew);
      when = 100 + next_random() % 300;
      wait_cycles(when);
      side_done = 0;
      fork
        begin
          bit [1:0] resp;
          int accepted;

          axi.read(stats_addr(next_random() % 4, next_random() % STATS_WORDS), data, resp, accepted, 0, 0);
          side_done = 1;
        end
      join_none
      wait_cycles(next_random() % 6);
      both_resets();
      wait (side_done);
      repeat (3)
        @(posedge s_axi_aclk);
      check_reset_values();

      // NORMAL OPERATION AFTERWARDS
      bring_up(4'hF, 32);
      start = stream_now();
      for (int i = 0; i < 2; i++)
        queue_line(start + i * LINE_PERIOD, 16'(300 + i), lane_skew);
      wait_traffic_done(280);
      if (lines.lines_out != 2 || lines.abandons != 0)
        fail($sformatf("%0d lines out and %0d abandoned after both resets", lines.lines_out, lines.abandons));
      check_counters();
    endtask

    // EYE SCAN

    // Reads entries of the step being counted or swept, timed from the edge at
    // which a segment's offset reached the lane. A readout in the dwell of the
    // step's first segment returns the count from before the step, and one in
    // the sweep of its last segment waits for it and returns the count of the
    // whole step. The dwell read uses the first segment because the last can
    // be a single word (dwell 513), which is swept before a readout lands.
    static task sweep_reader(input int k, input int dwell);
      bit [31:0] status;
      sweep_read_t entry;
      int edge_index;
      int start;

      for (int s = 2; s < 32; s += 3) begin
        entry.step = s;
        entry.word = s * N_CLASSES + (s % N_CLASSES);
        entry.early = s % 9 == 5;
        entry.want = 0;
        entry.segment = -1;
        for (int g = scan_first_segment[$]; g < segment_step.size(); g++)
          if (segment_step[g] == s && (!entry.early || entry.segment < 0))
            entry.segment = g;
        start = cycle;
        while (!tracker[k].resolved(segment_change[entry.segment], edge_index)) begin
          wait_cycles(1);
          if (cycle - start > scan_cycles(dwell)) begin
            fail($sformatf("step %0d of the scan never reached lane %0d", s, k));
            return;
          end
        end
        while (cycle < edge_index + (entry.early ? DWELL_DELAY : segment_words[entry.segment] + 10))
          wait_cycles(1);
        axi.read(stats_addr(k, entry.word), entry.value, entry.resp, entry.accepted, 0, 0);
        sweep_reads.push_back(entry);
        rd(STATUS, status);
        if (!status[9] || status[20:16] < scan_step_seen)
          fail($sformatf("STATUS %h during step %0d of the scan", status, s));
        scan_step_seen = status[20:16];
      end
    endtask

    // RE-TRACK AND LENGTH

    // Runs one scan, or several of the same lane where each is commanded at
    // the es_done of the one before.
    static task run_scan(input int k, input int dwell, input int scans = 1);
      bit [31:0] data;
      int start;
      int edge_index;
      int burst;
      int burst_last;
      bit irq_timed;

      sweep_reads.delete();
      stats_words.delete();
      stats_edges.delete();
      segment_starts.delete();
      scan_release_edges.delete();
      scan_command_edges.delete();
      scan_lengths.delete();
      stats_log_lane = k;
      stats_log_on = 1;
      wr(ES_CTRL, {16'(dwell), 14'd0, 2'(k)});
      wait_cycles(4);
      irq_timed = shadow_irq_enable == 32'h1 && irq === 1'b0;
      irq_rise = -1;
      scan_follows = 0;
      wr(CMD, 32'h2);
      scan_command_edges.push_back(last_accept);
      for (int n = 0; n < scans; n++) begin
        side_done = 0;
        fork
          begin
            sweep_reader(k, dwell);
            side_done = 1;
          end
        join_none

        scan_step_seen = 0;
        start = cycle;
        wait_cycles(200);
        wr(CMD, 32'h4);
        wait (side_done);
        if (scan_step_seen < 26)
          fail($sformatf("STATUS showed step %0d at most during the scan", scan_step_seen));

        // NEXT SCAN AT ONCE
        // The command is written back to back until a write lands after irq
        // has risen. The engine ignores the writes that come while it is busy
        // and takes the first one after its es_done, which the model places
        // with a window that spans the whole burst. The burst starts one
        // axi_clk cycle after the last return, so that its first write is
        // accepted at the edge at which the last release reaches the lane.
        // The engine has ended by then, because its end leads the lane by the
        // path to the lane, so no later write could start the scan sooner.
        if (n + 1 < scans) begin
          while (!tracker[k].resolved(segment_change[$], edge_index) && cycle - start < scan_cycles(dwell) + 3000)
            wait_cycles(1);
          while (cycle < edge_index + segment_words[$] + SEGMENT_CYCLES + 2 && cycle - start < scan_cycles(dwell) + 3000)
            wait_cycles(1);
          engine_busy = 0;
          scan_follows = 1;
          burst = 0;
          do begin
            wr(CMD, 32'h2);
            burst_last = last_accept;
            if (burst++ == 0)
              scan_command_edges.push_back(burst_last);
          end while ((irq_rise < 0 || burst_last <= irq_rise) && cycle - start < scan_cycles(dwell) + 3000);
          scan_follows = 0;
          if (irq_rise < 0) begin
            fail("no es_done interrupt at the end of the scan");
            break;
          end
          if (burst_last + 16 > scan_command_edges[$] + FOLLOW_WINDOW)
            fail($sformatf("burst of %0d commands over %0d edges, longer than the model's window", burst,
                           burst_last - scan_command_edges[$]));
          close_scan(k, n, scan_first_segment[n], scan_first_segment[n+1] - 1, irq_timed, dwell, n > 0);
          expect_reg(STATUS, 32'h200, 32'h200);
          expect_reg(IRQ_STATUS, 32'h1, 32'h1);
          wr(IRQ_STATUS, 32'h1);
          wait_cycles(4);
          irq_timed = irq === 1'b0;
          irq_rise = -1;
          while (!tracker[k].resolved(segment_change[scan_first_segment[n+1]], edge_index)
                 && cycle - scan_command_edges[$] < 1000)
            wait_cycles(1);
          if (!tracker[k].resolved(segment_change[scan_first_segment[n+1]], edge_index)
              || edge_index <= scan_release_edges[$] + TAIL_CYCLES)
            fail($sformatf("scan %0d of lane %0d set its first offset at edge %0d, the scan before it ended at edge %0d",
                           n + 1, k, edge_index, scan_release_edges[$] + TAIL_CYCLES));
          note($sformatf("scan %0d of lane %0d: %0d commands accepted from edge %0d to %0d, first offset %0d edges after the last release of the scan before",
                         n + 1, k, burst, scan_command_edges[$], burst_last, edge_index - scan_release_edges[$]));
          continue;
        end

        forever begin
          rd(STATUS, data);
          if (!data[9])
            break;
          if (cycle - start > scan_cycles(dwell) + 3000) begin
            fail("scan still busy");
            break;
          end
          wait_cycles(20);
        end
        engine_busy = 0;
        expect_reg(IRQ_STATUS, 32'h1, 32'h1);
        wr(IRQ_STATUS, 32'h1);
        close_scan(k, n, scan_first_segment[n], segment_change.size() - 1, irq_timed, dwell, n > 0);
      end
      stats_log_on = 0;
      if (!tracker[k].settled() && deferred_park[k] < 0)
        fail("the freeze of the scanned lane was not released");
    endtask

    static task read_back(input int k, input int words);
      for (int w = 0; w < words; w++)
        read_full(stats_addr(k, w), stats_readback[w], OKAY, 0);
    endtask

    // Finds the dwell alignment that explains every count read back.
    static task match_scan(input int dwell, input int words, input bit [31:0] prior [STATS_WORDS], inout int shift);
      int best;
      int best_misses;
      int misses;
      int low;
      int high;

      low = shift < -100 ? -6 : shift;
      high = shift < -100 ? 40 : shift;
      best = -1000;
      best_misses = 1 << 30;
      for (int d = low; d <= high; d++) begin
        stats_memory = prior;
        stats_replay(d);
        misses = 0;
        for (int w = 0; w < words; w++)
          if (stats_memory[w] != stats_readback[w])
            misses++;
        if (misses < best_misses) begin
          best_misses = misses;
          best = d;
        end
      end
      stats_memory = prior;
      stats_replay(best);
      if (best_misses != 0) begin
        for (int w = 0, shown = 0; w < words && shown < 4; w++)
          if (stats_memory[w] != stats_readback[w]) begin
            fail($sformatf("statistics word %0d: %0d counted, %0d read back (dwell start %0d edges after the offset)", w,
                           stats_memory[w], stats_readback[w], best));
            shown++;
          end
        fail($sformatf("%0d of %0d statistics words differ from the model for every dwell alignment", best_misses,
                       words));
      end
      shift = best;
      foreach (sweep_reads[i])
        if (!sweep_reads[i].early)
          sweep_phases[(sweep_reads[i].accepted - segment_starts[sweep_reads[i].segment]) & 1] = 1;
      foreach (sweep_reads[i]) begin
        if (sweep_reads[i].resp !== OKAY || sweep_reads[i].value !== sweep_reads[i].want)
          fail($sformatf("readout of word %0d %s step %0d: %0d (response %0d), %0d expected",
                         sweep_reads[i].word, sweep_reads[i].early ? "during the last dwell of" : "during the last sweep of",
                         sweep_reads[i].step, sweep_reads[i].value, sweep_reads[i].resp, sweep_reads[i].want));
        if (verbose)
          note($sformatf("readout of step %0d accepted %0d edges after its last offset", sweep_reads[i].step,
                         sweep_reads[i].accepted - segment_starts[sweep_reads[i].segment]));
      end
      note($sformatf("scan with dwell %0d: %0d words match, dwell starts %0d edges after the offset, %0d readouts during sweeps",
                     dwell, words, best, sweep_reads.size()));
    endtask

    static task test_eyescan();
      bit [31:0] data;
      bit [31:0] prior [STATS_WORDS];
      int shift;
      int entry;
      bit [1:0] resp;
      int accepted;
      int reads;

      watchdog_cycles = 120000;
      power_up();
      bring_up(4'hF, 64);
      wr(ES_CTRL, 32'h0010_0002);
      wr(CMD, 32'h4);
      wait_engine_idle(2000);
      for (int w = 0; w < STATS_WORDS; w += 73)
        expect_reg(stats_addr(2, w), 0);
      wr(IRQ_STATUS, 32'hF);
      wr(IRQ_ENABLE, 32'h1);

      // FIRST SCAN, DWELL 16
      for (int w = 0; w < STATS_WORDS; w++)
        prior[w] = 0;
      run_scan(2, 16);
      read_back(2, STATS_WORDS);
      shift = -1000;
      match_scan(16, STATS_WORDS, prior, shift);

      // SECOND SCAN, DWELL 17, ON TOP OF THE FIRST
      prior = stats_memory;
      run_scan(2, 17);
      read_back(2, 128);
      match_scan(17, 128, prior, shift);

      // THIRD SCAN, DWELL 0
      // Every step is one empty segment, which adds nothing.
      prior = stats_memory;
      run_scan(2, 0);
      read_back(2, 128);
      match_scan(0, 128, prior, shift);

      // WHOLE SEGMENTS, DWELLS 512 AND 513
      // One segment a step, then one more of a single word.
      for (int dwell = 512; dwell <= 513; dwell++) begin
        prior = stats_memory;
        run_scan(2, dwell);
        read_back(2, 128);
        match_scan(dwell, 128, prior, shift);
      end

      if (sweep_phases != 2'b11)
        fail($sformatf("readouts during sweeps met only divider phase %b", sweep_phases));

      // CLEAR WITH A READOUT WAITING
      entry = 5 * N_CLASSES + 5;
      if (stats_memory[entry] == 0)
        entry = 1;
      wr(CMD, 32'h4);
      wait_cycles(100);
      read_full(stats_addr(2, entry), data, OKAY, 0);
      if (data !== 0)
        fail($sformatf("readout during the clear returned %0d, 0 expected", data));
      wait_engine_idle(2000);

      // STANDBY WITH A READOUT OUTSTANDING
      park_extra[2] = 60;
      reads = axi.reads_accepted;
      side_done = 0;
      fork
        begin
          read_full(stats_addr(2, 300 % STATS_WORDS), data, OKAY, 0);
          side_done = 1;
        end
      join_none
      while (axi.reads_accepted == reads)
        wait_cycles(1);
      wr(CTRL, 32'h11F);
      wait (side_done);
      if (data !== 0)
        fail($sformatf("readout with standby pending returned %h", data));
      park_extra[2] = 0;
      wait_status(32'h100, 32'h10F, 300, "standby");
      read_full(stats_addr(2, 7), data, SLVERR, 0);
      if (data !== 0)
        fail($sformatf("read of a parked lane returned data %h", data));
      free_stats_words(2, 1);
      expect_reg(lane_reg(2, SEQ), 6);
      wr(CMD, 32'h2);
      wait_cycles(40);
      expect_reg(STATUS, 32'h100, 32'h300);

      // RELEASE
      wr(CTRL, 32'h10F);
      wait_status(32'h0F, 32'h10F, 400, "release from standby");
      resync_links(4'hF);
      for (int k = 0; k < 4; k++)
        check_lane_status(k);
    endtask

    // EVERY LANE

    static task test_lanes();
      bit [31:0] prior [STATS_WORDS];
      int shift;

      watchdog_cycles = 600000;
      power_up();
      for (int k = 0; k < 4; k++) begin
        wr(ES_CTRL, {16'd16, 14'd0, 2'(k)});
        wr(CMD, 32'h4);
        wait_engine_idle(2000);
      end
      wr(IRQ_STATUS, 32'hF);

      // CTLE ADAPTATION ON RANDOM WORDS
      // Random words keep the CTLE accumulator near its reset value, which sits
      // on a code boundary, so its low bits reach the code through carries.
      for (int k = 0; k < 4; k++)
        pattern[k] = PATTERN_RANDOM;
      wr(TRAIN_TIME, LANES_TRAIN_TIME);
      wr(CTRL, 32'h10F);
      wr(CMD, 32'h1);
      wait_cycles(LANES_TRAIN_TIME - 100);
      for (int k = 0; k < 4; k++)
        pattern[k] = PATTERN_NONE;
      wait_status(32'h0F, 32'h0F, LANES_TRAIN_TIME + 3000, "training");
      wait_status(32'hF0, 32'hF0, 200, "alignment");
      resync_links(4'hF);
      for (int k = 0; k < 4; k++)
        check_lane_status(k);

      // SCAN AND READ BACK EACH LANE
      // Random words during the scan reach every class at every UI.
      for (int w = 0; w < STATS_WORDS; w++)
        prior[w] = 0;
      shift = -1000;
      for (int k = 0; k < 4; k++) begin
        pattern[k] = PATTERN_RANDOM;
        run_scan(k, LANES_DWELL);
        pattern[k] = PATTERN_NONE;
        read_back(k, LANES_WORDS);
        match_scan(LANES_DWELL, LANES_WORDS, prior, shift);
      end
      wait_status(32'hFF, 32'hFF, 600, "realignment after the scans");
      for (int k = 0; k < 4; k++)
        check_lane_status(k);

      // SCANS WITH A FREQUENCY OFFSET
      drift_scan(1, 0.05);
      drift_scan(3, -0.05);
      wait_status(32'hFF, 32'hFF, 600, "realignment after the drift scans");
      for (int k = 0; k < 4; k++)
        check_lane_status(k);

      // LONG DWELLS WITH A DRIFT
      long_scans();
      wait_status(32'hFF, 32'hFF, 600, "realignment after the long scans");
      for (int k = 0; k < 4; k++)
        check_lane_status(k);
    endtask

    // FREQUENCY OFFSET

    // Drifts lane k's eye, and scans the lane once the loop has followed.
    static task drift_scan(input int k, input real drift);
      bit [31:0] timing_before;
      bit [31:0] data;
      bit [31:0] again;
      bit [31:0] held [$];
      int read_edges [$];
      int freeze_edge;
      int release_edge;
      int freeze_cycles;
      int shortest;
      int longest;
      int step;
      int edge_index;
      int start;
      int at;
      int command_edge;
      bit [6:0] code_before;
      bit [6:0] code_after;
      real expected;
      real miss;
      real worst_miss;
      real miss_sum;

      channel[k].drift = drift;
      drift_since[k] = cycle;
      wait_cycles(2500);

      // LOCKED
      drift_worst = 0.0;
      drift_last_out = -1;
      drift_codes.delete();
      drift_lane = k;
      wait_cycles(256);
      note($sformatf("lane %0d locked on a drift of %.3f codes a cycle: F %0d, at most %.1f codes off the eye centre", k,
                     drift, lead_freq(k), drift_worst));
      if (drift_last_out >= 0)
        fail($sformatf("lane %0d locked at most %.1f codes off the eye centre", k, drift_worst));

      // SCAN
      // TIMING is read twice in the frozen stretch of every segment, where F
      // and the lock hold. The lock must also keep its value from before.
      rd(lane_reg(k, TIMING), timing_before);
      drift_worst = 0.0;
      wr(ES_CTRL, {16'(DRIFT_DWELL), 14'd0, 2'(k)});
      wr(CMD, 32'h2);
      command_edge = last_accept;
      foreach (segment_change[g]) begin
        start = cycle;
        while (!tracker[k].resolved(segment_change[g], edge_index) && cycle - start < scan_cycles(DRIFT_DWELL))
          wait_cycles(1);
        if (cycle - start >= scan_cycles(DRIFT_DWELL))
          break;
        while (cycle < edge_index + RETURN_CYCLES)
          wait_cycles(1);
        rd(lane_reg(k, TIMING), data);
        at = last_accept;
        rd(lane_reg(k, TIMING), again);
        if (data != again || data[31:17] != 0 || data[16] != timing_before[16])
          fail($sformatf("lane %0d TIMING %h then %h in the frozen stretch of segment %0d, lock %0b before the scan", k,
                         data, again, g, timing_before[16]));
        else if (!tracker[k].freq_seen(data[15:0], data[16], at, 8))
          fail($sformatf("lane %0d TIMING %h in segment %0d matches no recent frequency and lock of the model", k, data,
                         g));
        held.push_back(data);
        read_edges.push_back(last_accept);
      end
      wait_engine_idle(200);
      wait_cycles(8);

      // In each frozen stretch P advanced by F >>> 8, which is sts_freq, at
      // every edge. The code is P's top seven bits, so it may miss the sum by
      // one code, but the misses of a scan must cancel out.
      if (held.size() != segment_change.size() || !tracker[k].resolved(scan_first_change, freeze_edge)
          || !tracker[k].resolved(segment_release[$], release_edge)) begin
        fail($sformatf("lane %0d scan with a drift: TIMING read in %0d of %0d segments, or its edges unresolved", k,
                       held.size(), segment_change.size()));
        drift_lane = -1;
        return;
      end
      close_single_scan(k, DRIFT_DWELL, command_edge);
      worst_miss = 0.0;
      miss_sum = 0.0;
      shortest = 1 << 30;
      longest = 0;
      foreach (held[g]) begin
        if ((g > 0 && !tracker[k].resolved(segment_change[g], freeze_edge))
            || !tracker[k].resolved(segment_release[g], release_edge)) begin
          fail($sformatf("lane %0d scan with a drift: the freeze of segment %0d is unresolved", k, g));
          drift_lane = -1;
          return;
        end
        freeze_cycles = release_edge - freeze_edge;
        if (read_edges[g] >= release_edge)
          fail($sformatf("lane %0d TIMING read of segment %0d at edge %0d, after its freeze ended at %0d", k, g,
                         read_edges[g], release_edge));
        if (freeze_cycles < segment_words[g])
          fail($sformatf("lane %0d segment %0d of %0d words frozen for %0d edges", k, g, segment_words[g],
                         freeze_cycles));
        code_before = drift_codes[freeze_edge - 1];
        code_after = drift_codes[release_edge + 2];
        step = int'($signed(held[g][15:0]));
        expected = real'(step) * real'(freeze_cycles) / 8192.0;
        miss = wrap_codes(real'(code_after) - real'(code_before) - expected);
        if (miss > 2.0 || miss < -2.0)
          fail($sformatf("lane %0d code after segment %0d is %.1f codes from the one before plus %0d edges of F >>> 8 (%0d)",
                         k, g, miss, freeze_cycles, step));
        miss_sum += miss;
        if (miss > worst_miss || -miss > worst_miss)
          worst_miss = miss < 0.0 ? -miss : miss;
        if (freeze_cycles < shortest)
          shortest = freeze_cycles;
        if (freeze_cycles > longest)
          longest = freeze_cycles;
      end
      note($sformatf("lane %0d: %0d frozen stretches of %0d to %0d edges, F >>> 8 from %0d to %0d, code advance missed by at most %.1f codes and by %.2f on average",
                     k, held.size(), shortest, longest, int'($signed(held[0][15:0])), int'($signed(held[$][15:0])),
                     worst_miss, miss_sum / real'(held.size())));
      if (miss_sum / real'(held.size()) > DRIFT_MEAN_MISS || miss_sum / real'(held.size()) < -DRIFT_MEAN_MISS)
        fail($sformatf("lane %0d code advance over the frozen stretches missed F >>> 8 by %.2f codes on average", k,
                       miss_sum / real'(held.size())));

      // RELEASED
      while (cycle < release_edge + 600)
        wait_cycles(1);
      drift_lane = -1;
      note($sformatf("lane %0d at most %.1f codes off the eye centre from the start of the scan to 600 cycles after it, F %0d",
                     k, drift_worst, lead_freq(k)));
      if (drift_last_out >= 0)
        fail($sformatf("lane %0d interpolator %.1f codes off the eye centre, the last time %0d cycles after the release",
                       k, drift_worst, drift_last_out - release_edge));
    endtask

    // LONG DWELLS

    static task long_scan(input int k, input int scans = 1, input bit standby = 0);
      int scan_seed;
      int shift;
      int edges[$];
      int offsets[$];
      int starts[$];
      int lengths[$];
      int segment_offsets[$];
      int counted;
      int length;
      int worst_segment;
      int worst_word;
      int start_codes [7];
      int moved;
      int done;
      int last;
      bit from_model;
      string source_text;
      string follow_text;
      real error;
      real worst;
      real first_worst;
      real drift;

      drift = channel[k].drift;
      scan_seed = LONG_SEED + 8 * (seed - 1) + 2 * k + (drift < 0.0);
      if (cycle - drift_since[k] < LONG_TRACKING)
        fail($sformatf("lane %0d scanned after %0d cycles on its drift", k, cycle - drift_since[k]));
      channel[k].reseed(scan_seed);
      phase_code.delete();
      phase_centre.delete();
      equalizer_range(pin_codes(k), 1);
      start_codes = equalizer_low;
      phase_lane = k;
      if (standby) begin
        standby_done = 0;
        fork
          begin
            standby_in_scan(k);
            standby_done = 1;
          end
        join_none
      end
      run_scan(k, LONG_DWELL, scans);
      wait_cycles(200);
      phase_lane = -1;
      if (standby) begin
        wait (standby_done);
        standby_after_scan(k);
      end
      read_back(k, LONG_WORDS);
      shift = DWELL_DELAY;
      match_scan(LONG_DWELL, LONG_WORDS, long_memory[k], shift);
      long_memory[k] = stats_memory;
      from_model = segment_starts.size() > 0;
      foreach (segment_starts[g])
        if (segment_starts[g] < 0)
          from_model = 0;
      done = scan_release_edges.size();
      if (done < scans)
        fail($sformatf("lane %0d: %0d of %0d scans ran", k, done, scans));

      for (int n = 0; n < done; n++) begin
        // COUNTED WORDS
        // The model gives the edge of each segment's offset. Where it has lost
        // the lane, on an engine that scans otherwise, each stretch between two
        // offset steps at the pins is taken as a dwell that ends SEGMENT_CYCLES
        // edges before the next step. That is exact for one dwell a step. With
        // re-tracks it also takes in their words at offset 0, and step 16's
        // dwells, whose offset is 0 as well, stay inside such a stretch.
        offset_steps(edges, offsets, scan_command_edges[n], n + 1 < done ? scan_command_edges[n+1] : 1 << 30);
        last = n + 1 < done ? scan_first_segment[n+1] - 1 : segment_starts.size() - 1;
        starts.delete();
        lengths.delete();
        segment_offsets.delete();
        if (from_model) begin
          for (int g = scan_first_segment[n]; g <= last; g++) begin
            starts.push_back(segment_starts[g]);
            lengths.push_back(segment_words[g]);
            segment_offsets.push_back((4 * segment_step[g] + 64) % 128);
          end
        end else begin
          for (int i = 0; i + 1 < edges.size(); i++) begin
            starts.push_back(edges[i]);
            lengths.push_back(edges[i+1] - edges[i] - SEGMENT_CYCLES);
            segment_offsets.push_back(offsets[i]);
          end
        end

        // PAIRING OF CODE AND WORD
        // The word that the lane captures at edge e is made at the falling edge
        // after edge e - 1, from the code at the pins after edge e - 1 and the
        // eye centre read in the same call, and the centre moves on only after
        // the word is made. So word e is paired with phase_code[e - 1] and
        // phase_centre[e - 1]. A segment whose offset is at the pins after edge
        // S counts the words captured at edges S + 7 to S + 7 + n - 1, the
        // alignment that the statistics match above has just confirmed.
        counted = 0;
        worst = 0.0;
        worst_segment = -1;
        worst_word = -1;
        first_worst = 0.0;
        foreach (starts[g])
          for (int w = 0; w < lengths[g]; w++) begin
            int e;

            e = starts[g] + DWELL_DELAY + w;
            if (!phase_code.exists(e - 1))
              continue;
            counted++;
            error = wrap_codes(real'(phase_code[e-1]) - real'(segment_offsets[g]) - phase_centre[e-1]);
            if (error < 0.0)
              error = -error;
            if (error > worst) begin
              worst = error;
              worst_segment = g;
              worst_word = w;
            end
            if (g == 0 && error > first_worst)
              first_worst = error;
          end
        if (worst > phase_worst)
          phase_worst = worst;

        // The scan's length was checked as it closed, except for a scan
        // commanded by a burst.
        length = scan_lengths[n];
        source_text = from_model ? "by the model" : "at the pins";
        follow_text = n > 0 ? " carried on, commanded at the es_done of the scan before" : "";
        note($sformatf("lane %0d at %.2f codes a cycle, noise seed %0d%s: %0d words counted in %0d segments found %s, at most %.2f codes from the eye centre plus the offset (segment %0d, word %0d), scan of %s cycles",
                       k, drift, scan_seed, follow_text, counted, starts.size(), source_text, worst,
                       worst_segment, worst_word, length < 0 ? "unmeasured" : $sformatf("%0d", length)));
        if (n > 0)
          note($sformatf("lane %0d scan commanded at es_done, first segment: at most %.2f codes from the eye centre plus the offset",
                         k, first_worst));
        if (from_model && counted != 32 * LONG_DWELL)
          fail($sformatf("lane %0d: %0d words of the scan measured, %0d expected", k, counted, 32 * LONG_DWELL));
        if (scan_release_edges[n] >= 0 && edges.size() > 0 && scan_release_edges[n] != edges[$] + RETURN_CYCLES)
          fail($sformatf("lane %0d released %0d edges after the last return to 0 at the pins, %0d expected", k,
                         scan_release_edges[n] - edges[$], RETURN_CYCLES));
        if (4 * length > 5 * RELEASE_1_0_CYCLES)
          fail($sformatf("lane %0d scan of %0d cycles, more than a quarter over %0d", k, length, RELEASE_1_0_CYCLES));
        if (n > 0 && worst > PHASE_BOUND)
          fail($sformatf("lane %0d scan commanded at its previous scan's es_done: code %.2f codes from the eye centre plus the offset (segment %0d, word %0d)",
                         k, worst, worst_segment, worst_word));
      end

      // EQUALIZER CODES
      // The adaptation runs in every re-track, so the codes may dither by one
      // code from their value at the command, through the scan and after it.
      moved = 0;
      for (int i = 0; i < 7; i++) begin
        if (start_codes[i] - equalizer_low[i] > moved)
          moved = start_codes[i] - equalizer_low[i];
        if (equalizer_high[i] - start_codes[i] > moved)
          moved = equalizer_high[i] - start_codes[i];
        if (equalizer_low[i] < start_codes[i] - 1 || equalizer_high[i] > start_codes[i] + 1)
          fail($sformatf("lane %0d %s code from %0d to %0d through the scan, %0d at the command", k,
                         i < 5 ? $sformatf("tap %0d", i + 1) : i == 5 ? "reference" : "CTLE", equalizer_low[i],
                         equalizer_high[i], start_codes[i]));
      end
      note($sformatf("lane %0d equalizer codes at most %0d code from their values at the command", k, moved));
    endtask

    // STANDBY DURING A SCAN

    // Standby is set in the dwell of step 16's first segment. Every other lane
    // parks at once, and the scanned lane keeps scanning through step 31.
    static task standby_in_scan(input int k);
      int middle;
      int final_step;
      int edge_index;

      wait (engine_busy);
      middle = -1;
      final_step = -1;
      foreach (segment_step[g]) begin
        if (segment_step[g] == 16 && middle < 0)
          middle = g;
        if (segment_step[g] == 31 && final_step < 0)
          final_step = g;
      end
      while (!tracker[k].resolved(segment_change[middle], edge_index) && engine_busy)
        wait_cycles(1);
      wait_cycles(100);
      wr(CTRL, shadow_ctrl | 32'h10);
      note($sformatf("standby set %0d edges after the offset of step 16 of the scan of lane %0d", last_accept - edge_index,
                     k));
      wait_cycles(100);
      standby_status(k, "in step 16");
      while (!tracker[k].resolved(segment_change[final_step], edge_index) && engine_busy)
        wait_cycles(1);
      wait_cycles(100);
      standby_status(k, "in step 31");
    endtask

    static task standby_status(input int k, input string when);
      bit [31:0] data;

      rd(STATUS, data);
      if (data[8] || !data[9] || data[20:16] < 16)
        fail($sformatf("STATUS %h %s of a scan with standby set", data, when));
      for (int j = 0; j < 4; j++) begin
        rd(lane_reg(j, SEQ), data);
        if (j == k ? data[2:0] == 6 : data[2:0] != 6)
          fail($sformatf("lane %0d in state %0d %s of the scan of lane %0d with standby set", j, data[2:0], when, k));
      end
    endtask

    // The scan has ended with standby still set. The scanned lane parks after
    // the scan's tail, holds its codes and statistics, and comes back with the
    // others when standby is released.
    static task standby_after_scan(input int k);
      bit [31:0] data;
      lane_codes_t held [4];
      int parked_errors [4];

      wait_status(32'h100, 32'h300, 100, "every lane parked after the scan");
      expect_reg(lane_reg(k, SEQ), 6);
      read_full(stats_addr(k, 0), data, SLVERR, 0);
      if (data !== 0)
        fail($sformatf("read of lane %0d parked after its scan returned data %h", k, data));
      for (int j = 0; j < 4; j++)
        held[j] = pin_codes(j);
      repeat (300) begin
        @(negedge clk);
        #0.1;
        for (int j = 0; j < 4; j++)
          if (pin_codes(j) != held[j]) begin
            fail($sformatf("lane %0d codes moved while parked after the scan", j));
            held[j] = pin_codes(j);
          end
      end
      if (!tracker[k].settled())
        fail($sformatf("lane %0d: changes of the scan or of its park still pending", k));

      // RELEASE
      // A parked lane stays aligned, so its error count goes on from the value
      // that it held through the park. The count is read only once every lane
      // is READY again, because the scanned lane's link status means nothing
      // before that. The link models start again and take that count once they
      // have found the comma.
      wr(CTRL, shadow_ctrl & ~32'h10);
      wait_status(32'h0F, 32'h10F, 3000, "release from standby after the scan");
      for (int j = 0; j < 4; j++) begin
        rd(lane_reg(j, LINK), data);
        parked_errors[j] = data[8] ? data[31:16] : 0;
      end
      resync_links(4'hF);
      for (int j = 0; j < 4; j++) begin
        for (int c = 0; c < 8 && !link[j].model.aligned; c++)
          wait_cycles(1);
        if (!link[j].model.aligned)
          fail($sformatf("lane %0d link model not aligned 8 cycles after the release", j));
        link[j].err_count += parked_errors[j];
      end
    endtask

    // Lanes 1 and 3 drift already. All four drift from here on, so that one
    // wait serves the first round of scans, and each lane's drift is reversed
    // after its first scan, which leaves it the other three scans to follow.
    // In the second round lanes 1 and 2 scan twice, at -0.05 and +0.05 codes a
    // cycle, the second scan commanded at the es_done of the first. Lane 3
    // scans last, with standby set halfway through its scan.
    static task long_scans();
      int scans;
      bit standby;

      channel[0].drift = LONG_DRIFT;
      channel[2].drift = -LONG_DRIFT;
      drift_since[0] = cycle;
      drift_since[2] = cycle;
      for (int k = 0; k < 4; k++) begin
        wr(ES_CTRL, {16'(LONG_DWELL), 14'd0, 2'(k)});
        wr(CMD, 32'h4);
        wait_engine_idle(2000);
        for (int w = 0; w < STATS_WORDS; w++)
          long_memory[k][w] = 0;
      end
      wr(IRQ_STATUS, 32'h1);
      wr(IRQ_ENABLE, 32'h1);
      phase_worst = 0.0;
      for (int round = 0; round < 2; round++)
        for (int k = 0; k < 4; k++) begin
          while (cycle - drift_since[k] < LONG_TRACKING)
            wait_cycles(16);
          scans = round == 1 && (k == 1 || k == 2) ? 2 : 1;
          standby = round == 1 && k == 3;

          // The other eyes stop here, so that the lanes parked by the standby
          // find their eye centre where they left it.
          if (standby)
            for (int j = 0; j < 3; j++)
              channel[j].drift = 0.0;

          long_scan(k, scans, standby);
          if (round == 0) begin
            channel[k].drift = -channel[k].drift;
            drift_since[k] = cycle;
          end
        end
      $display("FIGURE scan_phase_error_codes %.2f", phase_worst);
      if (phase_worst > PHASE_BOUND)
        fail($sformatf("interpolator code up to %.2f codes from the eye centre plus the offset in a counted word",
                       phase_worst));
    endtask

    // LINE FAULTS

    static task test_line_faults();
      int start;
      int slot;
      int skew [4];
      int good;
      int lane0_errors;
      bit [15:0] base;
      bit [15:0] bad [$];

      watchdog_cycles = 30000;
      power_up();
      wr(IRQ_ENABLE, 32'hA);
      bring_up(4'hF, 64);
      wr(IRQ_STATUS, 32'hF);
      base = 16'd500;
      good = 0;
      start = stream_now();
      slot = 0;

      queue_line(start + slot * LINE_PERIOD, base, lane_skew);
      slot++;
      good++;
      queue_line(start + slot * LINE_PERIOD, base + 1, lane_skew, FAULT_DROP, 2, 6);
      bad.push_back(base + 1);
      slot++;
      queue_line(start + slot * LINE_PERIOD, base + 2, lane_skew);
      slot++;
      good++;
      skew = '{0, 5, 9, 16};
      queue_line(start + slot * LINE_PERIOD, base + 3, skew);
      slot++;
      good++;
      skew = '{0, 5, 9, 17};
      queue_line(start + slot * LINE_PERIOD, base + 4, skew);
      bad.push_back(base + 4);
      slot++;
      queue_line(start + slot * LINE_PERIOD, base + 5, lane_skew, FAULT_NO_MARKER, 1);
      bad.push_back(base + 5);
      slot++;
      queue_line(start + slot * LINE_PERIOD, base + 6, lane_skew, FAULT_LATE, 0, 24);
      bad.push_back(base + 6);
      slot += 2;
      skew = '{0, 0, 0, 0};
      queue_line(start + slot * LINE_PERIOD, base + 8, skew);
      slot++;
      good++;
      queue_line(start + slot * LINE_PERIOD, base + 10, skew);
      bad.push_back(base + 10);
      slot++;
      queue_line(start + slot * LINE_PERIOD, base + 11, lane_skew);
      slot++;
      good++;
      wait_traffic_done(300);

      // A NARROWER WINDOW
      wr(SKEW_WINDOW, 4);
      start = stream_now();
      skew = '{2, 0, 1, 4};
      queue_line(start, base + 12, skew);
      good++;
      skew = '{2, 0, 1, 5};
      queue_line(start + LINE_PERIOD, base + 13, skew);
      bad.push_back(base + 13);
      queue_line(start + 2 * LINE_PERIOD, base + 14, lane_skew);
      bad.push_back(base + 14);
      wr(SKEW_WINDOW, 4);
      wait_traffic_done(300);
      wr(SKEW_WINDOW, 16);

      // A LINE NUMBER USED AGAIN
      // Markers of a sent line are absorbed for 139 cycles only, so the same
      // number two lines later is a new line.
      skew = '{0, 0, 0, 0};
      start = stream_now();
      for (int i = 0; i < 3; i++) begin
        queue_line(start + i * LINE_PERIOD, base + 20 + 16'(i % 2), skew);
        good++;
      end

      // A K CHARACTER IN MID-LINE
      // Lane 0 puts a word with K27.7 in symbol 2 before its word 60. That word
      // is no data word, so the slice skips it and the line still leaves whole.
      queue_line(start + 3 * LINE_PERIOD, base + 23, skew, FAULT_K_WORD, 0);
      good++;
      wait_traffic_done(300);

      if (lines.abandoned_lines != bad) begin
        string text;

        text = "";
        foreach (lines.abandoned_lines[i])
          text = {text, $sformatf(" %0d", lines.abandoned_lines[i])};
        fail($sformatf("the line model abandoned%s, not the lines the faults were meant for", text));
        foreach (lines.notes[i])
          note(lines.notes[i]);
      end
      if (lines.lines_out != good)
        fail($sformatf("%0d good lines out, %0d expected", lines.lines_out, good));
      if (lines.near_limit != 0 || lines.unclear != 0)
        fail("a line ended too near the time limit or met a busy tracker");
      check_counters();
      expect_reg(IRQ_STATUS, 32'hA, 32'hA);
      wait_cycles(4);
      if (irq !== 1'b1)
        fail("irq low with line_abandon and lane_lost set");

      // A SHORT BURST OF DECODE ERRORS
      // Lane 0 sends one idle whose symbol 3 holds an unused 6b code, and LINK
      // must count it as an error word.
      source[3].add(ITEM_IDLE);
      repeat (2)
        source[3].add(ITEM_RAW);
      lane0_errors = link[0].err_count;
      source[0].add(ITEM_IDLE);
      source[0].add(ITEM_BAD_SIX);
      wait_cycles(60);
      if (link[3].err_count < 2 || !link[3].model.aligned)
        fail($sformatf("the error burst left lane 3 with %0d errors, aligned %0b", link[3].err_count,
                       link[3].model.aligned));
      if (link[0].err_count != lane0_errors + 1 || !link[0].model.aligned)
        fail($sformatf("the unused 6b code left lane 0 with %0d errors, aligned %0b", link[0].err_count,
                       link[0].model.aligned));
      for (int k = 0; k < 4; k++)
        check_lane_status(k);

      bad_groups(base + 30);
    endtask

    // GROUPS IN NEITHER COLUMN

    // A 6b block of K28, K23, K27, K29 or K30 with a 4b block that does not
    // fit it is no code group and no K character. Such a word is a data word
    // with a decode error, so the line stays whole. The first is D27.3 from
    // RD- with bit g flipped, which leaves the disparity where D27.3 would.
    static task bad_groups(input bit [15:0] number);
      int skew [4];
      int start;
      int lines_before;
      int abandons_before;
      int errors_before [4];
      int errors_added [4];
      bit [31:0] data;

      wr(IRQ_STATUS, 32'hF);
      for (int k = 0; k < 4; k++) begin
        rd(lane_reg(k, LINK), data);
        errors_before[k] = data[31:16];
      end
      lines_before = lines.lines_out;
      abandons_before = lines.abandons;
      skew = '{0, 0, 0, 0};
      start = stream_now();

      line_groups = '{'{1, 60, 1, 10'b110110_0111}};
      queue_line(start, number, skew);
      line_groups = '{'{0, 10, 2, 10'b001001_1000}, '{2, 30, 1, 10'b111010_0111}, '{3, 50, 3, 10'b000101_1000},
                      '{0, 90, 1, 10'b001111_0111}, '{2, 100, 2, 10'b110000_1000}};
      queue_line(start + LINE_PERIOD, number + 1, skew);
      line_groups.delete();
      errors_added = '{2, 1, 2, 1};
      wait_traffic_done(300);

      if (lines.lines_out != lines_before + 2 || lines.abandons != abandons_before)
        fail($sformatf("lines with bad code groups: %0d out and %0d abandoned, 2 and 0 expected",
                       lines.lines_out - lines_before, lines.abandons - abandons_before));
      check_counters();
      expect_reg(IRQ_STATUS, 32'h0, 32'hA);
      if (irq !== 1'b0)
        fail("irq set by lines with bad code groups");
      for (int k = 0; k < 4; k++) begin
        rd(lane_reg(k, LINK), data);
        if (data[31:16] != errors_before[k] + errors_added[k] || !data[8])
          fail($sformatf("lane %0d LINK %h after the bad code groups, %0d error words expected", k, data,
                         errors_before[k] + errors_added[k]));
      end
    endtask

    // LIMITS

    // The field of lane k's pins must hold one value for a number of cycles.
    static task expect_held(input int k, input string field, input int value, input int cycles);
      lane_codes_t codes;
      bit ok;

      repeat (cycles) begin
        @(negedge clk);
        #0.1;
        codes = pin_codes(k);
        case (field)
          "taps": ok = codes.tap == {5{6'(value)}};
          "ref": ok = codes.reference == 6'(value);
          "ctle": ok = codes.ctle == 4'(value);
          default: ok = codes.pi == 7'(value);
        endcase
        if (!ok) begin
          fail($sformatf("lane %0d %s left %0d: taps %h ref %0d ctle %0d pi %0d", k, field, value, codes.tap,
                         codes.reference, codes.ctle, codes.pi));
          return;
        end
      end
    endtask

    static task expect_freq(input int k, input bit [15:0] value);
      bit [31:0] data;

      for (int i = 0; i < 3; i++) begin
        rd(lane_reg(k, TIMING), data);
        if (data[15:0] !== value)
          fail($sformatf("lane %0d sts_freq %h, %h expected at the limit", k, data[15:0], value));
        wait_cycles(40);
      end
    endtask

    static task test_limits();
      int start;
      bit up;
      bit down;
      bit [6:0] previous;
      bit [6:0] now;
      bit [31:0] data;

      watchdog_cycles = 40000;
      power_up();
      channel[1].centre = 110;
      wr(lane_reg(3, LANE_CFG), 32'h0001_3374);
      wr(TRAIN_TIME, 400);
      wr(CTRL, 32'h10F);
      wr(CMD, 32'h1);

      // CTLE LIMITS DURING TRAINING
      wait_cycles(30);
      pattern[3] = PATTERN_BOOST_UP;
      wait_cycles(60);
      expect_held(3, "ctle", 15, 60);
      pattern[3] = PATTERN_BOOST_DOWN;
      wait_cycles(60);
      expect_held(3, "ctle", 0, 60);
      pattern[3] = PATTERN_NONE;
      wr(lane_reg(3, LANE_CFG), LANE_CFG_RESET);
      wait_status(32'h0F, 32'h0F, 6000, "training");
      resync_links(4'hF);

      // TAPS AND REFERENCE
      wr(lane_reg(0, LANE_CFG), 32'h0001_3327);
      pattern[0] = PATTERN_HIGH;
      wait_cycles(260);
      expect_held(0, "taps", 63, 100);
      expect_held(0, "ref", 63, 20);
      pattern[0] = PATTERN_LOW;
      wait_cycles(260);
      expect_held(0, "taps", 0, 100);
      expect_held(0, "ref", 0, 20);
      pattern[0] = PATTERN_NONE;
      wr(lane_reg(0, LANE_CFG), LANE_CFG_RESET);

      // FREQUENCY INTEGRATOR
      wr(lane_reg(2, LANE_CFG), 32'h0001_7324);
      pattern[2] = PATTERN_MM_UP;
      wait_cycles(900);
      expect_freq(2, 16'h7FFF);
      pattern[2] = PATTERN_MM_DOWN;
      wait_cycles(1720);
      expect_freq(2, 16'h8000);
      pattern[2] = PATTERN_MM_UP;
      while (tracker[2].active && tracker[2].lead().acc_freq < 0 && cycle < watchdog_cycles - 2000)
        wait_cycles(1);
      pattern[2] = PATTERN_NONE;
      wr(lane_reg(2, LANE_CFG), LANE_CFG_RESET);

      // OVERRIDES
      wr(lane_reg(0, OVR_TAP), 32'h1234_5678);
      wr(lane_reg(0, OVR_MISC), 32'h0033_0C15);
      wr(lane_reg(0, OVR_EN), 32'hFF);
      wait_cycles(30);
      expect_held(0, "ref", 6'h15, 60);
      if (pin_codes(0) != lane_codes_t'{tap: 30'h1234_5678, reference: 6'h15, ctle: 4'hC, pi: 7'h33})
        fail($sformatf("lane 0 pins %h with every override set", pin_codes(0)));
      wr(lane_reg(0, OVR_EN), 32'h81);
      wait_cycles(200);
      wr(lane_reg(0, OVR_EN), 32'h0);
      wait_cycles(100);

      // INTERPOLATOR WRAP
      up = 0;
      down = 0;
      previous = pin_codes(1).pi;
      if (previous < 100 || previous > 120)
        fail($sformatf("lane 1 interpolator at %0d before the step, near 110 expected", previous));
      channel[1].centre = 22;
      start = cycle;
      while (cycle - start < 2400) begin
        @(negedge clk);
        #0.1;
        now = pin_codes(1).pi;
        if (previous >= 100 && now <= 27)
          up = 1;
        if (previous <= 27 && now >= 100)
          down = 1;
        previous = now;
      end
      if (!up)
        fail("lane 1 interpolator never passed from 127 to 0");
      start = cycle;
      while (cycle - start < 200) begin
        @(negedge clk);
        #0.1;
        now = pin_codes(1).pi;
        if (now < 14 || now > 30) begin
          fail($sformatf("lane 1 interpolator at %0d, near 22 expected", now));
          break;
        end
      end
      for (int k = 0; k < 4; k++)
        check_lane_status(k);
    endtask

    // TRAINING

    static task test_training();
      bit [31:0] data;
      int state [4];
      int seen [4];
      int start;
      bit done;

      watchdog_cycles = 30000;
      power_up();
      wr(IRQ_ENABLE, 32'hC);
      wr(TRAIN_TIME, 80);
      wr(CTRL, 32'h107);
      wr(CMD, 32'h1);

      // SEQUENCE OF STATES
      for (int k = 0; k < 4; k++) begin
        state[k] = 0;
        seen[k] = 0;
      end
      start = cycle;
      done = 0;
      while (!done && cycle - start < 4000) begin
        done = 1;
        for (int k = 0; k < 4; k++) begin
          rd(lane_reg(k, SEQ), data);
          if (data > 6 || data < state[k])
            fail($sformatf("lane %0d went from state %0d to %0d", k, state[k], data));
          if (k == 3 && data != 0)
            fail("lane 3 left IDLE while disabled");
          if (data >= 4 && state[k] < 4 && tracker[k].active && !tracker[k].lead().timing_lock)
            fail($sformatf("lane %0d reached ALIGN with no timing lock", k));
          state[k] = data;
          seen[k] |= 1 << data;
          if (k < 3 && data != 5)
            done = 0;
        end
      end
      for (int k = 0; k < 3; k++)
        if (seen[k][5:1] != 5'b11111 && seen[k][3:1] != 3'b111)
          fail($sformatf("lane %0d passed states %b", k, seen[k]));
      wait_cycles(8);
      expect_reg(IRQ_STATUS, 32'h4, 32'h4);
      if (irq !== 1'b1)
        fail("irq low after train_done");
      wr(IRQ_STATUS, 32'h4);
      wait_cycles(6);
      if (irq !== 1'b0)
        fail("irq set after train_done was cleared");

      // THE FOURTH LANE
      wr(CTRL, 32'h10F);
      wr(CMD, 32'h1);
      wait_status(32'h0F, 32'h0F, 3000, "lane 3 training");
      wait_cycles(8);
      expect_reg(IRQ_STATUS, 32'h4, 32'h4);
      wr(IRQ_STATUS, 32'hF);
      resync_links(4'hF);

      // LANE LOST
      source[1].add(ITEM_IDLE);
      repeat (6)
        source[1].add(ITEM_RAW);
      wait_cycles(60);
      expect_reg(IRQ_STATUS, 32'h8, 32'h8);
      wait_status(32'h0F, 32'h0F, 400, "realignment");
      expect_reg(lane_reg(1, SEQ), 5);
      wr(IRQ_STATUS, 32'hF);

      // TRAIN_START WITH EVERY LANE READY
      wr(CMD, 32'h1);
      wait_cycles(200);
      expect_reg(STATUS, 32'h0F, 32'h0F);

      // A LANE DISABLED
      wr(CTRL, 32'h10E);
      wait_cycles(30);
      expect_reg(lane_reg(0, SEQ), 0);

      // STANDBY AND RELEASE
      wr(CTRL, 32'h11E);
      wait_cycles(40);
      for (int k = 1; k < 4; k++)
        expect_reg(lane_reg(k, SEQ), 6);
      expect_reg(lane_reg(0, SEQ), 0);
      wr(CTRL, 32'h10E);
      wait_status(32'h0E, 32'h0F, 400, "release");
      for (int k = 1; k < 4; k++)
        expect_reg(lane_reg(k, SEQ), 5);
      expect_reg(lane_reg(0, SEQ), 0);
    endtask

    // STANDBY

    static task test_standby();
      int start;
      int entered;
      bit [31:0] data;
      lane_codes_t held [4];

      watchdog_cycles = 20000;
      power_up();
      bring_up(4'hF, 64);
      start = stream_now();
      for (int i = 0; i < 3; i++)
        queue_line(start + i * LINE_PERIOD, 16'(700 + i), lane_skew);
      wait_traffic_done(280);

      wr(CTRL, 32'h11F);
      entered = last_accept;
      $display("FIGURE standby_start_ns %0d", int'($realtime));
      wait_status(32'h100, 32'h10F, 200, "standby");
      for (int k = 0; k < 4; k++) begin
        expect_reg(lane_reg(k, SEQ), 6);
        held[k] = pin_codes(k);
      end
      repeat (1200) begin
        @(negedge clk);
        #0.1;
        if (ol_valid !== 1'b0)
          fail("ol_valid during standby");
        for (int k = 0; k < 4; k++)
          if (pin_codes(k) != held[k]) begin
            fail($sformatf("lane %0d codes moved while parked", k));
            held[k] = pin_codes(k);
          end
      end
      expect_reg(ID, ID_VALUE);
      $display("FIGURE standby_end_ns %0d", int'($realtime));
      wr(CTRL, 32'h10F);
      $display("FIGURE standby_cycles %0d", last_accept - entered);

      wait_status(32'h0F, 32'h10F, 400, "release from standby");
      resync_links(4'hF);
      start = stream_now();
      for (int i = 0; i < 2; i++)
        queue_line(start + i * LINE_PERIOD, 16'(710 + i), lane_skew);
      wait_traffic_done(280);
      if (lines.lines_out != 5 || lines.abandons != 0)
        fail($sformatf("%0d lines out and %0d abandoned around standby", lines.lines_out, lines.abandons));
      check_counters();
    endtask

    // TIMING UNLOCK

    // Waits until every enabled lane has held its lock for two windows, so
    // that no loop still rings from an earlier kick, clears the interrupts
    // unless told not to, and kicks the lanes of the mask early in the next
    // window that they share. Every schedule of each lane must agree on that
    // window. Returns the edge U at which their locks will fall.
    static task kick(input bit [3:0] lanes, output int fall, input bit clear = 1);
      locks_steady(shadow_ctrl[3:0]);
      if (clear)
        wr(IRQ_STATUS, IRQ_MASK);
      kick_window(lanes, fall);
    endtask

    static task kick_window(input bit [3:0] lanes, output int fall);
      int count;
      int start;
      bit ready;

      start = cycle;
      fall = -1;
      forever begin
        @(negedge clk);
        #0.4;
        ready = 1;
        count = -1;
        for (int k = 0; k < 4; k++)
          if (lanes[k]) begin
            if (!window_known(k) || !tracker[k].lead().timing_lock || kick_end[k] >= 0
                || (count >= 0 && tracker[k].lead().window_count != count))
              ready = 0;
            count = tracker[k].lead().window_count;
          end
        if (ready && count >= KICK_FIRST && count <= KICK_LAST)
          break;
        if (cycle - start > 10 * LOCK_WINDOW) begin
          fail($sformatf("lanes %b never locked on one known window to be kicked", lanes));
          return;
        end
      end
      for (int k = 0; k < 4; k++)
        if (lanes[k]) begin
          channel[k].centre += KICK_CODES;
          kick_end[k] = cycle + KICK_CYCLES;
        end
      fall = cycle + LOCK_WINDOW - count;
    endtask

    // Near the end of the kicked window, no word left may bring a total back
    // under the limit.
    static task fall_certain(input bit [3:0] lanes, input int fall);
      int total;

      while (cycle < fall - (LOCK_WINDOW - SURE_COUNT))
        @(negedge clk);
      #0.4;
      for (int k = 0; k < 4; k++)
        if (lanes[k]) begin
          total = tracker[k].lead().window_total;
          if (total < 0)
            total = -total;
          if (total < LOCK_LIMIT + MM_MAX * (fall - cycle))
            fail($sformatf("the kick left lane %0d a total of %0d with %0d words to come", k, total, fall - cycle));
        end
    endtask

    // Waits until the lanes have held their locks through two whole windows.
    static task locks_steady(input bit [3:0] lanes);
      int start;
      int since;

      start = cycle;
      since = cycle;
      while (cycle - since < 2 * LOCK_WINDOW + 8) begin
        @(negedge clk);
        #0.4;
        for (int k = 0; k < 4; k++)
          if (lanes[k] && (!tracker[k].active || !tracker[k].lead().timing_lock || kick_end[k] >= 0))
            since = cycle;
        if (cycle - start > 12 * LOCK_WINDOW) begin
          fail($sformatf("the locks of lanes %b never held for a window", lanes));
          return;
        end
      end
    endtask

    // Lets a transfer started on return be accepted at the given edge of
    // s_axi_aclk. The agent drives at the next falling edge of s_axi_aclk and
    // the slave's ready follows the next rising edge, so the transfer is
    // accepted four clk edges after the rising edge before the drive.
    static task before_accept(input int edge_index, input string what);
      if (!axi_edge(edge_index))
        fail($sformatf("%s aimed at edge %0d, which s_axi_aclk does not have", what, edge_index));
      if (cycle > edge_index - 5)
        fail($sformatf("%s aimed at edge %0d too late, at edge %0d", what, edge_index, cycle));
      while (cycle < edge_index - 5)
        @(negedge clk);
      @(posedge clk);
      #0.5;
    endtask

    static task w1c_at(input int edge_index, input string what);
      before_accept(edge_index, what);
      write_full(IRQ_STATUS, IRQ_UNLOCK, 4'hF, OKAY);
      if (last_accept != edge_index)
        fail($sformatf("%s accepted at edge %0d, not at %0d", what, last_accept, edge_index));
    endtask

    static task read_at(input bit [15:0] addr, input int edge_index, output bit [31:0] data, input string what);
      before_accept(edge_index, what);
      rd(addr, data);
      if (last_accept != edge_index)
        fail($sformatf("%s accepted at edge %0d, not at %0d", what, last_accept, edge_index));
    endtask

    // The lanes' locks must have fallen at U, and irq must rise two edges
    // after the first edge of s_axi_aclk after U+1 when the event counts and its
    // enable is set, or not at all.
    static task check_unlock(input bit [3:0] lanes, input int fall, input bit counts, input bit enabled,
                             input string what);
      int set_edge;
      int rise;

      while (cycle < fall + 12)
        @(negedge clk);
      #0.5;
      for (int k = 0; k < 4; k++)
        if (lanes[k] && !fell_at(k, fall))
          fail($sformatf("%s: the lock of lane %0d did not fall at edge %0d as the model placed it", what, k, fall));
      set_edge = unlock_set_edge(fall, aclk_rise_edge);
      rise = first_after(irq_rises, fall);
      if (enabled && irq_high_at(fall) && (first_after(irq_falls, fall) < 0 || first_after(irq_falls, fall) > set_edge))
        fail($sformatf("%s: irq already high at U, edge %0d", what, fall));
      if (counts && enabled)
        set_delays[set_edge - fall] = 1;
      if (counts && enabled && rise != set_edge + 2)
        fail($sformatf("%s: irq rose at %s, at %s expected, with U at edge %0d", what,
                       rise < 0 ? "no edge" : from_u(rise, fall), from_u(set_edge + 2, fall), fall));
      if (counts && !enabled && rise >= 0)
        fail($sformatf("%s: irq rose at %s with IRQ_ENABLE[4] clear", what, from_u(rise, fall)));
      if (!counts && rise >= 0)
        fail($sformatf("%s: irq rose at %s, U at edge %0d, for a fall that must set nothing", what,
                       from_u(rise, fall), fall));
      if (verbose)
        note($sformatf("%s: U at edge %0d, bit set at %s", what, fall, from_u(set_edge, fall)));
    endtask

    // A W1C of bit 4 accepted at the given edge, with the bit and irq set by
    // an earlier event and the lanes' locks to fall at U. The W1C acts
    // WRITE_DELAY edges after its acceptance. At the edge that takes the event
    // it leaves the bit set and irq high. Before that edge it clears the bit,
    // irq falls one s_axi_aclk cycle later, and the event sets both again.
    static task w1c_around_fall(input bit [3:0] lanes, input int fall, input int edge_index, input string what);
      int set_edge;
      int acts;
      int down;

      set_edge = unlock_set_edge(fall, aclk_rise_edge);
      acts = edge_index + WRITE_DELAY;
      if (irq !== 1'b1)
        fail($sformatf("%s: irq low before the W1C", what));
      if (acts > set_edge)
        fail($sformatf("%s: W1C aimed at %s acts after the event is taken at %s", what, from_u(edge_index, fall),
                       from_u(set_edge, fall)));
      w1c_at(edge_index, what);
      if (acts == set_edge) begin
        while (cycle < fall + 12)
          @(negedge clk);
        #0.5;
        for (int k = 0; k < 4; k++)
          if (lanes[k] && !fell_at(k, fall))
            fail($sformatf("%s: the lock of lane %0d did not fall at edge %0d as the model placed it", what, k, fall));
        down = first_after(irq_falls, fall - 8);
        if (down >= 0)
          fail($sformatf("%s: irq fell at %s", what, from_u(down, fall)));
      end else begin
        check_unlock(lanes, fall, 1, 1, what);
        down = first_after(irq_falls, fall - 8);
        if (down != acts + 2)
          fail($sformatf("%s: irq fell at %s, at %s expected", what, down < 0 ? "no edge" : from_u(down, fall),
                         from_u(acts + 2, fall)));
      end
      expect_reg(IRQ_STATUS, IRQ_UNLOCK, ~32'hF);
      note($sformatf("%s: accepted at %s, acting at %s with the event taken at %s, irq %s", what,
                     from_u(edge_index, fall), from_u(acts, fall), from_u(set_edge, fall),
                     down < 0 ? "held" : $sformatf("fell at %s and rose at %s", from_u(down, fall),
                                                   from_u(first_after(irq_rises, down), fall))));
    endtask

    // Words that push the timing loop up and then down as training starts.
    // The code moves at once, which lets the model find the edge at which the
    // loop started and so the phase of every later lock window, and the
    // frequency term ends near where it began.
    static task start_training(input bit [3:0] lanes, input bit [3:0] idle, input int time_train);
      for (int k = 0; k < 4; k++)
        if (idle[k])
          pattern[k] = PATTERN_MM_UP;
      wr(TRAIN_TIME, time_train);
      wr(CTRL, {28'd0, lanes});
      wr(CMD, 32'h1);
      wait_cycles(16);
      for (int k = 0; k < 4; k++)
        if (idle[k])
          pattern[k] = PATTERN_MM_DOWN;
      wait_cycles(16);
      for (int k = 0; k < 4; k++)
        pattern[k] = PATTERN_NONE;
    endtask

    static task unlock_bring_up(input bit [3:0] lanes, input int time_train);
      start_training(lanes, lanes, time_train);
      wait_status({28'd0, lanes}, {28'd0, lanes}, 2 * time_train + 4000, "bring-up");
      wait_status({24'd0, lanes, 4'd0}, {24'd0, lanes, 4'd0}, 200, "alignment");
      resync_links(lanes);
      for (int k = 0; k < 4; k++)
        if (lanes[k] && !window_known(k))
          fail($sformatf("the schedules of lane %0d disagree on its lock window after training", k));
    endtask

    // Error words on a lane, queued at a falling edge with its queue empty so
    // that they reach the link a fixed number of edges later.
    static task queue_errors(input int k, input int words);
      @(negedge clk);
      #0.3;
      if (source[k].queued() != 0)
        fail($sformatf("lane %0d still had %0d items queued", k, source[k].queued()));
      repeat (words)
        source[k].add(ITEM_RAW);
    endtask

    static task wait_ready(input int k, input string what);
      wait_status(32'h1 << k, 32'h1 << k, 600, what);
      wr(IRQ_STATUS, IRQ_MASK);
    endtask

    // LEAVING AND REACHING READY AT U

    static task calibrate_burst(input int k);
      int queued_at;
      int lost;
      int back;

      queue_errors(k, 4 * BURST);
      queued_at = cycle;
      wait_cycles(4 * BURST + 40);
      lost = first_after(link_falls[k], queued_at);
      back = first_after(link_rises[k], queued_at);
      if (lost < 0 || back < 0) begin
        fail($sformatf("%0d error words on lane %0d did not break its link", 4 * BURST, k));
        return;
      end
      burst_delay[k] = lost - queued_at;
      burst_return[k] = back - queued_at - 4 * BURST;
      wait_ready(k, "realignment after the error words");
      note($sformatf("lane %0d: error words queued at edge E leave it unaligned from the word captured at E+%0d, aligned again from E+%0d+length",
                     k, burst_delay[k], burst_return[k]));
    endtask

    // The outcome of a trial, from the edge at which the lane left or reached
    // READY. Trials at U-1 and at U set bits of seen.
    static task trial_outcome(input int k, input int fall, input int moved, input bit leaving, inout bit [3:0] seen);
      bit counts;
      string what;
      bit [31:0] data;

      if (leaving) begin
        counts = moved >= fall;
        what = $sformatf("lane %0d leaving READY at %s", k, from_u(moved, fall));
      end else begin
        counts = moved < fall;
        what = $sformatf("lane %0d reaching READY at %s", k, from_u(moved, fall));
      end
      check_unlock(4'(1 << k), fall, counts, 1, what);
      rd(IRQ_STATUS, data);
      if (data[4] != counts)
        fail($sformatf("%s: IRQ_STATUS %h", what, data));
      if (moved - fall >= -1 && moved - fall <= 0)
        seen[moved - fall + (leaving ? 1 : 3)] = 1;
      note($sformatf("%s: bit 4 %0b", what, data[4]));
      wait_ready(k, what);
    endtask

    static task leave_trial(input int k, input int offset, inout bit [3:0] seen);
      int fall;

      kick(4'(1 << k), fall);
      fall_certain(4'(1 << k), fall);
      while (cycle < fall + offset - LINK_TO_STATE - burst_delay[k] - 1)
        @(negedge clk);
      queue_errors(k, BURST);
      while (cycle < fall + 12)
        @(negedge clk);
      trial_outcome(k, fall, first_after(link_falls[k], fall - 40) + LINK_TO_STATE, 1, seen);
    endtask

    // The lane leaves READY about 50 edges before U, and the end of the burst
    // sets the edge at which it comes back.
    static task reach_trial(input int k, input int offset, inout bit [3:0] seen);
      int fall;
      int start;
      int left;

      kick(4'(1 << k), fall);
      start = fall - 60;
      while (cycle < start - 1)
        @(negedge clk);
      queue_errors(k, fall + offset - LINK_TO_STATE - burst_return[k] - start);
      fall_certain(4'(1 << k), fall);
      while (cycle < fall + 12)
        @(negedge clk);
      left = first_after(link_falls[k], start - 2) + LINK_TO_STATE;
      if (left > fall - 8)
        fail($sformatf("lane %0d left READY at %s, too late for the reach trial", k, from_u(left, fall)));
      trial_outcome(k, fall, first_after(link_rises[k], start - 2) + LINK_TO_STATE, 0, seen);
    endtask

    // SCANS AROUND A FALL

    // Kicks lane k and accepts a scan command with a dwell of 0 at A = U - at.
    // Returns once every schedule has placed the scan's first freeze.
    static task scan_around_fall(input int k, input int at, output int command_edge, output int fall,
                                 output int freeze);
      int start;

      wr(ES_CTRL, {16'd0, 14'd0, 2'(k)});
      kick(4'(1 << k), fall);
      command_edge = fall - at;
      before_accept(command_edge, "scan command");
      wr(CMD, 32'h2);
      if (last_accept != command_edge)
        fail($sformatf("scan command accepted at edge %0d, not at %0d", last_accept, command_edge));
      fall_certain(4'(1 << k), fall);
      start = cycle;
      while (!tracker[k].resolved(scan_first_change, freeze) && cycle - start < 400)
        wait_cycles(1);
      if (!tracker[k].resolved(scan_first_change, freeze))
        fail($sformatf("the first freeze of the scan of lane %0d is not placed", k));
      else if (freeze != command_edge + FIRST_FREEZE)
        fail($sformatf("the scan of lane %0d froze at A+%0d, at A+%0d expected", k, freeze - command_edge,
                       FIRST_FREEZE));
      note($sformatf("lane %0d: scan command accepted at A = edge %0d, U at A+%0d, first freeze at A+%0d", k,
                     command_edge, at, freeze - command_edge));
    endtask

    // es_done comes four edges after the last release that the model places.
    static task wait_scan_done(input int k, input int command_edge, output int done_edge);
      int release_edge;

      done_edge = command_edge + COMMAND_PATH + scan_cycles(0);
      while (cycle < done_edge)
        @(negedge clk);
      #0.4;
      if (!tracker[k].resolved(segment_release[$], release_edge) || release_edge + TAIL_CYCLES != done_edge)
        fail($sformatf("lane %0d: the scan's last release is not placed at es_done - %0d, edge %0d", k, TAIL_CYCLES,
                       done_edge - TAIL_CYCLES));
    endtask

    // Kicks lane k in its first window after es_done, whose end must lie
    // within a lock window of es_done, and checks the bit at that end.
    static task unlock_after_scan(input int k, input int done_edge, input string what);
      int fall;

      kick_window(4'(1 << k), fall);
      wr(IRQ_STATUS, IRQ_MASK);
      wait_engine_idle(200);
      fall_certain(4'(1 << k), fall);
      check_unlock(4'(1 << k), fall, 1, 1, what);
      expect_reg(IRQ_STATUS, IRQ_UNLOCK, IRQ_UNLOCK);
      if (fall - done_edge > LOCK_WINDOW)
        fail($sformatf("%s: U %0d edges after es_done, beyond %0d", what, fall - done_edge, LOCK_WINDOW));
      note($sformatf("%s: U at es_done+%0d", what, fall - done_edge));
    endtask

    static task test_timing_unlock(input bit after_reset);
      bit [31:0] data;
      bit [1:0] resp;
      int accepted;
      int fall;
      int lane0_end;
      int set_edge;
      int edge_index;
      int start;
      int lane;
      int done_edge;
      bit [3:0] seen;

      watchdog_cycles = cycle + 120000;
      if (after_reset) begin
        for (int k = 0; k < 4; k++)
          source[k].flush();
        master_reset(8);
        repeat (3)
          @(posedge s_axi_aclk);
      end else begin
        power_up();
      end
      expect_reg(ID, ID_VALUE);
      expect_reg(IRQ_ENABLE, 0);
      write_full(IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY);
      expect_reg(IRQ_ENABLE, IRQ_MASK);
      write_full(IRQ_ENABLE, 32'h0, 4'hF, OKAY);
      unlock_bring_up(4'hF, UNLOCK_TRAIN_TIME);
      unlock_watch = 1;

      // EVERY LANE, IRQ_ENABLE[4] SET
      // Each lane is kicked in a window of its own. irq rises two edges after
      // the first edge of s_axi_aclk after U+1, which is U+2 or U+3.
      wr(IRQ_ENABLE, IRQ_UNLOCK);
      for (int k = 0; k < 4; k++) begin
        kick(4'(1 << k), fall);
        fall_certain(4'(1 << k), fall);
        check_unlock(4'(1 << k), fall, 1, 1, $sformatf("lane %0d in READY", k));
        expect_reg(IRQ_STATUS, IRQ_UNLOCK, ~32'hF);
        wr(IRQ_STATUS, IRQ_UNLOCK);
        wait_cycles(4);
        if (first_after(irq_falls, fall) != last_accept + WRITE_DELAY + 2)
          fail($sformatf("irq fell at edge %0d after a W1C of bit 4 accepted at edge %0d", first_after(irq_falls, fall),
                         last_accept));
      end

      // EVERY LANE, IRQ_ENABLE[4] CLEAR
      // The bit is set and irq stays low. A read accepted at the edge that
      // sets the bit returns it clear, and one two edges later returns it set.
      wr(IRQ_ENABLE, 32'h0);
      for (int k = 0; k < 4; k++) begin
        kick(4'(1 << k), fall);
        fall_certain(4'(1 << k), fall);
        set_edge = unlock_set_edge(fall, aclk_rise_edge);
        read_at(IRQ_STATUS, set_edge + 2 * (k % 2), data, $sformatf("read of IRQ_STATUS for lane %0d", k));
        if (data[4] != k % 2)
          fail($sformatf("IRQ_STATUS %h read at %s after lane %0d lost its lock", data, from_u(last_accept, fall), k));
        check_unlock(4'(1 << k), fall, 1, 0, $sformatf("lane %0d in READY, bit 4 masked", k));
        expect_reg(IRQ_STATUS, IRQ_UNLOCK, ~32'hF);
        if (k < 3)
          wr(IRQ_STATUS, IRQ_UNLOCK);
      end
      wr(IRQ_ENABLE, IRQ_UNLOCK);
      edge_index = last_accept;
      wait_cycles(6);
      if (first_after(irq_rises, edge_index) != edge_index + WRITE_DELAY + 2)
        fail($sformatf("irq rose at edge %0d after IRQ_ENABLE[4] was set at edge %0d with the bit set",
                       first_after(irq_rises, edge_index), edge_index));

      // W1C AROUND THE EDGE THAT TAKES THE EVENT
      // The bit is still set from the last lane. A W1C accepted at the last
      // edge of s_axi_aclk up to U+1 acts at the edge that takes the event,
      // and one accepted an edge earlier acts before it.
      for (int earlier = 0; earlier < 2; earlier++) begin
        kick(4'b0001, fall, 0);
        fall_certain(4'b0001, fall);
        set_edge = unlock_set_edge(fall, aclk_rise_edge);
        w1c_around_fall(4'b0001, fall, set_edge - WRITE_DELAY - 2 * earlier,
                        $sformatf("lane 0, W1C accepted %0d edges before the edge that takes the event",
                                  WRITE_DELAY + 2 * earlier));
      end

      // SEVERAL LANES AT ONE EDGE
      // All four locks fall at U. A W1C accepted two edges after the bit was
      // set clears it for good, since the four falls were one event.
      kick(4'hF, fall);
      fall_certain(4'hF, fall);
      set_edge = unlock_set_edge(fall, aclk_rise_edge);
      w1c_at(set_edge + 2, "W1C after the event of four lanes");
      check_unlock(4'hF, fall, 1, 1, "four lanes at one edge");
      wait_cycles(40);
      if (first_after(irq_falls, fall) != set_edge + 2 + WRITE_DELAY + 2 || first_after(irq_rises, set_edge + 2) >= 0)
        fail($sformatf("irq fell at edge %0d and rose again at %0d after a W1C at %0d of the event of four lanes",
                       first_after(irq_falls, fall), first_after(irq_rises, set_edge + 2), set_edge + 2));
      expect_reg(IRQ_STATUS, 0, ~32'hF);

      // TWO LANES AT EDGES TAKEN TOGETHER
      // An interpolator override on lane 1 restarts its lock window. Released
      // at the right edge, it leaves lane 1's windows ending one edge before
      // lane 0's, whose end is an edge of s_axi_aclk. Both falls are taken at
      // the same edge and set the bit once.
      locks_steady(4'b0011);
      @(negedge clk);
      #0.4;
      lane0_end = cycle + LOCK_WINDOW - tracker[0].lead().window_count;
      if (!axi_edge(lane0_end))
        fail($sformatf("lane 0's window ends at edge %0d, which s_axi_aclk does not have", lane0_end));
      // An override's freeze and its interpolator mux take the pins as they
      // are two edges before their own stages, so both act at one edge, which
      // the model's windows leave open. Pinning them fixes lane 1's window.
      wr(lane_reg(1, OVR_MISC), {9'd0, 7'(pin_codes(1).pi + 3), 16'd0});
      start = tracker[1].next_index();
      wr(lane_reg(1, OVR_EN), 32'h80);
      wait_cycles(20);
      tracker[1].keep_together(start, start + 1);
      edge_index = lane0_end - 1 - OVERRIDE_TO_END;
      while (edge_index < cycle + 20)
        edge_index += LOCK_WINDOW;
      start = tracker[1].next_index();
      before_accept(edge_index, "release of the interpolator override");
      wr(lane_reg(1, OVR_EN), 32'h0);
      if (last_accept != edge_index)
        fail($sformatf("override released at edge %0d, not at %0d", last_accept, edge_index));
      wait_cycles(20);
      tracker[1].keep_together(start, start + 1);
      locks_steady(4'b0011);
      @(negedge clk);
      #0.4;
      if (tracker[1].lead().window_count != tracker[0].lead().window_count + 1 || !window_known(1))
        fail($sformatf("lane 1 at window count %0d against lane 0's %0d after the override",
                       tracker[1].lead().window_count, tracker[0].lead().window_count));
      kick(4'b0001, fall);
      channel[1].centre += KICK_CODES;
      kick_end[1] = kick_end[0];
      fall_certain(4'b0011, fall);
      set_edge = unlock_set_edge(fall, aclk_rise_edge);
      if (unlock_set_edge(fall - 1, aclk_rise_edge) != set_edge)
        fail($sformatf("falls at edges %0d and %0d are not taken together", fall - 1, fall));
      w1c_at(set_edge + 2, "W1C after the events of two lanes taken together");
      check_unlock(4'b0001, fall, 1, 1, "lanes 0 and 1 at U and U-1");
      if (!fell_at(1, fall - 1))
        fail($sformatf("the lock of lane 1 did not fall at edge %0d, one before lane 0's", fall - 1));
      wait_cycles(40);
      if (first_after(irq_falls, fall) != set_edge + 2 + WRITE_DELAY + 2 || first_after(irq_rises, set_edge + 2) >= 0)
        fail($sformatf("irq fell at edge %0d and rose again at %0d after a W1C at %0d of two events taken together",
                       first_after(irq_falls, fall), first_after(irq_rises, set_edge + 2), set_edge + 2));
      expect_reg(IRQ_STATUS, 0, ~32'hF);

      // W1C ON THE OTHER PARITY
      // Lane 1's windows now end one edge before lane 0's, at the other
      // parity of s_axi_aclk, so the two W1C cases meet U+1 and U-1 where
      // they met U and U-2 on lane 0, or the reverse.
      @(negedge clk);
      #0.4;
      lane = -1;
      for (int k = 3; k > 0; k--)
        if (window_known(k) && window_known(0)
            && axi_edge(cycle + LOCK_WINDOW - tracker[k].lead().window_count)
               != axi_edge(cycle + LOCK_WINDOW - tracker[0].lead().window_count))
          lane = k;
      if (lane < 0) begin
        fail("no lane's lock windows end at the other parity of s_axi_aclk from lane 0's");
      end else begin
        kick(4'(1 << lane), fall);
        fall_certain(4'(1 << lane), fall);
        check_unlock(4'(1 << lane), fall, 1, 1, $sformatf("lane %0d, windows ending at the other parity", lane));
        for (int earlier = 0; earlier < 2; earlier++) begin
          kick(4'(1 << lane), fall, 0);
          fall_certain(4'(1 << lane), fall);
          set_edge = unlock_set_edge(fall, aclk_rise_edge);
          w1c_around_fall(4'(1 << lane), fall, set_edge - WRITE_DELAY - 2 * earlier,
                          $sformatf("lane %0d, W1C accepted %0d edges before the edge that takes the event", lane,
                                    WRITE_DELAY + 2 * earlier));
        end
      end

      // LEAVING AND REACHING READY AT U
      calibrate_burst(2);
      seen = 0;
      for (int offset = -2; offset <= 1; offset++)
        leave_trial(2, offset, seen);
      for (int offset = -1; offset <= 1; offset++)
        reach_trial(2, offset, seen);
      if (seen != 4'hF)
        fail($sformatf("the trials never left READY at U-1 and U, or reached it at U-1 and U (%b)", seen));

      // ALIGN
      // Lane 3 loses its link long before U and finds it again long after.
      kick(4'b1000, fall);
      while (cycle < fall - 120)
        @(negedge clk);
      queue_errors(3, 200);
      fall_certain(4'b1000, fall);
      check_unlock(4'b1000, fall, 0, 1, "lane 3 in ALIGN");
      expect_reg(IRQ_STATUS, 0, IRQ_UNLOCK);
      wait_ready(3, "realignment after ALIGN");
      if (first_after(link_falls[3], fall - 200) + LINK_TO_STATE > fall - 20
          || first_after(link_rises[3], fall - 120) + LINK_TO_STATE < fall + 20)
        fail($sformatf("lane 3 left READY at %s and came back at %s, not in ALIGN around U",
                       from_u(first_after(link_falls[3], fall - 200) + LINK_TO_STATE, fall),
                       from_u(first_after(link_rises[3], fall - 120) + LINK_TO_STATE, fall)));

      // EYE SCAN, FALL AFTER THE FIRST FREEZE
      // The lock holds from the first freeze to es_done, so kicks in the scan
      // set nothing. The bit is read just after es_done, before a window that
      // starts after the scan can end.
      locks_steady(4'hF);
      wr(IRQ_STATUS, IRQ_MASK);
      wr(ES_CTRL, {16'd16, 14'd0, 2'd0});
      wr(CMD, 32'h2);
      start = last_accept;
      while (!tracker[0].resolved(scan_first_change, edge_index) && cycle - start < 400)
        wait_cycles(1);
      if (!tracker[0].resolved(scan_first_change, edge_index))
        fail("the first freeze of the scan of lane 0 is not placed");
      for (int i = 0; i < 5; i++) begin
        wait_cycles(500);
        channel[0].centre += KICK_CODES;
        kick_end[0] = cycle + KICK_CYCLES;
      end
      wait_engine_idle(scan_cycles(16) + 2000);
      rd(IRQ_STATUS, data);
      if (data[4] || !data[0] || first_after(irq_rises, edge_index) >= 0)
        fail($sformatf("IRQ_STATUS %h after a scan of lane 0 with kicks, irq rising at edge %0d", data,
                       first_after(irq_rises, edge_index)));
      if (first_after(lock_falls[0], edge_index) >= 0)
        fail($sformatf("the lock of lane 0 fell at edge %0d in the scan, which ended before %0d",
                       first_after(lock_falls[0], edge_index), last_accept));
      wr(IRQ_STATUS, IRQ_MASK);

      // RE-TRACK WINDOW OF A SCAN
      // Falls at the take as the lane sees it (A + COMMAND_PATH) and at the
      // edge before the first freeze set the bit. Each lane's windows end at
      // one parity of s_axi_aclk, so the lane is picked for the offset.
      locks_steady(4'hF);
      @(negedge clk);
      #0.4;
      lane = lane_at_offset(4'hF, COMMAND_PATH);
      if (lane < 0) begin
        fail("no lane's lock window ends on the take of a command");
      end else begin
        scan_around_fall(lane, COMMAND_PATH, edge_index, fall, start);
        check_unlock(4'(1 << lane), fall, 1, 1, $sformatf("lane %0d at the take of its scan command", lane));
        wait_engine_idle(scan_cycles(0) + 2000);
      end
      locks_steady(4'hF);
      @(negedge clk);
      #0.4;
      lane = lane_at_offset(4'hF, FIRST_FREEZE - 1);
      if (lane < 0) begin
        fail("no lane's lock window ends on the edge before a first freeze");
      end else begin
        scan_around_fall(lane, FIRST_FREEZE - 1, edge_index, fall, start);
        check_unlock(4'(1 << lane), fall, 1, 1, $sformatf("lane %0d at the edge before its scan's first freeze", lane));
        wait_engine_idle(scan_cycles(0) + 2000);
      end

      // FIRST FREEZE, THEN ES_DONE
      // The window that would end at the freeze edge restarts there, so the
      // lock holds through the scan. The next window starts at the last
      // release, and a fall at its end is the earliest after es_done.
      locks_steady(4'hF);
      @(negedge clk);
      #0.4;
      lane = lane_at_offset(4'hF, FIRST_FREEZE);
      if (lane < 0) begin
        fail("no lane's lock window ends on a first freeze");
      end else begin
        scan_around_fall(lane, FIRST_FREEZE, edge_index, fall, start);
        if (schedules_fell_at(lane, fall) > 0)
          fail($sformatf("the model let lane %0d's lock fall at the freeze edge %0d", lane, fall));
        rd(lane_reg(lane, TIMING), data);
        if (!data[16])
          fail($sformatf("lane %0d: TIMING %h in the scan after a window ended at its first freeze", lane, data));
        wait_scan_done(lane, edge_index, done_edge);
        if (first_after(irq_rises, fall - 8) >= 0)
          fail($sformatf("lane %0d: irq rose at %s for a window that ended at the first freeze", lane,
                         from_u(first_after(irq_rises, fall - 8), fall)));
        unlock_after_scan(lane, done_edge, $sformatf("lane %0d in the first window after es_done", lane));
      end

      // LATEST WINDOW AFTER ES_DONE
      // An interpolator override held over the scan's end and released at the
      // last release restarts the window there once more, which moves the
      // first end after es_done as late as an edge of s_axi_aclk allows.
      locks_steady(4'hF);
      lane = 3;
      wr(ES_CTRL, {16'd0, 14'd0, 2'(lane)});
      wr(lane_reg(lane, OVR_MISC), {9'd0, 7'(pin_codes(lane).pi + 3), 16'd0});
      wr(CMD, 32'h2);
      edge_index = last_accept;
      done_edge = edge_index + COMMAND_PATH + scan_cycles(0);
      start = tracker[lane].next_index();
      before_accept(done_edge - TAIL_CYCLES - 40 - WRITE_DELAY, "interpolator override");
      wr(lane_reg(lane, OVR_EN), 32'h80);
      wait_cycles(20);
      tracker[lane].keep_together(start, start + 1);
      start = tracker[lane].next_index();
      before_accept(done_edge - TAIL_CYCLES - WRITE_DELAY, "release of the interpolator override");
      wr(lane_reg(lane, OVR_EN), 32'h0);
      if (last_accept != done_edge - TAIL_CYCLES - WRITE_DELAY)
        fail($sformatf("override released at edge %0d, not at %0d", last_accept,
                       done_edge - TAIL_CYCLES - WRITE_DELAY));
      wait_scan_done(lane, edge_index, done_edge);
      wait_cycles(16);
      tracker[lane].keep_together(start, start + 1);
      unlock_after_scan(lane, done_edge, $sformatf("lane %0d in a window restarted at es_done-%0d", lane, TAIL_CYCLES));

      // EYE SCAN, FALL BEFORE THE FIRST FREEZE
      // The engine takes the command 40 edges before U, and its first freeze
      // comes 80 edges after that take.
      wr(ES_CTRL, {16'd16, 14'd0, 2'd1});
      kick(4'b0010, fall);
      edge_index = fall - 40 - COMMAND_PATH;
      if (!axi_edge(edge_index))
        edge_index--;
      before_accept(edge_index, "scan command");
      wr(CMD, 32'h2);
      if (last_accept != edge_index)
        fail($sformatf("scan command accepted at edge %0d, not at %0d", last_accept, edge_index));
      fall_certain(4'b0010, fall);
      check_unlock(4'b0010, fall, 1, 1, "lane 1 in the re-track before its scan's first freeze");
      while (!tracker[1].resolved(scan_first_change, edge_index) && cycle - fall < 400)
        wait_cycles(1);
      if (!tracker[1].resolved(scan_first_change, edge_index) || edge_index <= fall)
        fail($sformatf("the scan of lane 1 froze at edge %0d, not after U at %0d", edge_index, fall));
      wait_engine_idle(scan_cycles(16) + 2000);
      expect_reg(IRQ_STATUS, 32'h11, 32'h11);
      locks_steady(4'b0010);

      // AXI RESET, BIT SET
      // The bit, its enable and irq stay through the reset, and the first
      // read after the release returns the bit.
      if (irq !== 1'b1)
        fail("irq low before the AXI reset with bit 4 set");
      start = cycle;
      axi_reset();
      axi.read(IRQ_STATUS, data, resp, accepted, 0, 1, 1);
      if (first_after(irq_falls, start) >= 0)
        fail($sformatf("irq fell at edge %0d in an AXI reset", first_after(irq_falls, start)));
      if (resp !== OKAY || data[4] !== 1'b1)
        fail($sformatf("first read after the AXI reset: IRQ_STATUS %h with response %0d", data, resp));
      expect_reg(IRQ_ENABLE, IRQ_UNLOCK);

      // AXI RESET, EVENT DURING IT
      kick(4'b0100, fall);
      fall_certain(4'b0100, fall);
      while (cycle < fall - 8)
        @(negedge clk);
      axi.abort = 1;
      s_axi_aresetn = 0;
      while (cycle < fall + 16)
        @(negedge clk);
      @(negedge s_axi_aclk);
      s_axi_aresetn = 1;
      axi.abort = 0;
      check_unlock(4'b0100, fall, 1, 1, "lane 2 in an AXI reset");
      axi.read(IRQ_STATUS, data, resp, accepted, 0, 1, 1);
      if (resp !== OKAY || data[4] !== 1'b1)
        fail($sformatf("first read after the AXI reset with an event in it: IRQ_STATUS %h with response %0d", data,
                       resp));

      // STANDBY
      // Parked lanes keep their locks, and nothing is set from standby to
      // READY again.
      locks_steady(4'hF);
      wr(IRQ_STATUS, IRQ_MASK);
      start = cycle;
      wr(CTRL, 32'h1F);
      wait_status(32'h100, 32'h10F, 300, "standby");
      wait_cycles(3 * LOCK_WINDOW);
      wr(CTRL, 32'hF);
      wait_status(32'hF, 32'h10F, 600, "release from standby");
      resync_links(4'hF);
      rd(IRQ_STATUS, data);
      if (data[4] || first_after(irq_rises, start) >= 0)
        fail($sformatf("IRQ_STATUS %h through standby", data));
      locks_steady(4'hF);
      wr(IRQ_STATUS, IRQ_MASK);

      // DISABLED LANE
      // Lane 3's lock clears in IDLE.
      start = cycle;
      wr(CTRL, 32'h7);
      wait_cycles(40);
      if (first_after(lock_falls[3], start) < 0)
        fail("the lock of lane 3 did not fall when the lane was disabled");
      rd(IRQ_STATUS, data);
      if (data[4] || first_after(irq_rises, start) >= 0)
        fail($sformatf("IRQ_STATUS %h after lane 3 was disabled", data));

      // TRAINING
      // Lane 3 is trained again and kicked at the start of every window that
      // follows a set lock, up to the end of DFE. Its lock falls in CTLE and in
      // DFE, and in neither may set the bit.
      begin
        int first_change;
        int ctle_edge;
        int dfe_edge;
        int ctle_falls;
        int dfe_falls;

        first_change = tracker[3].next_index();
        start = cycle;
        start_training(4'hF, 4'h8, UNLOCK_TRAIN_LONG);
        while (cycle < start + 2 * UNLOCK_TRAIN_LONG - LOCK_WINDOW) begin
          @(negedge clk);
          #0.4;
          if (tracker[3].lead().timing_lock && tracker[3].lead().window_count == KICK_FIRST && kick_end[3] < 0) begin
            channel[3].centre += KICK_CODES;
            kick_end[3] = cycle + KICK_CYCLES;
          end
        end
        if (!tracker[3].resolved(first_change, ctle_edge) || !tracker[3].resolved(first_change + 1, dfe_edge))
          fail("the model did not place lane 3's training states");
        ctle_falls = 0;
        dfe_falls = 0;
        foreach (lock_falls[3][i]) begin
          if (lock_falls[3][i] > ctle_edge + 8 && lock_falls[3][i] < dfe_edge - 8)
            ctle_falls++;
          if (lock_falls[3][i] > dfe_edge + 8 && lock_falls[3][i] < dfe_edge + UNLOCK_TRAIN_LONG - 8)
            dfe_falls++;
        end
        wait_status(32'h8, 32'h8, 4000, "training of lane 3");
        rd(IRQ_STATUS, data);
        if (data[4] || first_after(irq_rises, start) >= 0)
          fail($sformatf("IRQ_STATUS %h after lane 3 trained with %0d falls in CTLE and %0d in DFE", data, ctle_falls,
                         dfe_falls));
        if (ctle_falls == 0 || dfe_falls == 0)
          fail($sformatf("lane 3's lock fell %0d times in CTLE and %0d in DFE", ctle_falls, dfe_falls));
        note($sformatf("lane 3 trained with %0d falls of its lock in CTLE and %0d in DFE", ctle_falls, dfe_falls));
        resync_links(4'h8);
      end

      // MASTER RESET WITH AN EVENT HELD
      // With the bit set, lane 3 loses its lock at R1, so its event is held
      // when the synchronized reset asserts at R2. The bit, its enable, the
      // held event and irq clear, and a read held through the release returns
      // 0 at E8.
      kick(4'b0001, fall);
      fall_certain(4'b0001, fall);
      check_unlock(4'b0001, fall, 1, 1, "lane 0 before the master reset");
      kick(4'b1000, fall, 0);
      fall_certain(4'b1000, fall);
      while (cycle < fall - 1)
        @(negedge clk);
      if (axi_edge(fall))
        note("lane 3 loses its lock at R1, an edge of s_axi_aclk, so no edge takes its event before the reset");
      else
        note("lane 3 loses its lock at R1, no edge of s_axi_aclk, so its event meets the reset at R2");
      for (int k = 0; k < 4; k++)
        source[k].flush();
      master_reset_assert(1);
      repeat (3)
        @(negedge clk);
      side_done = 0;
      fork
        begin
          axi.read(IRQ_STATUS, data, resp, accepted, 0, 1, 1);
          side_done = 1;
        end
      join_none
      repeat (4)
        @(negedge clk);
      master_reset_release();
      start = cycle + 1;
      wait (side_done);
      if (resp !== OKAY || data !== 0 || accepted != start + 7)
        fail($sformatf("read held through the release: IRQ_STATUS %h with response %0d, accepted at E%0d", data, resp,
                       accepted - start + 1));
      expect_reg(IRQ_ENABLE, 0);
      wait_cycles(300);
      expect_reg(IRQ_STATUS, 0);
      if (first_after(irq_rises, fall) >= 0)
        fail($sformatf("irq rose at edge %0d after a master reset with an event held", first_after(irq_rises, fall)));
      if (set_delays != 2'b11)
        fail($sformatf("events set the bit at U+2 %0b and at U+3 %0b only", set_delays[2], set_delays[3]));
    endtask
  endclass

endmodule
