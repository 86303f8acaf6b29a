// Error-hit counters per data-pattern class for one eye-scan dwell.
module stats_count #(
    parameter int N_CLASSES = 16
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic [39:0]                 data_q,
    input  logic [39:0]                 err_q,
    input  logic [4:0]                  data_hist,
    input  logic                        count_en,      // count the word in data_q
    input  logic                        count_clear,
    output logic [N_CLASSES-1:0][21:0]  counts
);

    localparam int CLASS_BITS = $clog2(N_CLASSES);

    // CLASS OF EACH UI
    logic [44:0]           decisions;   // x[-5] in bit 0, x[39] in bit 44
    logic [CLASS_BITS-1:0] ui_class [40];

    assign decisions = {data_q, data_hist};

    always_comb begin
        for (int i = 0; i < 40; i++) begin
            for (int m = 0; m < CLASS_BITS; m++) begin
                ui_class[i][m] = decisions[i + 5 - m];
            end
        end
    end

    // HITS AND HALF-WORD SUMS
    logic [N_CLASSES-1:0][39:0] hit;
    logic [N_CLASSES-1:0][4:0]  sum_low;
    logic [N_CLASSES-1:0][4:0]  sum_high;

    always_comb begin
        for (int c = 0; c < N_CLASSES; c++) begin
            for (int i = 0; i < 40; i++) begin
                hit[c][i] = err_q[i] && (ui_class[i] == CLASS_BITS'(c));
            end
        end
    end

    always_comb begin
        for (int c = 0; c < N_CLASSES; c++) begin
            sum_low[c]  = 5'd0;
            sum_high[c] = 5'd0;
            for (int i = 0; i < 20; i++) begin
                sum_low[c]  = sum_low[c] + 5'(hit[c][i]);
                sum_high[c] = sum_high[c] + 5'(hit[c][20 + i]);
            end
        end
    end

    logic [N_CLASSES-1:0][4:0] sum_low_q;
    logic [N_CLASSES-1:0][4:0] sum_high_q;
    logic                      sum_valid;

    always_ff @(posedge clk) begin
        if (count_en) begin
            sum_low_q  <= sum_low;
            sum_high_q <= sum_high;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= count_en;
        end
    end

    // COUNTERS
    // 65535 words of 40 hits stay below 2^22, so the counters never wrap.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counts <= '0;
        end else if (count_clear) begin
            counts <= '0;
        end else if (sum_valid) begin
            for (int c = 0; c < N_CLASSES; c++) begin
                counts[c] <= counts[c] + 22'(sum_low_q[c]) + 22'(sum_high_q[c]);
            end
        end
    end

endmodule
