`timescale 1ns / 1ps

module rx_lane_tb;
  import nrx_model_pkg::*;

  // The eight-class derivative's bench defines NENE_RX_CLASSES.
`ifdef NENE_RX_CLASSES
  localparam int N_CLASSES = `NENE_RX_CLASSES;
`else
  localparam int N_CLASSES = 16;
`endif
  localparam int ADDR_BITS = 5 + $clog2(N_CLASSES);
  localparam int WORDS = 32 * N_CLASSES;
  localparam int REPLY_DELAY = 5;       // pin cycle of es_rd_req to es_rd_valid, port free
  localparam int WAIT_LIMIT = 8;        // es_done to the reply of a readout that waited
  localparam int DONE_LIMIT = 40;       // cycles past the shortest sweep or clear
  localparam bit [ADDR_BITS-1:0] ADDR_MOVE = 1 << (ADDR_BITS - 1);   // step bit 4

  // SETTINGS

  int seed = 1;
  real period_ns = 13.333;
  int errors;
  int watchdog_cycles = 40000;

  // CLOCK AND RESET

  logic clk = 0;
  logic rst_n = 0;
  int cycle;

  // DUT

  logic [39:0] fe_data = '0;
  logic [39:0] fe_err = '0;
  logic align_en = 0;
  logic es_start = 0;
  logic es_clear = 0;
  logic [4:0] es_step = '0;
  logic [15:0] es_dwell = '0;
  logic es_rd_req = 0;
  logic [ADDR_BITS-1:0] es_rd_addr = '0;
  logic [7:0] ovr_en = '0;
  logic [29:0] ovr_tap = '0;
  logic [5:0] ovr_ref = '0;
  logic [3:0] ovr_ctle = '0;
  logic [6:0] ovr_pi = '0;
  wire es_busy;
  wire es_done;
  wire es_rd_valid;
  wire [31:0] es_rd_data;
  wire [3:0] scan_out;
  wire [29:0] fe_dfe_tap;
  wire [5:0] fe_slicer_ref;
  wire [3:0] fe_ctle;
  wire [6:0] fe_pi_code;
  wire [31:0] lk_data;
  wire [3:0] lk_k;
  wire lk_valid;
  wire lk_aligned;
  wire lk_err;
  wire [29:0] sts_tap;
  wire [5:0] sts_ref;
  wire [3:0] sts_ctle;
  wire [6:0] sts_pi;
  wire [15:0] sts_freq;
  wire sts_timing_lock;
  wire [5:0] sts_align_offset;
  wire [15:0] sts_err_count;

`ifdef NENE_RX_CLASSES
  rx_lane_c8 dut (
`else
  rx_lane dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .fe_data(fe_data),
    .fe_err(fe_err),
    .fe_dfe_tap(fe_dfe_tap),
    .fe_slicer_ref(fe_slicer_ref),
    .fe_ctle(fe_ctle),
    .fe_pi_code(fe_pi_code),
    .lk_data(lk_data),
    .lk_k(lk_k),
    .lk_valid(lk_valid),
    .lk_aligned(lk_aligned),
    .lk_err(lk_err),
    .cfg_dfe_gain(3'd0),
    .cfg_ctle_gain(3'd0),
    .cfg_pi_kp(3'd0),
    .cfg_pi_ki(3'd0),
    .cfg_ovr_en(ovr_en),
    .cfg_ovr_tap(ovr_tap),
    .cfg_ovr_ref(ovr_ref),
    .cfg_ovr_ctle(ovr_ctle),
    .cfg_ovr_pi(ovr_pi),
    .cfg_descramble_en(1'b0),
    .ctl_park(1'b0),
    .ctl_ctle_en(1'b0),
    .ctl_dfe_en(1'b0),
    .ctl_timing_en(1'b0),
    .ctl_align_en(align_en),
    .es_freeze(1'b0),
    .es_offset(7'd0),
    .es_start(es_start),
    .es_clear(es_clear),
    .es_step(es_step),
    .es_dwell(es_dwell),
    .es_busy(es_busy),
    .es_done(es_done),
    .es_rd_req(es_rd_req),
    .es_rd_addr(es_rd_addr),
    .es_rd_valid(es_rd_valid),
    .es_rd_data(es_rd_data),
    .sts_tap(sts_tap),
    .sts_ref(sts_ref),
    .sts_ctle(sts_ctle),
    .sts_pi(sts_pi),
    .sts_freq(sts_freq),
    .sts_timing_lock(sts_timing_lock),
    .sts_align_offset(sts_align_offset),
    .sts_err_count(sts_err_count)
  );

  // REPORTING

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %t: %s", $realtime, text);
  endfunction

  // EXPECTED STATE

  stats_model #(N_CLASSES) stats;
  bit [31:0] random_state = 32'h6A09_E667;

  bit command_open;
  bit command_clear;
  int command_cycle;              // pin cycle of the accepted command
  int command_dwell;
  int done_cycle = -100;

  bit read_open;
  bit read_waits;                 // met a sweep or a clear
  bit [ADDR_BITS-1:0] read_addr;
  int read_cycle;                 // pin cycle of es_rd_req
  bit [31:0] last_reply;
  int replies;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit [ADDR_BITS-1:0] stats_word(int step, int class_index);
    return ADDR_BITS'(step * N_CLASSES + class_index);
  endfunction

  // PORT CHECKS

  // Outputs as the last rising edge left them. A command at the pins in
  // cycle T0 raises es_busy from cycle T0+2 until the cycle of es_done.
  function automatic void check_command();
    int shortest;

    if (es_done) begin
      shortest = command_clear ? WORDS : command_dwell + N_CLASSES;
      if (!command_open) begin
        fail("es_done with no command in progress");
      end else begin
        if (es_busy)
          fail("es_busy still high in the cycle of es_done");
        if (cycle <= command_cycle + shortest)
          fail($sformatf("es_done only %0d cycles after the command, over %0d expected", cycle - command_cycle,
                         shortest));
        if (command_clear)
          stats.clear();
        else
          stats.sweep();
        command_open = 0;
        done_cycle = cycle;
      end
    end else if (command_open) begin
      shortest = command_clear ? WORDS : command_dwell + N_CLASSES;
      if (cycle < command_cycle + 2 && es_busy)
        fail($sformatf("es_busy high %0d cycles after the command", cycle - command_cycle));
      if (cycle >= command_cycle + 2 && !es_busy)
        fail($sformatf("es_busy low %0d cycles after the command, before es_done", cycle - command_cycle));
      if (cycle > command_cycle + shortest + DONE_LIMIT) begin
        fail($sformatf("no es_done %0d cycles after the command", cycle - command_cycle));
        command_open = 0;
      end
    end else if (es_busy) begin
      fail("es_busy high with no command in progress");
    end
  endfunction

  // es_rd_data holds the last reply in every other cycle.
  function automatic void check_readout();
    bit [31:0] want;

    if (es_rd_valid) begin
      if (!read_open) begin
        fail("es_rd_valid with no readout outstanding");
        return;
      end
      want = stats.mem[read_addr];
      if (es_rd_data !== want)
        fail($sformatf("readout of word %0d: %h expected, %h seen", read_addr, want, es_rd_data));
      if (!read_waits && cycle != read_cycle + REPLY_DELAY)
        fail($sformatf("readout of word %0d replied %0d cycles after the request, %0d expected", read_addr,
                       cycle - read_cycle, REPLY_DELAY));
      if (read_waits && (command_open || done_cycle < read_cycle))
        fail($sformatf("readout of word %0d replied before the sweep or clear had ended", read_addr));
      last_reply = es_rd_data;
      read_open = 0;
      replies++;
      return;
    end

    if (es_rd_data !== last_reply)
      fail($sformatf("es_rd_data %h with no reply, the last reply %h held", es_rd_data, last_reply));
    if (read_open && !read_waits && cycle > read_cycle + REPLY_DELAY) begin
      fail($sformatf("no reply %0d cycles after the readout of word %0d", cycle - read_cycle, read_addr));
      read_open = 0;
    end
    if (read_open && read_waits && !command_open && cycle > done_cycle + WAIT_LIMIT) begin
      fail($sformatf("no reply %0d cycles after the es_done that the readout of word %0d waited for",
                     cycle - done_cycle, read_addr));
      read_open = 0;
    end
  endfunction

  // LINK WORDS

  // The link word of the word driven at one falling edge is at the pins
  // after the fifth rising edge, so it is judged five ticks later.
  localparam int LINK_DELAY = 5;

  typedef struct {
    bit aligned;
    bit err;
    bit [3:0] k;
    bit [31:0] data;
    bit [31:0] free;
    bit [3:0] test;               // symbols that carry groups under test
  } link_word_t;

  link_tx tx;
  link_model rx;
  bit link_drive;
  bit link_check;
  bit [3:0] test_cycles[$];       // of each cycle of four symbols queued in tx
  bit [3:0] test_ahead;           // of the cycle whose symbols start in the word driven last
  link_word_t link_expected[$];
  int link_words;
  int link_error_words;
  int test_groups;
  int test_k_flags;

  function automatic void check_link();
    link_word_t want;

    if (link_expected.size() < LINK_DELAY)
      return;
    want = link_expected.pop_front();
    if (!link_check)
      return;
    link_words++;
    if (want.err)
      link_error_words++;
    test_groups += $countones(want.test);
    test_k_flags += $countones(lk_k & want.test);
    if (lk_valid !== want.aligned || lk_aligned !== want.aligned || lk_err !== want.err) begin
      fail($sformatf("link word %0d: valid %b aligned %b err %b, aligned %b err %b expected", link_words, lk_valid,
                     lk_aligned, lk_err, want.aligned, want.err));
      return;
    end
    if (!want.aligned) begin
      fail($sformatf("link word %0d: alignment lost", link_words));
      return;
    end
    if (lk_k !== want.k || (lk_data & ~want.free) !== (want.data & ~want.free))
      fail($sformatf("link word %0d: K %b data %h, K %b data %h expected (free %h)", link_words, lk_k, lk_data,
                     want.k, want.data, want.free));
  endfunction

  function automatic void expect_link(bit [39:0] word, bit [3:0] test);
    link_word_t next;

    rx.step(word);
    next.aligned = rx.aligned;
    next.err = rx.err;
    next.k = rx.k;
    next.data = rx.data;
    next.free = rx.free;
    next.test = test;
    link_expected.push_back(next);
  endfunction

  // CODES

  // The loops stay disabled, so each code holds its accumulator's reset
  // value unless its override is on. An override that is at the pins from one
  // falling edge reaches the fe_ pins after the third rising edge, so the
  // codes in use are judged three falling edges later. The sts_ copies must
  // equal the fe_ codes in every cycle, reset included.
  localparam int CODE_DELAY = 3;

  typedef struct packed {
    bit [29:0] tap;
    bit [5:0] reference;
    bit [3:0] ctle;
    bit [6:0] pi;
  } code_set_t;

  code_set_t codes_expected[$];
  code_set_t code_ones;           // bits judged at 1
  code_set_t code_zeros;          // bits judged at 0

  function automatic code_set_t codes_in_use();
    code_set_t codes;

    for (int k = 0; k < 5; k++)
      codes.tap[6*k +: 6] = ovr_en[k] ? ovr_tap[6*k +: 6] : 6'd0;
    codes.reference = ovr_en[5] ? ovr_ref : 6'd32;
    codes.ctle = ovr_en[6] ? ovr_ctle : 4'd8;
    codes.pi = ovr_en[7] ? ovr_pi : 7'd0;
    return codes;
  endfunction

  function automatic void check_codes();
    code_set_t want;
    code_set_t seen;

    seen = {fe_dfe_tap, fe_slicer_ref, fe_ctle, fe_pi_code};
    if ({sts_tap, sts_ref, sts_ctle, sts_pi} !== seen)
      fail($sformatf("sts_tap %h sts_ref %0d sts_ctle %0d sts_pi %0d, the fe_ codes %h %0d %0d %0d", sts_tap, sts_ref,
                     sts_ctle, sts_pi, fe_dfe_tap, fe_slicer_ref, fe_ctle, fe_pi_code));

    codes_expected.push_back(codes_in_use());
    if (codes_expected.size() < CODE_DELAY)
      return;
    want = codes_expected.pop_front();
    if (seen !== want)
      fail($sformatf("fe_ codes %h %0d %0d %0d, %h %0d %0d %0d expected", seen.tap, seen.reference, seen.ctle,
                     seen.pi, want.tap, want.reference, want.ctle, want.pi));
    code_ones |= seen;
    code_zeros |= ~seen;
  endfunction

  // OUTPUTS IN RESET

  // The es_ outputs are judged by check_command and check_readout with no
  // command or readout open, and the codes by check_codes.
  function automatic void check_reset_values();
    if ({lk_data, lk_k, lk_valid, lk_aligned, lk_err} !== '0)
      fail($sformatf("in reset: lk_data %h lk_k %b valid %b aligned %b err %b, all 0 expected", lk_data, lk_k,
                     lk_valid, lk_aligned, lk_err));
    if ({sts_freq, sts_timing_lock, sts_align_offset, sts_err_count} !== '0)
      fail($sformatf("in reset: sts_freq %h lock %b align_offset %0d err_count %0d, all 0 expected", sts_freq,
                     sts_timing_lock, sts_align_offset, sts_err_count));
  endfunction

  // CYCLE

  // Judges the outputs at the falling edge, then drives the inputs of the
  // next cycle. The address leaves the requested word at once, because the
  // lane takes it with the request.
  task automatic tick();
    @(negedge clk);
    check_command();
    check_readout();
    check_link();
    check_codes();
    if (!rst_n)
      check_reset_values();
    es_start = 0;
    es_clear = 0;
    es_rd_req = 0;
    es_rd_addr = read_addr ^ ADDR_MOVE;
    if (rst_n) begin
      fe_data = {next_random(), next_random()};
      fe_err = {next_random(), next_random()};
    end
    if (link_drive) begin
      if (tx.words_ready() == 0) begin
        tx.push_idle();
        test_cycles.push_back(0);
      end
      fe_data = tx.pop_word();
    end
    stats.observe(fe_data, fe_err);
    expect_link(fe_data, test_ahead);
    test_ahead = link_drive ? test_cycles.pop_front() : 4'b0000;
  endtask

  task automatic start_dwell(input int step, input int dwell);
    es_start = 1;
    es_step = 5'(step);
    es_dwell = 16'(dwell);
    stats.start_dwell(5'(step), dwell);
    command_open = 1;
    command_clear = 0;
    command_cycle = cycle;
    command_dwell = dwell;
    tick();
  endtask

  task automatic clear_all();
    es_clear = 1;
    command_open = 1;
    command_clear = 1;
    command_cycle = cycle;
    tick();
  endtask

  task automatic request(input bit [ADDR_BITS-1:0] addr, input bit waits);
    es_rd_req = 1;
    es_rd_addr = addr;
    read_open = 1;
    read_waits = waits;
    read_addr = addr;
    read_cycle = cycle;
    tick();
  endtask

  task automatic settle();
    while (command_open || read_open)
      tick();
  endtask

  task automatic read_step(input int step);
    for (int c = 0; c < N_CLASSES; c++) begin
      request(stats_word(step, c), 0);
      settle();
    end
  endtask

  // DECODER

  // Every 10-bit group goes through each of the four decoders from both
  // running disparities, 8,192 groups in all. Each symbol takes the next
  // group still owed to it at the disparity that the symbols before it left,
  // or else a data byte that brings the disparity most groups of the next
  // symbol wait for. Groups that are no code of their column make error
  // words, and a clean word follows every third of them so that alignment
  // holds. Clean words carry the valid groups, and idles once those are used
  // up. Only the twelve special groups may set a K flag, and only the bytes
  // of groups that are a code of either column are compared.
  localparam int TEST_GROUPS = 4 * 2 * 1024;
  localparam int TEST_K_FLAGS = 4 * 2 * 24;    // both forms of the twelve, from both disparities

  int pending [4][2][2][$];       // groups owed, by symbol, disparity and validity

  function automatic int pending_count(bit valid);
    int count;

    count = 0;
    for (int s = 0; s < 4; s++)
      for (int rd = 0; rd < 2; rd++)
        count += pending[s][rd][valid].size();
    return count;
  endfunction

  function automatic bit [3:0] push_test_cycle(bit valid);
    bit [3:0] test;
    bit rd;
    int next;

    test = '0;
    for (int s = 0; s < 4; s++) begin
      rd = tx.rd;
      if (pending[s][rd][valid].size() > 0) begin
        tx.push_raw(10'(pending[s][rd][valid].pop_front()));
        test[s] = 1;
      end else begin
        next = (s + 1) % 4;
        void'(tx.push_byte_to(8'(next_random()), pending[next][1][valid].size() > pending[next][0][valid].size()));
      end
    end
    return test;
  endfunction

  task automatic decoder();
    bit [3:0] test;
    bit [7:0] byte_out;
    bit k;
    bit rd;
    bit valid;
    int error_run;
    int sent;

    rx.align_en = 1;
    link_drive = 1;
    align_en = 1;
    repeat (12)
      tick();
    link_check = 1;

    for (int s = 0; s < 4; s++)
      for (int column = 0; column < 2; column++)
        for (int group = 0; group < 1024; group++) begin
          rd = column[0];
          valid = !decode8b10b(10'(group), rd, byte_out, k);
          pending[s][column][valid].push_back(group);
        end

    // Word plan
    // The bound only stops a plan that no longer sends a group.
    error_run = 0;
    sent = 0;
    for (int word = 0; word < TEST_GROUPS && sent < TEST_GROUPS; word++) begin
      valid = error_run == 3 || pending_count(0) == 0;
      if (valid && pending_count(1) == 0) begin
        tx.push_idle();
        test = '0;
      end else begin
        test = push_test_cycle(valid);
      end
      test_cycles.push_back(test);
      sent += $countones(test);
      error_run = valid ? 0 : error_run + 1;
    end
    if (sent != TEST_GROUPS)
      fail($sformatf("only %0d of %0d groups planned", sent, TEST_GROUPS));

    while (tx.words_ready() > 0)
      tick();
    repeat (LINK_DELAY + 4)
      tick();

    if (test_groups != TEST_GROUPS)
      fail($sformatf("%0d groups under test compared, %0d expected", test_groups, TEST_GROUPS));
    if (test_k_flags != TEST_K_FLAGS)
      fail($sformatf("%0d K flags on the groups under test, %0d expected", test_k_flags, TEST_K_FLAGS));
    if (sts_err_count !== 16'(link_error_words))
      fail($sformatf("sts_err_count %0d after %0d error words", sts_err_count, link_error_words));
    $display("NOTE %t: %0d link words compared, %0d with errors, %0d groups under test", $realtime, link_words,
             link_error_words, test_groups);
    link_check = 0;
    align_en = 0;
    link_drive = 0;
  endtask

  // OVERRIDES

  // Walking ones and then walking zeros through every override value, a new
  // pattern each cycle, then random values and enables.
  task automatic overrides();
    for (int i = 0; i < 60; i++) begin
      ovr_en = 8'hFF;
      {ovr_tap, ovr_ref, ovr_ctle, ovr_pi} = {30'(1) << (i % 30), 6'(1) << (i % 6), 4'(1) << (i % 4), 7'(1) << (i % 7)};
      if (i >= 30)
        {ovr_tap, ovr_ref, ovr_ctle, ovr_pi} = ~{ovr_tap, ovr_ref, ovr_ctle, ovr_pi};
      tick();
    end
    repeat (40) begin
      ovr_en = 8'(next_random());
      {ovr_tap, ovr_ref, ovr_ctle, ovr_pi} = 47'({next_random(), next_random()});
      tick();
    end
    ovr_en = '0;
    repeat (CODE_DELAY + 1)
      tick();

    if (~code_ones != '0 || ~code_zeros != '0)
      fail($sformatf("code bits never judged at 1 %h, never at 0 %h", ~code_ones, ~code_zeros));
  endtask

  // MASTER RESET

  localparam int RESET_CYCLES = 8;      // the shortest rst_n low
  localparam int CUT_DWELL = 12;        // about 15 hits a class at 16 classes
  localparam int CUT_STEP = 31;

  int cut_sweeps;
  int cut_clears;

  // The macro keeps its words through the reset, so only the words of the
  // cut command are unknown afterwards. The link check is already off, and
  // the overrides are off, so the codes in use are the reset values and
  // check_codes stays on throughout.
  task automatic master_reset();
    rst_n = 0;
    command_open = 0;
    read_open = 0;
    last_reply = '0;
    stats.reset();
    repeat (RESET_CYCLES)
      tick();
    rst_n = 1;
    repeat (4)
      tick();
  endtask

  // Cycles from the command at the pins to the cycle of es_done.
  task automatic measure_dwell(output int length);
    start_dwell(CUT_STEP, CUT_DWELL);
    settle();
    length = done_cycle - command_cycle;
  endtask

  task automatic measure_clear(output int length);
    clear_all();
    settle();
    length = done_cycle - command_cycle;
  endtask

  // rst_n falls in cycle T0+cut of a command at the pins in cycle T0.
  task automatic wait_cut(input int cut);
    repeat (cut - 1)
      tick();
  endtask

  // A sweep that skipped the classes below its cut would leave them at
  // their old value, which only shows if each class had hits.
  function automatic void check_hits(int first, int last);
    for (int c = first; c <= last; c++)
      if (stats.class_count(c) == 0)
        fail($sformatf("no hits of class %0d in the dwell after the reset", c));
  endfunction

  // Reset in each cycle after the dwell's last word up to es_done, then a
  // dwell at a step that the model still knows, read back whole.
  task automatic reset_in_sweeps();
    int length;
    int step;

    measure_dwell(length);
    for (int cut = CUT_DWELL + 1; cut <= length; cut++) begin
      step = (cut - CUT_DWELL - 1) % CUT_STEP;
      start_dwell(CUT_STEP, CUT_DWELL);
      wait_cut(cut);
      master_reset();
      cut_sweeps++;

      start_dwell(step, CUT_DWELL);
      settle();
      check_hits(0, N_CLASSES - 1);
      read_step(step);
    end
  endtask

  // Cuts in each of the first 16 cycles of a clear, one in each higher
  // octave of the address and in the last four cycles, so that every
  // address bit is set at some cut. A cut in every cycle would cost a whole
  // clear for each of the 32 * N_CLASSES words.
  task automatic reset_in_clears();
    int length;
    int cuts[$];

    measure_clear(length);
    for (int cut = 1; cut <= 16; cut++)
      cuts.push_back(cut);
    for (int bit_index = 4; bit_index < ADDR_BITS; bit_index++)
      cuts.push_back(3 << (bit_index - 1));
    for (int cut = length - 3; cut <= length; cut++)
      cuts.push_back(cut);

    // The cut clear has already written 0 below the address that it reached,
    // so step 0 is refilled after the release. A clear that started at the
    // cut would then leave word 0 set.
    foreach (cuts[i]) begin
      clear_all();
      wait_cut(cuts[i]);
      master_reset();
      cut_clears++;

      start_dwell(0, CUT_DWELL);
      settle();
      check_hits(0, 0);
      clear_all();
      settle();
      request(stats_word(0, 0), 0);
      settle();
    end
    $display("NOTE %t: %0d sweeps and %0d clears cut by rst_n", $realtime, cut_sweeps, cut_clears);
  endtask

  // SETUP

  initial begin
    string text;

    void'($value$plusargs("seed=%d", seed));
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    random_state ^= 32'(seed) * 32'h0100_0193;
    stats = new();
    stats.reset();
    tx = new(13);
    rx = new();
    rx.descramble_en = 0;
  end

  initial
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end

  always @(posedge clk)
    cycle++;

  initial begin
    #1;
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: still running after %0d cycles", cycle));
    finish();
  end

  task automatic finish();
    @(negedge clk);
    #2;
    $display("NOTE %t: %0d cycles, %0d readouts", $realtime, cycle, replies);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // TEST

  initial begin
    int best;

    #1;
    repeat (8)
      tick();
    rst_n = 1;
    repeat (16)
      tick();

    // CLEAR
    // An es_start in the same cycle loses to the clear.
    es_start = 1;
    es_step = 5'd3;
    es_dwell = 16'd40;
    clear_all();
    settle();
    request(0, 0);
    settle();
    request(ADDR_BITS'(WORDS - 1), 0);
    settle();

    // A DWELL WITH A READOUT AND A CLEAR INSIDE IT
    // The readout is served at once with the value from before the dwell,
    // and the clear is ignored.
    start_dwell(3, 40);
    repeat (10)
      tick();
    request(stats_word(3, 5), 0);
    while (read_open)
      tick();
    es_clear = 1;
    tick();
    settle();
    read_step(3);

    // A READOUT THAT MEETS A SWEEP
    // The request comes while the second dwell's counts are swept into the
    // same words, for the class with the most hits, so the reply must be the
    // updated value of the word requested and not of the address after it.
    start_dwell(3, 24);
    repeat (26)
      tick();
    best = 0;
    for (int c = 1; c < N_CLASSES; c++)
      if (stats.class_count(c) > stats.class_count(best))
        best = c;
    if (!command_open)
      fail("the dwell ended before the readout that should meet its sweep");
    request(stats_word(3, best), 1);
    settle();

    // REPLY HELD THROUGH A SWEEP
    start_dwell(3, 8);
    settle();
    repeat (8)
      tick();
    read_step(3);

    // The moved address still holds 0.
    request(stats_word(19, best), 0);
    settle();

    decoder();
    overrides();
    reset_in_sweeps();
    reset_in_clears();
    finish();
  end

endmodule
