// Body of the Nene-RX top, common to every class count.

    logic           rst_sync_n;
    logic           line_clk;
    logic [7:0]     skew_window;
    logic           line_sent;
    logic [15:0]    line_number;
    logic           line_abandon;

    // REGISTER FILE SIDE OF THE LANES
    logic           bus_write;
    logic [1:0]     bus_lane;
    logic [1:0]     bus_word;
    logic [3:0]     bus_strb;
    logic [29:0]    bus_data;
    logic [2:0]     read_word;
    logic           readout_wait;
    logic           read_busy;
    logic [127:0]   lane_return;
    logic [3:0]     ctl_park;
    logic [3:0]     ctl_ctle_en;
    logic [3:0]     ctl_dfe_en;
    logic [3:0]     ctl_timing_en;
    logic [3:0]     ctl_align_en;
    logic [3:0]     es_freeze;
    logic [27:0]    es_offset;
    logic [3:0]     es_start;
    logic [3:0]     es_clear;
    logic [4:0]     es_step;
    logic [15:0]    es_dwell;
    logic [3:0]     es_rd_req;
    logic [$clog2(N_CLASSES)+4:0] es_rd_addr;
    logic [3:0]     sts_timing_lock;
    logic [3:0]     lk_aligned;
    logic [3:0]     es_busy;
    logic [3:0]     es_done;
    logic [3:0]     es_rd_valid;

    // LANE SIDE OF THE INTERFACE REGISTERS
    logic [3:0]     lane_rst_n;
    logic [2:0]     lane_cfg_dfe_gain [4];
    logic [2:0]     lane_cfg_ctle_gain [4];
    logic [2:0]     lane_cfg_pi_kp [4];
    logic [2:0]     lane_cfg_pi_ki [4];
    logic [7:0]     lane_cfg_ovr_en [4];
    logic [29:0]    lane_cfg_ovr_tap [4];
    logic [5:0]     lane_cfg_ovr_ref [4];
    logic [3:0]     lane_cfg_ovr_ctle [4];
    logic [6:0]     lane_cfg_ovr_pi [4];
    logic [3:0]     lane_cfg_descramble_en;
    logic [3:0]     lane_ctl_park;
    logic [3:0]     lane_ctl_ctle_en;
    logic [3:0]     lane_ctl_dfe_en;
    logic [3:0]     lane_ctl_timing_en;
    logic [3:0]     lane_ctl_align_en;
    logic [3:0]     lane_es_freeze;
    logic [6:0]     lane_es_offset [4];
    logic [3:0]     lane_es_start;
    logic [3:0]     lane_es_clear;
    logic [4:0]     lane_es_step [4];
    logic [15:0]    lane_es_dwell [4];
    logic [3:0]     lane_es_rd_req;
    logic [$clog2(N_CLASSES)+4:0] lane_es_rd_addr [4];
    logic [31:0]    lane_lk_data [4];
    logic [3:0]     lane_lk_k [4];
    logic [3:0]     lane_lk_valid;
    logic [3:0]     lane_lk_aligned;
    logic [3:0]     lane_es_busy;
    logic [3:0]     lane_es_done;
    logic [3:0]     lane_es_rd_valid;
    logic [31:0]    lane_es_rd_data [4];
    logic [29:0]    lane_sts_tap [4];
    logic [5:0]     lane_sts_ref [4];
    logic [3:0]     lane_sts_ctle [4];
    logic [6:0]     lane_sts_pi [4];
    logic [15:0]    lane_sts_freq [4];
    logic [3:0]     lane_sts_timing_lock;
    logic [5:0]     lane_sts_align_offset [4];
    logic [15:0]    lane_sts_err_count [4];
    logic [3:0]     lane_scan_in [4];
    logic [3:0]     lane_scan_out [4];

    // LINK WORDS
    logic [31:0]    lk_data [4];
    logic [3:0]     lk_k [4];
    logic [3:0]     lk_valid;

    // LINE PATH
    logic [3:0]     lane_begin;
    logic [63:0]    lane_line;
    logic [3:0]     lane_finish;
    logic [3:0]     lane_finish_buffer;
    logic [3:0]     lane_aligned;
    logic [1:0]     line_ready;
    logic [31:0]    ready_line;
    logic [1:0]     buffer_busy;
    logic [3:0]     wr_en;
    logic [7:0]     wr_addr [4];
    logic [31:0]    wr_data [4];
    logic           rd_en;
    logic [7:0]     rd_addr;
    logic [127:0]   line_word;
    logic           word_valid;
    logic           word_first;

    // CONTROL
    nene_ctrl #(
        .N_CLASSES (N_CLASSES),
        .ID_VALUE  (ID_VALUE)
    ) u_ctrl (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .s_axi_aresetn     (s_axi_aresetn),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .s_axi_aclk        (s_axi_aclk),
        .irq               (irq),
        .rst_sync_n        (rst_sync_n),
        .line_clk          (line_clk),
        .skew_window       (skew_window),
        .bus_write         (bus_write),
        .bus_lane          (bus_lane),
        .bus_word          (bus_word),
        .bus_strb          (bus_strb),
        .bus_data          (bus_data),
        .read_word         (read_word),
        .readout_wait      (readout_wait),
        .read_busy         (read_busy),
        .lane_return       (lane_return),
        .ctl_park          (ctl_park),
        .ctl_ctle_en       (ctl_ctle_en),
        .ctl_dfe_en        (ctl_dfe_en),
        .ctl_timing_en     (ctl_timing_en),
        .ctl_align_en      (ctl_align_en),
        .es_freeze         (es_freeze),
        .es_offset         (es_offset),
        .es_start          (es_start),
        .es_clear          (es_clear),
        .es_step           (es_step),
        .es_dwell          (es_dwell),
        .es_rd_req         (es_rd_req),
        .es_rd_addr        (es_rd_addr),
        .sts_timing_lock   (sts_timing_lock),
        .lk_aligned        (lk_aligned),
        .es_busy           (es_busy),
        .es_done           (es_done),
        .es_rd_valid       (es_rd_valid),
        .line_sent         (line_sent),
        .line_number       (line_number),
        .line_abandon      (line_abandon)
    );

    // LANE INTERFACE REGISTERS
    lane_if #(
        .N_CLASSES (N_CLASSES),
        .LANE      (2'd0)
    ) u_lane_if0 (
        .clk                    (clk),
        .rst_n                  (rst_sync_n),
        .test_mode              (test_mode),
        .scan_in                (scan_in[7:4]),
        .lane_scan_in           (lane_scan_in[0]),
        .lane_scan_out          (lane_scan_out[0]),
        .scan_out               (scan_out[7:4]),
        .bus_write              (bus_write),
        .bus_lane               (bus_lane),
        .bus_word               (bus_word),
        .bus_strb               (bus_strb),
        .bus_data               (bus_data),
        .read_word              (read_word),
        .read_busy              (read_busy),
        .readout_wait           (readout_wait),
        .read_return            (lane_return[31:0]),
        .ctl_park               (ctl_park[0]),
        .ctl_ctle_en            (ctl_ctle_en[0]),
        .ctl_dfe_en             (ctl_dfe_en[0]),
        .ctl_timing_en          (ctl_timing_en[0]),
        .ctl_align_en           (ctl_align_en[0]),
        .es_freeze              (es_freeze[0]),
        .es_offset              (es_offset[6:0]),
        .es_start               (es_start[0]),
        .es_clear               (es_clear[0]),
        .es_step                (es_step),
        .es_dwell               (es_dwell),
        .es_rd_req              (es_rd_req[0]),
        .es_rd_addr             (es_rd_addr),
        .lane_rst_n             (lane_rst_n[0]),
        .lane_cfg_dfe_gain      (lane_cfg_dfe_gain[0]),
        .lane_cfg_ctle_gain     (lane_cfg_ctle_gain[0]),
        .lane_cfg_pi_kp         (lane_cfg_pi_kp[0]),
        .lane_cfg_pi_ki         (lane_cfg_pi_ki[0]),
        .lane_cfg_ovr_en        (lane_cfg_ovr_en[0]),
        .lane_cfg_ovr_tap       (lane_cfg_ovr_tap[0]),
        .lane_cfg_ovr_ref       (lane_cfg_ovr_ref[0]),
        .lane_cfg_ovr_ctle      (lane_cfg_ovr_ctle[0]),
        .lane_cfg_ovr_pi        (lane_cfg_ovr_pi[0]),
        .lane_cfg_descramble_en (lane_cfg_descramble_en[0]),
        .lane_ctl_park          (lane_ctl_park[0]),
        .lane_ctl_ctle_en       (lane_ctl_ctle_en[0]),
        .lane_ctl_dfe_en        (lane_ctl_dfe_en[0]),
        .lane_ctl_timing_en     (lane_ctl_timing_en[0]),
        .lane_ctl_align_en      (lane_ctl_align_en[0]),
        .lane_es_freeze         (lane_es_freeze[0]),
        .lane_es_offset         (lane_es_offset[0]),
        .lane_es_start          (lane_es_start[0]),
        .lane_es_clear          (lane_es_clear[0]),
        .lane_es_step           (lane_es_step[0]),
        .lane_es_dwell          (lane_es_dwell[0]),
        .lane_es_rd_req         (lane_es_rd_req[0]),
        .lane_es_rd_addr        (lane_es_rd_addr[0]),
        .lane_lk_data           (lane_lk_data[0]),
        .lane_lk_k              (lane_lk_k[0]),
        .lane_lk_valid          (lane_lk_valid[0]),
        .lane_lk_aligned        (lane_lk_aligned[0]),
        .lane_es_busy           (lane_es_busy[0]),
        .lane_es_done           (lane_es_done[0]),
        .lane_es_rd_valid       (lane_es_rd_valid[0]),
        .lane_es_rd_data        (lane_es_rd_data[0]),
        .lane_sts_tap           (lane_sts_tap[0]),
        .lane_sts_ref           (lane_sts_ref[0]),
        .lane_sts_ctle          (lane_sts_ctle[0]),
        .lane_sts_pi            (lane_sts_pi[0]),
        .lane_sts_freq          (lane_sts_freq[0]),
        .lane_sts_timing_lock   (lane_sts_timing_lock[0]),
        .lane_sts_align_offset  (lane_sts_align_offset[0]),
        .lane_sts_err_count     (lane_sts_err_count[0]),
        .lk_data                (lk_data[0]),
        .lk_k                   (lk_k[0]),
        .lk_valid               (lk_valid[0]),
        .lk_aligned             (lk_aligned[0]),
        .es_busy                (es_busy[0]),
        .es_done                (es_done[0]),
        .es_rd_valid            (es_rd_valid[0]),
        .sts_timing_lock        (sts_timing_lock[0])
    );

    lane_if #(
        .N_CLASSES (N_CLASSES),
        .LANE      (2'd1)
    ) u_lane_if1 (
        .clk                    (clk),
        .rst_n                  (rst_sync_n),
        .test_mode              (test_mode),
        .scan_in                (scan_in[11:8]),
        .lane_scan_in           (lane_scan_in[1]),
        .lane_scan_out          (lane_scan_out[1]),
        .scan_out               (scan_out[11:8]),
        .bus_write              (bus_write),
        .bus_lane               (bus_lane),
        .bus_word               (bus_word),
        .bus_strb               (bus_strb),
        .bus_data               (bus_data),
        .read_word              (read_word),
        .read_busy              (read_busy),
        .readout_wait           (readout_wait),
        .read_return            (lane_return[63:32]),
        .ctl_park               (ctl_park[1]),
        .ctl_ctle_en            (ctl_ctle_en[1]),
        .ctl_dfe_en             (ctl_dfe_en[1]),
        .ctl_timing_en          (ctl_timing_en[1]),
        .ctl_align_en           (ctl_align_en[1]),
        .es_freeze              (es_freeze[1]),
        .es_offset              (es_offset[13:7]),
        .es_start               (es_start[1]),
        .es_clear               (es_clear[1]),
        .es_step                (es_step),
        .es_dwell               (es_dwell),
        .es_rd_req              (es_rd_req[1]),
        .es_rd_addr             (es_rd_addr),
        .lane_rst_n             (lane_rst_n[1]),
        .lane_cfg_dfe_gain      (lane_cfg_dfe_gain[1]),
        .lane_cfg_ctle_gain     (lane_cfg_ctle_gain[1]),
        .lane_cfg_pi_kp         (lane_cfg_pi_kp[1]),
        .lane_cfg_pi_ki         (lane_cfg_pi_ki[1]),
        .lane_cfg_ovr_en        (lane_cfg_ovr_en[1]),
        .lane_cfg_ovr_tap       (lane_cfg_ovr_tap[1]),
        .lane_cfg_ovr_ref       (lane_cfg_ovr_ref[1]),
        .lane_cfg_ovr_ctle      (lane_cfg_ovr_ctle[1]),
        .lane_cfg_ovr_pi        (lane_cfg_ovr_pi[1]),
        .lane_cfg_descramble_en (lane_cfg_descramble_en[1]),
        .lane_ctl_park          (lane_ctl_park[1]),
        .lane_ctl_ctle_en       (lane_ctl_ctle_en[1]),
        .lane_ctl_dfe_en        (lane_ctl_dfe_en[1]),
        .lane_ctl_timing_en     (lane_ctl_timing_en[1]),
        .lane_ctl_align_en      (lane_ctl_align_en[1]),
        .lane_es_freeze         (lane_es_freeze[1]),
        .lane_es_offset         (lane_es_offset[1]),
        .lane_es_start          (lane_es_start[1]),
        .lane_es_clear          (lane_es_clear[1]),
        .lane_es_step           (lane_es_step[1]),
        .lane_es_dwell          (lane_es_dwell[1]),
        .lane_es_rd_req         (lane_es_rd_req[1]),
        .lane_es_rd_addr        (lane_es_rd_addr[1]),
        .lane_lk_data           (lane_lk_data[1]),
        .lane_lk_k              (lane_lk_k[1]),
        .lane_lk_valid          (lane_lk_valid[1]),
        .lane_lk_aligned        (lane_lk_aligned[1]),
        .lane_es_busy           (lane_es_busy[1]),
        .lane_es_done           (lane_es_done[1]),
        .lane_es_rd_valid       (lane_es_rd_valid[1]),
        .lane_es_rd_data        (lane_es_rd_data[1]),
        .lane_sts_tap           (lane_sts_tap[1]),
        .lane_sts_ref           (lane_sts_ref[1]),
        .lane_sts_ctle          (lane_sts_ctle[1]),
        .lane_sts_pi            (lane_sts_pi[1]),
        .lane_sts_freq          (lane_sts_freq[1]),
        .lane_sts_timing_lock   (lane_sts_timing_lock[1]),
        .lane_sts_align_offset  (lane_sts_align_offset[1]),
        .lane_sts_err_count     (lane_sts_err_count[1]),
        .lk_data                (lk_data[1]),
        .lk_k                   (lk_k[1]),
        .lk_valid               (lk_valid[1]),
        .lk_aligned             (lk_aligned[1]),
        .es_busy                (es_busy[1]),
        .es_done                (es_done[1]),
        .es_rd_valid            (es_rd_valid[1]),
        .sts_timing_lock        (sts_timing_lock[1])
    );

    lane_if #(
        .N_CLASSES (N_CLASSES),
        .LANE      (2'd2)
    ) u_lane_if2 (
        .clk                    (clk),
        .rst_n                  (rst_sync_n),
        .test_mode              (test_mode),
        .scan_in                (scan_in[15:12]),
        .lane_scan_in           (lane_scan_in[2]),
        .lane_scan_out          (lane_scan_out[2]),
        .scan_out               (scan_out[15:12]),
        .bus_write              (bus_write),
        .bus_lane               (bus_lane),
        .bus_word               (bus_word),
        .bus_strb               (bus_strb),
        .bus_data               (bus_data),
        .read_word              (read_word),
        .read_busy              (read_busy),
        .readout_wait           (readout_wait),
        .read_return            (lane_return[95:64]),
        .ctl_park               (ctl_park[2]),
        .ctl_ctle_en            (ctl_ctle_en[2]),
        .ctl_dfe_en             (ctl_dfe_en[2]),
        .ctl_timing_en          (ctl_timing_en[2]),
        .ctl_align_en           (ctl_align_en[2]),
        .es_freeze              (es_freeze[2]),
        .es_offset              (es_offset[20:14]),
        .es_start               (es_start[2]),
        .es_clear               (es_clear[2]),
        .es_step                (es_step),
        .es_dwell               (es_dwell),
        .es_rd_req              (es_rd_req[2]),
        .es_rd_addr             (es_rd_addr),
        .lane_rst_n             (lane_rst_n[2]),
        .lane_cfg_dfe_gain      (lane_cfg_dfe_gain[2]),
        .lane_cfg_ctle_gain     (lane_cfg_ctle_gain[2]),
        .lane_cfg_pi_kp         (lane_cfg_pi_kp[2]),
        .lane_cfg_pi_ki         (lane_cfg_pi_ki[2]),
        .lane_cfg_ovr_en        (lane_cfg_ovr_en[2]),
        .lane_cfg_ovr_tap       (lane_cfg_ovr_tap[2]),
        .lane_cfg_ovr_ref       (lane_cfg_ovr_ref[2]),
        .lane_cfg_ovr_ctle      (lane_cfg_ovr_ctle[2]),
        .lane_cfg_ovr_pi        (lane_cfg_ovr_pi[2]),
        .lane_cfg_descramble_en (lane_cfg_descramble_en[2]),
        .lane_ctl_park          (lane_ctl_park[2]),
        .lane_ctl_ctle_en       (lane_ctl_ctle_en[2]),
        .lane_ctl_dfe_en        (lane_ctl_dfe_en[2]),
        .lane_ctl_timing_en     (lane_ctl_timing_en[2]),
        .lane_ctl_align_en      (lane_ctl_align_en[2]),
        .lane_es_freeze         (lane_es_freeze[2]),
        .lane_es_offset         (lane_es_offset[2]),
        .lane_es_start          (lane_es_start[2]),
        .lane_es_clear          (lane_es_clear[2]),
        .lane_es_step           (lane_es_step[2]),
        .lane_es_dwell          (lane_es_dwell[2]),
        .lane_es_rd_req         (lane_es_rd_req[2]),
        .lane_es_rd_addr        (lane_es_rd_addr[2]),
        .lane_lk_data           (lane_lk_data[2]),
        .lane_lk_k              (lane_lk_k[2]),
        .lane_lk_valid          (lane_lk_valid[2]),
        .lane_lk_aligned        (lane_lk_aligned[2]),
        .lane_es_busy           (lane_es_busy[2]),
        .lane_es_done           (lane_es_done[2]),
        .lane_es_rd_valid       (lane_es_rd_valid[2]),
        .lane_es_rd_data        (lane_es_rd_data[2]),
        .lane_sts_tap           (lane_sts_tap[2]),
        .lane_sts_ref           (lane_sts_ref[2]),
        .lane_sts_ctle          (lane_sts_ctle[2]),
        .lane_sts_pi            (lane_sts_pi[2]),
        .lane_sts_freq          (lane_sts_freq[2]),
        .lane_sts_timing_lock   (lane_sts_timing_lock[2]),
        .lane_sts_align_offset  (lane_sts_align_offset[2]),
        .lane_sts_err_count     (lane_sts_err_count[2]),
        .lk_data                (lk_data[2]),
        .lk_k                   (lk_k[2]),
        .lk_valid               (lk_valid[2]),
        .lk_aligned             (lk_aligned[2]),
        .es_busy                (es_busy[2]),
        .es_done                (es_done[2]),
        .es_rd_valid            (es_rd_valid[2]),
        .sts_timing_lock        (sts_timing_lock[2])
    );

    lane_if #(
        .N_CLASSES (N_CLASSES),
        .LANE      (2'd3)
    ) u_lane_if3 (
        .clk                    (clk),
        .rst_n                  (rst_sync_n),
        .test_mode              (test_mode),
        .scan_in                (scan_in[19:16]),
        .lane_scan_in           (lane_scan_in[3]),
        .lane_scan_out          (lane_scan_out[3]),
        .scan_out               (scan_out[19:16]),
        .bus_write              (bus_write),
        .bus_lane               (bus_lane),
        .bus_word               (bus_word),
        .bus_strb               (bus_strb),
        .bus_data               (bus_data),
        .read_word              (read_word),
        .read_busy              (read_busy),
        .readout_wait           (readout_wait),
        .read_return            (lane_return[127:96]),
        .ctl_park               (ctl_park[3]),
        .ctl_ctle_en            (ctl_ctle_en[3]),
        .ctl_dfe_en             (ctl_dfe_en[3]),
        .ctl_timing_en          (ctl_timing_en[3]),
        .ctl_align_en           (ctl_align_en[3]),
        .es_freeze              (es_freeze[3]),
        .es_offset              (es_offset[27:21]),
        .es_start               (es_start[3]),
        .es_clear               (es_clear[3]),
        .es_step                (es_step),
        .es_dwell               (es_dwell),
        .es_rd_req              (es_rd_req[3]),
        .es_rd_addr             (es_rd_addr),
        .lane_rst_n             (lane_rst_n[3]),
        .lane_cfg_dfe_gain      (lane_cfg_dfe_gain[3]),
        .lane_cfg_ctle_gain     (lane_cfg_ctle_gain[3]),
        .lane_cfg_pi_kp         (lane_cfg_pi_kp[3]),
        .lane_cfg_pi_ki         (lane_cfg_pi_ki[3]),
        .lane_cfg_ovr_en        (lane_cfg_ovr_en[3]),
        .lane_cfg_ovr_tap       (lane_cfg_ovr_tap[3]),
        .lane_cfg_ovr_ref       (lane_cfg_ovr_ref[3]),
        .lane_cfg_ovr_ctle      (lane_cfg_ovr_ctle[3]),
        .lane_cfg_ovr_pi        (lane_cfg_ovr_pi[3]),
        .lane_cfg_descramble_en (lane_cfg_descramble_en[3]),
        .lane_ctl_park          (lane_ctl_park[3]),
        .lane_ctl_ctle_en       (lane_ctl_ctle_en[3]),
        .lane_ctl_dfe_en        (lane_ctl_dfe_en[3]),
        .lane_ctl_timing_en     (lane_ctl_timing_en[3]),
        .lane_ctl_align_en      (lane_ctl_align_en[3]),
        .lane_es_freeze         (lane_es_freeze[3]),
        .lane_es_offset         (lane_es_offset[3]),
        .lane_es_start          (lane_es_start[3]),
        .lane_es_clear          (lane_es_clear[3]),
        .lane_es_step           (lane_es_step[3]),
        .lane_es_dwell          (lane_es_dwell[3]),
        .lane_es_rd_req         (lane_es_rd_req[3]),
        .lane_es_rd_addr        (lane_es_rd_addr[3]),
        .lane_lk_data           (lane_lk_data[3]),
        .lane_lk_k              (lane_lk_k[3]),
        .lane_lk_valid          (lane_lk_valid[3]),
        .lane_lk_aligned        (lane_lk_aligned[3]),
        .lane_es_busy           (lane_es_busy[3]),
        .lane_es_done           (lane_es_done[3]),
        .lane_es_rd_valid       (lane_es_rd_valid[3]),
        .lane_es_rd_data        (lane_es_rd_data[3]),
        .lane_sts_tap           (lane_sts_tap[3]),
        .lane_sts_ref           (lane_sts_ref[3]),
        .lane_sts_ctle          (lane_sts_ctle[3]),
        .lane_sts_pi            (lane_sts_pi[3]),
        .lane_sts_freq          (lane_sts_freq[3]),
        .lane_sts_timing_lock   (lane_sts_timing_lock[3]),
        .lane_sts_align_offset  (lane_sts_align_offset[3]),
        .lane_sts_err_count     (lane_sts_err_count[3]),
        .lk_data                (lk_data[3]),
        .lk_k                   (lk_k[3]),
        .lk_valid               (lk_valid[3]),
        .lk_aligned             (lk_aligned[3]),
        .es_busy                (es_busy[3]),
        .es_done                (es_done[3]),
        .es_rd_valid            (es_rd_valid[3]),
        .sts_timing_lock        (sts_timing_lock[3])
    );

    // LANES
    // The top's own chains are stitched in the layout flow, so their outputs
    // are tied off here. NENE_RX_LANE is the partition of the including level.
    assign scan_out[3:0] = 4'b0000;

    `NENE_RX_LANE u_lane0 (
        .clk               (clk),
        .rst_n             (lane_rst_n[0]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (lane_scan_in[0]),
        .scan_out          (lane_scan_out[0]),
        .fe_data           (fe_data[39:0]),
        .fe_err            (fe_err[39:0]),
        .fe_dfe_tap        (fe_dfe_tap[29:0]),
        .fe_slicer_ref     (fe_slicer_ref[5:0]),
        .fe_ctle           (fe_ctle[3:0]),
        .fe_pi_code        (fe_pi_code[6:0]),
        .lk_data           (lane_lk_data[0]),
        .lk_k              (lane_lk_k[0]),
        .lk_valid          (lane_lk_valid[0]),
        .lk_aligned        (lane_lk_aligned[0]),
        .lk_err            (),
        .cfg_dfe_gain      (lane_cfg_dfe_gain[0]),
        .cfg_ctle_gain     (lane_cfg_ctle_gain[0]),
        .cfg_pi_kp         (lane_cfg_pi_kp[0]),
        .cfg_pi_ki         (lane_cfg_pi_ki[0]),
        .cfg_ovr_en        (lane_cfg_ovr_en[0]),
        .cfg_ovr_tap       (lane_cfg_ovr_tap[0]),
        .cfg_ovr_ref       (lane_cfg_ovr_ref[0]),
        .cfg_ovr_ctle      (lane_cfg_ovr_ctle[0]),
        .cfg_ovr_pi        (lane_cfg_ovr_pi[0]),
        .cfg_descramble_en (lane_cfg_descramble_en[0]),
        .ctl_park          (lane_ctl_park[0]),
        .ctl_ctle_en       (lane_ctl_ctle_en[0]),
        .ctl_dfe_en        (lane_ctl_dfe_en[0]),
        .ctl_timing_en     (lane_ctl_timing_en[0]),
        .ctl_align_en      (lane_ctl_align_en[0]),
        .es_freeze         (lane_es_freeze[0]),
        .es_offset         (lane_es_offset[0]),
        .es_start          (lane_es_start[0]),
        .es_clear          (lane_es_clear[0]),
        .es_step           (lane_es_step[0]),
        .es_dwell          (lane_es_dwell[0]),
        .es_busy           (lane_es_busy[0]),
        .es_done           (lane_es_done[0]),
        .es_rd_req         (lane_es_rd_req[0]),
        .es_rd_addr        (lane_es_rd_addr[0]),
        .es_rd_valid       (lane_es_rd_valid[0]),
        .es_rd_data        (lane_es_rd_data[0]),
        .sts_tap           (lane_sts_tap[0]),
        .sts_ref           (lane_sts_ref[0]),
        .sts_ctle          (lane_sts_ctle[0]),
        .sts_pi            (lane_sts_pi[0]),
        .sts_freq          (lane_sts_freq[0]),
        .sts_timing_lock   (lane_sts_timing_lock[0]),
        .sts_align_offset  (lane_sts_align_offset[0]),
        .sts_err_count     (lane_sts_err_count[0])
    );

    `NENE_RX_LANE u_lane1 (
        .clk               (clk),
        .rst_n             (lane_rst_n[1]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (lane_scan_in[1]),
        .scan_out          (lane_scan_out[1]),
        .fe_data           (fe_data[79:40]),
        .fe_err            (fe_err[79:40]),
        .fe_dfe_tap        (fe_dfe_tap[59:30]),
        .fe_slicer_ref     (fe_slicer_ref[11:6]),
        .fe_ctle           (fe_ctle[7:4]),
        .fe_pi_code        (fe_pi_code[13:7]),
        .lk_data           (lane_lk_data[1]),
        .lk_k              (lane_lk_k[1]),
        .lk_valid          (lane_lk_valid[1]),
        .lk_aligned        (lane_lk_aligned[1]),
        .lk_err            (),
        .cfg_dfe_gain      (lane_cfg_dfe_gain[1]),
        .cfg_ctle_gain     (lane_cfg_ctle_gain[1]),
        .cfg_pi_kp         (lane_cfg_pi_kp[1]),
        .cfg_pi_ki         (lane_cfg_pi_ki[1]),
        .cfg_ovr_en        (lane_cfg_ovr_en[1]),
        .cfg_ovr_tap       (lane_cfg_ovr_tap[1]),
        .cfg_ovr_ref       (lane_cfg_ovr_ref[1]),
        .cfg_ovr_ctle      (lane_cfg_ovr_ctle[1]),
        .cfg_ovr_pi        (lane_cfg_ovr_pi[1]),
        .cfg_descramble_en (lane_cfg_descramble_en[1]),
        .ctl_park          (lane_ctl_park[1]),
        .ctl_ctle_en       (lane_ctl_ctle_en[1]),
        .ctl_dfe_en        (lane_ctl_dfe_en[1]),
        .ctl_timing_en     (lane_ctl_timing_en[1]),
        .ctl_align_en      (lane_ctl_align_en[1]),
        .es_freeze         (lane_es_freeze[1]),
        .es_offset         (lane_es_offset[1]),
        .es_start          (lane_es_start[1]),
        .es_clear          (lane_es_clear[1]),
        .es_step           (lane_es_step[1]),
        .es_dwell          (lane_es_dwell[1]),
        .es_busy           (lane_es_busy[1]),
        .es_done           (lane_es_done[1]),
        .es_rd_req         (lane_es_rd_req[1]),
        .es_rd_addr        (lane_es_rd_addr[1]),
        .es_rd_valid       (lane_es_rd_valid[1]),
        .es_rd_data        (lane_es_rd_data[1]),
        .sts_tap           (lane_sts_tap[1]),
        .sts_ref           (lane_sts_ref[1]),
        .sts_ctle          (lane_sts_ctle[1]),
        .sts_pi            (lane_sts_pi[1]),
        .sts_freq          (lane_sts_freq[1]),
        .sts_timing_lock   (lane_sts_timing_lock[1]),
        .sts_align_offset  (lane_sts_align_offset[1]),
        .sts_err_count     (lane_sts_err_count[1])
    );

    `NENE_RX_LANE u_lane2 (
        .clk               (clk),
        .rst_n             (lane_rst_n[2]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (lane_scan_in[2]),
        .scan_out          (lane_scan_out[2]),
        .fe_data           (fe_data[119:80]),
        .fe_err            (fe_err[119:80]),
        .fe_dfe_tap        (fe_dfe_tap[89:60]),
        .fe_slicer_ref     (fe_slicer_ref[17:12]),
        .fe_ctle           (fe_ctle[11:8]),
        .fe_pi_code        (fe_pi_code[20:14]),
        .lk_data           (lane_lk_data[2]),
        .lk_k              (lane_lk_k[2]),
        .lk_valid          (lane_lk_valid[2]),
        .lk_aligned        (lane_lk_aligned[2]),
        .lk_err            (),
        .cfg_dfe_gain      (lane_cfg_dfe_gain[2]),
        .cfg_ctle_gain     (lane_cfg_ctle_gain[2]),
        .cfg_pi_kp         (lane_cfg_pi_kp[2]),
        .cfg_pi_ki         (lane_cfg_pi_ki[2]),
        .cfg_ovr_en        (lane_cfg_ovr_en[2]),
        .cfg_ovr_tap       (lane_cfg_ovr_tap[2]),
        .cfg_ovr_ref       (lane_cfg_ovr_ref[2]),
        .cfg_ovr_ctle      (lane_cfg_ovr_ctle[2]),
        .cfg_ovr_pi        (lane_cfg_ovr_pi[2]),
        .cfg_descramble_en (lane_cfg_descramble_en[2]),
        .ctl_park          (lane_ctl_park[2]),
        .ctl_ctle_en       (lane_ctl_ctle_en[2]),
        .ctl_dfe_en        (lane_ctl_dfe_en[2]),
        .ctl_timing_en     (lane_ctl_timing_en[2]),
        .ctl_align_en      (lane_ctl_align_en[2]),
        .es_freeze         (lane_es_freeze[2]),
        .es_offset         (lane_es_offset[2]),
        .es_start          (lane_es_start[2]),
        .es_clear          (lane_es_clear[2]),
        .es_step           (lane_es_step[2]),
        .es_dwell          (lane_es_dwell[2]),
        .es_busy           (lane_es_busy[2]),
        .es_done           (lane_es_done[2]),
        .es_rd_req         (lane_es_rd_req[2]),
        .es_rd_addr        (lane_es_rd_addr[2]),
        .es_rd_valid       (lane_es_rd_valid[2]),
        .es_rd_data        (lane_es_rd_data[2]),
        .sts_tap           (lane_sts_tap[2]),
        .sts_ref           (lane_sts_ref[2]),
        .sts_ctle          (lane_sts_ctle[2]),
        .sts_pi            (lane_sts_pi[2]),
        .sts_freq          (lane_sts_freq[2]),
        .sts_timing_lock   (lane_sts_timing_lock[2]),
        .sts_align_offset  (lane_sts_align_offset[2]),
        .sts_err_count     (lane_sts_err_count[2])
    );

    `NENE_RX_LANE u_lane3 (
        .clk               (clk),
        .rst_n             (lane_rst_n[3]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (lane_scan_in[3]),
        .scan_out          (lane_scan_out[3]),
        .fe_data           (fe_data[159:120]),
        .fe_err            (fe_err[159:120]),
        .fe_dfe_tap        (fe_dfe_tap[119:90]),
        .fe_slicer_ref     (fe_slicer_ref[23:18]),
        .fe_ctle           (fe_ctle[15:12]),
        .fe_pi_code        (fe_pi_code[27:21]),
        .lk_data           (lane_lk_data[3]),
        .lk_k              (lane_lk_k[3]),
        .lk_valid          (lane_lk_valid[3]),
        .lk_aligned        (lane_lk_aligned[3]),
        .lk_err            (),
        .cfg_dfe_gain      (lane_cfg_dfe_gain[3]),
        .cfg_ctle_gain     (lane_cfg_ctle_gain[3]),
        .cfg_pi_kp         (lane_cfg_pi_kp[3]),
        .cfg_pi_ki         (lane_cfg_pi_ki[3]),
        .cfg_ovr_en        (lane_cfg_ovr_en[3]),
        .cfg_ovr_tap       (lane_cfg_ovr_tap[3]),
        .cfg_ovr_ref       (lane_cfg_ovr_ref[3]),
        .cfg_ovr_ctle      (lane_cfg_ovr_ctle[3]),
        .cfg_ovr_pi        (lane_cfg_ovr_pi[3]),
        .cfg_descramble_en (lane_cfg_descramble_en[3]),
        .ctl_park          (lane_ctl_park[3]),
        .ctl_ctle_en       (lane_ctl_ctle_en[3]),
        .ctl_dfe_en        (lane_ctl_dfe_en[3]),
        .ctl_timing_en     (lane_ctl_timing_en[3]),
        .ctl_align_en      (lane_ctl_align_en[3]),
        .es_freeze         (lane_es_freeze[3]),
        .es_offset         (lane_es_offset[3]),
        .es_start          (lane_es_start[3]),
        .es_clear          (lane_es_clear[3]),
        .es_step           (lane_es_step[3]),
        .es_dwell          (lane_es_dwell[3]),
        .es_busy           (lane_es_busy[3]),
        .es_done           (lane_es_done[3]),
        .es_rd_req         (lane_es_rd_req[3]),
        .es_rd_addr        (lane_es_rd_addr[3]),
        .es_rd_valid       (lane_es_rd_valid[3]),
        .es_rd_data        (lane_es_rd_data[3]),
        .sts_tap           (lane_sts_tap[3]),
        .sts_ref           (lane_sts_ref[3]),
        .sts_ctle          (lane_sts_ctle[3]),
        .sts_pi            (lane_sts_pi[3]),
        .sts_freq          (lane_sts_freq[3]),
        .sts_timing_lock   (lane_sts_timing_lock[3]),
        .sts_align_offset  (lane_sts_align_offset[3]),
        .sts_err_count     (lane_sts_err_count[3])
    );

    // LINE WRITER SLICES
    line_slice u_slice0 (
        .line_clk      (line_clk),
        .rst_n         (rst_sync_n),
        .lk_data       (lk_data[0]),
        .lk_k          (lk_k[0]),
        .lk_valid      (lk_valid[0]),
        .lk_aligned    (lk_aligned[0]),
        .buffer_busy   (buffer_busy),
        .wr_en         (wr_en[0]),
        .wr_addr       (wr_addr[0]),
        .wr_data       (wr_data[0]),
        .line_begin    (lane_begin[0]),
        .line_number   (lane_line[15:0]),
        .line_finish   (lane_finish[0]),
        .finish_buffer (lane_finish_buffer[0]),
        .aligned       (lane_aligned[0])
    );

    line_slice u_slice1 (
        .line_clk      (line_clk),
        .rst_n         (rst_sync_n),
        .lk_data       (lk_data[1]),
        .lk_k          (lk_k[1]),
        .lk_valid      (lk_valid[1]),
        .lk_aligned    (lk_aligned[1]),
        .buffer_busy   (buffer_busy),
        .wr_en         (wr_en[1]),
        .wr_addr       (wr_addr[1]),
        .wr_data       (wr_data[1]),
        .line_begin    (lane_begin[1]),
        .line_number   (lane_line[31:16]),
        .line_finish   (lane_finish[1]),
        .finish_buffer (lane_finish_buffer[1]),
        .aligned       (lane_aligned[1])
    );

    line_slice u_slice2 (
        .line_clk      (line_clk),
        .rst_n         (rst_sync_n),
        .lk_data       (lk_data[2]),
        .lk_k          (lk_k[2]),
        .lk_valid      (lk_valid[2]),
        .lk_aligned    (lk_aligned[2]),
        .buffer_busy   (buffer_busy),
        .wr_en         (wr_en[2]),
        .wr_addr       (wr_addr[2]),
        .wr_data       (wr_data[2]),
        .line_begin    (lane_begin[2]),
        .line_number   (lane_line[47:32]),
        .line_finish   (lane_finish[2]),
        .finish_buffer (lane_finish_buffer[2]),
        .aligned       (lane_aligned[2])
    );

    line_slice u_slice3 (
        .line_clk      (line_clk),
        .rst_n         (rst_sync_n),
        .lk_data       (lk_data[3]),
        .lk_k          (lk_k[3]),
        .lk_valid      (lk_valid[3]),
        .lk_aligned    (lk_aligned[3]),
        .buffer_busy   (buffer_busy),
        .wr_en         (wr_en[3]),
        .wr_addr       (wr_addr[3]),
        .wr_data       (wr_data[3]),
        .line_begin    (lane_begin[3]),
        .line_number   (lane_line[63:48]),
        .line_finish   (lane_finish[3]),
        .finish_buffer (lane_finish_buffer[3]),
        .aligned       (lane_aligned[3])
    );

    // DESKEW
    deskew u_deskew (
        .clk                (clk),
        .line_clk           (line_clk),
        .rst_n              (rst_sync_n),
        .skew_window        (skew_window),
        .lane_begin         (lane_begin),
        .lane_line          (lane_line),
        .lane_finish        (lane_finish),
        .lane_finish_buffer (lane_finish_buffer),
        .lane_aligned       (lane_aligned),
        .buffer_busy        (buffer_busy),
        .line_ready         (line_ready),
        .ready_line         (ready_line),
        .line_abandon       (line_abandon)
    );

    // READ CONTROLLER
    line_reader u_reader (
        .clk         (clk),
        .line_clk    (line_clk),
        .rst_n       (rst_sync_n),
        .line_ready  (line_ready),
        .ready_line  (ready_line),
        .buffer_busy (buffer_busy),
        .rd_en       (rd_en),
        .rd_addr     (rd_addr),
        .word_valid  (word_valid),
        .word_first  (word_first),
        .line_sent   (line_sent),
        .line_number (line_number)
    );

    // LINE BUFFERS
    linebuf_ram u_linebuf0 (
        .clk     (line_clk),
        .wr_en   (wr_en[0]),
        .wr_addr (wr_addr[0]),
        .wr_data (wr_data[0]),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (line_word[31:0])
    );

    linebuf_ram u_linebuf1 (
        .clk     (line_clk),
        .wr_en   (wr_en[1]),
        .wr_addr (wr_addr[1]),
        .wr_data (wr_data[1]),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (line_word[63:32])
    );

    linebuf_ram u_linebuf2 (
        .clk     (line_clk),
        .wr_en   (wr_en[2]),
        .wr_addr (wr_addr[2]),
        .wr_data (wr_data[2]),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (line_word[95:64])
    );

    linebuf_ram u_linebuf3 (
        .clk     (line_clk),
        .wr_en   (wr_en[3]),
        .wr_addr (wr_addr[3]),
        .wr_data (wr_data[3]),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (line_word[127:96])
    );

    // OUTPUT REGISTERS
    ol_regs u_ol (
        .line_clk   (line_clk),
        .rst_n      (rst_sync_n),
        .word_valid (word_valid),
        .word_first (word_first),
        .word_data  (line_word),
        .ol_data    (ol_data),
        .ol_valid   (ol_valid),
        .ol_sol     (ol_sol)
    );
