`timescale 1ns / 1ps

module reset_ports_lane
    import reset_ports_pkg::*;
(
    input logic        clk,
    input logic [29:0] fe_dfe_tap,
    input logic [5:0]  fe_slicer_ref,
    input logic [3:0]  fe_ctle,
    input logic [6:0]  fe_pi_code,
    input logic [31:0] lk_data,
    input logic [3:0]  lk_k,
    input logic        lk_valid,
    input logic        lk_aligned,
    input logic        lk_err,
    input logic        es_busy,
    input logic        es_done,
    input logic        es_rd_valid,
    input logic [31:0] es_rd_data,
    input logic [29:0] sts_tap,
    input logic [5:0]  sts_ref,
    input logic [3:0]  sts_ctle,
    input logic [6:0]  sts_pi,
    input logic [15:0] sts_freq,
    input logic        sts_timing_lock,
    input logic [5:0]  sts_align_offset,
    input logic [15:0] sts_err_count
);

    string lane;

    // The lane is named by the partition instance that holds this one.
    initial begin
        string path;

        path = $sformatf("%m");
        lane = path;
        for (int i = path.len() - 1; i > 0; i--)
            if (path[i] == ".") begin
                lane = path.substr(0, i - 1);
                break;
            end
        reset_ports_watch.add_lane(lane);
    end

    // Sampled at the falling edge, well inside the cycle, in the order of the package's list
    always @(negedge clk) begin
        port_values_t seen;

        seen = '{32'(fe_dfe_tap), 32'(fe_slicer_ref), 32'(fe_ctle), 32'(fe_pi_code), lk_data, 32'(lk_k),
                 32'(lk_valid), 32'(lk_aligned), 32'(lk_err), 32'(es_busy), 32'(es_done), 32'(es_rd_valid),
                 es_rd_data, 32'(sts_tap), 32'(sts_ref), 32'(sts_ctle), 32'(sts_pi), 32'(sts_freq),
                 32'(sts_timing_lock), 32'(sts_align_offset), 32'(sts_err_count)};
        reset_ports_watch.sample(lane, seen);
    end

endmodule
