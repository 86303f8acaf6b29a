// Saturating code accumulator with a gain shift and a freeze.
module adapt_accumulator #(
    parameter int               WIDTH       = 20,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              freeze,
    input  logic signed [6:0] step,    // -40 .. 40
    input  logic [2:0]        gain,
    output logic [WIDTH-15:0] code
);

    logic [WIDTH-1:0]        value;
    logic signed [13:0]      scaled;
    logic signed [WIDTH+1:0] total;
    logic [WIDTH-1:0]        clamped;

    // GAIN AND UPDATE
    assign scaled = {{7{step[6]}}, step} <<< gain;
    assign total = {2'b00, value} + {{(WIDTH-12){scaled[13]}}, scaled};

    // CLAMP TO THE FULL RANGE
    assign clamped = total[WIDTH+1] ? '0 : (total[WIDTH] ? '1 : total[WIDTH-1:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= RESET_VALUE;
        end else if (!freeze) begin
            value <= clamped;
        end
    end

    assign code = value[WIDTH-1:14];

endmodule
