// Statistics unit: dwell counts swept into the statistics macro, clear and readout.
module stats #(
    parameter  int N_CLASSES  = 16,
    localparam int CLASS_BITS = $clog2(N_CLASSES),
    localparam int ADDR_BITS  = 5 + CLASS_BITS
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic [39:0]          data_q,
    input  logic [39:0]          err_q,
    input  logic [4:0]           data_hist,
    input  logic                 es_start,
    input  logic                 es_clear,
    input  logic [4:0]           es_step,
    input  logic [15:0]          es_dwell,
    input  logic                 es_rd_req,
    input  logic [ADDR_BITS-1:0] es_rd_addr,
    output logic                 es_busy,
    output logic                 es_done,
    output logic                 es_rd_valid,
    output logic [31:0]          es_rd_data
);

    localparam logic [CLASS_BITS-1:0] LAST_CLASS = CLASS_BITS'(N_CLASSES - 1);
    localparam logic [ADDR_BITS-1:0]  LAST_WORD  = ADDR_BITS'(32 * N_CLASSES - 1);

    typedef enum logic [2:0] {
        IDLE,
        DWELL,
        SWEEP,
        CLEAR,
        FLUSH
    } state_t;

    // CONTROL STATE
    state_t                state;
    state_t                state_next;
    logic [4:0]            step;
    logic [15:0]           words_left;
    logic [CLASS_BITS-1:0] sweep_class;
    logic [ADDR_BITS-1:0]  clear_addr;
    logic                  accept_start;
    logic                  accept_clear;
    logic                  wr_en;
    logic                  wr_last;

    assign accept_clear = state == IDLE && es_clear;
    assign accept_start = state == IDLE && es_start && !es_clear;

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (accept_clear) begin
                    state_next = CLEAR;
                end else if (accept_start) begin
                    state_next = (es_dwell == 16'd0) ? SWEEP : DWELL;
                end
            end
            DWELL: begin
                if (words_left == 16'd1) begin
                    state_next = SWEEP;
                end
            end
            SWEEP: begin
                if (sweep_class == LAST_CLASS) begin
                    state_next = FLUSH;
                end
            end
            CLEAR: begin
                if (clear_addr == LAST_WORD) begin
                    state_next = FLUSH;
                end
            end
            FLUSH: begin
                if (wr_en && wr_last) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // The class and clear counters wrap to 0 on their last value, so each
    // sweep or clear starts from 0 without a load.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            step        <= 5'd0;
            words_left  <= 16'd0;
            sweep_class <= '0;
            clear_addr  <= '0;
            es_busy     <= 1'b0;
            es_done     <= 1'b0;
        end else begin
            state   <= state_next;
            es_busy <= state_next != IDLE;
            es_done <= state == FLUSH && state_next == IDLE;
            if (accept_start) begin
                step       <= es_step;
                words_left <= es_dwell;
            end
            if (state == DWELL) begin
                words_left <= words_left - 16'd1;
            end
            if (state == SWEEP) begin
                sweep_class <= sweep_class + 1'b1;
            end
            if (state == CLEAR) begin
                clear_addr <= clear_addr + 1'b1;
            end
        end
    end

    // CLASS COUNTERS
    logic [N_CLASSES-1:0][21:0] counts;

    stats_count #(
        .N_CLASSES (N_CLASSES)
    ) u_count (
        .clk         (clk),
        .rst_n       (rst_n),
        .data_q      (data_q),
        .err_q       (err_q),
        .data_hist   (data_hist),
        .count_en    (state == DWELL),
        .count_clear (accept_start),
        .counts      (counts)
    );

    // READOUT REQUEST
    // A readout takes port 1 only outside a sweep or clear, so it always
    // sees every update that started before it.
    logic                 pending;
    logic [ADDR_BITS-1:0] pending_addr;
    logic                 port_free;
    logic                 issue_readout;
    logic                 issue_sweep;
    logic [ADDR_BITS-1:0] request_addr;

    assign port_free     = state == IDLE || state == DWELL;
    assign issue_readout = (pending || es_rd_req) && port_free;
    assign issue_sweep   = state == SWEEP;
    assign request_addr  = pending ? pending_addr : es_rd_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (issue_readout) begin
            pending <= 1'b0;
        end else if (es_rd_req) begin
            pending <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (es_rd_req && !issue_readout) begin
            pending_addr <= es_rd_addr;
        end
    end

    // PORT 1 AND READ PIPELINE
    // Port 1 is sampled one edge after these registers load, and the wrapper
    // registers dout1 one edge later, so a tag travels three stages with it.
    logic                  rd_en;
    logic [ADDR_BITS-1:0]  rd_addr;
    logic [31:0]           rd_data;
    logic                  sweep_tag_a;
    logic                  sweep_tag_b;
    logic                  sweep_tag_c;
    logic                  reply_tag_b;
    logic                  reply_tag_c;
    logic [CLASS_BITS-1:0] class_b;
    logic [CLASS_BITS-1:0] class_c;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en       <= 1'b0;
            sweep_tag_a <= 1'b0;
            sweep_tag_b <= 1'b0;
            sweep_tag_c <= 1'b0;
            reply_tag_b <= 1'b0;
            reply_tag_c <= 1'b0;
        end else begin
            rd_en       <= issue_sweep || issue_readout;
            sweep_tag_a <= issue_sweep;
            sweep_tag_b <= sweep_tag_a;
            sweep_tag_c <= sweep_tag_b;
            reply_tag_b <= rd_en && !sweep_tag_a;
            reply_tag_c <= reply_tag_b;
        end
    end

    always_ff @(posedge clk) begin
        rd_addr <= issue_sweep ? {step, sweep_class} : request_addr;
        class_b <= rd_addr[CLASS_BITS-1:0];
        class_c <= class_b;
    end

    // PORT 0 WRITES
    logic [ADDR_BITS-1:0] wr_addr;
    logic [31:0]          wr_data;
    logic [31:0]          sweep_sum;

    assign sweep_sum = rd_data + 32'(counts[class_c]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en   <= 1'b0;
            wr_last <= 1'b0;
        end else begin
            wr_en   <= sweep_tag_c || state == CLEAR;
            wr_last <= sweep_tag_c ? (class_c == LAST_CLASS) : (clear_addr == LAST_WORD);
        end
    end

    always_ff @(posedge clk) begin
        wr_addr <= sweep_tag_c ? {step, class_c} : clear_addr;
        wr_data <= sweep_tag_c ? sweep_sum : 32'd0;
    end

    // STATISTICS MACRO
    stats_ram #(
        .ADDR_BITS (ADDR_BITS)
    ) u_ram (
        .clk     (clk),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (rd_data)
    );

    // READOUT REPLY
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            es_rd_valid <= 1'b0;
            es_rd_data  <= 32'd0;
        end else begin
            es_rd_valid <= reply_tag_c;
            if (reply_tag_c) begin
                es_rd_data <= rd_data;
            end
        end
    end

endmodule
