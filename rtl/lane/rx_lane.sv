// Receiver lane partition with 16 pattern classes, hardened once and placed four times.
module rx_lane #(
    localparam int N_CLASSES = 16
) (
`include "rx_lane_ports.svh"
);

`include "rx_lane_body.svh"

endmodule
