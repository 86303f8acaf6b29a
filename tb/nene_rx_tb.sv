`timescale 1ns / 1ps

module nene_rx_tb;
  import nrx_model_pkg::*;
  import tb_channel_pkg::*;
  import tb_loop_pkg::*;
  import tb_line_pkg::*;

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

  localparam bit [15:0] LANE_CFG = 16'h00;
  localparam bit [15:0] OVR_EN = 16'h04;
  localparam bit [15:0] OVR_TAP = 16'h08;
  localparam bit [15:0] OVR_MISC = 16'h0C;
  localparam bit [15:0] CODE_TAP = 16'h10;
  localparam bit [15:0] CODE_MISC = 16'h14;
  localparam bit [15:0] TIMING = 16'h18;
  localparam bit [15:0] LINK = 16'h1C;
  localparam bit [15:0] SEQ = 16'h20;

  localparam bit [31:0] ID_VALUE = 32'h4E52_5801;
  localparam bit [31:0] CTRL_MASK = 32'h0000_011F;
  localparam bit [31:0] IRQ_MASK = 32'h0000_000F;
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

  localparam int LINE_PERIOD = 139;
  localparam int N_CLASSES = 16;
  localparam int LANES_TRAIN_TIME = 1000;
  localparam int LANES_DWELL = 16;
  localparam int LANES_WORDS = 256;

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

  nene_rx dut (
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
  int scan_first_change;

  // Statistics log
  bit stats_log_on;
  int stats_log_lane;
  bit [79:0] stats_words[$];
  int stats_edges[$];
  bit [31:0] stats_memory [512];
  bit [31:0] stats_readback [512];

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

  function automatic void check_payload();
    int word;
    bit [127:0] want;

    word = lines.run_word - 1;
    if (word < 0)
      return;
    for (int k = 0; k < 4; k++)
      want[32*k +: 32] = payload(lines.current.number, k, word);
    if (ol_data != want)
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

  // The lane models learn of a write at its accepting edge, not at its
  // response, since the change can reach the lanes before BVALID.
  bit write_finished;
  int writes_before;

  task automatic write_full(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb,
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

  task automatic wr(input bit [15:0] addr, input bit [31:0] data);
    write_full(addr, data, 4'hF, OKAY);
  endtask

  task automatic read_full(input bit [15:0] addr, output bit [31:0] data, input bit [1:0] want,
                           input bit register_read = 1);
    bit [1:0] resp;
    int accepted;

    axi.read(addr, data, resp, accepted, 0, register_read);
    last_accept = accepted;
    last_data = data;
    if (accepted >= 0 && resp !== want)
      fail($sformatf("read of %h: response %0d, %0d expected", addr, resp, want));
  endtask

  task automatic rd(input bit [15:0] addr, output bit [31:0] data);
    read_full(addr, data, OKAY, addr < 16'h8000);
  endtask

  task automatic expect_reg(input bit [15:0] addr, input bit [31:0] want, input bit [31:0] mask = '1);
    bit [31:0] data;

    rd(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register %h reads %h, %h expected (mask %h)", addr, data, want, mask));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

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
    if (!old[4] && now[4]) begin
      for (int k = 0; k < 4; k++) begin
        if (lane_view[k] != LANE_IDLE) begin
          change = new("park", 1, 16 + park_extra[k]);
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

  function automatic void start_scan(int at);
    loop_change change;
    int k;
    int dwell;

    k = shadow_es[1:0];
    dwell = shadow_es[31:16];
    scan_first_change = tracker[k].next_index();
    change = new("freeze", 1, 16, 0, STREAM_SCAN);
    change.set_freeze = 1;
    change.es_freeze = 1;
    tracker[k].post(change, at);
    for (int s = 0; s <= 32; s++) begin
      if (s == 0)
        change = new("step 0 offset", 0, 8, 1, STREAM_SCAN);
      else
        change = new($sformatf("step %0d offset", s), dwell + 14, dwell + 90, 1, STREAM_SCAN);
      change.set_offset = 1;
      change.es_offset = s == 32 ? 7'd0 : 7'((4 * s + 64) % 128);
      tracker[k].post(change, at);
    end
    change = new("release freeze", 0, 4, 1, STREAM_SCAN);
    change.set_freeze = 1;
    change.es_freeze = 0;
    tracker[k].post(change, at);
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
      start_scan(at);
    end
    if (bits[2] && !engine_busy && lane_view[shadow_es[1:0]] != LANE_PARKED)
      engine_busy = 1;
  endfunction

  function automatic void apply_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb, int at);
    bit [15:0] a;
    bit [31:0] old;
    int k;

    a = addr & 16'hFFFC;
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
    end
    engine_busy = 0;
    lines.skew_window = 16;
  endfunction

  // rst_n falls at a falling edge of clk, the next one or, with at_once, the
  // one the caller stands at. The lanes clear a few edges later.
  task automatic master_reset_assert(input bit at_once = 0);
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

  task automatic master_reset_release();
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

  task automatic master_reset(input int length = 8);
    master_reset_assert();
    repeat (length - 1)
      @(negedge clk);
    master_reset_release();
    lines_quiet_until = cycle + 8;
  endtask

  // The AXI reset is held over two rising edges of s_axi_aclk and released at
  // a falling edge.
  task automatic axi_reset();
    axi.abort = 1;
    @(negedge clk);
    s_axi_aresetn = 0;
    repeat (2)
      @(posedge s_axi_aclk);
    @(negedge s_axi_aclk);
    s_axi_aresetn = 1;
    axi.abort = 0;
  endtask

  // Both resets start high and fall after a few cycles, so that every
  // asynchronous reset in the design sees a falling edge.
  task automatic power_up();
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

  task automatic resync_links(input bit [3:0] lanes);
    for (int k = 0; k < 4; k++) begin
      if (lanes[k]) begin
        link[k].restart(1, shadow_lane_cfg[k][16]);
        link_on[k] = 1;
        lane_view[k] = LANE_LINKED;
      end
    end
  endtask

  task automatic wait_status(input bit [31:0] want, input bit [31:0] mask, input int limit, input string what);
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

  task automatic bring_up(input bit [3:0] lanes, input int time_train, input bit line_en = 1);
    wr(TRAIN_TIME, time_train);
    wr(CTRL, {23'd0, line_en, 4'd0, lanes});
    wr(CMD, 32'h1);
    wait_status({28'd0, lanes}, 32'h0000_000F, 2 * time_train + 3000, "bring-up");
    wait_status({24'd0, lanes, 4'd0}, 32'h0000_00F0, 200, "alignment");
    resync_links(lanes);
  endtask

  function automatic void build_line(int start, bit [15:0] number, int skew [4], fault_e fault, int fault_lane,
                                     int fault_length, int words);
    int pad;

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

  task automatic wait_traffic_done(input int margin = 300);
    int start;

    start = cycle;
    while (source[0].queued() + source[1].queued() + source[2].queued() + source[3].queued() > 0)
      wait_cycles(16);
    wait_cycles(margin);
    if (lines.expected.size() > 0 || lines.in_run)
      fail($sformatf("%0d complete lines never left ol_", lines.expected.size()));
  endtask

  // STATUS REGISTERS AGAINST THE MODELS

  task automatic lane_status_once(input int k);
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

    if (link_on[k]) begin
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

  task automatic check_counters();
    expect_reg(LINE_COUNT, lines.lines_out);
    expect_reg(ABANDON_COUNT, lines.abandons);
    if (lines.lines_out > 0)
      expect_reg(LAST_LINE, {16'd0, lines.last_line});
  endtask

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

  task automatic note_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb, input int at);
    service_addr = addr;
    service_data = data;
    service_strb = strb;
    service_at = at;
    write_note_done = 0;
    write_note_go = 1;
    wait (write_note_done);
  endtask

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

  // Queues one line on every lane. start counts cycles of the lane streams,
  // and skew[k] delays lane k's marker.
  task automatic queue_line(input int start, input bit [15:0] number, input int skew [4],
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

  int status_lane;
  bit status_go;
  bit status_done;

  initial
    forever begin
      wait (status_go);
      status_go = 0;
      lane_status_once(status_lane);
      status_done = 1;
    end

  task automatic check_lane_status(input int k);
    status_lane = k;
    status_done = 0;
    status_go = 1;
    wait (status_done);
  endtask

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
      "workload": test_workload();
      "registers": test_registers();
      "reset_master": test_reset_master();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "eyescan": test_eyescan();
      "lanes": test_lanes();
      "line_faults": test_line_faults();
      "limits": test_limits();
      "training": test_training();
      "standby": test_standby();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

  initial begin
    #1;
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
    finish();
  end

  task automatic finish();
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

  task automatic measure_latency(output int latency);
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

  task automatic test_workload();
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
  task automatic rw_check(input bit [15:0] addr, input bit [31:0] mask, input bit [31:0] reset);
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

  task automatic ro_check(input bit [15:0] addr, input bit [31:0] want, input bit [31:0] mask = '1);
    expect_reg(addr, want, mask);
    write_full(addr, ~want, 4'hF, OKAY);
    expect_reg(addr, want, mask);
  endtask

  typedef struct {
    bit [15:0] addr;
    bit [31:0] value;
    bit [31:0] mask;
  } expected_reg_t;

  // Every register's value after reset, with the lanes idle.
  function automatic void reset_table(ref expected_reg_t table_out[$]);
    expected_reg_t entry;
    bit [15:0] global_addr [12] = '{ID, CTRL, CMD, STATUS, IRQ_STATUS, IRQ_ENABLE, LINE_COUNT, ABANDON_COUNT,
                                   SKEW_WINDOW, ES_CTRL, TRAIN_TIME, LAST_LINE};
    bit [31:0] global_value [12] = '{ID_VALUE, 0, 0, 0, 0, 0, 0, 0, 16, 32'h0400_0000, 4096, 0};
    bit [15:0] lane_offset [9] = '{LANE_CFG, OVR_EN, OVR_TAP, OVR_MISC, CODE_TAP, CODE_MISC, TIMING, LINK, SEQ};
    bit [31:0] lane_value [9] = '{LANE_CFG_RESET, 0, 0, 0, 0, 32'h0000_0820, 0, 0, 0};

    table_out.delete();
    for (int i = 0; i < 12; i++) begin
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

  task automatic check_reset_values();
    expected_reg_t table_regs[$];

    reset_table(table_regs);
    foreach (table_regs[i])
      expect_reg(table_regs[i].addr, table_regs[i].value, table_regs[i].mask);
    if (irq !== 1'b0)
      fail("irq set after reset");
    if (ol_valid !== 1'b0 || ol_sol !== 1'b0)
      fail("ol_valid or ol_sol set after reset");
  endtask

  // A write and a read started at the same falling edge of s_axi_aclk.
  task automatic write_with_read(input bit [15:0] write_addr, input bit [31:0] data, input bit [15:0] read_addr,
                                 output bit [31:0] read_data, output int write_at, output int read_at);
    bit [1:0] write_resp;
    bit [1:0] read_resp;

    fork
      axi.write(write_addr, data, 4'hF, write_resp, write_at);
      axi.read(read_addr, read_data, read_resp, read_at);
    join
    if (write_resp !== OKAY || read_resp !== OKAY)
      fail($sformatf("write %h and read %h together: responses %0d and %0d", write_addr, read_addr, write_resp,
                     read_resp));
    if (write_at != read_at)
      fail($sformatf("write and read issued together were accepted at edges %0d and %0d", write_at, read_at));
    note_write(write_addr, data, 4'hF, write_at);
  endtask

  task automatic wait_engine_idle(input int limit);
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

  task automatic test_registers();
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
        if (table_regs[i].addr inside {ID, STATUS, IRQ_STATUS, LINE_COUNT, ABANDON_COUNT, LAST_LINE}
            || (table_regs[i].addr >= 16'h1000 && table_regs[i].addr[7:0] >= CODE_TAP[7:0]))
          ro_check(table_regs[i].addr, table_regs[i].value, table_regs[i].mask);
    end
    expect_reg(CMD, 0);

    // ADDRESS DECODING
    write_full(SKEW_WINDOW + 2, 32'h33, 4'hF, OKAY);
    expect_reg(SKEW_WINDOW + 1, 32'h33);
    expect_reg(SKEW_WINDOW + 3, 32'h33);
    wr(SKEW_WINDOW, 16);
    unmapped = '{16'h0030, 16'h00FC, 16'h0100, 16'h0FFC, 16'h1024, 16'h10FC, 16'h1324, 16'h1400, 16'h7FFC,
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

    // WRITE AND READ AT ONE EDGE
    write_with_read(SKEW_WINDOW, 32'h5A, SKEW_WINDOW, data, write_at, read_at);
    if (data !== 16)
      fail($sformatf("a read with a write at the same edge returned %h, the old value 16 expected", data));
    expect_reg(SKEW_WINDOW, 32'h5A);
    wr(SKEW_WINDOW, 16);

    // COMMAND STROBES
    wr(ES_CTRL, 32'h0000_0001);
    expect_reg(ES_CTRL, 32'h0000_0001);
    wr(CMD, 32'h4);
    busy_start = last_accept;
    expect_reg(STATUS, 32'h200, 32'h200);
    wr(CMD, 32'h4);
    wait_engine_idle(2000);
    if (cycle - busy_start < 512 || cycle - busy_start > 700)
      fail($sformatf("es_clear kept the engine busy for %0d cycles", cycle - busy_start));
    wr(IRQ_STATUS, 32'hF);
    wr(ES_CTRL, 32'h0001_0001);
    wr(CMD, 32'h2);
    wait_cycles(120);
    wr(CMD, 32'h2);
    wait_engine_idle(4000);
    expect_reg(IRQ_STATUS, 32'h1, 32'h1);
    wr(IRQ_STATUS, 32'h1);
    wait_cycles(300);
    expect_reg(IRQ_STATUS, 32'h0, 32'h1);
    if (!tracker[1].settled())
      fail("the scan of lane 1 did not end as one scan");

    // W1C AGAINST A SIMULTANEOUS EVENT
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
      write_with_read(IRQ_STATUS, 32'h2, IRQ_STATUS, sim_read, write_at, read_at);
      wait_cycles(60);
      rd(IRQ_STATUS, later);
      if (lines.abandons != abandons + 1)
        fail($sformatf("trial %0d: the line model saw %0d abandons", trial, lines.abandons - abandons));
      if (sim_read[1] == later[1])
        fail($sformatf("W1C at edge %0d after the marker: bit 1 read %0b with the write and %0b after", write_at -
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
    wr(IRQ_STATUS, 32'hF);
    wr(IRQ_ENABLE, 32'hF);
    wait_cycles(8);
    if (irq !== 1'b0)
      fail("irq set with IRQ_STATUS clear");
    start = stream_now();
    queue_line(start, 16'd100, skew, FAULT_NO_MARKER, 3, 0, 0);
    wait_cycles(80);
    expect_reg(IRQ_STATUS, 32'h2);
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
    expect_reg(IRQ_STATUS, 0);
  endtask

  // RESET TESTS

  typedef enum {TRANSFER_WRITE, TRANSFER_READ, TRANSFER_STATS} transfer_e;

  bit side_done;
  bit [1:0] transfer_resp;
  bit [31:0] transfer_data;
  int transfer_accept;
  int transfer_issue;
  bit transfer_done;
  int rvalid_edge;

  always @(negedge s_axi_aclk) begin
    #1.5;
    if (s_axi_rvalid === 1'b1 && rvalid_edge < 0)
      rvalid_edge = cycle;
  end

  task automatic run_transfer(input transfer_e kind, input bit [15:0] addr, input bit [31:0] data,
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
  task automatic master_reset_during(input transfer_e kind, input int delay);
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

  task automatic check_short_reset_values();
    expect_reg(CTRL, 0);
    expect_reg(STATUS, 0);
    expect_reg(IRQ_STATUS, 0);
    expect_reg(LINE_COUNT, 0);
    expect_reg(ABANDON_COUNT, 0);
    expect_reg(TRAIN_TIME, 4096);
    for (int k = 0; k < 4; k++)
      expect_reg(lane_reg(k, SEQ), 0);
  endtask

  task automatic test_reset_master();
    int start;
    bit [1:0] resp;
    int accepted;
    bit [31:0] data;
    int completed;
    int sol_delay;
    int sol_edge;

    watchdog_cycles = 30000;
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
  task automatic reset_from_busy_state();
    bit [31:0] data;
    bit [1:0] resp;
    int accepted;
    int release_edge;
    int arready_edge;
    int start;
    int skew [4];

    bring_up(4'hF, 32);
    wr(IRQ_STATUS, 32'hF);
    wr(IRQ_ENABLE, 32'h1);
    wr(ES_CTRL, {16'd16, 14'd0, 2'd1});
    wr(CMD, 32'h2);
    wait_engine_idle(4000);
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

  // AXI RESET

  int axi_release_edges;

  always @(posedge s_axi_aclk)
    axi_release_edges = s_axi_aresetn ? axi_release_edges + 1 : 0;

  always @(negedge s_axi_aclk) begin
    #1.5;
    if (clock_checks && axi_release_edges <= 1 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
                                   || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail("AXI handshake active in or just after the AXI reset");
  end

  task automatic axi_reset_during(input transfer_e kind, input int delay);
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
    if (first_access < release_edge + 6)
      fail($sformatf("read accepted %0d edges after the AXI reset release", first_access - release_edge));
    expect_reg(SKEW_WINDOW, shadow_skew);
  endtask

  task automatic test_reset_axi();
    int start;
    int lines_sent;

    watchdog_cycles = 30000;
    power_up();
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
  task automatic both_resets(input bit fresh = 0);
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
  task automatic random_traffic(input int length);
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

  task automatic test_reset_both();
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

        axi.read(stats_addr(next_random() % 4, next_random() % 512), data, resp, accepted, 0, 0);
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

  typedef struct {
    int step;
    int word;
    bit early;                    // issued during the dwell, before the sweep
    bit [31:0] value;
    bit [1:0] resp;
    int accepted;
  } sweep_read_t;

  sweep_read_t sweep_reads[$];
  int scan_starts [32];
  bit [1:0] sweep_phases;           // readouts accepted at each divider phase

  // Replays the logged words through the statistics model with every dwell
  // starting shift edges after its step's offset reached the lane.
  function automatic void stats_replay(int shift, int dwell);
    stats_model model;
    bit active;
    int next_step;

    model = new();
    model.reset();
    model.mem = stats_memory;
    active = 0;
    next_step = 0;
    foreach (stats_words[i]) begin
      if (next_step < 32 && stats_edges[i] == scan_starts[next_step] + shift) begin
        model.start_dwell(5'(next_step), dwell);
        active = 1;
        next_step++;
      end
      model.observe(stats_words[i][39:0], stats_words[i][79:40]);
      if (active && model.dwell_done()) begin
        model.sweep();
        active = 0;
      end
    end
    stats_memory = model.mem;
  endfunction

  // Reads entries of the step being counted or swept, timed from the edge at
  // which the step's offset reached the lane. A readout during the dwell
  // returns the count from before the step, and one during the sweep waits
  // for it and returns the count after.
  int scan_step_seen;

  task automatic sweep_reader(input int k, input int first_change, input int dwell);
    bit [31:0] status;
    sweep_read_t entry;
    int edge_index;
    int start;

    for (int s = 2; s < 32; s += 3) begin
      start = cycle;
      while (!tracker[k].resolved(first_change + 1 + s, edge_index)) begin
        wait_cycles(1);
        if (cycle - start > 3000) begin
          fail($sformatf("step %0d of the scan never reached lane %0d", s, k));
          return;
        end
      end
      entry.step = s;
      entry.word = s * N_CLASSES + (s % N_CLASSES);
      entry.early = s % 9 == 5;
      while (cycle < edge_index + (entry.early ? 7 : dwell + 10))
        wait_cycles(1);
      axi.read(stats_addr(k, entry.word), entry.value, entry.resp, entry.accepted, 0, 0);
      sweep_reads.push_back(entry);
      rd(STATUS, status);
      if (!status[9] || status[20:16] < scan_step_seen)
        fail($sformatf("STATUS %h during step %0d of the scan", status, s));
      scan_step_seen = status[20:16];
    end
  endtask

  task automatic run_scan(input int k, input int dwell);
    bit [31:0] data;
    int first;
    int start;

    sweep_reads.delete();
    stats_words.delete();
    stats_edges.delete();
    stats_log_lane = k;
    stats_log_on = 1;
    wr(ES_CTRL, {16'(dwell), 14'd0, 2'(k)});
    wait_cycles(4);
    wr(CMD, 32'h2);
    first = scan_first_change;
    side_done = 0;
    fork
      begin
        sweep_reader(k, first, dwell);
        side_done = 1;
      end
    join_none

    scan_step_seen = 0;
    start = cycle;
    wait_cycles(200);
    wr(CMD, 32'h4);
    wait (side_done);
    forever begin
      rd(STATUS, data);
      if (!data[9])
        break;
      if (cycle - start > 32 * (dwell + 120)) begin
        fail("scan still busy");
        break;
      end
      wait_cycles(20);
    end
    engine_busy = 0;
    stats_log_on = 0;
    if (scan_step_seen < 26)
      fail($sformatf("STATUS showed step %0d at most during the scan", scan_step_seen));
    expect_reg(IRQ_STATUS, 32'h1, 32'h1);
    wr(IRQ_STATUS, 32'h1);
    for (int s = 0; s < 32; s++)
      if (!tracker[k].resolved(first + 1 + s, scan_starts[s]))
        fail($sformatf("the offset of step %0d is not resolved", s));
    if (!tracker[k].settled())
      fail("the freeze of the scanned lane was not released");
  endtask

  task automatic read_back(input int k, input int words);
    for (int w = 0; w < words; w++)
      read_full(stats_addr(k, w), stats_readback[w], OKAY, 0);
  endtask

  // Finds the dwell alignment that explains every count read back.
  task automatic match_scan(input int dwell, input int words, input bit [31:0] prior [512], inout int shift);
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
      stats_replay(d, dwell);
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
    stats_replay(best, dwell);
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
        sweep_phases[(sweep_reads[i].accepted - scan_starts[sweep_reads[i].step]) & 1] = 1;
    foreach (sweep_reads[i]) begin
      bit [31:0] want;

      want = sweep_reads[i].early ? prior[sweep_reads[i].word] : stats_memory[sweep_reads[i].word];
      if (sweep_reads[i].resp !== OKAY || sweep_reads[i].value !== want)
        fail($sformatf("readout of word %0d %s step %0d: %0d (response %0d), %0d expected",
                       sweep_reads[i].word, sweep_reads[i].early ? "during the dwell of" : "during the sweep of",
                       sweep_reads[i].step, sweep_reads[i].value, sweep_reads[i].resp, want));
      if (verbose)
        note($sformatf("readout of step %0d accepted %0d edges after its offset", sweep_reads[i].step,
                       sweep_reads[i].accepted - scan_starts[sweep_reads[i].step]));
    end
    note($sformatf("scan with dwell %0d: %0d words match, dwell starts %0d edges after the offset, %0d readouts during sweeps",
                   dwell, words, best, sweep_reads.size()));
  endtask

  task automatic test_eyescan();
    bit [31:0] data;
    bit [31:0] prior [512];
    int shift;
    int entry;
    bit [1:0] resp;
    int accepted;
    int reads;

    watchdog_cycles = 60000;
    power_up();
    bring_up(4'hF, 64);
    wr(ES_CTRL, 32'h0010_0002);
    wr(CMD, 32'h4);
    wait_engine_idle(2000);
    for (int w = 0; w < 512; w += 73)
      expect_reg(stats_addr(2, w), 0);
    wr(IRQ_STATUS, 32'hF);

    // FIRST SCAN, DWELL 16
    for (int w = 0; w < 512; w++)
      prior[w] = 0;
    run_scan(2, 16);
    read_back(2, 512);
    shift = -1000;
    match_scan(16, 512, prior, shift);

    // SECOND SCAN, DWELL 17, ON TOP OF THE FIRST
    prior = stats_memory;
    run_scan(2, 17);
    read_back(2, 128);
    match_scan(17, 128, prior, shift);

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
        read_full(stats_addr(2, 300), data, OKAY, 0);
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

  task automatic test_lanes();
    bit [31:0] prior [512];
    int shift;

    watchdog_cycles = 100000;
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
    for (int w = 0; w < 512; w++)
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
  endtask

  // FREQUENCY OFFSET

  // The eye of a lane moves by a drift in codes a cycle, which the timing
  // loop follows through F. During a scan F and the lock hold while P goes on
  // adding F >>> 8, so the interpolator code must stay on the eye centre plus
  // the step's offset and be back on the centre at the release. The code
  // walks away from the eye by the error of the held F, up to 3% here, which
  // is why the dwell is short: at 0.05 codes a cycle a scan of dwell 16 moves
  // the eye by 78 codes, which a P held through the dwell would miss by 50,
  // while the held F loses no more than 3.
  localparam real DRIFT_BOUND = 8.0;  // codes, as after the phase step of the limits run
  localparam int DRIFT_DWELL = 16;

  int drift_lane = -1;
  real drift_worst;
  int drift_last_out;               // last edge with the code out of bounds
  bit [6:0] drift_codes [int];      // code at the pins after each edge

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

  // Drifts lane k's eye, and scans the lane once the loop has followed.
  task automatic drift_scan(input int k, input real drift);
    bit [31:0] data;
    bit [31:0] status;
    bit [31:0] held;
    bit held_set;
    int first;
    int freeze_edge;
    int release_edge;
    int freeze_cycles;
    int step;
    int start;
    int freq_held;
    bit [6:0] code_before;
    bit [6:0] code_after;
    real expected;
    real miss;

    channel[k].drift = drift;
    wait_cycles(2500);

    // LOCKED
    drift_worst = 0.0;
    drift_last_out = -1;
    drift_codes.delete();
    drift_lane = k;
    wait_cycles(256);
    note($sformatf("lane %0d locked on a drift of %.3f codes a cycle: F %0d, at most %.1f codes off the eye centre", k,
                   drift, tracker[k].lead().acc_freq, drift_worst));
    if (drift_last_out >= 0)
      fail($sformatf("lane %0d locked at most %.1f codes off the eye centre", k, drift_worst));

    // SCAN
    // A TIMING read counts for the dwell when the engine is still busy after it.
    drift_worst = 0.0;
    wr(ES_CTRL, {16'(DRIFT_DWELL), 14'd0, 2'(k)});
    wr(CMD, 32'h2);
    first = scan_first_change;
    start = cycle;
    held_set = 0;
    status = 32'h200;
    while (status[9] && cycle - start < 32 * (DRIFT_DWELL + 60)) begin
      wait_cycles(200);
      rd(lane_reg(k, TIMING), data);
      rd(STATUS, status);
      if (!status[9])
        break;
      if (held_set && data != held)
        fail($sformatf("lane %0d TIMING %h during the dwell, %h before", k, data, held));
      held = data;
      held_set = 1;
      freq_held = tracker[k].lead().acc_freq;
    end
    wait_engine_idle(200);
    wait_cycles(8);

    // P advanced by F >>> 8, which is sts_freq, at every edge of the dwell.
    // The code is P's top seven bits, so it may miss the sum by one code.
    if (!held_set || !tracker[k].resolved(first, freeze_edge) || !tracker[k].resolved(first + 34, release_edge)) begin
      fail($sformatf("lane %0d scan with a drift: no TIMING read during the dwell, or its edges unresolved", k));
      drift_lane = -1;
      return;
    end
    freeze_cycles = release_edge - freeze_edge;
    code_before = drift_codes[freeze_edge - 1];
    code_after = drift_codes[release_edge + 2];
    step = int'($signed(held[15:0]));
    expected = real'(step) * real'(freeze_cycles) / 8192.0;
    miss = real'(code_after) - real'(code_before) - expected;
    while (miss >= 64.0)
      miss -= 128.0;
    while (miss < -64.0)
      miss += 128.0;
    note($sformatf("lane %0d dwell of %0d edges with F at %0d (F >>> 8 %0d): code %0d before, %0d after, %.1f codes of advance",
                   k, freeze_cycles, freq_held, step, code_before, code_after, expected));
    if (freeze_cycles < 32 * DRIFT_DWELL)
      fail($sformatf("lane %0d dwell of %0d edges", k, freeze_cycles));
    if (miss > 2.0 || miss < -2.0)
      fail($sformatf("lane %0d code after the dwell is %.1f codes from the one before plus %0d edges of F >>> 8", k,
                     miss, freeze_cycles));

    // RELEASED
    while (cycle < release_edge + 600)
      wait_cycles(1);
    drift_lane = -1;
    note($sformatf("lane %0d at most %.1f codes off the eye centre from the start of the scan to 600 cycles after it, F %0d",
                   k, drift_worst, tracker[k].lead().acc_freq));
    if (drift_last_out >= 0)
      fail($sformatf("lane %0d interpolator %.1f codes off the eye centre, the last time %0d cycles after the release",
                     k, drift_worst, drift_last_out - release_edge));
  endtask

  // LINE FAULTS

  task automatic test_line_faults();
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
  endtask

  // LIMITS

  // The field of lane k's pins must hold one value for a number of cycles.
  task automatic expect_held(input int k, input string field, input int value, input int cycles);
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

  task automatic expect_freq(input int k, input bit [15:0] value);
    bit [31:0] data;

    for (int i = 0; i < 3; i++) begin
      rd(lane_reg(k, TIMING), data);
      if (data[15:0] !== value)
        fail($sformatf("lane %0d sts_freq %h, %h expected at the limit", k, data[15:0], value));
      wait_cycles(40);
    end
  endtask

  task automatic test_limits();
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

  task automatic test_training();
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

  task automatic test_standby();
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

endmodule
