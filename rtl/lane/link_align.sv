// Comma search and word alignment over the 80-bit link window.
module link_align (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [39:0] data_q,
    input  logic        align_en,
    input  logic        lose,          // four error words seen downstream
    output logic [39:0] word,
    output logic        word_valid,
    output logic        word_first,    // the word that holds the comma found
    output logic [5:0]  offset
);

    // WINDOW
    logic [39:0] previous;   // word n-1 while data_q holds word n
    logic [39:0] older;

    always_ff @(posedge clk) begin
        previous <= data_q;
        older    <= previous;
    end

    // COMMA SEARCH
    // The comma is abcdeif with a first, so 0011111 reads 1111100 from the
    // top bit down.
    logic [79:0] search_window;
    logic [39:0] comma;

    assign search_window = {data_q, previous};

    always_comb begin
        for (int p = 0; p < 40; p++) begin
            comma[p] = (search_window[p +: 7] == 7'b1111100) || (search_window[p +: 7] == 7'b0000011);
        end
    end

    // LOWEST OFFSET
    // Eight-wide groups keep the priority chain short.
    logic [4:0] group_any;
    logic [2:0] group_index [5];
    logic       found;
    logic [5:0] found_offset;

    always_comb begin
        for (int g = 0; g < 5; g++) begin
            group_any[g]   = |comma[8*g +: 8];
            group_index[g] = 3'd0;
            for (int b = 7; b >= 0; b--) begin
                if (comma[8*g + b]) begin
                    group_index[g] = 3'(b);
                end
            end
        end
    end

    always_comb begin
        found        = |group_any;
        found_offset = 6'd0;
        for (int g = 4; g >= 0; g--) begin
            if (group_any[g]) begin
                found_offset = {3'(g), group_index[g]};
            end
        end
    end

    logic       found_q;
    logic [5:0] found_offset_q;

    always_ff @(posedge clk) begin
        found_q        <= found;
        found_offset_q <= found_offset;
    end

    // ALIGNMENT STATE
    logic       aligned;
    logic       acquire;
    logic       aligned_next;
    logic [5:0] shift;

    assign acquire      = align_en && !aligned && found_q;
    assign aligned_next = align_en && !lose && (aligned || found_q);
    assign shift        = aligned ? offset : found_offset_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned    <= 1'b0;
            offset     <= 6'd0;
            word_valid <= 1'b0;
            word_first <= 1'b0;
        end else begin
            aligned    <= aligned_next;
            word_valid <= aligned_next;
            word_first <= acquire;
            if (acquire) begin
                offset <= found_offset_q;
            end
        end
    end

    // BARREL SHIFT
    // One cycle later the same two words sit in previous and older.
    logic [79:0] shift_window;
    logic [39:0] shifted;

    assign shift_window = {previous, older};
    assign shifted      = 40'(shift_window >> shift);

    always_ff @(posedge clk) begin
        word <= shifted;
    end

endmodule
