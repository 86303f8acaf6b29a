// Line-buffer memory: 256 x 32, write on port 0, read on port 1.
module linebuf_ram (
    input  logic        clk,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data
);

    logic [31:0] macro_dout;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_ram (
        .clk0   (clk),
        .csb0   (~wr_en),
        .web0   (~wr_en),
        .wmask0 (4'hf),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (macro_dout)
    );

    // The macro drives dout1 after the falling edge, so the word is taken
    // at the next rising edge: rd_data follows rd_addr by one cycle.
    always_ff @(posedge clk) begin
        rd_data <= macro_dout;
    end

endmodule
