`timescale 1ns / 1ps

module scan_tb;

    localparam real PERIOD_NS = 40.0;
    localparam int CHAINS = 20;
    localparam int RESET_CYCLES = 8;
    localparam int MAX_LENGTH = 4096;     // a chain that shows no marker by then is broken

    // STIMULUS
    // Shift mode holds test_mode and scan_en at 1. The functional inputs stay at 0 and both
    // resets are released before shifting starts.
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         s_axi_aresetn = 1'b0;
    logic         test_mode = 1'b1;
    logic         scan_en = 1'b0;
    logic [19:0]  scan_in = '1;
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

    always #(PERIOD_NS / 2.0) clk = !clk;

    // SHIFT CYCLE
    // scan_in changes at the falling edge, and scan_out is read there too, after the rising
    // edge that moved the chains.
    logic [19:0] seen;

    task automatic shift(input logic [19:0] data);
        @(negedge clk);
        seen = scan_out;
        scan_in = data;
    endtask

    function automatic logic [19:0] only_chain(int chain, logic value);
        logic [19:0] data;

        data = '1;
        data[chain] = value;
        return data;
    endfunction

    // Fills every chain with ones and reports the chains whose output never settles at 1.
    task automatic flush(output logic [19:0] settled);
        settled = '0;
        repeat (MAX_LENGTH)
            shift('1);
        repeat (4) begin
            shift('1);
            settled |= ~seen;
        end
        settled = ~settled;
    endtask

    bit [31:0] random_state = 32'h6C07_8965;

    function automatic logic next_bit();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state[0];
    endfunction

    // CHAINS
    int length [CHAINS];
    bit intact [CHAINS];
    string fault [CHAINS];

    // A single 0 is shifted into the chain, whose length is the number of rising edges until
    // it leaves. Every other chain must keep showing ones meanwhile.
    task automatic measure(input int chain);
        int cycles;

        length[chain] = 0;
        shift(only_chain(chain, 1'b0));
        for (cycles = 1; cycles <= MAX_LENGTH; cycles++) begin
            shift('1);
            if (seen !== only_chain(chain, seen[chain]) && fault[chain] == "") begin
                fault[chain] = $sformatf("outputs %b while its marker was inside", seen);
            end
            if (seen[chain] === 1'b0) begin
                length[chain] = cycles;
                break;
            end
            if (seen[chain] !== 1'b1) begin
                fault[chain] = $sformatf("output %b after %0d shifts", seen[chain], cycles);
                return;
            end
        end
        if (length[chain] == 0)
            fault[chain] = $sformatf("no marker after %0d shifts", MAX_LENGTH);
    endtask

    // A random pattern as long as the chain goes in, followed by ones, and must come out
    // bit for bit one chain length later.
    task automatic pass_pattern(input int chain);
        logic pattern [$];
        int errors;

        for (int i = 0; i < length[chain]; i++)
            pattern.push_back(next_bit());
        for (int i = 0; i < 2 * length[chain]; i++) begin
            shift(only_chain(chain, i < length[chain] ? pattern[i] : 1'b1));
            if (i < length[chain])
                continue;
            if (seen[chain] !== pattern[i - length[chain]] || seen !== only_chain(chain, seen[chain]))
                errors++;
        end
        intact[chain] = errors == 0;
        if (errors != 0 && fault[chain] == "")
            fault[chain] = $sformatf("%0d of %0d pattern bits wrong", errors, length[chain]);
    endtask

    // SEQUENCE
    initial begin
        logic [19:0] settled;
        int passed;
        int total;

        repeat (RESET_CYCLES)
            @(negedge clk);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        repeat (RESET_CYCLES)
            @(negedge clk);
        scan_en = 1'b1;

        flush(settled);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (settled[chain] !== 1'b1) begin
                fault[chain] = "does not fill with ones";
                continue;
            end
            measure(chain);
            if (length[chain] > 0)
                pass_pattern(chain);
            if (fault[chain] != "")
                flush(settled);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_chain_length %0d %0d", chain, length[chain]);
            total += length[chain];
            if (intact[chain] && fault[chain] == "")
                passed++;
            else
                $error("chain %0d: %s", chain, fault[chain]);
        end
        $display("scan_flops %0d", total);
        $display("scan_chains_intact %0d", passed);
        if (passed == CHAINS)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL (%0d of %0d chains)", CHAINS - passed, CHAINS);
        $finish;
    end

endmodule
