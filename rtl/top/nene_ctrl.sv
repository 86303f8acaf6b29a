// Control units of the top: clocks, registers, sequencer, eye scan and readout.
module nene_ctrl #(
    parameter  int          N_CLASSES = 16,
    parameter  logic [31:0] ID_VALUE  = 32'h4E52_5802,
    localparam int          ADDR_BITS = 5 + $clog2(N_CLASSES)
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,

    input  logic                 s_axi_aresetn,
    input  logic [15:0]          s_axi_awaddr,
    input  logic                 s_axi_awvalid,
    output logic                 s_axi_awready,
    input  logic [31:0]          s_axi_wdata,
    input  logic [3:0]           s_axi_wstrb,
    input  logic                 s_axi_wvalid,
    output logic                 s_axi_wready,
    output logic [1:0]           s_axi_bresp,
    output logic                 s_axi_bvalid,
    input  logic                 s_axi_bready,
    input  logic [15:0]          s_axi_araddr,
    input  logic                 s_axi_arvalid,
    output logic                 s_axi_arready,
    output logic [31:0]          s_axi_rdata,
    output logic [1:0]           s_axi_rresp,
    output logic                 s_axi_rvalid,
    input  logic                 s_axi_rready,
    output logic                 s_axi_aclk,
    output logic                 irq,

    output logic                 rst_sync_n,
    output logic                 line_clk,
    output logic [7:0]           skew_window,

    output logic                 bus_write,
    output logic [1:0]           bus_lane,
    output logic [1:0]           bus_word,
    output logic [3:0]           bus_strb,
    output logic [29:0]          bus_data,
    output logic [2:0]           read_word,
    output logic                 readout_wait,
    output logic                 read_busy,
    input  logic [127:0]         lane_return,

    output logic [3:0]           ctl_park,
    output logic [3:0]           ctl_ctle_en,
    output logic [3:0]           ctl_dfe_en,
    output logic [3:0]           ctl_timing_en,
    output logic [3:0]           ctl_align_en,
    output logic [3:0]           es_freeze,
    output logic [27:0]          es_offset,
    output logic [3:0]           es_start,
    output logic [3:0]           es_clear,
    output logic [4:0]           es_step,
    output logic [15:0]          es_dwell,
    output logic [3:0]           es_rd_req,
    output logic [ADDR_BITS-1:0] es_rd_addr,

    input  logic [3:0]           sts_timing_lock,
    input  logic [3:0]           lk_aligned,
    input  logic [3:0]           es_busy,
    input  logic [3:0]           es_done,
    input  logic [3:0]           es_rd_valid,

    input  logic                 line_sent,
    input  logic [15:0]          line_number,
    input  logic                 line_abandon
);

    logic        axi_clk;
    logic        axi_rst_n;
    logic        axi_state_rst_n;
    logic        axi_phase;
    logic        es_clk;
    logic        es_active;

    logic        reg_write;
    logic [13:0] request_addr;
    logic [13:0] write_addr;
    logic [31:0] write_data;
    logic [3:0]  write_strb;
    logic        write_hit;
    logic [13:0] read_addr;
    logic        read_hit;
    logic [31:0] read_data;

    logic        stat_request;
    logic [1:0]  stat_lane;
    logic [ADDR_BITS-1:0] stat_word;
    logic        readout_idle;
    logic        reply_valid;
    logic        reply_error;
    logic [31:0] reply_data;
    logic [3:0]  readout_claim;
    logic [3:0]  scan_claim;

    logic [3:0]  lane_en;
    logic        standby;
    logic        line_en;
    logic [1:0]  es_lane;
    logic [15:0] es_dwell_words;
    logic [15:0] train_time;
    logic        cmd_train_start;
    logic        cmd_es_start;
    logic        cmd_es_clear;

    logic [11:0] seq_state;
    logic [3:0]  lane_parked;
    logic        train_done_event;
    logic        lane_lost_event;
    logic        timing_unlock_event;
    logic [4:0]  es_step_status;
    logic        es_done_event;

    // CLOCKS AND RESETS
    clk_rst u_clk_rst (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .s_axi_aresetn   (s_axi_aresetn),
        .line_en         (line_en),
        .standby_active  (standby),
        .es_clock_enable (es_active),
        .rst_sync_n      (rst_sync_n),
        .axi_rst_n       (axi_rst_n),
        .axi_state_rst_n (axi_state_rst_n),
        .axi_clk         (axi_clk),
        .axi_phase       (axi_phase),
        .s_axi_aclk      (s_axi_aclk),
        .line_clk        (line_clk),
        .es_clk          (es_clk)
    );

    // AXI SLAVE
    axi_slave #(
        .N_CLASSES (N_CLASSES)
    ) u_axi (
        .axi_clk       (axi_clk),
        .axi_rst_n     (axi_rst_n),
        .state_rst_n   (axi_state_rst_n),
        .rst_n         (rst_sync_n),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .reg_write     (reg_write),
        .request_addr  (request_addr),
        .write_addr    (write_addr),
        .write_data    (write_data),
        .write_strb    (write_strb),
        .write_hit     (write_hit),
        .read_addr     (read_addr),
        .read_busy     (read_busy),
        .read_hit      (read_hit),
        .read_data     (read_data),
        .stat_request  (stat_request),
        .stat_lane     (stat_lane),
        .stat_word     (stat_word),
        .readout_idle  (readout_idle),
        .reply_valid   (reply_valid),
        .reply_error   (reply_error),
        .reply_data    (reply_data)
    );

    // REGISTER FILE
    regfile #(
        .N_CLASSES (N_CLASSES),
        .ID_VALUE  (ID_VALUE)
    ) u_regs (
        .clk               (clk),
        .axi_clk           (axi_clk),
        .rst_n             (rst_sync_n),
        .test_mode         (test_mode),
        .axi_phase         (axi_phase),
        .reg_write         (reg_write),
        .request_addr      (request_addr),
        .write_addr        (write_addr),
        .write_data        (write_data),
        .write_strb        (write_strb),
        .write_hit         (write_hit),
        .read_addr         (read_addr),
        .read_hit          (read_hit),
        .read_data         (read_data),
        .lane_en           (lane_en),
        .standby           (standby),
        .line_en           (line_en),
        .skew_window       (skew_window),
        .es_lane           (es_lane),
        .es_dwell_words    (es_dwell_words),
        .train_time        (train_time),
        .cmd_train_start   (cmd_train_start),
        .cmd_es_start      (cmd_es_start),
        .cmd_es_clear      (cmd_es_clear),
        .irq               (irq),
        .bus_write         (bus_write),
        .bus_lane          (bus_lane),
        .bus_word          (bus_word),
        .bus_strb          (bus_strb),
        .bus_data          (bus_data),
        .read_word_index   (read_word),
        .lane_return       (lane_return),
        .seq_state         (seq_state),
        .es_busy_status    (es_active),
        .es_step_status    (es_step_status),
        .lk_aligned        (lk_aligned),
        .es_done_event     (es_done_event),
        .train_done_event  (train_done_event),
        .lane_lost_event   (lane_lost_event),
        .timing_unlock_event (timing_unlock_event),
        .line_sent         (line_sent),
        .line_number       (line_number),
        .line_abandon      (line_abandon)
    );

    // STATISTICS READOUT
    readout #(
        .N_CLASSES (N_CLASSES)
    ) u_readout (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .test_mode    (test_mode),
        .axi_phase    (axi_phase),
        .stat_request (stat_request),
        .stat_lane    (stat_lane),
        .stat_word    (stat_word),
        .lane_parked  (lane_parked),
        .lane_claim   (readout_claim),
        .es_rd_req    (es_rd_req),
        .es_rd_addr   (es_rd_addr),
        .es_rd_valid  (es_rd_valid),
        .lane_return  (lane_return),
        .readout_wait (readout_wait),
        .readout_idle (readout_idle),
        .reply_valid  (reply_valid),
        .reply_error  (reply_error),
        .reply_data   (reply_data)
    );

    // TRAINING SEQUENCER
    sequencer u_seq (
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .axi_phase        (axi_phase),
        .lane_en          (lane_en),
        .standby          (standby),
        .cmd_train_start  (cmd_train_start),
        .train_time       (train_time),
        .lane_claim       (readout_claim | scan_claim),
        .sts_timing_lock  (sts_timing_lock),
        .lk_aligned       (lk_aligned),
        .seq_state        (seq_state),
        .lane_parked      (lane_parked),
        .ctl_park         (ctl_park),
        .ctl_ctle_en      (ctl_ctle_en),
        .ctl_dfe_en       (ctl_dfe_en),
        .ctl_timing_en    (ctl_timing_en),
        .ctl_align_en     (ctl_align_en),
        .train_done_event (train_done_event),
        .lane_lost_event  (lane_lost_event),
        .timing_unlock_event (timing_unlock_event)
    );

    // EYE-SCAN ENGINE
    eye_scan u_es (
        .clk             (clk),
        .es_clk          (es_clk),
        .rst_n           (rst_sync_n),
        .axi_phase       (axi_phase),
        .cmd_es_start    (cmd_es_start),
        .cmd_es_clear    (cmd_es_clear),
        .es_lane         (es_lane),
        .es_dwell_words  (es_dwell_words),
        .lane_parked     (lane_parked),
        .lane_claim      (scan_claim),
        .es_done         (es_done),
        .active          (es_active),
        .step_status     (es_step_status),
        .scan_done_event (es_done_event),
        .es_freeze       (es_freeze),
        .es_offset       (es_offset),
        .es_start        (es_start),
        .es_clear        (es_clear),
        .es_step         (es_step),
        .es_dwell        (es_dwell)
    );

endmodule
