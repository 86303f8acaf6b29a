// Register file on axi_clk, with the lanes' write bus, its event holders and line counters on clk.
module regfile #(
    parameter int          N_CLASSES = 16,
    parameter logic [31:0] ID_VALUE  = 32'h4E52_5802
) (
    input  logic         clk,
    input  logic         axi_clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         axi_phase,

    input  logic         reg_write,
    input  logic [13:0]  request_addr,
    input  logic [13:0]  write_addr,
    input  logic [31:0]  write_data,
    input  logic [3:0]   write_strb,
    output logic         write_hit,
    input  logic [13:0]  read_addr,
    output logic         read_hit,
    output logic [31:0]  read_data,

    output logic [3:0]   lane_en,
    output logic         standby,
    output logic         line_en,
    output logic [7:0]   skew_window,
    output logic [1:0]   es_lane,
    output logic [15:0]  es_dwell_words,
    output logic [15:0]  train_time,
    output logic         cmd_train_start,
    output logic         cmd_es_start,
    output logic         cmd_es_clear,
    output logic         irq,

    output logic         bus_write,
    output logic [1:0]   bus_lane,
    output logic [1:0]   bus_word,
    output logic [3:0]   bus_strb,
    output logic [29:0]  bus_data,
    output logic [2:0]   read_word_index,
    input  logic [127:0] lane_return,

    input  logic [11:0]  seq_state,
    input  logic         es_busy_status,
    input  logic [4:0]   es_step_status,
    input  logic [3:0]   lk_aligned,

    input  logic         es_done_event,
    input  logic         train_done_event,
    input  logic         lane_lost_event,
    input  logic         timing_unlock_event,
    input  logic         line_sent,
    input  logic [15:0]  line_number,
    input  logic         line_abandon
);

    localparam logic [5:0] WORD_ID            = 6'd0;
    localparam logic [5:0] WORD_CTRL          = 6'd1;
    localparam logic [5:0] WORD_CMD           = 6'd2;
    localparam logic [5:0] WORD_STATUS        = 6'd3;
    localparam logic [5:0] WORD_IRQ_STATUS    = 6'd4;
    localparam logic [5:0] WORD_IRQ_ENABLE    = 6'd5;
    localparam logic [5:0] WORD_LINE_COUNT    = 6'd6;
    localparam logic [5:0] WORD_ABANDON_COUNT = 6'd7;
    localparam logic [5:0] WORD_SKEW_WINDOW   = 6'd8;
    localparam logic [5:0] WORD_ES_CTRL       = 6'd9;
    localparam logic [5:0] WORD_TRAIN_TIME    = 6'd10;
    localparam logic [5:0] WORD_LAST_LINE     = 6'd11;
    localparam logic [5:0] WORD_CLASSES       = 6'd12;

    localparam logic [5:0] WORD_SEQ           = 6'd8;

    localparam logic [2:0] SEQ_IDLE   = 3'd0;
    localparam logic [2:0] SEQ_READY  = 3'd5;
    localparam logic [2:0] SEQ_PARKED = 3'd6;

    // ADDRESS DECODE
    // The response is decoded from the address at the port, and the write
    // itself from the address that the slave took.
    logic        request_global;
    logic        request_lane;
    logic [5:0]  request_word;
    logic        write_global;
    logic        write_lane;
    logic [1:0]  write_lane_index;
    logic [5:0]  write_word;
    logic        read_global;
    logic        read_lane;
    logic [1:0]  read_lane_index;
    logic [5:0]  read_word;

    assign request_global   = (request_addr[13:6] == 8'd0);
    assign request_lane     = (request_addr[13:8] == 6'b000100);
    assign request_word     = request_addr[5:0];
    assign write_hit        = (request_global && (request_word <= WORD_CLASSES)) || (request_lane && (request_word <= WORD_SEQ));

    assign write_global     = (write_addr[13:6] == 8'd0);
    assign write_lane       = (write_addr[13:8] == 6'b000100);
    assign write_lane_index = write_addr[7:6];
    assign write_word       = write_addr[5:0];

    assign read_global      = (read_addr[13:6] == 8'd0);
    assign read_lane        = (read_addr[13:8] == 6'b000100);
    assign read_lane_index  = read_addr[7:6];
    assign read_word        = read_addr[5:0];
    assign read_hit         = (read_global && (read_word <= WORD_CLASSES)) || (read_lane && (read_word <= WORD_SEQ));

    logic       write_ctrl;
    logic       write_cmd;
    logic       write_irq_status;
    logic       write_irq_enable;
    logic       write_skew_window;
    logic       write_es_ctrl;
    logic       write_train_time;
    logic [4:0] irq_clear;

    assign write_ctrl        = reg_write && write_global && (write_word == WORD_CTRL);
    assign write_cmd         = reg_write && write_global && (write_word == WORD_CMD);
    assign write_irq_status  = reg_write && write_global && (write_word == WORD_IRQ_STATUS);
    assign write_irq_enable  = reg_write && write_global && (write_word == WORD_IRQ_ENABLE);
    assign write_skew_window = reg_write && write_global && (write_word == WORD_SKEW_WINDOW);
    assign write_es_ctrl     = reg_write && write_global && (write_word == WORD_ES_CTRL);
    assign write_train_time  = reg_write && write_global && (write_word == WORD_TRAIN_TIME);
    assign irq_clear         = (write_irq_status && write_strb[0]) ? write_data[4:0] : 5'd0;

    // EVENT HOLDERS
    // A clk-side event stays set until the coming clk edge is also an
    // axi_clk edge, at which IRQ_STATUS takes it.
    logic [4:0] event_pulse;
    logic [4:0] event_held;

    assign event_pulse = {timing_unlock_event, lane_lost_event, train_done_event, line_abandon, es_done_event};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_held <= 5'd0;
        end else begin
            event_held <= event_pulse | (event_held & {5{axi_phase}});
        end
    end

    // LINE COUNTERS
    // The line-path pulses are registered first, so the carry chains of the
    // counters start at a local flop. The line number is needed only at the
    // edge after the line-sent pulse, so it loads with that pulse.
    logic        line_sent_q;
    logic        line_abandon_q;
    logic [15:0] line_number_q;
    logic [31:0] line_count;
    logic [31:0] abandon_count;
    logic [15:0] last_line;
    logic        counters_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_sent_q    <= 1'b0;
            line_abandon_q <= 1'b0;
        end else begin
            line_sent_q    <= line_sent;
            line_abandon_q <= line_abandon;
        end
    end

    clock_gate u_counters_gate (
        .clk         (clk),
        .enable      (line_sent || line_sent_q || line_abandon_q),
        .test_enable (test_mode),
        .gated_clk   (counters_clk)
    );

    always_ff @(posedge counters_clk) begin
        line_number_q <= line_number;
    end

    always_ff @(posedge counters_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_count    <= 32'd0;
            abandon_count <= 32'd0;
            last_line     <= 16'd0;
        end else begin
            if (line_sent_q) begin
                line_count <= line_count + 32'd1;
                last_line  <= line_number_q;
            end
            if (line_abandon_q) begin
                abandon_count <= abandon_count + 32'd1;
            end
        end
    end

    // GLOBAL REGISTERS
    logic [4:0]  irq_status;
    logic [4:0]  irq_enable;

    logic [31:0] ctrl_image;
    logic [31:0] status_image;
    logic [31:0] irq_status_image;
    logic [31:0] irq_enable_image;
    logic [31:0] skew_window_image;
    logic [31:0] es_ctrl_image;
    logic [31:0] train_time_image;
    logic [3:0]  lanes_ready;
    logic        lanes_parked;

    assign ctrl_image        = {23'd0, line_en, 3'd0, standby, lane_en};
    assign irq_status_image  = {27'd0, irq_status};
    assign irq_enable_image  = {27'd0, irq_enable};
    assign skew_window_image = {24'd0, skew_window};
    assign es_ctrl_image     = {es_dwell_words, 14'd0, es_lane};
    assign train_time_image  = {16'd0, train_time};

    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_en         <= 4'd0;
            standby         <= 1'b0;
            line_en         <= 1'b0;
            irq_enable      <= 5'd0;
            irq_status      <= 5'd0;
            irq             <= 1'b0;
            skew_window     <= 8'd16;
            es_lane         <= 2'd0;
            es_dwell_words  <= 16'h0400;
            train_time      <= 16'd4096;
            cmd_train_start <= 1'b0;
            cmd_es_start    <= 1'b0;
            cmd_es_clear    <= 1'b0;
        end else begin
            if (write_ctrl && write_strb[0]) begin
                lane_en <= write_data[3:0];
                standby <= write_data[4];
            end
            if (write_ctrl && write_strb[1]) begin
                line_en <= write_data[8];
            end
            if (write_irq_enable && write_strb[0]) begin
                irq_enable <= write_data[4:0];
            end
            if (write_skew_window && write_strb[0]) begin
                skew_window <= write_data[7:0];
            end
            if (write_es_ctrl && write_strb[0]) begin
                es_lane <= write_data[1:0];
            end
            if (write_es_ctrl && write_strb[2]) begin
                es_dwell_words[7:0] <= write_data[23:16];
            end
            if (write_es_ctrl && write_strb[3]) begin
                es_dwell_words[15:8] <= write_data[31:24];
            end
            if (write_train_time && write_strb[0]) begin
                train_time[7:0] <= write_data[7:0];
            end
            if (write_train_time && write_strb[1]) begin
                train_time[15:8] <= write_data[15:8];
            end

            // W1C loses to an event arriving at the same edge
            irq_status <= (irq_status & ~irq_clear) | event_held;
            irq        <= |(irq_status & irq_enable);

            cmd_train_start <= write_cmd && write_strb[0] && write_data[0];
            cmd_es_start    <= write_cmd && write_strb[0] && write_data[1];
            cmd_es_clear    <= write_cmd && write_strb[0] && write_data[2];
        end
    end

    // WRITE BUS TO THE LANE BANKS
    // Each lane's registers are held in its interface bank. The strobe holds
    // a write into a lane's words 0 to 3 for one axi_clk cycle. Address,
    // data and strobes come straight from the slave's registers, which load
    // only at the end of a cycle with AWREADY up, no sooner than one axi_clk
    // edge after the strobe falls.
    logic lane_setting_write;

    assign lane_setting_write = reg_write && write_lane && (write_word[5:2] == 4'd0);

    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_write <= 1'b0;
        end else begin
            bus_write <= lane_setting_write;
        end
    end

    assign bus_lane = write_lane_index;
    assign bus_word = write_word[1:0];
    assign bus_strb = write_strb;
    assign bus_data = write_data[29:0];

    // READ RETURNS OF THE LANE BANKS
    logic [31:0] lane_read_data;

    assign read_word_index = read_word[2:0];

    always_comb begin
        if (read_word[5:3] == 3'd0) begin
            lane_read_data = lane_return[32*read_lane_index +: 32];
        end else if (read_word == WORD_SEQ) begin
            lane_read_data = {29'd0, seq_state[3*read_lane_index +: 3]};
        end else begin
            lane_read_data = 32'd0;
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_lane
        assign lanes_ready[k] = (seq_state[3*k +: 3] == SEQ_READY);
    end

    // STATUS
    // Lanes left idle are never parked, so the standby bit reports that
    // every other lane has reached PARKED.
    always_comb begin
        lanes_parked = standby;
        for (int k = 0; k < 4; k++) begin
            if ((seq_state[3*k +: 3] != SEQ_IDLE) && (seq_state[3*k +: 3] != SEQ_PARKED)) begin
                lanes_parked = 1'b0;
            end
        end
    end

    assign status_image = {11'd0, es_step_status, 6'd0, es_busy_status, lanes_parked, lk_aligned, lanes_ready};

    // READ MUX
    logic [31:0] global_read_data;

    always_comb begin
        case (read_word)
            WORD_ID:            global_read_data = ID_VALUE;
            WORD_CTRL:          global_read_data = ctrl_image;
            WORD_STATUS:        global_read_data = status_image;
            WORD_IRQ_STATUS:    global_read_data = irq_status_image;
            WORD_IRQ_ENABLE:    global_read_data = irq_enable_image;
            WORD_LINE_COUNT:    global_read_data = line_count;
            WORD_ABANDON_COUNT: global_read_data = abandon_count;
            WORD_SKEW_WINDOW:   global_read_data = skew_window_image;
            WORD_ES_CTRL:       global_read_data = es_ctrl_image;
            WORD_TRAIN_TIME:    global_read_data = train_time_image;
            WORD_LAST_LINE:     global_read_data = {16'd0, last_line};
            WORD_CLASSES:       global_read_data = 32'(N_CLASSES);
            default:            global_read_data = 32'd0;
        endcase
    end

    assign read_data = read_lane ? lane_read_data : global_read_data;

endmodule
