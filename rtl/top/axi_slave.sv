// AXI4-Lite slave channels with the statistics read hand-off.
module axi_slave #(
    parameter  int N_CLASSES = 16,
    localparam int ADDR_BITS = 5 + $clog2(N_CLASSES)
) (
    input  logic                 axi_clk,
    input  logic                 axi_rst_n,     // asserts with s_axi_aresetn
    input  logic                 state_rst_n,   // asserts just after a clk edge
    input  logic                 rst_n,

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

    output logic                 reg_write,
    output logic [13:0]          request_addr,
    output logic [13:0]          write_addr,
    output logic [31:0]          write_data,
    output logic [3:0]           write_strb,
    input  logic                 write_hit,
    output logic [13:0]          read_addr,
    output logic                 read_busy,
    input  logic                 read_hit,
    input  logic [31:0]          read_data,

    output logic                 stat_request,
    output logic [1:0]           stat_lane,
    output logic [ADDR_BITS-1:0] stat_word,
    input  logic                 readout_idle,
    input  logic                 reply_valid,
    input  logic                 reply_error,
    input  logic [31:0]          reply_data
);

    localparam logic [1:0] RESP_OKAY   = 2'd0;
    localparam logic [1:0] RESP_SLVERR = 2'd2;
    localparam logic [1:0] RESP_DECERR = 2'd3;

    // A lane's statistics take the first words of its 512-word window, and
    // the words above them are free.
    localparam logic [9:0] LANE_WORDS = 10'(32 * N_CLASSES);

    logic write_ready;
    logic write_take;
    logic write_response;
    logic read_ready;
    logic read_response;
    logic stat_waiting;
    logic write_stat;
    logic read_stat;

    // WRITE CHANNELS
    assign request_addr = s_axi_awaddr[15:2];
    assign write_stat   = (s_axi_awaddr[15:13] == 3'b100) && ({1'b0, s_axi_awaddr[10:2]} < LANE_WORDS);

    always_ff @(posedge axi_clk or negedge state_rst_n) begin
        if (!state_rst_n) begin
            write_ready    <= 1'b0;
            write_response <= 1'b0;
        end else begin
            write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !write_response;

            if (write_ready) begin
                write_response <= 1'b1;
            end else if (s_axi_bready) begin
                write_response <= 1'b0;
            end
        end
    end

    // Address, data and strobes are taken at every edge at which AWREADY may
    // be high, and act one edge later only if the handshake took place.
    always_ff @(posedge axi_clk) begin
        if (write_ready) begin
            write_addr <= s_axi_awaddr[15:2];
            write_data <= s_axi_wdata;
            write_strb <= s_axi_wstrb;
        end
    end

    // This flop alone decides whether a write acts. It samples the AXI
    // reset, which can fall at any time, and its output is used only at the
    // next axi_clk edge, so a write caught by the reset acts whole or not at
    // all. Only the master reset clears it, together with the register file.
    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_take <= 1'b0;
        end else begin
            write_take <= write_ready && axi_rst_n;
        end
    end

    assign reg_write = write_take;

    // The response code drives only its port, so it is cleared with the
    // handshake outputs.
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            s_axi_bresp <= RESP_OKAY;
        end else if (write_ready) begin
            if (write_hit) begin
                s_axi_bresp <= RESP_OKAY;
            end else if (write_stat) begin
                s_axi_bresp <= RESP_SLVERR;
            end else begin
                s_axi_bresp <= RESP_DECERR;
            end
        end
    end

    assign s_axi_awready = write_ready && axi_rst_n;
    assign s_axi_wready  = write_ready && axi_rst_n;
    assign s_axi_bvalid  = write_response && axi_rst_n;

    // READ ADDRESS
    // The address is captured when ARREADY is raised, one cycle ahead of the
    // accepting edge, so the read-data mux gets a whole axi_clk cycle.
    always_ff @(posedge axi_clk) begin
        if (s_axi_arvalid && !read_ready) begin
            read_addr <= s_axi_araddr[15:2];
        end
    end

    assign read_stat = (read_addr[13:11] == 3'b100) && ({1'b0, read_addr[8:0]} < LANE_WORDS);

    // READ CHANNEL
    always_ff @(posedge axi_clk or negedge state_rst_n) begin
        if (!state_rst_n) begin
            read_ready    <= 1'b0;
            read_response <= 1'b0;
            stat_waiting  <= 1'b0;
        end else begin
            read_ready <= s_axi_arvalid && !read_ready && !read_response && !stat_waiting && readout_idle;

            if (read_ready) begin
                if (read_hit || !read_stat) begin
                    read_response <= 1'b1;
                end else begin
                    stat_waiting <= 1'b1;
                end
            end else if (reply_valid && stat_waiting) begin
                stat_waiting  <= 1'b0;
                read_response <= 1'b1;
            end else if (s_axi_rready) begin
                read_response <= 1'b0;
            end
        end
    end

    // Response code and data drive only their ports, so they are cleared
    // with the handshake outputs.
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            s_axi_rresp <= RESP_OKAY;
            s_axi_rdata <= 32'd0;
        end else if (read_ready) begin
            if (read_hit) begin
                s_axi_rresp <= RESP_OKAY;
                s_axi_rdata <= read_data;
            end else if (!read_stat) begin
                s_axi_rresp <= RESP_DECERR;
                s_axi_rdata <= 32'd0;
            end
        end else if (reply_valid && stat_waiting) begin
            s_axi_rresp <= reply_error ? RESP_SLVERR : RESP_OKAY;
            s_axi_rdata <= reply_error ? 32'd0 : reply_data;
        end
    end

    assign s_axi_arready = read_ready && axi_rst_n;

    // The lane banks' status gates open with the read itself, not with the
    // port, which the AXI reset drops at any time.
    assign read_busy = read_ready;
    assign s_axi_rvalid  = read_response && axi_rst_n;

    // STATISTICS REQUEST
    // The strobe is cleared by the master reset and not by the AXI reset,
    // because the clk side samples it.
    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_request <= 1'b0;
        end else begin
            stat_request <= read_ready && read_stat;
        end
    end

    assign stat_lane = read_addr[10:9];
    assign stat_word = read_addr[ADDR_BITS-1:0];

endmodule
