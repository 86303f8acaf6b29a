// Front-end input register and the history of the previous word.
module lane_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [39:0] fe_data,
    input  logic [39:0] fe_err,
    output logic [39:0] data_q,
    output logic [39:0] err_q,
    output logic [4:0]  data_hist,   // x[-5] in bit 0, x[-1] in bit 4
    output logic        err_hist     // e[-1]
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q    <= '0;
            err_q     <= '0;
            data_hist <= '0;
            err_hist  <= 1'b0;
        end else begin
            data_q    <= fe_data;
            err_q     <= fe_err;
            data_hist <= data_q[39:35];
            err_hist  <= err_q[39];
        end
    end

endmodule
