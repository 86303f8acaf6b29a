// Per-lane training sequencer with parking for blanking standby.
module sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_phase,

    input  logic [3:0]  lane_en,
    input  logic        standby,
    input  logic        cmd_train_start,
    input  logic [15:0] train_time,
    input  logic [3:0]  lane_claim,
    input  logic [3:0]  sts_timing_lock,
    input  logic [3:0]  lk_aligned,

    output logic [11:0] seq_state,
    output logic [3:0]  lane_parked,
    output logic [3:0]  ctl_park,
    output logic [3:0]  ctl_ctle_en,
    output logic [3:0]  ctl_dfe_en,
    output logic [3:0]  ctl_timing_en,
    output logic [3:0]  ctl_align_en,
    output logic        train_done_event,
    output logic        lane_lost_event,
    output logic        timing_unlock_event
);

    localparam logic [2:0] SEQ_IDLE   = 3'd0;
    localparam logic [2:0] SEQ_CTLE   = 3'd1;
    localparam logic [2:0] SEQ_DFE    = 3'd2;
    localparam logic [2:0] SEQ_LOCK   = 3'd3;
    localparam logic [2:0] SEQ_ALIGN  = 3'd4;
    localparam logic [2:0] SEQ_READY  = 3'd5;
    localparam logic [2:0] SEQ_PARKED = 3'd6;

    logic       train_start;
    logic [3:0] lane_ready;
    logic [3:0] lane_lost;

    assign train_start = cmd_train_start && axi_phase;

    // LANE STATE MACHINES
    for (genvar k = 0; k < 4; k++) begin : g_lane
        logic [2:0]  state;
        logic [15:0] remaining;
        logic        time_up;
        logic        park_now;
        logic        lost;

        assign time_up  = (remaining[15:1] == 15'd0);
        assign park_now = standby && (state != SEQ_IDLE) && (state != SEQ_PARKED) && !lane_claim[k];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                state        <= SEQ_IDLE;
                remaining <= 16'd0;
                lost      <= 1'b0;
            end else begin
                lost <= 1'b0;

                if (state == SEQ_CTLE || state == SEQ_DFE) begin
                    remaining <= remaining - 16'd1;
                end

                if (!lane_en[k]) begin
                    state <= SEQ_IDLE;
                end else if (park_now) begin
                    state <= SEQ_PARKED;
                end else begin
                    case (state)
                        SEQ_IDLE: begin
                            if (train_start && !standby) begin
                                state     <= SEQ_CTLE;
                                remaining <= train_time;
                            end
                        end
                        SEQ_CTLE: begin
                            if (time_up) begin
                                state     <= SEQ_DFE;
                                remaining <= train_time;
                            end
                        end
                        SEQ_DFE: begin
                            if (time_up) begin
                                state <= SEQ_LOCK;
                            end
                        end
                        SEQ_LOCK: begin
                            if (sts_timing_lock[k]) begin
                                state <= SEQ_ALIGN;
                            end
                        end
                        SEQ_ALIGN: begin
                            if (lk_aligned[k]) begin
                                state <= SEQ_READY;
                            end
                        end
                        SEQ_READY: begin
                            if (!lk_aligned[k]) begin
                                state <= SEQ_ALIGN;
                                lost  <= 1'b1;
                            end
                        end
                        SEQ_PARKED: begin
                            if (!standby) begin
                                state <= SEQ_ALIGN;
                            end
                        end
                        default: begin
                            state <= SEQ_IDLE;
                        end
                    endcase
                end
            end
        end

        // Lane controls
        assign ctl_park[k]      = (state == SEQ_PARKED);
        assign ctl_ctle_en[k]   = (state == SEQ_CTLE);
        assign ctl_dfe_en[k]    = (state == SEQ_DFE) || (state == SEQ_LOCK) || (state == SEQ_ALIGN) || (state == SEQ_READY);
        assign ctl_timing_en[k] = (state >= SEQ_CTLE) && (state <= SEQ_READY);
        assign ctl_align_en[k]  = (state == SEQ_ALIGN) || (state == SEQ_READY);

        assign seq_state[3*k +: 3] = state;
        assign lane_parked[k]      = (state == SEQ_PARKED);
        assign lane_ready[k]       = (state == SEQ_READY);
        assign lane_lost[k]        = lost;
    end

    // EVENTS
    logic all_ready;
    logic all_ready_seen;

    assign all_ready = (lane_en != 4'd0) && ((lane_ready | ~lane_en) == 4'hF);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            all_ready_seen <= 1'b0;
        end else begin
            all_ready_seen <= all_ready;
        end
    end

    assign train_done_event = all_ready && !all_ready_seen;
    assign lane_lost_event  = |lane_lost;

    // TIMING UNLOCK
    // A lane is armed while it is READY with its lock set, and the event
    // follows in the first cycle that the lock reads 0 after that.
    logic [3:0] lock_armed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_armed <= 4'd0;
        end else begin
            lock_armed <= lane_ready & sts_timing_lock;
        end
    end

    assign timing_unlock_event = |(lock_armed & ~sts_timing_lock);

endmodule
