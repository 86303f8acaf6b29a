// Mueller-Muller timing recovery with a proportional-integral loop filter.
module timing (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [39:0] data_q,
    input  logic [39:0] err_q,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [4:0]  data_hist,     // only x[-1] is needed here
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        err_hist,
    input  logic        es_freeze,
    input  logic        ctl_timing_en,
    input  logic [2:0]  cfg_pi_kp,
    input  logic [2:0]  cfg_pi_ki,
    input  logic        cfg_ovr_en_pi,
    input  logic [6:0]  cfg_ovr_pi,
    input  logic [6:0]  es_offset,
    output logic [6:0]  pi_code,
    output logic [15:0] freq,
    output logic        timing_lock
);

    // STAGE 2: UI PRODUCTS AND COMPRESSION

    // Each UI adds sgn(a) - sgn(b) with a = e[i] ^ x[i] ^ x[i-1] and
    // b = e[i-1] ^ x[i-1] ^ x[i]. The two differ only where the error sign
    // toggles, and there the UI adds 2 sgn(a), so M is twice the count of
    // toggling UIs with a set less those with a clear.
    logic [39:0] data_prev;      // x[i-1]
    logic [39:0] err_prev;       // e[i-1]
    logic [39:0] product;        // a
    logic [39:0] toggle;         // e[i] != e[i-1]
    logic [39:0] plus_terms;
    logic [39:0] minus_terms;
    logic [5:0]  plus_count;
    logic [5:0]  minus_count;

    assign data_prev = {data_q[38:0], data_hist[4]};
    assign err_prev = {err_q[38:0], err_hist};
    assign product = err_q ^ data_q ^ data_prev;
    assign toggle = err_q ^ err_prev;
    assign plus_terms = toggle & product;
    assign minus_terms = toggle & ~product;

    sum_count u_plus_count (
        .clk   (clk),
        .rst_n (rst_n),
        .terms (plus_terms),
        .count (plus_count)
    );

    sum_count u_minus_count (
        .clk   (clk),
        .rst_n (rst_n),
        .terms (minus_terms),
        .count (minus_count)
    );

    // STAGE 3: MUELLER-MULLER SUM

    logic signed [6:0] mm_half;
    logic signed [6:0] mm_half_q;   // M / 2, -40 .. 40
    logic signed [7:0] mm_sum;

    assign mm_half = {1'b0, plus_count} - {1'b0, minus_count};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mm_half_q <= '0;
        end else begin
            mm_half_q <= mm_half;
        end
    end

    assign mm_sum = {mm_half_q, 1'b0};

    // STAGE 4: LOOP FILTER

    logic               loop_hold;
    logic               phase_hold;
    logic signed [14:0] integral_step;
    logic signed [14:0] proportional_step;
    logic signed [24:0] freq_total;
    logic               freq_over;
    logic               freq_under;
    logic [23:0]        freq_clamped;
    logic [19:0]        freq_term;        // F >>> 8
    logic [19:0]        phase_step;
    logic [19:0]        phase_next;
    logic [23:0]        freq_acc;
    logic [19:0]        phase_acc;

    // A dwell holds F and the detector but lets P follow F, so the eye centre
    // keeps tracking a frequency offset while the offset is swept.
    assign loop_hold = es_freeze | ~ctl_timing_en | cfg_ovr_en_pi;
    assign phase_hold = ~ctl_timing_en | cfg_ovr_en_pi;

    assign integral_step = {{7{mm_sum[7]}}, mm_sum} <<< cfg_pi_ki;
    assign proportional_step = {{7{mm_sum[7]}}, mm_sum} <<< cfg_pi_kp;

    // Saturating frequency term
    assign freq_total = {freq_acc[23], freq_acc} + {{10{integral_step[14]}}, integral_step};
    assign freq_over = (freq_total[24:23] == 2'b01);
    assign freq_under = (freq_total[24:23] == 2'b10);
    assign freq_clamped = freq_over ? 24'h7f_ffff : (freq_under ? 24'h80_0000 : freq_total[23:0]);

    // Phase modulo 2^20, with F from before this edge
    assign freq_term = {{4{freq_acc[23]}}, freq_acc[23:8]};
    assign phase_step = es_freeze ? 20'd0 : {{5{proportional_step[14]}}, proportional_step};
    assign phase_next = phase_acc + phase_step + freq_term;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_acc <= '0;
        end else if (!loop_hold) begin
            freq_acc <= freq_clamped;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_acc <= '0;
        end else if (!phase_hold) begin
            phase_acc <= phase_next;
        end
    end

    assign freq = freq_acc[23:8];

    // LOCK WINDOW

    // M is even, so the window adds M / 2 and compares with 512, which
    // keeps the bit that would always be zero out of the total.
    logic [7:0]         window_count;
    logic signed [14:0] window_total;   // total / 2
    logic signed [14:0] window_next;
    logic               window_end;
    logic               window_quiet;

    assign window_next = window_total + {{8{mm_half_q[6]}}, mm_half_q};
    assign window_end = (window_count == 8'd255);
    assign window_quiet = (window_next > -15'sd512) && (window_next < 15'sd512);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= '0;
            window_total <= '0;
        end else if (loop_hold || window_end) begin
            window_count <= '0;
            window_total <= '0;
        end else begin
            window_count <= window_count + 8'd1;
            window_total <= window_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timing_lock <= 1'b0;
        end else if (!ctl_timing_en) begin
            timing_lock <= 1'b0;
        end else if (!loop_hold && window_end) begin
            timing_lock <= window_quiet;
        end
    end

    // STAGE 5: INTERPOLATOR CODE

    logic [6:0] pi_base;

    assign pi_base = cfg_ovr_en_pi ? cfg_ovr_pi : phase_acc[19:13];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pi_code <= '0;
        end else begin
            pi_code <= pi_base + es_offset;
        end
    end

endmodule
