// Eye-scan engine stepping one lane through the 32 phase offsets.
module eye_scan (
    input  logic        clk,
    input  logic        es_clk,
    input  logic        rst_n,
    input  logic        axi_phase,

    input  logic        cmd_es_start,
    input  logic        cmd_es_clear,
    input  logic [1:0]  es_lane,
    input  logic [15:0] es_dwell_words,
    input  logic [3:0]  lane_parked,
    output logic [3:0]  lane_claim,     // sequencer must not park these lanes
    input  logic [3:0]  es_done,

    output logic        active,         // command waiting or scan running
    output logic [4:0]  step_status,
    output logic        scan_done_event,

    output logic [3:0]  es_freeze,
    output logic [27:0] es_offset,
    output logic [3:0]  es_start,
    output logic [3:0]  es_clear,
    output logic [4:0]  es_step,
    output logic [15:0] es_dwell
);

    localparam logic [15:0] SEGMENT_WORDS = 16'd512;
    localparam logic [6:0]  TRACK_CYCLES  = 7'd80;
    localparam logic [6:0]  TAIL_CYCLES   = 7'd4;

    typedef enum logic [2:0] {
        ENGINE_IDLE   = 3'd0,
        ENGINE_SETTLE = 3'd1,
        ENGINE_WAIT   = 3'd2,
        ENGINE_RETURN = 3'd3,
        ENGINE_TRACK  = 3'd4
    } engine_state_t;

    engine_state_t state;
    logic          pending;
    logic          pending_clear;
    logic          busy;
    logic          accept;
    logic          lane_done;
    logic          finish;
    logic [1:0]    lane;
    logic [4:0]    step;
    logic [2:0]    settle_count;
    logic [6:0]    track_count;
    logic [15:0]   dwell_words;    // taken with the command
    logic [15:0]   words_left;     // of the current step
    logic [15:0]   segment;
    logic          clearing;
    logic          freeze;
    logic          offset_on;
    logic          last;           // the final return is under way
    logic          start_pulse;
    logic          clear_pulse;

    // COMMAND INTAKE
    // These flops run on the ungated clk because they compute the enable of
    // the engine's own clock gate.
    assign accept = (cmd_es_start || cmd_es_clear) && axi_phase && !busy && !pending && !lane_parked[es_lane];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending         <= 1'b0;
            pending_clear   <= 1'b0;
            busy            <= 1'b0;
            scan_done_event <= 1'b0;
        end else begin
            pending         <= accept;
            busy            <= pending || (busy && !finish);
            scan_done_event <= finish;
            if (accept) begin
                pending_clear <= !cmd_es_start;
            end
        end
    end

    assign active = pending || busy;

    // SCAN SEQUENCE
    // Each step's dwell is counted in segments of at most 512 words. Before
    // every segment, the first included, the timing loop tracks for 80
    // cycles at offset 0, which bounds the walk of the code on a held
    // frequency term, also when a scan follows another at once.
    assign lane_done = (state == ENGINE_WAIT) && es_done[lane];
    assign finish    = (lane_done && clearing)
                    || (state == ENGINE_TRACK && last && track_count == TAIL_CYCLES - 7'd1);
    assign segment   = (words_left > SEGMENT_WORDS) ? SEGMENT_WORDS : words_left;

    always_ff @(posedge es_clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= ENGINE_IDLE;
            lane         <= 2'd0;
            es_dwell     <= 16'd0;
            step         <= 5'd0;
            settle_count <= 3'd0;
            track_count  <= 7'd0;
            dwell_words  <= 16'd0;
            words_left   <= 16'd0;
            clearing     <= 1'b0;
            freeze       <= 1'b0;
            offset_on    <= 1'b0;
            last         <= 1'b0;
            start_pulse  <= 1'b0;
            clear_pulse  <= 1'b0;
        end else begin
            start_pulse <= 1'b0;
            clear_pulse <= 1'b0;

            case (state)
                ENGINE_IDLE: begin
                    if (pending) begin
                        lane     <= es_lane;
                        clearing <= pending_clear;
                        if (pending_clear) begin
                            clear_pulse <= 1'b1;
                            state       <= ENGINE_WAIT;
                        end else begin
                            dwell_words <= es_dwell_words;
                            words_left  <= es_dwell_words;
                            step        <= 5'd0;
                            track_count <= 7'd0;
                            last        <= 1'b0;
                            state       <= ENGINE_TRACK;
                        end
                    end
                end
                ENGINE_SETTLE: begin
                    settle_count <= settle_count + 3'd1;
                    if (settle_count == 3'd7) begin
                        start_pulse <= 1'b1;
                        es_dwell    <= segment;
                        words_left  <= words_left - segment;
                        state       <= ENGINE_WAIT;
                    end
                end

                // The freeze outlasts the offset by the settle, because the
                // detector sees words sampled at the offset for about seven
                // cycles after it is gone.
                ENGINE_RETURN: begin
                    settle_count <= settle_count + 3'd1;
                    if (settle_count == 3'd7) begin
                        freeze      <= 1'b0;
                        track_count <= 7'd0;
                        state       <= ENGINE_TRACK;
                    end
                end

                // After the last return the scan ends with a short track, so
                // that the release has reached the lane before the claim ends.
                ENGINE_TRACK: begin
                    track_count <= track_count + 7'd1;
                    if (finish) begin
                        state <= ENGINE_IDLE;
                    end else if (!last && track_count == TRACK_CYCLES - 7'd1) begin
                        freeze       <= 1'b1;
                        offset_on    <= 1'b1;
                        settle_count <= 3'd0;
                        state        <= ENGINE_SETTLE;
                    end
                end
                default: begin
                    if (finish) begin
                        state <= ENGINE_IDLE;
                    end else if (lane_done) begin
                        if (words_left == 16'd0 && step != 5'd31) begin
                            step       <= step + 5'd1;
                            words_left <= dwell_words;
                        end
                        last         <= (step == 5'd31) && (words_left == 16'd0);
                        offset_on    <= 1'b0;
                        settle_count <= 3'd0;
                        state        <= ENGINE_RETURN;
                    end
                end
            endcase
        end
    end

    assign step_status = step;
    assign es_step     = step;

    // LANE OUTPUTS
    // Offset 4s + 64 modulo 128 covers -64 to +60 over the 32 steps.
    logic [6:0] offset;

    assign offset = {!step[4], step[3:0], 2'b00};

    // A parked lane would drop the one-cycle es_start and es_clear pulses
    // and could hold es_done high, so the scanned lane stays unparked until
    // the engine has finished with it.
    for (genvar k = 0; k < 4; k++) begin : g_lane
        logic selected;

        assign selected            = (lane == k);
        assign lane_claim[k]       = (busy && selected) || ((pending || accept) && (es_lane == k));
        assign es_freeze[k]        = freeze && selected;
        assign es_offset[7*k +: 7] = (offset_on && selected) ? offset : 7'd0;
        assign es_start[k]         = start_pulse && selected;
        assign es_clear[k]         = clear_pulse && selected;
    end

endmodule
