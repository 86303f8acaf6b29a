`timescale 1ns / 1ps

module xcheck_tb;

    localparam int MASTER_RESET_CYCLES = 8;
    localparam int AXI_RESET_CYCLES = 2;
    localparam int IDLE_CYCLES = 400;

    localparam bit [15:0] ID = 16'h0000;
    localparam bit [15:0] IRQ_ENABLE = 16'h0014;
    bit [31:0] id_value = 32'h4E52_5802;  // +id= gives the product's own

    // STIMULUS
    // Both resets are low from time zero, as at power-up, and every other input is held at a
    // defined value throughout.
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         s_axi_aresetn = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [19:0]  scan_in = '0;
    logic [159:0] fe_data = '0;
    logic [159:0] fe_err = '0;
    logic [15:0]  s_axi_awaddr = '0;
    logic         s_axi_awvalid = 1'b0;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_bready = 1'b0;
    logic [15:0]  s_axi_araddr = '0;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_rready = 1'b0;

    // OUTPUTS
    wire [19:0]  scan_out;
    wire [119:0] fe_dfe_tap;
    wire [23:0]  fe_slicer_ref;
    wire [15:0]  fe_ctle;
    wire [27:0]  fe_pi_code;
    wire [127:0] ol_data;
    wire         ol_valid;
    wire         ol_sol;
    wire         s_axi_aclk;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    wire         irq;

    // The build names the product's top, and the 16-class one is taken without it.
`ifndef NENE_RX_TOP
`define NENE_RX_TOP nene_rx
`endif
    `NENE_RX_TOP dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .fe_data       (fe_data),
        .fe_err        (fe_err),
        .fe_dfe_tap    (fe_dfe_tap),
        .fe_slicer_ref (fe_slicer_ref),
        .fe_ctle       (fe_ctle),
        .fe_pi_code    (fe_pi_code),
        .ol_data       (ol_data),
        .ol_valid      (ol_valid),
        .ol_sol        (ol_sol),
        .s_axi_aclk    (s_axi_aclk),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .irq           (irq)
    );

    // CLOCK
    // The build passes the grade's period as +period_ns, and the run stops without it.
    real period_ns;

    initial begin
        string text;

        if (!$value$plusargs("period_ns=%s", text)) begin
            $display("XCHECK FAIL (no +period_ns)");
            $finish;
        end
        period_ns = text.atoreal();
        forever #(period_ns / 2.0) clk = !clk;
    end

    // CHECKS
    // The outputs are sampled a quarter period after each clk edge, so s_axi_aclk is seen in
    // the high phase of clk too. The master reset has acted once rst_n is released, and the
    // AXI reset once s_axi_aresetn is released.
    bit master_done;
    bit axi_done;
    int samples;
    int unknown_samples;
    int errors;
    string unknown_outputs[$];

    function automatic void fail(string text);
        errors++;
        $error("%s", text);
    endfunction

    function automatic void check_output(string name, logic [127:0] value, bit active);
        if (!active)
            return;
        if ($isunknown(value)) begin
            unknown_samples++;
            if (!(name inside {unknown_outputs})) begin
                unknown_outputs.push_back(name);
                fail($sformatf("%s unknown at %0.3f ns, after reset has acted", name, $realtime));
            end
        end
    endfunction

    always @(clk) begin
        #(period_ns / 4.0);
        if (master_done)
            samples++;
        check_output("s_axi_awready", s_axi_awready, axi_done);
        check_output("s_axi_wready", s_axi_wready, axi_done);
        check_output("s_axi_bvalid", s_axi_bvalid, axi_done);
        check_output("s_axi_bresp", s_axi_bresp, axi_done);
        check_output("s_axi_arready", s_axi_arready, axi_done);
        check_output("s_axi_rvalid", s_axi_rvalid, axi_done);
        check_output("s_axi_rresp", s_axi_rresp, axi_done);
        check_output("irq", irq, master_done);
        check_output("ol_valid", ol_valid, master_done);
        check_output("ol_sol", ol_sol, master_done);
        check_output("s_axi_aclk", s_axi_aclk, master_done);
        check_output("fe_dfe_tap", fe_dfe_tap, master_done);
        check_output("fe_slicer_ref", fe_slicer_ref, master_done);
        check_output("fe_ctle", fe_ctle, master_done);
        check_output("fe_pi_code", fe_pi_code, master_done);
    end

    // AXI TRANSFERS
    // The master drives at the falling edge of s_axi_aclk and waits on the rising edges.
    task automatic read_register(input bit [15:0] address, output logic [31:0] data, output logic [1:0] response);
        @(negedge s_axi_aclk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        do
            @(posedge s_axi_aclk);
        while (s_axi_arready !== 1'b1);
        @(negedge s_axi_aclk);
        s_axi_arvalid = 1'b0;
        while (s_axi_rvalid !== 1'b1) begin
            @(posedge s_axi_aclk);
            #1;
        end
        data = s_axi_rdata;
        response = s_axi_rresp;
        @(negedge s_axi_aclk);
        s_axi_rready = 1'b0;
    endtask

    task automatic write_register(input bit [15:0] address, input bit [31:0] data, output logic [1:0] response);
        @(negedge s_axi_aclk);
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        do
            @(posedge s_axi_aclk);
        while (s_axi_awready !== 1'b1);
        @(negedge s_axi_aclk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        while (s_axi_bvalid !== 1'b1) begin
            @(posedge s_axi_aclk);
            #1;
        end
        response = s_axi_bresp;
        @(negedge s_axi_aclk);
        s_axi_bready = 1'b0;
    endtask

    // SEQUENCE
    initial begin
        logic [31:0] data;
        logic [1:0] response;

        repeat (MASTER_RESET_CYCLES)
            @(negedge clk);
        rst_n = 1'b1;
        master_done = 1'b1;

        repeat (AXI_RESET_CYCLES)
            @(posedge s_axi_aclk);
        @(negedge s_axi_aclk);
        s_axi_aresetn = 1'b1;
        axi_done = 1'b1;

        void'($value$plusargs("id=%h", id_value));
        read_register(ID, data, response);
        if (data !== id_value || response !== 2'd0)
            fail($sformatf("ID read returned %h with response %b", data, response));
        write_register(IRQ_ENABLE, 32'hF, response);
        if (response !== 2'd0)
            fail($sformatf("IRQ_ENABLE write returned response %b", response));
        read_register(IRQ_ENABLE, data, response);
        if (data !== 32'hF || response !== 2'd0)
            fail($sformatf("IRQ_ENABLE read returned %h with response %b", data, response));

        repeat (IDLE_CYCLES)
            @(negedge clk);
        $display("xstate_samples %0d", samples);
        $display("xstate_unknown_outputs %0d", unknown_outputs.size());
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL (%0d errors, %0d unknown samples)", errors, unknown_samples);
        $finish;
    end

    initial begin
        #(period_ns * 20000);
        fail("watchdog: the sequence did not end");
        $finish;
    end

endmodule
