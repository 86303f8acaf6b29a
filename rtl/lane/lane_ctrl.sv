// Lane control: root clock gate, input registers of the north ports, error count.
module lane_ctrl #(
    parameter  int N_CLASSES = 16,
    localparam int ADDR_BITS = 5 + $clog2(N_CLASSES)
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,
    output logic                 lane_clk,
    input  logic                 lk_aligned,
    input  logic                 lk_err,
    input  logic [2:0]           cfg_dfe_gain,
    input  logic [2:0]           cfg_ctle_gain,
    input  logic [2:0]           cfg_pi_kp,
    input  logic [2:0]           cfg_pi_ki,
    input  logic [7:0]           cfg_ovr_en,
    input  logic [29:0]          cfg_ovr_tap,
    input  logic [5:0]           cfg_ovr_ref,
    input  logic [3:0]           cfg_ovr_ctle,
    input  logic [6:0]           cfg_ovr_pi,
    input  logic                 cfg_descramble_en,
    input  logic                 ctl_park,
    input  logic                 ctl_ctle_en,
    input  logic                 ctl_dfe_en,
    input  logic                 ctl_timing_en,
    input  logic                 ctl_align_en,
    input  logic                 es_freeze,
    input  logic [6:0]           es_offset,
    input  logic                 es_start,
    input  logic                 es_clear,
    input  logic [4:0]           es_step,
    input  logic [15:0]          es_dwell,
    input  logic                 es_rd_req,
    input  logic [ADDR_BITS-1:0] es_rd_addr,
    output logic [2:0]           cfg_dfe_gain_q,
    output logic [2:0]           cfg_ctle_gain_q,
    output logic [2:0]           cfg_pi_kp_q,
    output logic [2:0]           cfg_pi_ki_q,
    output logic [7:0]           cfg_ovr_en_q,
    output logic [29:0]          cfg_ovr_tap_q,
    output logic [5:0]           cfg_ovr_ref_q,
    output logic [3:0]           cfg_ovr_ctle_q,
    output logic [6:0]           cfg_ovr_pi_q,
    output logic                 cfg_descramble_en_q,
    output logic                 ctl_ctle_en_q,
    output logic                 ctl_dfe_en_q,
    output logic                 ctl_timing_en_q,
    output logic                 ctl_align_en_q,
    output logic                 es_freeze_q,
    output logic [6:0]           es_offset_q,
    output logic                 es_start_q,
    output logic                 es_clear_q,
    output logic [4:0]           es_step_q,
    output logic [15:0]          es_dwell_q,
    output logic                 es_rd_req_q,
    output logic [ADDR_BITS-1:0] es_rd_addr_q,
    output logic [15:0]          sts_err_count
);

    // ROOT CLOCK GATE
    // The enable comes straight from the pin, since a register behind a
    // closed gate could never open it again.
    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (!ctl_park),
        .test_enable (test_mode),
        .gated_clk   (lane_clk)
    );

    // INPUT REGISTERS
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_dfe_gain_q      <= 3'd0;
            cfg_ctle_gain_q     <= 3'd0;
            cfg_pi_kp_q         <= 3'd0;
            cfg_pi_ki_q         <= 3'd0;
            cfg_ovr_en_q        <= 8'd0;
            cfg_ovr_tap_q       <= 30'd0;
            cfg_ovr_ref_q       <= 6'd0;
            cfg_ovr_ctle_q      <= 4'd0;
            cfg_ovr_pi_q        <= 7'd0;
            cfg_descramble_en_q <= 1'b0;
            ctl_ctle_en_q       <= 1'b0;
            ctl_dfe_en_q        <= 1'b0;
            ctl_timing_en_q     <= 1'b0;
            ctl_align_en_q      <= 1'b0;
            es_freeze_q         <= 1'b0;
            es_offset_q         <= 7'd0;
            es_start_q          <= 1'b0;
            es_clear_q          <= 1'b0;
            es_step_q           <= 5'd0;
            es_dwell_q          <= 16'd0;
            es_rd_req_q         <= 1'b0;
            es_rd_addr_q        <= '0;
        end else begin
            cfg_dfe_gain_q      <= cfg_dfe_gain;
            cfg_ctle_gain_q     <= cfg_ctle_gain;
            cfg_pi_kp_q         <= cfg_pi_kp;
            cfg_pi_ki_q         <= cfg_pi_ki;
            cfg_ovr_en_q        <= cfg_ovr_en;
            cfg_ovr_tap_q       <= cfg_ovr_tap;
            cfg_ovr_ref_q       <= cfg_ovr_ref;
            cfg_ovr_ctle_q      <= cfg_ovr_ctle;
            cfg_ovr_pi_q        <= cfg_ovr_pi;
            cfg_descramble_en_q <= cfg_descramble_en;
            ctl_ctle_en_q       <= ctl_ctle_en;
            ctl_dfe_en_q        <= ctl_dfe_en;
            ctl_timing_en_q     <= ctl_timing_en;
            ctl_align_en_q      <= ctl_align_en;
            es_freeze_q         <= es_freeze;
            es_offset_q         <= es_offset;
            es_start_q          <= es_start;
            es_clear_q          <= es_clear;
            es_step_q           <= es_step;
            es_dwell_q          <= es_dwell;
            es_rd_req_q         <= es_rd_req;
            es_rd_addr_q        <= es_rd_addr;
        end
    end

    // DECODE ERROR COUNT
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_err_count <= 16'd0;
        end else if (!lk_aligned) begin
            sts_err_count <= 16'd0;
        end else if (lk_err && sts_err_count != 16'hffff) begin
            sts_err_count <= sts_err_count + 16'd1;
        end
    end

endmodule
