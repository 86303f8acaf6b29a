// Link unit: alignment, 8b/10b decoding and descrambling of four symbols a cycle.
module link (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [39:0] data_q,
    input  logic        align_en,
    input  logic        descramble_en,
    output logic [31:0] lk_data,
    output logic [3:0]  lk_k,
    output logic        lk_valid,
    output logic        lk_aligned,
    output logic        lk_err,
    output logic [5:0]  align_offset
);

    // ALIGNMENT
    logic [39:0] word;
    logic        word_valid;
    logic        word_first;
    logic        lose;

    link_align u_align (
        .clk        (clk),
        .rst_n      (rst_n),
        .data_q     (data_q),
        .align_en   (align_en),
        .lose       (lose),
        .word       (word),
        .word_valid (word_valid),
        .word_first (word_first),
        .offset     (align_offset)
    );

    // DECODERS
    // The first aligned word starts from the disparity its comma implies,
    // which is RD+ exactly when bit a of symbol 0 is 1.
    logic        rd;
    logic [4:0]  rd_chain;
    logic [31:0] decoded;
    logic [3:0]  decoded_k;
    logic [3:0]  symbol_err;

    assign rd_chain[0] = word_first ? word[0] : rd;

    for (genvar s = 0; s < 4; s++) begin : g_symbol
        dec8b10b u_dec (
            .symbol (word[10*s +: 10]),
            .rd_in  (rd_chain[s]),
            .data   (decoded[8*s +: 8]),
            .k      (decoded_k[s]),
            .err    (symbol_err[s]),
            .rd_out (rd_chain[s+1])
        );
    end

    logic [31:0] decoded_q;
    logic [3:0]  decoded_k_q;
    logic        decoded_err_q;
    logic        decoded_valid;

    always_ff @(posedge clk) begin
        decoded_q     <= decoded;
        decoded_k_q   <= decoded_k;
        decoded_err_q <= |symbol_err;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd            <= 1'b0;
            decoded_valid <= 1'b0;
        end else begin
            rd            <= rd_chain[4];
            decoded_valid <= word_valid && align_en && !lose;
        end
    end

    // DESCRAMBLER
    logic [15:0] lfsr;
    logic [15:0] lfsr_next;
    logic [3:0]  restart;
    logic [31:0] keystream;
    logic [31:0] byte_mask;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            restart[s]          = decoded_k_q[s] && decoded_q[8*s +: 8] == 8'hbc;
            byte_mask[8*s +: 8] = (descramble_en && !decoded_k_q[s]) ? keystream[8*s +: 8] : 8'h00;
        end
    end

    descrambler u_descrambler (
        .seed      (lfsr),
        .restart   (restart),
        .keystream (keystream),
        .next_seed (lfsr_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr <= 16'hffff;
        end else begin
            lfsr <= lfsr_next;
        end
    end

    // LOSS OF ALIGNMENT
    logic [1:0] error_run;   // consecutive error words before this one

    assign lose = decoded_valid && decoded_err_q && error_run == 2'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_run <= 2'd0;
        end else if (!decoded_valid || !decoded_err_q || lose) begin
            error_run <= 2'd0;
        end else begin
            error_run <= error_run + 2'd1;
        end
    end

    // OUTPUT REGISTERS
    logic link_up;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lk_data <= 32'd0;
            lk_k    <= 4'd0;
            link_up <= 1'b0;
            lk_err  <= 1'b0;
        end else begin
            lk_data <= decoded_q ^ byte_mask;
            lk_k    <= decoded_k_q;
            link_up <= decoded_valid && align_en;
            lk_err  <= decoded_valid && align_en && decoded_err_q;
        end
    end

    assign lk_valid   = link_up;
    assign lk_aligned = link_up;

endmodule
