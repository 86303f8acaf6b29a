// Count of ones in forty terms, held in carry-save form across edge 2.
module sum_count (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [39:0] terms,
    output logic [5:0]  count
);

    logic [4:0] row_a;
    logic [3:0] row_b;
    logic [1:0] row_c;
    logic [4:0] row_a_q;
    logic [3:0] row_b_q;
    logic [1:0] row_c_q;

    sum_compress u_compress (
        .terms (terms),
        .row_a (row_a),
        .row_b (row_b),
        .row_c (row_c)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_a_q <= '0;
            row_b_q <= '0;
            row_c_q <= '0;
        end else begin
            row_a_q <= row_a;
            row_b_q <= row_b;
            row_c_q <= row_c;
        end
    end

    assign count = {1'b0, row_a_q} + {1'b0, row_b_q, 1'b0} + {1'b0, row_c_q, 3'b000};

endmodule
