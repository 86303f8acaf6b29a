// Body of the receiver lane partition, common to every class count.

    // SCAN
    // Scan chains are stitched in the layout flow, which reconnects these pins.
    assign scan_out = 4'd0;

    // LANE CONTROL
    logic        lane_clk;
    logic [2:0]  cfg_dfe_gain_q;
    logic [2:0]  cfg_ctle_gain_q;
    logic [2:0]  cfg_pi_kp_q;
    logic [2:0]  cfg_pi_ki_q;
    logic [7:0]  cfg_ovr_en_q;
    logic [29:0] cfg_ovr_tap_q;
    logic [5:0]  cfg_ovr_ref_q;
    logic [3:0]  cfg_ovr_ctle_q;
    logic [6:0]  cfg_ovr_pi_q;
    logic        cfg_descramble_en_q;
    logic        ctl_ctle_en_q;
    logic        ctl_dfe_en_q;
    logic        ctl_timing_en_q;
    logic        ctl_align_en_q;
    logic        es_freeze_q;
    logic [6:0]  es_offset_q;
    logic        es_start_q;
    logic        es_clear_q;
    logic [4:0]  es_step_q;
    logic [15:0] es_dwell_q;
    logic        es_rd_req_q;
    logic [$clog2(N_CLASSES)+4:0] es_rd_addr_q;

    lane_ctrl #(
        .N_CLASSES (N_CLASSES)
    ) u_ctrl (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .lane_clk            (lane_clk),
        .lk_aligned          (lk_aligned),
        .lk_err              (lk_err),
        .cfg_dfe_gain        (cfg_dfe_gain),
        .cfg_ctle_gain       (cfg_ctle_gain),
        .cfg_pi_kp           (cfg_pi_kp),
        .cfg_pi_ki           (cfg_pi_ki),
        .cfg_ovr_en          (cfg_ovr_en),
        .cfg_ovr_tap         (cfg_ovr_tap),
        .cfg_ovr_ref         (cfg_ovr_ref),
        .cfg_ovr_ctle        (cfg_ovr_ctle),
        .cfg_ovr_pi          (cfg_ovr_pi),
        .cfg_descramble_en   (cfg_descramble_en),
        .ctl_park            (ctl_park),
        .ctl_ctle_en         (ctl_ctle_en),
        .ctl_dfe_en          (ctl_dfe_en),
        .ctl_timing_en       (ctl_timing_en),
        .ctl_align_en        (ctl_align_en),
        .es_freeze           (es_freeze),
        .es_offset           (es_offset),
        .es_start            (es_start),
        .es_clear            (es_clear),
        .es_step             (es_step),
        .es_dwell            (es_dwell),
        .es_rd_req           (es_rd_req),
        .es_rd_addr          (es_rd_addr),
        .cfg_dfe_gain_q      (cfg_dfe_gain_q),
        .cfg_ctle_gain_q     (cfg_ctle_gain_q),
        .cfg_pi_kp_q         (cfg_pi_kp_q),
        .cfg_pi_ki_q         (cfg_pi_ki_q),
        .cfg_ovr_en_q        (cfg_ovr_en_q),
        .cfg_ovr_tap_q       (cfg_ovr_tap_q),
        .cfg_ovr_ref_q       (cfg_ovr_ref_q),
        .cfg_ovr_ctle_q      (cfg_ovr_ctle_q),
        .cfg_ovr_pi_q        (cfg_ovr_pi_q),
        .cfg_descramble_en_q (cfg_descramble_en_q),
        .ctl_ctle_en_q       (ctl_ctle_en_q),
        .ctl_dfe_en_q        (ctl_dfe_en_q),
        .ctl_timing_en_q     (ctl_timing_en_q),
        .ctl_align_en_q      (ctl_align_en_q),
        .es_freeze_q         (es_freeze_q),
        .es_offset_q         (es_offset_q),
        .es_start_q          (es_start_q),
        .es_clear_q          (es_clear_q),
        .es_step_q           (es_step_q),
        .es_dwell_q          (es_dwell_q),
        .es_rd_req_q         (es_rd_req_q),
        .es_rd_addr_q        (es_rd_addr_q),
        .sts_err_count       (sts_err_count)
    );

    // INPUT STAGE
    logic [39:0] data_q;
    logic [39:0] err_q;
    logic [4:0]  data_hist;
    logic        err_hist;

    lane_input u_input (
        .clk       (lane_clk),
        .rst_n     (rst_n),
        .fe_data   (fe_data),
        .fe_err    (fe_err),
        .data_q    (data_q),
        .err_q     (err_q),
        .data_hist (data_hist),
        .err_hist  (err_hist)
    );

    // ADAPTATION
    logic [29:0] tap_code;
    logic [5:0]  ref_code;
    logic [3:0]  ctle_code;

    adapt u_adapt (
        .clk           (lane_clk),
        .rst_n         (rst_n),
        .data_q        (data_q),
        .err_q         (err_q),
        .data_hist     (data_hist),
        .es_freeze     (es_freeze_q),
        .ctl_ctle_en   (ctl_ctle_en_q),
        .ctl_dfe_en    (ctl_dfe_en_q),
        .cfg_dfe_gain  (cfg_dfe_gain_q),
        .cfg_ctle_gain (cfg_ctle_gain_q),
        .cfg_ovr_en    (cfg_ovr_en_q[6:0]),
        .cfg_ovr_tap   (cfg_ovr_tap_q),
        .cfg_ovr_ref   (cfg_ovr_ref_q),
        .cfg_ovr_ctle  (cfg_ovr_ctle_q),
        .tap_code      (tap_code),
        .ref_code      (ref_code),
        .ctle_code     (ctle_code)
    );

    // TIMING RECOVERY
    logic [6:0] pi_code;

    timing u_timing (
        .clk            (lane_clk),
        .rst_n          (rst_n),
        .data_q         (data_q),
        .err_q          (err_q),
        .data_hist      (data_hist),
        .err_hist       (err_hist),
        .es_freeze      (es_freeze_q),
        .ctl_timing_en  (ctl_timing_en_q),
        .cfg_pi_kp      (cfg_pi_kp_q),
        .cfg_pi_ki      (cfg_pi_ki_q),
        .cfg_ovr_en_pi  (cfg_ovr_en_q[7]),
        .cfg_ovr_pi     (cfg_ovr_pi_q),
        .es_offset      (es_offset_q),
        .pi_code        (pi_code),
        .freq           (sts_freq),
        .timing_lock    (sts_timing_lock)
    );

    // OUTPUT STAGE
    lane_output u_output (
        .clk           (lane_clk),
        .rst_n         (rst_n),
        .tap_code      (tap_code),
        .ref_code      (ref_code),
        .ctle_code     (ctle_code),
        .pi_code       (pi_code),
        .fe_dfe_tap    (fe_dfe_tap),
        .fe_slicer_ref (fe_slicer_ref),
        .fe_ctle       (fe_ctle),
        .fe_pi_code    (fe_pi_code),
        .sts_tap       (sts_tap),
        .sts_ref       (sts_ref),
        .sts_ctle      (sts_ctle),
        .sts_pi        (sts_pi)
    );

    // STATISTICS
    stats #(
        .N_CLASSES (N_CLASSES)
    ) u_stats (
        .clk         (lane_clk),
        .rst_n       (rst_n),
        .data_q      (data_q),
        .err_q       (err_q),
        .data_hist   (data_hist),
        .es_start    (es_start_q),
        .es_clear    (es_clear_q),
        .es_step     (es_step_q),
        .es_dwell    (es_dwell_q),
        .es_rd_req   (es_rd_req_q),
        .es_rd_addr  (es_rd_addr_q),
        .es_busy     (es_busy),
        .es_done     (es_done),
        .es_rd_valid (es_rd_valid),
        .es_rd_data  (es_rd_data)
    );

    // LINK
    link u_link (
        .clk           (lane_clk),
        .rst_n         (rst_n),
        .data_q        (data_q),
        .align_en      (ctl_align_en_q),
        .descramble_en (cfg_descramble_en_q),
        .lk_data       (lk_data),
        .lk_k          (lk_k),
        .lk_valid      (lk_valid),
        .lk_aligned    (lk_aligned),
        .lk_err        (lk_err),
        .align_offset  (sts_align_offset)
    );
