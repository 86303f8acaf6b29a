// Statistics memory: 512 or 256 words of 32 bits, write on port 0, read on port 1.
module stats_ram #(
    parameter int ADDR_BITS = 9
) (
    input  logic                 clk,
    input  logic                 wr_en,
    input  logic [ADDR_BITS-1:0] wr_addr,
    input  logic [31:0]          wr_data,
    input  logic                 rd_en,
    input  logic [ADDR_BITS-1:0] rd_addr,
    output logic [31:0]          rd_data
);

    logic [31:0] macro_dout;

    // MACRO BY DEPTH
    // Both branches share the block name, so the macro has one instance
    // name in either depth.
    if (ADDR_BITS == 9) begin : g_macro
        sky130_sram_2kbyte_1rw1r_32x512_8 u_ram (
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
    end else begin : g_macro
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
    end

    // The macro drives dout1 after the falling edge, so the word is taken
    // at the next rising edge: rd_data follows rd_addr by one cycle.
    always_ff @(posedge clk) begin
        rd_data <= macro_dout;
    end

endmodule
