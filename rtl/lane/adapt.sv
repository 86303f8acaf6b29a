// Sign-sign adaptation of the DFE taps, the slicer reference and the CTLE.
module adapt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [39:0] data_q,
    input  logic [39:0] err_q,
    input  logic [4:0]  data_hist,
    input  logic        es_freeze,
    input  logic        ctl_ctle_en,
    input  logic        ctl_dfe_en,
    input  logic [2:0]  cfg_dfe_gain,
    input  logic [2:0]  cfg_ctle_gain,
    input  logic [6:0]  cfg_ovr_en,
    input  logic [29:0] cfg_ovr_tap,
    input  logic [5:0]  cfg_ovr_ref,
    input  logic [3:0]  cfg_ovr_ctle,
    output logic [29:0] tap_code,
    output logic [5:0]  ref_code,
    output logic [3:0]  ctle_code
);

    localparam int REF_SUM   = 5;
    localparam int CTLE_UP   = 6;
    localparam int CTLE_DOWN = 7;

    // STAGE 2: UI PRODUCTS AND COMPRESSION

    logic [43:0] data_ext;      // x[-5] .. x[38]
    logic [39:0] signed_err;    // e[i] ^ x[i]
    logic [39:0] transition;    // x[i] != x[i-1]
    logic [39:0] terms [8];
    logic [5:0]  counts [8];

    assign data_ext = {data_q[38:0], data_hist};
    assign signed_err = err_q ^ data_q;
    assign transition = data_q ^ data_ext[43:4];

    for (genvar k = 1; k <= 5; k++) begin : g_tap_terms
        assign terms[k-1] = signed_err ^ data_ext[44-k:5-k];
    end
    assign terms[REF_SUM] = err_q;
    assign terms[CTLE_UP] = transition & ~err_q;
    assign terms[CTLE_DOWN] = transition & err_q;

    for (genvar s = 0; s < 8; s++) begin : g_count
        sum_count u_count (
            .clk   (clk),
            .rst_n (rst_n),
            .terms (terms[s]),
            .count (counts[s])
        );
    end

    // STAGE 3: FINAL ADDERS

    // A sum of 40 signs is even, so the tap and reference sums are held as
    // half their value (the count of ones less 20) to keep no constant bit.
    logic signed [5:0] tap_half [5];
    logic signed [5:0] ref_half;
    logic signed [6:0] ctle_sum;
    logic signed [5:0] tap_half_q [5];
    logic signed [5:0] ref_half_q;
    logic signed [6:0] ctle_sum_q;

    for (genvar k = 0; k < 5; k++) begin : g_tap_sums
        assign tap_half[k] = counts[k] - 6'd20;
    end
    assign ref_half = counts[REF_SUM] - 6'd20;
    assign ctle_sum = {1'b0, counts[CTLE_UP]} - {1'b0, counts[CTLE_DOWN]};

    // The reset values are the sums of an all-zero word, so the pipeline
    // starts as if the front end had sent zeros since before the reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 5; k++) begin
                tap_half_q[k] <= -6'sd20;
            end
            ref_half_q <= -6'sd20;
            ctle_sum_q <= 7'sd0;
        end else begin
            for (int k = 0; k < 5; k++) begin
                tap_half_q[k] <= tap_half[k];
            end
            ref_half_q <= ref_half;
            ctle_sum_q <= ctle_sum;
        end
    end

    // STAGE 4: ACCUMULATORS

    logic       dfe_hold;
    logic       ctle_hold;
    logic [5:0] tap_acc_code [5];
    logic [5:0] ref_acc_code;
    logic [3:0] ctle_acc_code;

    assign dfe_hold = es_freeze | ~ctl_dfe_en;
    assign ctle_hold = es_freeze | ~ctl_ctle_en;

    for (genvar k = 0; k < 5; k++) begin : g_tap_acc
        adapt_accumulator #(
            .WIDTH       (20),
            .RESET_VALUE (20'd0)
        ) u_acc (
            .clk    (clk),
            .rst_n  (rst_n),
            .freeze (dfe_hold | cfg_ovr_en[k]),
            .step   ({tap_half_q[k], 1'b0}),
            .gain   (cfg_dfe_gain),
            .code   (tap_acc_code[k])
        );
    end

    adapt_accumulator #(
        .WIDTH       (20),
        .RESET_VALUE (20'd32 << 14)
    ) u_ref_acc (
        .clk    (clk),
        .rst_n  (rst_n),
        .freeze (dfe_hold | cfg_ovr_en[5]),
        .step   ({ref_half_q, 1'b0}),
        .gain   (cfg_dfe_gain),
        .code   (ref_acc_code)
    );

    adapt_accumulator #(
        .WIDTH       (18),
        .RESET_VALUE (18'd8 << 14)
    ) u_ctle_acc (
        .clk    (clk),
        .rst_n  (rst_n),
        .freeze (ctle_hold | cfg_ovr_en[6]),
        .step   (ctle_sum_q),
        .gain   (cfg_ctle_gain),
        .code   (ctle_acc_code)
    );

    // STAGE 5: OVERRIDES

    logic [29:0] tap_select;

    for (genvar k = 0; k < 5; k++) begin : g_tap_select
        assign tap_select[6*k +: 6] = cfg_ovr_en[k] ? cfg_ovr_tap[6*k +: 6] : tap_acc_code[k];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_code  <= '0;
            ref_code  <= 6'd32;
            ctle_code <= 4'd8;
        end else begin
            tap_code  <= tap_select;
            ref_code  <= cfg_ovr_en[5] ? cfg_ovr_ref : ref_acc_code;
            ctle_code <= cfg_ovr_en[6] ? cfg_ovr_ctle : ctle_acc_code;
        end
    end

endmodule
