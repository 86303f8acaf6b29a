// One-cycle clk pulse per line-path event, safe when line_clk stops.
module line_event (
    input  logic clk,
    input  logic line_clk,
    input  logic rst_n,
    input  logic event_in,
    output logic pulse
);

    logic toggle;
    logic seen;

    // The event flips a line_clk toggle and a clk copy follows it, so the
    // pulse lasts one clk cycle even if the line clock gate closes after it.
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle <= 1'b0;
        end else if (event_in) begin
            toggle <= !toggle;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen <= 1'b0;
        end else begin
            seen <= toggle;
        end
    end

    assign pulse = toggle != seen;

endmodule
