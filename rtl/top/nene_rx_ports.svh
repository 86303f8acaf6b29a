// Ports of the Nene-RX top, common to every class count.
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out,

    // FRONT END
    input  logic [159:0] fe_data,
    input  logic [159:0] fe_err,
    output logic [119:0] fe_dfe_tap,
    output logic [23:0]  fe_slicer_ref,
    output logic [15:0]  fe_ctle,
    output logic [27:0]  fe_pi_code,

    // OUTPUT LATCHES
    output logic [127:0] ol_data,
    output logic         ol_valid,
    output logic         ol_sol,

    // AXI4-LITE
    output logic         s_axi_aclk,
    input  logic         s_axi_aresetn,
    input  logic [15:0]  s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [15:0]  s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic         irq
