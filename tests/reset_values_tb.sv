// Reset values of the lanes' writable registers, at power-up and after a master reset.
`timescale 1ns / 1ps

module reset_values_tb;

  // REGISTER MAP

  localparam bit [15:0] LANE_WINDOW = 16'h1000;
  localparam bit [15:0] LANE_STRIDE = 16'h0100;
  localparam int WORDS = 4;               // LANE_CFG, OVR_EN, OVR_TAP, OVR_MISC
  localparam bit [31:0] LANE_CFG_RESET = 32'h0001_3324;
  localparam bit [3:0] DESCRAMBLE_STROBE = 4'b0100;   // byte of LANE_CFG[16]
  localparam bit [1:0] OKAY = 2'd0;

  // SETTINGS

  localparam int MASTER_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 2;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam realtime SETTLE = 1ns;

  real period_ns = 13.333;
  int errors;
  int reads;
  int writes;

  // CLOCK AND RESETS

  logic clk = 0;
  logic rst_n = 1;
  logic s_axi_aresetn = 1;
  int cycle;

  // DUT

  logic [159:0] fe_data = '0;
  logic [159:0] fe_err = '0;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_bready = 0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  logic s_axi_rready = 0;
  wire [119:0] fe_dfe_tap;
  wire [23:0] fe_slicer_ref;
  wire [15:0] fe_ctle;
  wire [27:0] fe_pi_code;
  wire [127:0] ol_data;
  wire ol_valid;
  wire ol_sol;
  wire s_axi_aclk;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire irq;
  wire [19:0] scan_out;

  // The eight-class derivative's bench defines NENE_RX_CLASSES.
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // REPORTING

  function automatic void fail(string text);
    errors++;
    $error("%s", text);
  endfunction

  // LANE WORDS

  function automatic string word_name(int word);
    case (word)
      0: return "LANE_CFG";
      1: return "OVR_EN";
      2: return "OVR_TAP";
      default: return "OVR_MISC";
    endcase
  endfunction

  function automatic bit [31:0] reset_value(int word);
    return word == 0 ? LANE_CFG_RESET : 32'h0;
  endfunction

  function automatic bit [31:0] writable(int word);
    case (word)
      0: return 32'h0001_7777;
      1: return 32'h0000_00FF;
      2: return 32'h3FFF_FFFF;
      default: return 32'h007F_0F3F;
    endcase
  endfunction

  function automatic bit [15:0] lane_address(int lane, int word);
    return LANE_WINDOW + 16'(lane) * LANE_STRIDE + 16'(4 * word);
  endfunction

  // AXI MASTER
  // Requests change at the falling edge of s_axi_aclk, and the slave is
  // sampled 1 ns later. Read data is kept four-state because a register that
  // was never cleared must show as unknown and not as 0.

  task automatic read_register(input bit [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit accepted;

    @(negedge s_axi_aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    do begin
      #SETTLE;
      accepted = s_axi_arready === 1'b1;
      @(negedge s_axi_aclk);
    end while (!accepted);
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    forever begin
      #SETTLE;
      if (s_axi_rvalid === 1'b1)
        break;
      @(negedge s_axi_aclk);
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge s_axi_aclk);
    s_axi_rready = 0;
    reads++;
  endtask

  task automatic write_register(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobes,
                                output logic [1:0] response);
    bit accepted;

    @(negedge s_axi_aclk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do begin
      #SETTLE;
      accepted = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      @(negedge s_axi_aclk);
    end while (!accepted);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    forever begin
      #SETTLE;
      if (s_axi_bvalid === 1'b1)
        break;
      @(negedge s_axi_aclk);
    end
    response = s_axi_bresp;
    @(negedge s_axi_aclk);
    s_axi_bready = 0;
    writes++;
  endtask

  // CHECKS

  task automatic expect_word(input int lane, input int word, input bit [31:0] want, input string when);
    bit [15:0] address;
    logic [31:0] data;
    logic [1:0] response;

    address = lane_address(lane, word);
    read_register(address, data, response);
    if (response !== OKAY)
      fail($sformatf("%s: read of %s at %h: response %b, OKAY expected", when, word_name(word), address, response));
    if (data !== want)
      fail($sformatf("%s: %s at %h: %h expected, %h seen", when, word_name(word), address, want, data));
  endtask

  task automatic write_word(input int lane, input int word, input bit [31:0] data, input bit [3:0] strobes);
    bit [15:0] address;
    logic [1:0] response;

    address = lane_address(lane, word);
    write_register(address, data, strobes, response);
    if (response !== OKAY)
      fail($sformatf("write of %h to %s at %h: response %b, OKAY expected", data, word_name(word), address,
                     response));
  endtask

  task automatic expect_reset(input int lane, input string when);
    for (int word = 0; word < WORDS; word++)
      expect_word(lane, word, reset_value(word), when);
  endtask

  // RESETS

  // Both resets start high and fall after a few cycles. The lane settings
  // load through a clock gate that stays closed until the first write, and
  // only the falling edge of rst_n clears them at power-up.
  task automatic power_up();
    repeat (4)
      @(negedge clk);
    rst_n = 0;
    s_axi_aresetn = 0;
    repeat (MASTER_RESET_CYCLES)
      @(negedge clk);
    rst_n = 1;
    repeat (AXI_RESET_CYCLES)
      @(posedge s_axi_aclk);
    @(negedge s_axi_aclk);
    s_axi_aresetn = 1;
  endtask

  // rst_n alone, for its minimum of 8 clk edges
  task automatic master_reset();
    @(negedge clk);
    rst_n = 0;
    repeat (MASTER_RESET_CYCLES)
      @(negedge clk);
    rst_n = 1;
  endtask

  // A write of one word with rst_n falling half a clk cycle after its
  // accepting edge, before the word would change. Its response follows the
  // release, and the word keeps its reset value.
  task automatic write_met_by_master_reset(input int lane, input int word);
    fork
      write_word(lane, word, ~reset_value(word), 4'hF);
      begin
        do begin
          @(negedge s_axi_aclk);
          #SETTLE;
        end while (!(s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
        @(posedge s_axi_aclk);
        master_reset();
      end
    join
  endtask

  // SETUP

  initial begin
    string text;

    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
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
    while (cycle < WATCHDOG_CYCLES)
      @(posedge clk);
    fail($sformatf("watchdog: still running after %0d cycles", cycle));
    finish();
  end

  task automatic finish();
    @(negedge clk);
    $display("NOTE %t: %0d cycles, %0d reads, %0d writes", $realtime, cycle, reads, writes);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "%0d mismatches in the lane registers", errors);
    end
  endtask

  // TEST

  initial begin
    bit [31:0] cleared;

    #1;
    power_up();
    for (int lane = 0; lane < 4; lane++)
      expect_reset(lane, "after power-up");

    for (int lane = 0; lane < 4; lane++) begin
      // EVERY WRITABLE BIT FLIPPED
      // Unused bits are written as 1 and must read 0.
      for (int word = 0; word < WORDS; word++)
        write_word(lane, word, ~reset_value(word), 4'hF);
      for (int word = 0; word < WORDS; word++)
        expect_word(lane, word, ~reset_value(word) & writable(word), $sformatf("lane %0d written", lane));

      master_reset();
      expect_reset(lane, $sformatf("lane %0d after a master reset", lane));

      // DESCRAMBLER BYTE ALONE
      cleared = LANE_CFG_RESET;
      cleared[16] = 0;
      write_word(lane, 0, ~LANE_CFG_RESET, DESCRAMBLE_STROBE);
      expect_word(lane, 0, cleared, $sformatf("lane %0d after a write of byte 2", lane));

      master_reset();
      expect_word(lane, 0, LANE_CFG_RESET, $sformatf("lane %0d after a write of byte 2 and a master reset", lane));

      // WRITE MET BY A MASTER RESET
      write_met_by_master_reset(lane, lane);
      expect_reset(lane, $sformatf("lane %0d after a write of %s met by a master reset", lane, word_name(lane)));
    end

    finish();
  end

endmodule
