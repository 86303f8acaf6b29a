module axi_reset_bad (clk, axi_clk, rst_n, test_mode, s_axi_aresetn, s_axi_awvalid, s_axi_wvalid, s_axi_wdata,
    s_axi_arvalid, s_axi_awready, s_axi_bresp, ctrl_run, stat_request, line_clk, settings_clk, write_data_0, skew_window_0);
  input clk;
  input axi_clk;
  input rst_n;
  input test_mode;
  input s_axi_aresetn;
  input s_axi_awvalid;
  input s_axi_wvalid;
  input s_axi_wdata;
  input s_axi_arvalid;
  output s_axi_awready;
  output s_axi_bresp;
  output ctrl_run;
  output stat_request;
  output line_clk;
  output settings_clk;
  output write_data_0;
  output skew_window_0;
  wire tie_high;
  wire \u_ctrl/u_clk_rst/u_axi_rst_sync/stage1 ;
  wire \u_ctrl/u_clk_rst/u_axi_rst_sync/stage2 ;
  wire \u_ctrl/u_clk_rst/u_axi_state_sync/stage1 ;
  wire \u_ctrl/u_clk_rst/u_axi_state_sync/stage2 ;
  wire \u_ctrl/u_axi/write_ready ;
  wire \u_ctrl/u_axi/read_ready ;
  wire write_accept;
  wire stat_next;
  wire line_enable;
  wire write_take;
  wire skew_next;

  // AXI RESET SYNCHRONIZER
  sky130_fd_sc_hd__conb_1 tie (
    .HI(tie_high)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_ctrl/u_clk_rst/u_axi_rst_sync/stage1$_DFF_PN0_  (
    .CLK(clk),
    .D(tie_high),
    .Q(\u_ctrl/u_clk_rst/u_axi_rst_sync/stage1 ),
    .RESET_B(s_axi_aresetn)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_ctrl/u_clk_rst/u_axi_rst_sync/stage2$_DFF_PN0_  (
    .CLK(clk),
    .D(\u_ctrl/u_clk_rst/u_axi_rst_sync/stage1 ),
    .Q(\u_ctrl/u_clk_rst/u_axi_rst_sync/stage2 ),
    .RESET_B(s_axi_aresetn)
  );

  // STATE SYNCHRONIZER
  sky130_fd_sc_hd__dfxtp_1 \u_ctrl/u_clk_rst/u_axi_state_sync/stage1$_DFF_P_  (
    .CLK(clk),
    .D(\u_ctrl/u_clk_rst/u_axi_rst_sync/stage2 ),
    .Q(\u_ctrl/u_clk_rst/u_axi_state_sync/stage1 )
  );
  sky130_fd_sc_hd__dfxtp_1 \u_ctrl/u_clk_rst/u_axi_state_sync/stage2$_DFF_P_  (
    .CLK(clk),
    .D(\u_ctrl/u_clk_rst/u_axi_state_sync/stage1 ),
    .Q(\u_ctrl/u_clk_rst/u_axi_state_sync/stage2 )
  );

  // HANDSHAKE CLEARED BY THE AXI RESET
  sky130_fd_sc_hd__and2_1 accept (
    .A(s_axi_awvalid),
    .B(s_axi_wvalid),
    .X(write_accept)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_ctrl/u_axi/write_ready$_DFF_PN0_  (
    .CLK(clk),
    .D(write_accept),
    .Q(\u_ctrl/u_axi/write_ready ),
    .RESET_B(\u_ctrl/u_clk_rst/u_axi_rst_sync/stage2 )
  );
  sky130_fd_sc_hd__dfrtp_1 \u_ctrl/u_axi/read_ready$_DFF_PN0_  (
    .CLK(clk),
    .D(s_axi_arvalid),
    .Q(\u_ctrl/u_axi/read_ready ),
    .RESET_B(\u_ctrl/u_clk_rst/u_axi_rst_sync/stage2 )
  );
  sky130_fd_sc_hd__dfrtp_1 \u_ctrl/u_axi/s_axi_bresp$_DFF_PN0_  (
    .CLK(clk),
    .D(\u_ctrl/u_axi/write_ready ),
    .Q(s_axi_bresp),
    .RESET_B(\u_ctrl/u_clk_rst/u_axi_rst_sync/stage2 )
  );
  sky130_fd_sc_hd__and2_1 awready (
    .A(\u_ctrl/u_axi/write_ready ),
    .B(\u_ctrl/u_clk_rst/u_axi_rst_sync/stage2 ),
    .X(s_axi_awready)
  );

  // LOADS THAT THE AXI RESET DOES NOT CLEAR
  sky130_fd_sc_hd__edfxtp_1 \u_ctrl/u_regs/ctrl_run$_DFFE_PP_  (
    .CLK(clk),
    .D(s_axi_wdata),
    .DE(\u_ctrl/u_axi/write_ready ),
    .Q(ctrl_run)
  );
  sky130_fd_sc_hd__and2_1 stat (
    .A(\u_ctrl/u_axi/read_ready ),
    .B(s_axi_arvalid),
    .X(stat_next)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_ctrl/u_axi/stat_request$_DFF_PN0_  (
    .CLK(clk),
    .D(stat_next),
    .Q(stat_request),
    .RESET_B(rst_n)
  );
  sky130_fd_sc_hd__or2_1 line (
    .A(ctrl_run),
    .B(\u_ctrl/u_axi/write_ready ),
    .X(line_enable)
  );
  sky130_fd_sc_hd__sdlclkp_4 \u_ctrl/u_line_gate/u_cell  (
    .CLK(clk),
    .GATE(line_enable),
    .GCLK(line_clk),
    .SCE(test_mode)
  );

  // A DECISION THAT DOES NOT SAMPLE THE RESET, READ ON ANOTHER CLOCK
  sky130_fd_sc_hd__dfrtp_1 \u_ctrl/u_axi/write_take$_DFF_PN0_  (
    .CLK(axi_clk),
    .D(write_accept),
    .Q(write_take),
    .RESET_B(rst_n)
  );
  sky130_fd_sc_hd__sdlclkp_4 \u_ctrl/u_lane_if0/u_settings_gate/u_cell  (
    .CLK(clk),
    .GATE(write_take),
    .GCLK(settings_clk),
    .SCE(test_mode)
  );

  // A WRITE REGISTER THAT LOADS IN EVERY CYCLE
  sky130_fd_sc_hd__edfxtp_1 \u_ctrl/u_axi/write_data_0$_DFFE_PP_  (
    .CLK(axi_clk),
    .D(s_axi_wdata),
    .DE(tie_high),
    .Q(write_data_0)
  );

  // A REGISTER THAT SAMPLES THE RESET PORT ITSELF
  sky130_fd_sc_hd__and2_1 skew (
    .A(s_axi_aresetn),
    .B(s_axi_wdata),
    .X(skew_next)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_ctrl/u_regs/skew_window_0$_DFF_P_  (
    .CLK(axi_clk),
    .D(skew_next),
    .Q(skew_window_0)
  );
endmodule
