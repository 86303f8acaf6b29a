`timescale 1ns / 1ps

module reset_ports_watch;

    import reset_ports_pkg::*;

    localparam int LANES = 4;
    localparam int PRINTED_ERRORS = 40;

`ifndef NENE_RX_PARTITION
`define NENE_RX_PARTITION rx_lane
`endif
    bind `NENE_RX_PARTITION reset_ports_lane u_reset_ports (.*);

    // MASTER RESET CYCLES
    // R1 is the first clk edge that samples rst_n low, R2 the next, and E1 the first that samples
    // it high again. The window holds the cycles from R2 through the one that starts at E3. A
    // reset that comes back before E4 keeps the window open, since no lane output can leave its
    // reset value in between.
    int low_edges;
    int high_edges;
    bit window;
    int resets;
    int short_resets;
    int cycles;

    always @(posedge nene_rx_tb.dut.clk) begin
        if (nene_rx_tb.dut.rst_n === 1'b1) begin
            if (low_edges == 1)
                short_resets++;
            high_edges++;
            low_edges = 0;
        end else begin
            low_edges++;
            high_edges = 0;
        end

        if (low_edges == 2) begin
            window = 1;
            resets++;
        end else if (high_edges == 4) begin
            window = 0;
        end

        if (window)
            cycles++;
    end

    function automatic string cycle_name();
        return low_edges > 0 ? $sformatf("R%0d", low_edges) : $sformatf("E%0d", high_edges);
    endfunction

    // LANE SAMPLES
    int lane_cycles [string];
    int errors;
    bit [PORTS-1:0] moved;           // away from its reset value at R1 in some lane

    function automatic string value_text(logic [31:0] value);
        return $isunknown(value) ? $sformatf("unknown (%0h)", value) : $sformatf("0x%0h", value);
    endfunction

    function automatic void add_lane(string lane);
        lane_cycles[lane] = 0;
    endfunction

    function automatic void sample(string lane, port_values_t seen);
        if (window) begin
            lane_cycles[lane]++;
            for (int i = 0; i < PORTS; i++)
                if (seen[i] !== RESET_VALUES[i]) begin
                    errors++;
                    if (errors <= PRINTED_ERRORS)
                        $display("RESET_PORTS ERROR %t: %s %s in the cycle from %s is %s, reset value 0x%0h",
                                 $realtime, lane, PORT_NAMES[i], cycle_name(), value_text(seen[i]),
                                 RESET_VALUES[i]);
                end
        end else if (low_edges == 1) begin
            for (int i = 0; i < PORTS; i++)
                if (seen[i] !== RESET_VALUES[i])
                    moved[i] = 1;
        end
    endfunction

    // VERDICT
    // The run passes only when every cycle of every reset was checked in every lane.
    final begin
        string problems;
        string still;
        int values;

        problems = "";
        if (resets == 0)
            problems = {problems, ", no master reset seen"};
        if (short_resets > 0)
            problems = {problems, $sformatf(", %0d master resets too short to check", short_resets)};
        if (window)
            problems = {problems, ", the run ended inside a master reset"};
        if (lane_cycles.num() != LANES)
            problems = {problems, $sformatf(", %0d lanes watched, %0d expected", lane_cycles.num(), LANES)};
        foreach (lane_cycles[lane]) begin
            values += lane_cycles[lane] * PORTS;
            if (lane_cycles[lane] != cycles)
                problems = {problems, $sformatf(", %s sampled in %0d of %0d cycles", lane, lane_cycles[lane], cycles)};
        end
        if (errors > 0)
            problems = {problems, $sformatf(", %0d port values away from reset", errors)};

        still = "";
        for (int i = 0; i < PORTS; i++)
            if (!moved[i])
                still = {still, " ", PORT_NAMES[i]};
        if (resets > 0 && still != "")
            $display("RESET_PORTS note: ports already at their reset values in every cycle from R1:%s", still);

        $display("RESET_PORTS %s: %0d master reset%s, %0d cycles, %0d ports (%0d in each of %0d lanes), %0d values%s",
                 problems == "" ? "PASS" : "FAIL", resets, resets == 1 ? "" : "s", cycles, PORTS * lane_cycles.num(),
                 PORTS, lane_cycles.num(), values, problems);
    end

endmodule
