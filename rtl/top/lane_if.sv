// Interface register bank between one lane partition and the top.
module lane_if (
    input  logic        clk,
    input  logic        rst_n,

    // SCAN CHAINS OF THE LANE
    input  logic [3:0]  scan_in,
    output logic [3:0]  lane_scan_in,
    input  logic [3:0]  lane_scan_out,
    output logic [3:0]  scan_out,

    // FROM THE REGISTER FILE AND SEQUENCER
    input  logic [2:0]  cfg_dfe_gain,
    input  logic [2:0]  cfg_ctle_gain,
    input  logic [2:0]  cfg_pi_kp,
    input  logic [2:0]  cfg_pi_ki,
    input  logic [7:0]  cfg_ovr_en,
    input  logic [29:0] cfg_ovr_tap,
    input  logic [5:0]  cfg_ovr_ref,
    input  logic [3:0]  cfg_ovr_ctle,
    input  logic [6:0]  cfg_ovr_pi,
    input  logic        cfg_descramble_en,
    input  logic        ctl_park,
    input  logic        ctl_ctle_en,
    input  logic        ctl_dfe_en,
    input  logic        ctl_timing_en,
    input  logic        ctl_align_en,
    input  logic        es_freeze,
    input  logic [6:0]  es_offset,
    input  logic        es_start,
    input  logic        es_clear,
    input  logic [4:0]  es_step,
    input  logic [15:0] es_dwell,
    input  logic        es_rd_req,
    input  logic [8:0]  es_rd_addr,

    // TO THE LANE
    output logic        lane_rst_n,
    output logic [2:0]  lane_cfg_dfe_gain,
    output logic [2:0]  lane_cfg_ctle_gain,
    output logic [2:0]  lane_cfg_pi_kp,
    output logic [2:0]  lane_cfg_pi_ki,
    output logic [7:0]  lane_cfg_ovr_en,
    output logic [29:0] lane_cfg_ovr_tap,
    output logic [5:0]  lane_cfg_ovr_ref,
    output logic [3:0]  lane_cfg_ovr_ctle,
    output logic [6:0]  lane_cfg_ovr_pi,
    output logic        lane_cfg_descramble_en,
    output logic        lane_ctl_park,
    output logic        lane_ctl_ctle_en,
    output logic        lane_ctl_dfe_en,
    output logic        lane_ctl_timing_en,
    output logic        lane_ctl_align_en,
    output logic        lane_es_freeze,
    output logic [6:0]  lane_es_offset,
    output logic        lane_es_start,
    output logic        lane_es_clear,
    output logic [4:0]  lane_es_step,
    output logic [15:0] lane_es_dwell,
    output logic        lane_es_rd_req,
    output logic [8:0]  lane_es_rd_addr,

    // FROM THE LANE
    input  logic [31:0] lane_lk_data,
    input  logic [3:0]  lane_lk_k,
    input  logic        lane_lk_valid,
    input  logic        lane_lk_aligned,
    input  logic        lane_es_busy,
    input  logic        lane_es_done,
    input  logic        lane_es_rd_valid,
    input  logic [31:0] lane_es_rd_data,
    input  logic [29:0] lane_sts_tap,
    input  logic [5:0]  lane_sts_ref,
    input  logic [3:0]  lane_sts_ctle,
    input  logic [6:0]  lane_sts_pi,
    input  logic [15:0] lane_sts_freq,
    input  logic        lane_sts_timing_lock,
    input  logic [5:0]  lane_sts_align_offset,
    input  logic [15:0] lane_sts_err_count,

    // TO THE TOP
    output logic [31:0] lk_data,
    output logic [3:0]  lk_k,
    output logic        lk_valid,
    output logic        lk_aligned,
    output logic        es_busy,
    output logic        es_done,
    output logic        es_rd_valid,
    output logic [31:0] es_rd_data,
    output logic [29:0] sts_tap,
    output logic [5:0]  sts_ref,
    output logic [3:0]  sts_ctle,
    output logic [6:0]  sts_pi,
    output logic [15:0] sts_freq,
    output logic        sts_timing_lock,
    output logic [5:0]  sts_align_offset,
    output logic [15:0] sts_err_count
);

    // LANE RESET COPY
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_rst_n <= 1'b0;
        end else begin
            lane_rst_n <= 1'b1;
        end
    end

    // CONTROLS TO THE LANE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_ctl_park <= 1'b0;
            lane_ctl_ctle_en <= 1'b0;
            lane_ctl_dfe_en <= 1'b0;
            lane_ctl_timing_en <= 1'b0;
            lane_ctl_align_en <= 1'b0;
            lane_es_freeze <= 1'b0;
            lane_es_start <= 1'b0;
            lane_es_clear <= 1'b0;
            lane_es_rd_req <= 1'b0;
        end else begin
            lane_ctl_park <= ctl_park;
            lane_ctl_ctle_en <= ctl_ctle_en;
            lane_ctl_dfe_en <= ctl_dfe_en;
            lane_ctl_timing_en <= ctl_timing_en;
            lane_ctl_align_en <= ctl_align_en;
            lane_es_freeze <= es_freeze;
            lane_es_start <= es_start;
            lane_es_clear <= es_clear;
            lane_es_rd_req <= es_rd_req;
        end
    end

    // SETTINGS TO THE LANE
    always_ff @(posedge clk) begin
        lane_cfg_dfe_gain <= cfg_dfe_gain;
        lane_cfg_ctle_gain <= cfg_ctle_gain;
        lane_cfg_pi_kp <= cfg_pi_kp;
        lane_cfg_pi_ki <= cfg_pi_ki;
        lane_cfg_ovr_en <= cfg_ovr_en;
        lane_cfg_ovr_tap <= cfg_ovr_tap;
        lane_cfg_ovr_ref <= cfg_ovr_ref;
        lane_cfg_ovr_ctle <= cfg_ovr_ctle;
        lane_cfg_ovr_pi <= cfg_ovr_pi;
        lane_cfg_descramble_en <= cfg_descramble_en;
        lane_es_offset <= es_offset;
        lane_es_step <= es_step;
        lane_es_dwell <= es_dwell;
        lane_es_rd_addr <= es_rd_addr;
    end

    // FLAGS FROM THE LANE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lk_valid <= 1'b0;
            lk_aligned <= 1'b0;
            es_busy <= 1'b0;
            es_done <= 1'b0;
            es_rd_valid <= 1'b0;
            sts_timing_lock <= 1'b0;
        end else begin
            lk_valid <= lane_lk_valid;
            lk_aligned <= lane_lk_aligned;
            es_busy <= lane_es_busy;
            es_done <= lane_es_done;
            es_rd_valid <= lane_es_rd_valid;
            sts_timing_lock <= lane_sts_timing_lock;
        end
    end

    // LINK WORD AND STATUS FROM THE LANE
    always_ff @(posedge clk) begin
        lk_data <= lane_lk_data;
        lk_k <= lane_lk_k;
        es_rd_data <= lane_es_rd_data;
        sts_tap <= lane_sts_tap;
        sts_ref <= lane_sts_ref;
        sts_ctle <= lane_sts_ctle;
        sts_pi <= lane_sts_pi;
        sts_freq <= lane_sts_freq;
        sts_align_offset <= lane_sts_align_offset;
        sts_err_count <= lane_sts_err_count;
    end

    // SCAN RETIMING
    // One flop on each end of every lane chain, so that the hop across the die is a path of
    // the top. They have no reset and stay plain flops, outside the top's own chains.
    always_ff @(posedge clk) begin
        lane_scan_in <= scan_in;
        scan_out <= lane_scan_out;
    end

endmodule
