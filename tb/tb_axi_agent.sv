`timescale 1ns / 1ps

module tb_axi_agent (
  input  logic        aclk,
  input  logic        aresetn,
  input  int          cycle,        // clk rising edges so far
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // Outputs change on the falling edge of aclk and inputs are sampled 1 ns
  // later, which holds until the next rising edge.
  localparam realtime SETTLE = 1ns;

  bit abort;
  bit watching;                   // handshake rules checked
  string messages[$];

  // Edge bookkeeping
  int writes_accepted;
  int reads_accepted;

  initial begin
    awaddr = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 0;
    araddr = '0;
    arvalid = 0;
    rready = 0;
  end

  function automatic void note(string text);
    messages.push_back(text);
  endfunction

  task automatic drop_all();
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
  endtask

  // WRITE

  // A handshake counts only at an edge outside the AXI reset, and a write
  // acts exactly when its handshake took place.
  bit edge_in_reset;

  always @(posedge aclk)
    edge_in_reset = !aresetn;

  // Drives AW and W together at the next falling edge, or at once when
  // at_once is set by a caller that stands at a falling edge or a stopped
  // clock. The accepting edge is reported as the clk edge count, and bready
  // rises bready_delay cycles after acceptance. accepted stays -1 when the
  // bench aborts the transfer.
  task automatic write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb,
                       output bit [1:0] resp, output int accepted, input int bready_delay = 0,
                       input bit at_once = 0);
    write_lock.get(1);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_delay = bready_delay;
    write_at_once = at_once;
    write_accepted = -1;
    write_done = 0;
    write_go = 1;
    wait (write_done);
    resp = write_resp;
    accepted = write_accepted;
    write_lock.put(1);
  endtask

  task automatic read(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp,
                      output int accepted, input int rready_delay = 0, input bit register_read = 1,
                      input bit at_once = 0);
    read_lock.get(1);
    read_addr = addr;
    read_delay = rready_delay;
    read_register = register_read;
    read_at_once = at_once;
    read_accepted = -1;
    read_done = 0;
    read_go = 1;
    wait (read_done);
    data = read_data;
    resp = read_resp;
    accepted = read_accepted;
    read_lock.put(1);
  endtask

  // One transfer a channel at a time, whichever thread asks
  semaphore write_lock = new(1);
  semaphore read_lock = new(1);

  // Write requests
  bit write_go;
  bit write_done;
  bit [15:0] write_addr;
  bit [31:0] write_data;
  bit [3:0] write_strb;
  int write_delay;
  bit write_at_once;
  bit [1:0] write_resp;
  int write_accepted;

  // Read requests
  bit read_go;
  bit read_done;
  bit [15:0] read_addr;
  int read_delay;
  bit read_register;
  bit read_at_once;
  bit [31:0] read_data;
  bit [1:0] read_resp;
  int read_accepted;

  // WRITE CHANNELS

  initial begin
    bit aw_done;
    bit w_done;
    int waited;

    forever begin
      wait (write_go);
      write_go = 0;
      write_resp = 2'bxx;
      write_accepted = -1;
      if (!write_at_once)
        @(negedge aclk);
      if (abort) begin
        write_done = 1;
        continue;
      end
      awaddr = write_addr;
      awvalid = 1;
      wdata = write_data;
      wstrb = write_strb;
      wvalid = 1;
      forever begin
        #SETTLE;
        if (abort)
          break;
        aw_done = awready;
        w_done = wready;
        if (aw_done != w_done)
          note($sformatf("AWREADY %0b and WREADY %0b apart, %t", awready, wready, $realtime));
        @(negedge aclk);
        if (aw_done && w_done && !edge_in_reset) begin
          write_accepted = cycle;
          writes_accepted++;
          break;
        end
        if (abort)
          break;
      end
      awvalid = 0;
      wvalid = 0;

      waited = 0;
      while (write_accepted >= 0) begin
        #SETTLE;
        if (abort)
          break;
        if (waited == 0 && !bvalid)
          note($sformatf("BVALID not up in the cycle after the write to %h, %t", write_addr, $realtime));
        if (waited >= write_delay)
          bready = 1;
        if (bvalid && bready) begin
          write_resp = bresp;
          @(negedge aclk);
          break;
        end
        waited++;
        @(negedge aclk);
      end
      bready = 0;
      write_done = 1;
    end
  end

  // READ CHANNELS

  initial begin
    bit ar_done;
    int waited;

    forever begin
      wait (read_go);
      read_go = 0;
      read_resp = 2'bxx;
      read_data = 'x;
      read_accepted = -1;
      if (!read_at_once)
        @(negedge aclk);
      if (abort) begin
        read_done = 1;
        continue;
      end
      araddr = read_addr;
      arvalid = 1;
      forever begin
        #SETTLE;
        if (abort)
          break;
        ar_done = arready;
        @(negedge aclk);
        if (ar_done && !edge_in_reset) begin
          read_accepted = cycle;
          reads_accepted++;
          break;
        end
        if (abort)
          break;
      end
      arvalid = 0;

      waited = 0;
      while (read_accepted >= 0) begin
        #SETTLE;
        if (abort)
          break;
        if (read_register && waited == 0 && !rvalid)
          note($sformatf("RVALID not up in the cycle after the read of %h, %t", read_addr, $realtime));
        if (waited >= read_delay)
          rready = 1;
        if (rvalid && rready) begin
          read_data = rdata;
          read_resp = rresp;
          @(negedge aclk);
          break;
        end
        waited++;
        @(negedge aclk);
      end
      rready = 0;
      read_done = 1;
    end
  end

  // HANDSHAKE RULES

  // Sampled after the tasks have driven their side for the coming edge.
  bit [1:0] held_bresp;
  bit [1:0] held_rresp;
  bit [31:0] held_rdata;
  bit was_bvalid;
  bit was_rvalid;
  bit b_taken;
  bit r_taken;

  always @(negedge aclk) begin
    #(2 * SETTLE);
    if (!aresetn || !watching) begin
      was_bvalid = 0;
      was_rvalid = 0;
    end
    if (was_bvalid && !b_taken && !bvalid)
      note($sformatf("BVALID fell without BREADY, %t", $realtime));
    if (was_bvalid && !b_taken && bvalid && bresp != held_bresp)
      note($sformatf("BRESP changed while BVALID waited, %t", $realtime));
    if (was_rvalid && !r_taken && !rvalid)
      note($sformatf("RVALID fell without RREADY, %t", $realtime));
    if (was_rvalid && !r_taken && rvalid && (rresp != held_rresp || rdata != held_rdata))
      note($sformatf("R payload changed while RVALID waited, %t", $realtime));
    was_bvalid = bvalid;
    was_rvalid = rvalid;
    b_taken = bvalid && bready;
    r_taken = rvalid && rready;
    held_bresp = bresp;
    held_rresp = rresp;
    held_rdata = rdata;
  end

endmodule
