// Deskew tracker for the lines of one buffer.
module deskew_tracker (
    input  logic        line_clk,
    input  logic        rst_n,
    input  logic [7:0]  skew_window,
    input  logic        busy,            // buffer waiting to be read or being read

    // LANE EVENTS FOR THIS BUFFER
    input  logic [3:0]  marker,
    input  logic [63:0] lane_line,
    input  logic [5:0]  same_line,       // pairs 01, 02, 03, 12, 13, 23
    input  logic [3:0]  finish,
    input  logic [3:0]  aligned,

    output logic        ready,
    output logic [15:0] line_number,
    output logic        abandon
);

    localparam logic [7:0] FINISH_LIMIT = 8'd139;

    typedef enum logic [1:0] {
        IDLE,
        COLLECT,
        HOLD
    } state_t;

    state_t      state;
    logic [7:0]  count;
    logic [3:0]  begun;
    logic [3:0]  finished;

    logic [3:0]  match;
    logic [3:0]  candidate;
    logic [3:0]  starter;
    logic [3:0]  joined;
    logic [15:0] start_line;
    logic [3:0]  begun_next;
    logic [3:0]  finished_next;
    logic        restart;
    logic        lost;
    logic        late;
    logic        overdue;
    logic        drop;
    logic        complete;
    logic        start;

    // LINE NUMBER MATCH
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            match[k] = lane_line[16*k +: 16] == line_number;
        end
    end

    // NEW LINE
    // Markers of a held line are absorbed, so one line is never counted twice.
    assign candidate = (state == COLLECT) ? 4'b0000 : marker & ~((state == HOLD) ? match : 4'b0000);
    assign starter = candidate & (~candidate + 4'd1);

    assign joined[0] = starter[0];
    assign joined[1] = starter[1] || (candidate[1] && starter[0] && same_line[0]);
    assign joined[2] = starter[2] || (candidate[2] && ((starter[0] && same_line[1]) || (starter[1] && same_line[3])));
    assign joined[3] = starter[3] || (candidate[3] && ((starter[0] && same_line[2]) || (starter[1] && same_line[4]) || (starter[2] && same_line[5])));

    always_comb begin
        start_line = 16'd0;
        for (int k = 0; k < 4; k++) begin
            start_line = start_line | (lane_line[16*k +: 16] & {16{starter[k]}});
        end
    end

    assign start = candidate != 4'b0000;

    // LINE IN PROGRESS
    // The count is the cycles since the first marker, so a lane that begins
    // exactly SKEW_WINDOW cycles late, or ends exactly at 139, still counts.
    // A second marker for this buffer on a lane that has begun drops the
    // line, because that lane is rewriting its quarter.
    assign begun_next = begun | (marker & match);
    assign finished_next = finished | (finish & begun);

    assign restart = (marker & begun) != 4'b0000;
    assign lost = aligned != 4'b1111;
    assign late = count > skew_window && begun != 4'b1111;
    assign overdue = count > FINISH_LIMIT;
    assign drop = (state == COLLECT) && (restart || lost || late || overdue);
    assign complete = (state == COLLECT) && !drop && finished_next == 4'b1111;

    // STATE
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= 8'd0;
            begun <= 4'b0000;
            finished <= 4'b0000;
            line_number <= 16'd0;
        end else begin
            case (state)
                COLLECT: begin
                    count <= count + 8'd1;
                    begun <= begun_next;
                    finished <= finished_next;
                    if (drop || complete) begin
                        state <= HOLD;
                    end
                end
                default: begin
                    if (start) begin
                        state <= busy ? HOLD : COLLECT;
                        count <= 8'd1;
                        begun <= joined;
                        finished <= 4'b0000;
                        line_number <= start_line;
                    end else if (state == HOLD && overdue) begin
                        state <= IDLE;
                    end else if (state == HOLD) begin
                        count <= count + 8'd1;
                    end
                end
            endcase
        end
    end

    // RESULTS
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            abandon <= 1'b0;
        end else begin
            ready <= complete;
            abandon <= drop || (start && busy);
        end
    end

endmodule
