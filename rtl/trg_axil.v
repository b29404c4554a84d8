// ============================================================================
// trg_axil.v: AXI4-Lite slave on axi_clk
// ============================================================================

module trg_axil (
    input  wire         axi_clk,
    input  wire         rst_n,
    input  wire         axi_rst_n,
    input  wire         test_mode,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [15:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [15:0]  s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    output reg          request,
    output reg          request_write,
    output reg  [15:2]  request_address,
    output reg  [31:0]  request_data,
    output reg  [3:0]   request_strobe,
    input  wire         done,
    input  wire [31:0]  response_data,
    input  wire         response_error
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire port_live_n;
    wire port_run;

    trg_reset_sync u_reset_core (
        .clk       (axi_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // Asynchronous assertion for the ready and valid outputs only
    trg_reset_sync u_reset_port (
        .clk       (axi_clk),
        .rst_in_n  (axi_rst_n),
        .test_mode (test_mode),
        .rst_out_n (port_live_n)
    );

    // The request and handshake registers take axi_rst_n only through this
    // synchronizer, so the clk domain never sees them change between edges.
    trg_sync u_sync_port (
        .clk      (axi_clk),
        .data_in  (axi_rst_n),
        .data_out (port_run)
    );

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // An accepted access waits two edges before it is handed to the clk
    // domain. If axi_rst_n fell before the handshake edge, the master saw
    // the ready outputs forced low, and the synchronized reset arrives in
    // time to cancel the access.

    reg       write_ready;
    reg       read_ready;
    reg [1:0] accepted;
    reg       outstanding;
    reg       write_response;
    reg       read_response;

    wire write_waiting = s_axi_awvalid && s_axi_wvalid;
    wire write_taken   = write_ready && write_waiting;
    wire read_taken    = read_ready && s_axi_arvalid;
    wire completion    = outstanding && done;

    always @(posedge axi_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_ready    <= 1'b0;
            read_ready     <= 1'b0;
            accepted       <= 2'b00;
            outstanding    <= 1'b0;
            write_response <= 1'b0;
            read_response  <= 1'b0;
            request        <= 1'b0;
        end else if (!port_run) begin
            write_ready    <= 1'b0;
            read_ready     <= 1'b0;
            accepted       <= 2'b00;
            outstanding    <= 1'b0;
            write_response <= 1'b0;
            read_response  <= 1'b0;
            request        <= 1'b0;
        end else begin
            accepted <= {accepted[0], write_taken || read_taken};
            request  <= accepted[1];
            if (write_ready || read_ready) begin
                write_ready <= 1'b0;
                read_ready  <= 1'b0;
                outstanding <= write_taken || read_taken;
            end else if (outstanding) begin
                if (done) begin
                    outstanding    <= 1'b0;
                    write_response <= request_write;
                    read_response  <= !request_write;
                end
            end else if (write_response) begin
                write_response <= !s_axi_bready;
            end else if (read_response) begin
                read_response <= !s_axi_rready;
            end else if (write_waiting) begin
                write_ready <= 1'b1;
            end else if (s_axi_arvalid && !s_axi_awvalid && !s_axi_wvalid) begin
                read_ready <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request payload
    // ------------------------------------------------------------------------

    always @(posedge axi_clk) begin
        if (port_run && write_taken) begin
            request_write   <= 1'b1;
            request_address <= s_axi_awaddr[15:2];
            request_data    <= s_axi_wdata;
            request_strobe  <= s_axi_wstrb;
        end else if (port_run && read_taken) begin
            request_write   <= 1'b0;
            request_address <= s_axi_araddr[15:2];
        end
    end

    // ------------------------------------------------------------------------
    // Response payload
    // ------------------------------------------------------------------------

    reg        write_error;
    reg        read_error;
    reg [31:0] read_data;

    always @(posedge axi_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_error <= 1'b0;
            read_error  <= 1'b0;
            read_data   <= 32'd0;
        end else if (port_run && completion) begin
            if (request_write) begin
                write_error <= response_error;
            end else begin
                read_error <= response_error;
                read_data  <= response_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign s_axi_awready = write_ready && port_live_n;
    assign s_axi_wready  = write_ready && port_live_n;
    assign s_axi_arready = read_ready && port_live_n;
    assign s_axi_bvalid  = write_response && port_live_n;
    assign s_axi_rvalid  = read_response && port_live_n;
    assign s_axi_bresp   = {write_error, 1'b0};
    assign s_axi_rresp   = {read_error, 1'b0};
    assign s_axi_rdata   = read_data;

endmodule
