// Code output registers at the south pins, with the copies for status.
module lane_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [29:0] tap_code,
    input  logic [5:0]  ref_code,
    input  logic [3:0]  ctle_code,
    input  logic [6:0]  pi_code,
    output logic [29:0] fe_dfe_tap,
    output logic [5:0]  fe_slicer_ref,
    output logic [3:0]  fe_ctle,
    output logic [6:0]  fe_pi_code,
    output logic [29:0] sts_tap,
    output logic [5:0]  sts_ref,
    output logic [3:0]  sts_ctle,
    output logic [6:0]  sts_pi
);

    // The two sets hold the same values but are kept apart, so that one can
    // be placed at the south pins and the other toward the north side.

    // FRONT-END SET
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_dfe_tap    <= '0;
            fe_slicer_ref <= 6'd32;
            fe_ctle       <= 4'd8;
            fe_pi_code    <= '0;
        end else begin
            fe_dfe_tap    <= tap_code;
            fe_slicer_ref <= ref_code;
            fe_ctle       <= ctle_code;
            fe_pi_code    <= pi_code;
        end
    end

    // STATUS SET
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_tap  <= '0;
            sts_ref  <= 6'd32;
            sts_ctle <= 4'd8;
            sts_pi   <= '0;
        end else begin
            sts_tap  <= tap_code;
            sts_ref  <= ref_code;
            sts_ctle <= ctle_code;
            sts_pi   <= pi_code;
        end
    end

endmodule
