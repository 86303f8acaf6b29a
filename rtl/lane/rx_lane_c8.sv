// Receiver lane partition of the eight-class derivative.
module rx_lane_c8 #(
    localparam int N_CLASSES = 8
) (
`include "rx_lane_ports.svh"
);

`include "rx_lane_body.svh"

endmodule
