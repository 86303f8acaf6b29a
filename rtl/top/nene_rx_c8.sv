// Top of the eight-class derivative of the Nene-RX receiver.
module nene_rx_c8 #(
    localparam int          N_CLASSES = 8,
    localparam logic [31:0] ID_VALUE  = 32'h4E52_3802
) (
`include "nene_rx_ports.svh"
);

`define NENE_RX_LANE rx_lane_c8
`include "nene_rx_body.svh"
`undef NENE_RX_LANE

endmodule
