// Output registers of the line word to the output latches.
module ol_regs (
    input  logic         line_clk,
    input  logic         rst_n,
    input  logic         word_valid,
    input  logic         word_first,
    input  logic [127:0] word_data,
    output logic [127:0] ol_data,
    output logic         ol_valid,
    output logic         ol_sol
);

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            ol_valid <= 1'b0;
            ol_sol <= 1'b0;
        end else begin
            ol_valid <= word_valid;
            ol_sol <= word_first;
        end
    end

    // DATA HELD BETWEEN LINES
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            ol_data <= 128'd0;
        end else if (word_valid) begin
            ol_data <= word_data;
        end
    end

endmodule
