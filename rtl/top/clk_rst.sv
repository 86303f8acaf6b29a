// Master reset synchronizer, AXI clock divider and the top's root clock gates.
module clk_rst (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic s_axi_aresetn,
    input  logic line_en,
    input  logic standby_active,
    input  logic es_clock_enable,
    output logic rst_sync_n,
    output logic axi_rst_n,         // s_axi_aresetn released on axi_clk
    output logic axi_state_rst_n,   // axi_rst_n retimed on clk
    output logic axi_clk,
    output logic axi_phase,         // high in the clk cycle that follows an axi_clk edge
    output logic s_axi_aclk,
    output logic line_clk,
    output logic es_clk
);

    logic div_en;

    // MASTER RESET
    // Both edges of rst_n are synchronized, so the divider enable always
    // falls just after a clk edge and the axi_clk pulse in flight completes.
    sync_2ff u_rst_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_sync_n)
    );

    // AXI CLOCK DIVIDER
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            div_en <= 1'b0;
        end else begin
            div_en <= !div_en;
        end
    end

    // The next clk edge is an axi_clk edge exactly when div_en is high.
    // During reset axi_phase rests high, so nothing held for the AXI side
    // is released before the first axi_clk edge.
    assign axi_phase = !div_en;

    clock_gate u_axi_gate (
        .clk         (clk),
        .enable      (div_en),
        .test_enable (test_mode),
        .gated_clk   (axi_clk)
    );

    clock_buffer u_aclk_buf (
        .clk_in  (axi_clk),
        .clk_out (s_axi_aclk)
    );

    // AXI RESET
    // Only the handshake outputs follow the assertion at once. The interface
    // state is cleared through a clk synchronizer, so that the register
    // file's load enables fall just after a clk edge and never inside the
    // setup window of an axi_clk edge. It runs on clk because axi_clk is
    // stopped while rst_n is asserted.
    reset_sync u_axi_rst_sync (
        .clk       (axi_clk),
        .rst_in_n  (s_axi_aresetn),
        .rst_out_n (axi_rst_n)
    );

    sync_2ff u_axi_state_sync (
        .clk (clk),
        .d   (axi_rst_n),
        .q   (axi_state_rst_n)
    );

    // ROOT GATES
    // Both gates stay open while the master reset is asserted, so that every
    // flop behind them sees clock edges with its reset low.
    logic line_clock_enable;
    logic es_gate_enable;

    assign line_clock_enable = (line_en && !standby_active) || !rst_sync_n;
    assign es_gate_enable = es_clock_enable || !rst_sync_n;

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (line_clock_enable),
        .test_enable (test_mode),
        .gated_clk   (line_clk)
    );

    clock_gate u_es_gate (
        .clk         (clk),
        .enable      (es_gate_enable),
        .test_enable (test_mode),
        .gated_clk   (es_clk)
    );

endmodule
