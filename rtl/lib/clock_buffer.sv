// Clock buffer that drives a clock to an output port.
module clock_buffer (
    input  logic clk_in,
    output logic clk_out
);

    sky130_fd_sc_hd__clkbuf_8 u_cell (
        .A (clk_in),
        .X (clk_out)
    );

endmodule
