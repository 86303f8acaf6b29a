// Interface register bank of one lane, holding the lane's registers of the register map.
module lane_if #(
    parameter  int         N_CLASSES = 16,
    parameter  logic [1:0] LANE      = 2'd0,
    localparam int         ADDR_BITS = 5 + $clog2(N_CLASSES)
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,

    // SCAN CHAINS OF THE LANE
    input  logic [3:0]           scan_in,
    output logic [3:0]           lane_scan_in,
    input  logic [3:0]           lane_scan_out,
    output logic [3:0]           scan_out,

    // WRITE BUS AND READ RETURN
    input  logic                 bus_write,
    input  logic [1:0]           bus_lane,
    input  logic [1:0]           bus_word,
    input  logic [3:0]           bus_strb,
    input  logic [29:0]          bus_data,
    input  logic [2:0]           read_word,
    input  logic                 read_busy,      // a register read is being served
    input  logic                 readout_wait,   // the readout waits for a lane's reply
    output logic [31:0]          read_return,

    // FROM THE SEQUENCER, EYE-SCAN ENGINE AND READOUT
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

    // TO THE LANE
    output logic                 lane_rst_n,
    output logic [2:0]           lane_cfg_dfe_gain,
    output logic [2:0]           lane_cfg_ctle_gain,
    output logic [2:0]           lane_cfg_pi_kp,
    output logic [2:0]           lane_cfg_pi_ki,
    output logic [7:0]           lane_cfg_ovr_en,
    output logic [29:0]          lane_cfg_ovr_tap,
    output logic [5:0]           lane_cfg_ovr_ref,
    output logic [3:0]           lane_cfg_ovr_ctle,
    output logic [6:0]           lane_cfg_ovr_pi,
    output logic                 lane_cfg_descramble_en,
    output logic                 lane_ctl_park,
    output logic                 lane_ctl_ctle_en,
    output logic                 lane_ctl_dfe_en,
    output logic                 lane_ctl_timing_en,
    output logic                 lane_ctl_align_en,
    output logic                 lane_es_freeze,
    output logic [6:0]           lane_es_offset,
    output logic                 lane_es_start,
    output logic                 lane_es_clear,
    output logic [4:0]           lane_es_step,
    output logic [15:0]          lane_es_dwell,
    output logic                 lane_es_rd_req,
    output logic [ADDR_BITS-1:0] lane_es_rd_addr,

    // FROM THE LANE
    input  logic [31:0]          lane_lk_data,
    input  logic [3:0]           lane_lk_k,
    input  logic                 lane_lk_valid,
    input  logic                 lane_lk_aligned,
    input  logic                 lane_es_busy,
    input  logic                 lane_es_done,
    input  logic                 lane_es_rd_valid,
    input  logic [31:0]          lane_es_rd_data,
    input  logic [29:0]          lane_sts_tap,
    input  logic [5:0]           lane_sts_ref,
    input  logic [3:0]           lane_sts_ctle,
    input  logic [6:0]           lane_sts_pi,
    input  logic [15:0]          lane_sts_freq,
    input  logic                 lane_sts_timing_lock,
    input  logic [5:0]           lane_sts_align_offset,
    input  logic [15:0]          lane_sts_err_count,

    // TO THE TOP
    output logic [31:0]          lk_data,
    output logic [3:0]           lk_k,
    output logic                 lk_valid,
    output logic                 lk_aligned,
    output logic                 es_busy,
    output logic                 es_done,
    output logic                 es_rd_valid,
    output logic                 sts_timing_lock
);

    localparam logic [1:0] WORD_LANE_CFG  = 2'd0;
    localparam logic [1:0] WORD_OVR_EN    = 2'd1;
    localparam logic [1:0] WORD_OVR_TAP   = 2'd2;
    localparam logic [1:0] WORD_OVR_MISC  = 2'd3;

    localparam logic [2:0] READ_LANE_CFG  = 3'd0;
    localparam logic [2:0] READ_OVR_EN    = 3'd1;
    localparam logic [2:0] READ_OVR_TAP   = 3'd2;
    localparam logic [2:0] READ_OVR_MISC  = 3'd3;
    localparam logic [2:0] READ_CODE_TAP  = 3'd4;
    localparam logic [2:0] READ_CODE_MISC = 3'd5;
    localparam logic [2:0] READ_TIMING    = 3'd6;
    localparam logic [2:0] READ_LINK      = 3'd7;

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

    // LANE SETTINGS
    // The write bus holds a write for one axi_clk cycle from the edge after
    // the accepting edge, so a write is taken at the two clk edges that
    // follow, with the same value. The lane sees it from the first.
    logic settings_write;
    logic settings_clk;

    assign settings_write = bus_write && (bus_lane == LANE);

    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (settings_write),
        .test_enable (test_mode),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_cfg_dfe_gain <= 3'd4;
            lane_cfg_ctle_gain <= 3'd2;
            lane_cfg_pi_kp <= 3'd3;
            lane_cfg_pi_ki <= 3'd3;
            lane_cfg_descramble_en <= 1'b1;
            lane_cfg_ovr_en <= 8'd0;
            lane_cfg_ovr_tap <= 30'd0;
            lane_cfg_ovr_ref <= 6'd0;
            lane_cfg_ovr_ctle <= 4'd0;
            lane_cfg_ovr_pi <= 7'd0;
        end else if (settings_write) begin
            case (bus_word)
                WORD_LANE_CFG: begin
                    if (bus_strb[0]) begin
                        lane_cfg_dfe_gain <= bus_data[2:0];
                        lane_cfg_ctle_gain <= bus_data[6:4];
                    end
                    if (bus_strb[1]) begin
                        lane_cfg_pi_kp <= bus_data[10:8];
                        lane_cfg_pi_ki <= bus_data[14:12];
                    end
                    if (bus_strb[2]) begin
                        lane_cfg_descramble_en <= bus_data[16];
                    end
                end
                WORD_OVR_EN: begin
                    if (bus_strb[0]) begin
                        lane_cfg_ovr_en <= bus_data[7:0];
                    end
                end
                WORD_OVR_TAP: begin
                    if (bus_strb[0]) begin
                        lane_cfg_ovr_tap[7:0] <= bus_data[7:0];
                    end
                    if (bus_strb[1]) begin
                        lane_cfg_ovr_tap[15:8] <= bus_data[15:8];
                    end
                    if (bus_strb[2]) begin
                        lane_cfg_ovr_tap[23:16] <= bus_data[23:16];
                    end
                    if (bus_strb[3]) begin
                        lane_cfg_ovr_tap[29:24] <= bus_data[29:24];
                    end
                end
                default: begin
                    if (bus_strb[0]) begin
                        lane_cfg_ovr_ref <= bus_data[5:0];
                    end
                    if (bus_strb[1]) begin
                        lane_cfg_ovr_ctle <= bus_data[11:8];
                    end
                    if (bus_strb[2]) begin
                        lane_cfg_ovr_pi <= bus_data[22:16];
                    end
                end
            endcase
        end
    end

    // EYE-SCAN AND READOUT COPIES
    // A copy loads only when its source has changed, so it still follows the
    // source by one cycle. The reset values are the sources' own.
    logic copies_differ;
    logic copies_clk;

    assign copies_differ = (es_offset != lane_es_offset) || (es_step != lane_es_step)
                        || (es_dwell != lane_es_dwell) || (es_rd_addr != lane_es_rd_addr);

    clock_gate u_copies_gate (
        .clk         (clk),
        .enable      (copies_differ),
        .test_enable (test_mode),
        .gated_clk   (copies_clk)
    );

    always_ff @(posedge copies_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_es_offset <= 7'd0;
            lane_es_step <= 5'd0;
            lane_es_dwell <= 16'd0;
            lane_es_rd_addr <= '0;
        end else begin
            lane_es_offset <= es_offset;
            lane_es_step <= es_step;
            lane_es_dwell <= es_dwell;
            lane_es_rd_addr <= es_rd_addr;
        end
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

    // LINK WORD
    always_ff @(posedge clk) begin
        lk_data <= lane_lk_data;
        lk_k <= lane_lk_k;
    end

    // STATUS COPIES
    // Only the register read looks at these, and it takes its data at the
    // axi_clk edge that ends the cycle of ARREADY. Loading during that cycle
    // leaves them with the lane's values from the clk edge before the taking
    // edge, as loading in every cycle did.
    logic        status_clk;
    logic [29:0] sts_tap;
    logic [5:0]  sts_ref;
    logic [3:0]  sts_ctle;
    logic [6:0]  sts_pi;
    logic [15:0] sts_freq;
    logic [5:0]  sts_align_offset;
    logic [15:0] sts_err_count;

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      (read_busy),
        .test_enable (test_mode),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        sts_tap <= lane_sts_tap;
        sts_ref <= lane_sts_ref;
        sts_ctle <= lane_sts_ctle;
        sts_pi <= lane_sts_pi;
        sts_freq <= lane_sts_freq;
        sts_align_offset <= lane_sts_align_offset;
        sts_err_count <= lane_sts_err_count;
    end

    // STATISTICS DATA
    logic        stats_clk;
    logic [31:0] es_rd_data;

    clock_gate u_stats_gate (
        .clk         (clk),
        .enable      (lane_es_rd_valid),
        .test_enable (test_mode),
        .gated_clk   (stats_clk)
    );

    always_ff @(posedge stats_clk) begin
        es_rd_data <= lane_es_rd_data;
    end

    // READ RETURN
    // The readout and the register read never wait at the same time, so one
    // return carries both.
    logic [31:0] word_image;

    always_comb begin
        case (read_word)
            READ_LANE_CFG:  word_image = {15'd0, lane_cfg_descramble_en, 1'b0, lane_cfg_pi_ki, 1'b0, lane_cfg_pi_kp,
                                          1'b0, lane_cfg_ctle_gain, 1'b0, lane_cfg_dfe_gain};
            READ_OVR_EN:    word_image = {24'd0, lane_cfg_ovr_en};
            READ_OVR_TAP:   word_image = {2'd0, lane_cfg_ovr_tap};
            READ_OVR_MISC:  word_image = {9'd0, lane_cfg_ovr_pi, 4'd0, lane_cfg_ovr_ctle, 2'd0, lane_cfg_ovr_ref};
            READ_CODE_TAP:  word_image = {2'd0, sts_tap};
            READ_CODE_MISC: word_image = {9'd0, sts_pi, 4'd0, sts_ctle, 2'd0, sts_ref};
            READ_TIMING:    word_image = {15'd0, sts_timing_lock, sts_freq};
            default:        word_image = {sts_err_count, 7'd0, lk_aligned, 2'd0, sts_align_offset};
        endcase
    end

    assign read_return = readout_wait ? es_rd_data : word_image;

    // SCAN RETIMING
    // One flop on each end of every lane chain, so that the hop across the die is a path of
    // the top. They have no reset and stay plain flops, outside the top's own chains.
    always_ff @(posedge clk) begin
        lane_scan_in <= scan_in;
        scan_out <= lane_scan_out;
    end

endmodule
