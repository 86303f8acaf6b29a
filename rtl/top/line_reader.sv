// Read controller: sends complete lines from the line buffers in order.
module line_reader (
    input  logic        clk,
    input  logic        line_clk,
    input  logic        rst_n,

    // FROM DESKEW
    input  logic [1:0]  line_ready,
    input  logic [31:0] ready_line,

    output logic [1:0]  buffer_busy,

    // LINE BUFFER READ PORTS
    output logic        rd_en,
    output logic [7:0]  rd_addr,

    // TO THE OUTPUT REGISTERS
    output logic        word_valid,
    output logic        word_first,

    // TO THE REGISTER FILE
    output logic        line_sent,
    output logic [15:0] line_number
);

    localparam logic [6:0] LAST_WORD = 7'd119;

    logic [1:0]  waiting;
    logic        older;
    logic [15:0] waiting_line [2];
    logic        last;
    logic        start;
    logic        next_buffer;
    logic        first;
    logic [1:0]  valid_pipe;
    logic [1:0]  first_pipe;

    // QUEUE OF COMPLETE LINES
    // A line that completes alone makes the other buffer the older one, which
    // matters only once both wait. Two lines completing together go buffer 0
    // first.
    assign last = rd_en && rd_addr[6:0] == LAST_WORD;
    assign start = (!rd_en || last) && waiting != 2'b00;
    assign next_buffer = (waiting == 2'b11) ? older : waiting[1];

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 2'b00;
            older <= 1'b0;
            waiting_line[0] <= 16'd0;
            waiting_line[1] <= 16'd0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (line_ready[b]) begin
                    waiting[b] <= 1'b1;
                    waiting_line[b] <= ready_line[16*b +: 16];
                end else if (start && next_buffer == b[0]) begin
                    waiting[b] <= 1'b0;
                end
            end
            if (line_ready != 2'b00) begin
                older <= !line_ready[1];
            end
        end
    end

    // A buffer is busy from the cycle its line completes until its last read.
    assign buffer_busy = line_ready | waiting | ({rd_addr[7], !rd_addr[7]} & {2{rd_en}});

    // READ ADDRESS
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
            rd_addr <= 8'd0;
            first <= 1'b0;
            line_number <= 16'd0;
        end else if (start) begin
            rd_en <= 1'b1;
            rd_addr <= {next_buffer, 7'd0};
            first <= 1'b1;
            line_number <= waiting_line[next_buffer];
        end else if (last) begin
            rd_en <= 1'b0;
            first <= 1'b0;
        end else if (rd_en) begin
            rd_addr <= rd_addr + 8'd1;
            first <= 1'b0;
        end
    end

    // WORD FLAGS
    // The wrapper returns a word two edges after its address is launched, so
    // the flags are delayed to meet it.
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= 2'b00;
            first_pipe <= 2'b00;
        end else begin
            valid_pipe <= {valid_pipe[0], rd_en};
            first_pipe <= {first_pipe[0], first};
        end
    end

    assign word_valid = valid_pipe[1];
    assign word_first = first_pipe[1];

    // LINE SENT
    line_event u_sent_event (
        .clk      (clk),
        .line_clk (line_clk),
        .rst_n    (rst_n),
        .event_in (start),
        .pulse    (line_sent)
    );

endmodule
