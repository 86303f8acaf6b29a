// Line writer slice: finds one lane's line markers and writes its payload.
module line_slice (
    input  logic        line_clk,
    input  logic        rst_n,

    // LINK WORD
    input  logic [31:0] lk_data,
    input  logic [3:0]  lk_k,
    input  logic        lk_valid,
    input  logic        lk_aligned,

    input  logic [1:0]  buffer_busy,

    // LINE BUFFER WRITE PORT
    output logic        wr_en,
    output logic [7:0]  wr_addr,
    output logic [31:0] wr_data,

    // EVENTS TO DESKEW
    output logic        line_begin,
    output logic [15:0] line_number,
    output logic        line_finish,
    output logic        finish_buffer,
    output logic        aligned
);

    localparam logic [7:0] K28_5 = 8'hBC;
    localparam logic [7:0] K27_7 = 8'hFB;
    localparam logic [6:0] LAST_WORD = 7'd119;

    logic       marker;
    logic       data_word;
    logic       active;
    logic       buffer;
    logic [6:0] word;
    logic       last_word;
    logic       staged;

    // WORD DECODE
    assign marker = lk_valid && lk_k == 4'b0011 && lk_data[7:0] == K28_5 && lk_data[15:8] == K27_7;
    assign data_word = lk_valid && lk_k == 4'b0000;
    assign last_word = word == LAST_WORD;

    // PAYLOAD TRACKING
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            buffer <= 1'b0;
            word <= 7'd0;
        end else if (marker) begin
            active <= 1'b1;
            buffer <= lk_data[16];
            word <= 7'd0;
        end else if (!lk_aligned) begin
            active <= 1'b0;
        end else if (active && data_word) begin
            active <= !last_word;
            word <= word + 7'd1;
        end
    end

    // EVENTS
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_begin <= 1'b0;
            line_finish <= 1'b0;
            aligned <= 1'b0;
        end else begin
            line_begin <= marker;
            line_finish <= !marker && active && data_word && last_word;
            aligned <= lk_aligned;
        end
    end

    assign line_number = wr_data[31:16];
    assign finish_buffer = wr_addr[7];

    // STAGED WRITE
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            staged <= 1'b0;
        end else begin
            staged <= !marker && active && data_word;
        end
    end

    always_ff @(posedge line_clk) begin
        wr_addr <= {buffer, word};
        wr_data <= lk_data;
    end

    // The macro takes each write one edge after its event leaves for deskew,
    // so a buffer that deskew has just completed is already busy when a
    // stray word for it arrives.
    assign wr_en = staged && !buffer_busy[wr_addr[7]];

endmodule
