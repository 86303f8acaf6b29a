// Outstanding eye-statistics readout on the clk side.
module readout #(
    parameter  int N_CLASSES = 16,
    localparam int ADDR_BITS = 5 + $clog2(N_CLASSES)
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,
    input  logic                 axi_phase,

    input  logic                 stat_request,
    input  logic [1:0]           stat_lane,
    input  logic [ADDR_BITS-1:0] stat_word,
    input  logic [3:0]           lane_parked,
    output logic [3:0]           lane_claim,     // sequencer must not park these lanes

    output logic [3:0]           es_rd_req,
    output logic [ADDR_BITS-1:0] es_rd_addr,
    input  logic [3:0]           es_rd_valid,
    input  logic [127:0]         lane_return,    // statistics data while waiting
    output logic                 readout_wait,

    output logic                 readout_idle,
    output logic                 reply_valid,
    output logic                 reply_error,
    output logic [31:0]          reply_data
);

    typedef enum logic [1:0] {
        READOUT_IDLE = 2'd0,
        READOUT_WAIT = 2'd1,
        READOUT_DONE = 2'd2
    } readout_state_t;

    readout_state_t state;
    logic [1:0]     lane;
    logic           request_pulse;
    logic           take;
    logic           reply_arrived;

    // A strobe from axi_clk lasts two clk cycles, and only the first counts.
    assign take          = stat_request && axi_phase && (state == READOUT_IDLE);
    assign reply_arrived = (state == READOUT_WAIT) && es_rd_valid[lane];

    // RECORD
    // The reset state is a finished readout with an error, so a read that
    // the AXI side still waits for after a master reset ends with SLVERR.
    // When nothing waits, the AXI side drops it at the first axi_clk edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= READOUT_DONE;
            lane          <= 2'd0;
            request_pulse <= 1'b0;
            es_rd_addr    <= '0;
            reply_error   <= 1'b1;
        end else begin
            request_pulse <= 1'b0;

            case (state)
                READOUT_IDLE: begin
                    if (take) begin
                        lane <= stat_lane;
                        if (lane_parked[stat_lane]) begin
                            reply_error <= 1'b1;
                            state       <= READOUT_DONE;
                        end else begin
                            es_rd_addr    <= stat_word;
                            request_pulse <= 1'b1;
                            state         <= READOUT_WAIT;
                        end
                    end
                end
                READOUT_WAIT: begin
                    if (reply_arrived) begin
                        reply_error <= 1'b0;
                        state       <= READOUT_DONE;
                    end
                end
                default: begin
                    if (!axi_phase) begin
                        state <= READOUT_IDLE;
                    end
                end
            endcase
        end
    end

    // REPLY DATA
    logic reply_clk;

    clock_gate u_reply_gate (
        .clk         (clk),
        .enable      (reply_arrived),
        .test_enable (test_mode),
        .gated_clk   (reply_clk)
    );

    always_ff @(posedge reply_clk) begin
        reply_data <= lane_return[32*lane +: 32];
    end

    // OUTPUTS
    for (genvar k = 0; k < 4; k++) begin : g_lane
        assign es_rd_req[k]  = request_pulse && (lane == k);
        assign lane_claim[k] = ((state == READOUT_WAIT) && (lane == k)) || (take && (stat_lane == k));
    end

    assign readout_idle = (state == READOUT_IDLE);
    assign readout_wait = (state == READOUT_WAIT);
    assign reply_valid  = (state == READOUT_DONE);

endmodule
