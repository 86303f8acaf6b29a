// Lane deskew: matches the four lanes' lines by number, one tracker a buffer.
module deskew (
    input  logic        clk,
    input  logic        line_clk,
    input  logic        rst_n,
    input  logic [7:0]  skew_window,

    // FROM THE SLICES
    input  logic [3:0]  lane_begin,
    input  logic [63:0] lane_line,
    input  logic [3:0]  lane_finish,
    input  logic [3:0]  lane_finish_buffer,
    input  logic [3:0]  lane_aligned,

    input  logic [1:0]  buffer_busy,

    // TO THE READ CONTROLLER
    output logic [1:0]  line_ready,
    output logic [31:0] ready_line,

    output logic        line_abandon
);

    logic [3:0]  begin_q;
    logic [63:0] line_q;
    logic [3:0]  finish_q;
    logic [3:0]  finish_buffer_q;
    logic [3:0]  aligned_q;
    logic [5:0]  same_line;
    logic [3:0]  marker [2];
    logic [3:0]  finish [2];
    logic [1:0]  abandon;
    logic [1:0]  backlog;
    logic [1:0]  backlog_next;
    logic        emit;

    // INPUT REGISTERS
    // The slices sit over their lanes, so events are registered here before
    // any logic to keep the cross-die hop flop to flop.
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            begin_q <= 4'b0000;
            finish_q <= 4'b0000;
            finish_buffer_q <= 4'b0000;
            aligned_q <= 4'b0000;
        end else begin
            begin_q <= lane_begin;
            finish_q <= lane_finish;
            finish_buffer_q <= lane_finish_buffer;
            aligned_q <= lane_aligned;
        end
    end

    always_ff @(posedge line_clk) begin
        line_q <= lane_line;
    end

    // LANE PAIRS
    assign same_line[0] = line_q[15:0] == line_q[31:16];
    assign same_line[1] = line_q[15:0] == line_q[47:32];
    assign same_line[2] = line_q[15:0] == line_q[63:48];
    assign same_line[3] = line_q[31:16] == line_q[47:32];
    assign same_line[4] = line_q[31:16] == line_q[63:48];
    assign same_line[5] = line_q[47:32] == line_q[63:48];

    // TRACKERS
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            for (int k = 0; k < 4; k++) begin
                marker[b][k] = begin_q[k] && line_q[16*k] == b[0];
                finish[b][k] = finish_q[k] && finish_buffer_q[k] == b[0];
            end
        end
    end

    deskew_tracker u_tracker0 (
        .line_clk    (line_clk),
        .rst_n       (rst_n),
        .skew_window (skew_window),
        .busy        (buffer_busy[0]),
        .marker      (marker[0]),
        .lane_line   (line_q),
        .same_line   (same_line),
        .finish      (finish[0]),
        .aligned     (aligned_q),
        .ready       (line_ready[0]),
        .line_number (ready_line[15:0]),
        .abandon     (abandon[0])
    );

    deskew_tracker u_tracker1 (
        .line_clk    (line_clk),
        .rst_n       (rst_n),
        .skew_window (skew_window),
        .busy        (buffer_busy[1]),
        .marker      (marker[1]),
        .lane_line   (line_q),
        .same_line   (same_line),
        .finish      (finish[1]),
        .aligned     (aligned_q),
        .ready       (line_ready[1]),
        .line_number (ready_line[31:16]),
        .abandon     (abandon[1])
    );

    // ABANDON EVENTS
    // Both trackers can drop a line in the same cycle, so a small backlog
    // sends the events one a cycle and the count stays exact.
    assign emit = abandon != 2'b00 || backlog != 2'd0;

    always_comb begin
        backlog_next = backlog + {1'b0, abandon[0]} + {1'b0, abandon[1]} - {1'b0, emit};
        if (backlog == 2'd3 && abandon != 2'b00) begin
            backlog_next = 2'd3;
        end
    end

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            backlog <= 2'd0;
        end else begin
            backlog <= backlog_next;
        end
    end

    line_event u_abandon_event (
        .clk      (clk),
        .line_clk (line_clk),
        .rst_n    (rst_n),
        .event_in (emit),
        .pulse    (line_abandon)
    );

endmodule
