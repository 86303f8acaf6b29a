// Three-to-two carry-save adder on unsigned rows.
module sum_carry_save #(
    parameter int WIDTH = 6
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] c,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    logic [WIDTH-2:0] majority;

    assign sum = a ^ b ^ c;

    // The carry out of the top bit is dropped. This is exact while the three
    // rows add up to less than 2^WIDTH, which a count of 40 terms always does.
    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    assign carry = {majority, 1'b0};

endmodule
