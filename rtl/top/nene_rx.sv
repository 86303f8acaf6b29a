// Top of the Nene-RX receiver: four lanes of 16 pattern classes, control and the line path.
module nene_rx #(
    localparam int          N_CLASSES = 16,
    localparam logic [31:0] ID_VALUE  = 32'h4E52_5802
) (
`include "nene_rx_ports.svh"
);

`define NENE_RX_LANE rx_lane
`include "nene_rx_body.svh"
`undef NENE_RX_LANE

endmodule
