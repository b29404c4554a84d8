// ============================================================================
// trg_top.v: Eskolaite-TRG trigger subsystem top level
// ============================================================================

module trg_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axi_clk,
    input  wire         axi_rst_n,

    input  wire         samp_valid,
    input  wire [127:0] samp_data,

    output wire         trig_strobe,
    output wire [1:0]   trig_engine,
    output wire [47:0]  trig_timestamp,

    input  wire [3:0]   arm_in,
    output wire [3:0]   arm_out,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [15:0]  s_axi_awaddr,
    input  wire [2:0]   s_axi_awprot,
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
    input  wire [2:0]   s_axi_arprot,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // chains are stitched in the layout
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    wire core_rst_n;

    trg_reset_sync u_reset_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    wire         recognizer_active;
    wire         recognizer_enable;
    wire         started;

    wire [127:0] sample;
    wire         valid_e2;
    wire         valid_e3;
    wire [3:0]   arm_e1;
    wire [3:0]   arm_e3;
    wire [7:0]   range_hit;
    wire [3:0]   edge_hit;
    wire [31:0]  match;

    wire [3:0]   evt_valid;
    wire [191:0] evt_events;

    wire [3:0]   xarm_arm;
    wire [3:0]   xarm_disarm;
    wire [3:0]   engine_window;
    wire [3:0]   eng_trigger;
    wire [3:0]   eng_arm_out;
    wire [3:0]   eng_armed;
    wire [127:0] eng_rdata;
    wire [3:0]   eng_rvalid;
    wire [3:0]   report_pending;
    wire [47:0]  timestamp;

    wire         request;
    wire         request_write;
    wire [15:2]  request_address;
    wire [31:0]  request_data;
    wire [3:0]   request_strobe;
    wire         done;
    wire [31:0]  response_data;
    wire         response_error;

    wire [31:0]  arm_source;
    wire [3:0]   software_arm;
    wire [3:0]   software_disarm;
    wire         global_update;
    wire [15:2]  bus_address;
    wire [31:0]  bus_data;
    wire [3:0]   bus_byte_enable;
    wire         range_write;
    wire         edge_write;
    wire [31:0]  range_read_data;
    wire [31:0]  edge_read_data;
    wire         table_strobe;
    wire         table_write;
    wire         table_window;
    wire [31:0]  table_read_data;
    wire [3:0]   reg_write;
    wire [3:0]   reg_read;
    wire [3:0]   access_window;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    wire       recognizer_clk;
    wire       table_clk;
    wire       global_clk;
    wire       range_clk;
    wire       edge_clk;
    wire [3:0] engine_clk;

    wire       table_enable = recognizer_enable || table_window;

    // Engines run through reset and the startup delay, because they take
    // rst_n as a synchronous reset.
    wire [3:0] engine_enable = {4{!started}} | engine_window | access_window;

    trg_clock_gate #(.DRIVE(4)) u_gate_recognizer (
        .clk     (clk),
        .enable  (recognizer_enable),
        .scan_en (scan_en),
        .gclk    (recognizer_clk)
    );

    trg_clock_gate #(.DRIVE(4)) u_gate_table (
        .clk     (clk),
        .enable  (table_enable),
        .scan_en (scan_en),
        .gclk    (table_clk)
    );

    trg_clock_gate #(.DRIVE(2)) u_gate_global (
        .clk     (clk),
        .enable  (global_update),
        .scan_en (scan_en),
        .gclk    (global_clk)
    );

    trg_clock_gate #(.DRIVE(2)) u_gate_range (
        .clk     (clk),
        .enable  (range_write),
        .scan_en (scan_en),
        .gclk    (range_clk)
    );

    trg_clock_gate #(.DRIVE(2)) u_gate_edge (
        .clk     (clk),
        .enable  (edge_write),
        .scan_en (scan_en),
        .gclk    (edge_clk)
    );

    trg_clock_gate #(.DRIVE(4)) u_gate_engine0 (
        .clk     (clk),
        .enable  (engine_enable[0]),
        .scan_en (scan_en),
        .gclk    (engine_clk[0])
    );

    trg_clock_gate #(.DRIVE(4)) u_gate_engine1 (
        .clk     (clk),
        .enable  (engine_enable[1]),
        .scan_en (scan_en),
        .gclk    (engine_clk[1])
    );

    trg_clock_gate #(.DRIVE(4)) u_gate_engine2 (
        .clk     (clk),
        .enable  (engine_enable[2]),
        .scan_en (scan_en),
        .gclk    (engine_clk[2])
    );

    trg_clock_gate #(.DRIVE(4)) u_gate_engine3 (
        .clk     (clk),
        .enable  (engine_enable[3]),
        .scan_en (scan_en),
        .gclk    (engine_clk[3])
    );

    // ------------------------------------------------------------------------
    // Recognizers
    // ------------------------------------------------------------------------

    trg_capture u_capture (
        .clk               (clk),
        .recognizer_clk    (recognizer_clk),
        .rst_n             (core_rst_n),
        .recognizer_active (recognizer_active),
        .recognizer_enable (recognizer_enable),
        .samp_valid        (samp_valid),
        .samp_data         (samp_data),
        .arm_in            (arm_in),
        .sample            (sample),
        .valid_e2          (valid_e2),
        .valid_e3          (valid_e3),
        .arm_e1            (arm_e1),
        .arm_e3            (arm_e3),
        .started           (started)
    );

    trg_word u_word (
        .recognizer_clk    (recognizer_clk),
        .table_clk         (table_clk),
        .recognizer_enable (recognizer_enable),
        .table_enable      (table_enable),
        .sample            (sample),
        .table_strobe      (table_strobe),
        .table_write       (table_write),
        .table_address     (bus_address[13:2]),
        .table_write_data  (bus_data),
        .table_byte_enable (bus_byte_enable),
        .table_read_data   (table_read_data),
        .match             (match)
    );

    trg_range u_range (
        .config_clk        (range_clk),
        .recognizer_clk    (recognizer_clk),
        .rst_n             (core_rst_n),
        .recognizer_enable (recognizer_enable),
        .write             (range_write),
        .address           (bus_address[6:2]),
        .write_data        (bus_data),
        .read_data         (range_read_data),
        .sample            (sample),
        .hit_e3            (range_hit)
    );

    trg_edge u_edge (
        .config_clk        (edge_clk),
        .recognizer_clk    (recognizer_clk),
        .rst_n             (core_rst_n),
        .recognizer_enable (recognizer_enable),
        .write             (edge_write),
        .address           (bus_address[6:2]),
        .write_data        (bus_data),
        .read_data         (edge_read_data),
        .sample            (sample),
        .previous_valid    (valid_e2),
        .hit_e3            (edge_hit)
    );

    trg_event_hub u_event_hub (
        .clk               (clk),
        .recognizer_clk    (recognizer_clk),
        .rst_n             (core_rst_n),
        .recognizer_enable (recognizer_enable),
        .valid_e3          (valid_e3),
        .match             (match),
        .range_hit         (range_hit),
        .edge_hit          (edge_hit),
        .arm_e3            (arm_e3),
        .evt_valid         (evt_valid),
        .evt_events        (evt_events)
    );

    // ------------------------------------------------------------------------
    // Arming and reports
    // ------------------------------------------------------------------------

    trg_arm_matrix u_arm_matrix (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .arm_pins          (arm_e1),
        .arm_source        (arm_source),
        .software_arm      (software_arm),
        .software_disarm   (software_disarm),
        .eng_armed         (eng_armed),
        .eng_trigger       (eng_trigger),
        .eng_arm_out       (eng_arm_out),
        .report_pending    (report_pending),
        .xarm_arm          (xarm_arm),
        .xarm_disarm       (xarm_disarm),
        .engine_window     (engine_window),
        .recognizer_active (recognizer_active),
        .recognizer_enable (recognizer_enable),
        .arm_out           (arm_out)
    );

    trg_report u_report (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .eng_trigger    (eng_trigger),
        .trig_strobe    (trig_strobe),
        .trig_engine    (trig_engine),
        .trig_timestamp (trig_timestamp),
        .report_pending (report_pending),
        .timestamp      (timestamp)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    trg_axil u_axil (
        .axi_clk         (axi_clk),
        .rst_n           (rst_n),
        .axi_rst_n       (axi_rst_n),
        .test_mode       (test_mode),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .request_strobe  (request_strobe),
        .done            (done),
        .response_data   (response_data),
        .response_error  (response_error)
    );

    trg_regs u_regs (
        .clk             (clk),
        .global_clk      (global_clk),
        .rst_n           (core_rst_n),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .request_strobe  (request_strobe),
        .done            (done),
        .response_data   (response_data),
        .response_error  (response_error),
        .eng_armed       (eng_armed),
        .report_pending  (report_pending),
        .timestamp       (timestamp),
        .tables_locked   (recognizer_active),
        .arm_source      (arm_source),
        .software_arm    (software_arm),
        .software_disarm (software_disarm),
        .global_update   (global_update),
        .address         (bus_address),
        .data            (bus_data),
        .byte_enable     (bus_byte_enable),
        .range_write     (range_write),
        .edge_write      (edge_write),
        .range_read_data (range_read_data),
        .edge_read_data  (edge_read_data),
        .table_strobe    (table_strobe),
        .table_write     (table_write),
        .table_window    (table_window),
        .table_read_data (table_read_data),
        .reg_write       (reg_write),
        .reg_read        (reg_read),
        .access_window   (access_window),
        .eng_rdata       (eng_rdata),
        .eng_rvalid      (eng_rvalid)
    );

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------

    trg_engine u_engine0 (
        .clk         (engine_clk[0]),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[1:0]),
        .scan_out    (),
        .evt_valid   (evt_valid[0]),
        .evt_events  (evt_events[47:0]),
        .reg_write   (reg_write[0]),
        .reg_read    (reg_read[0]),
        .reg_addr    (bus_address[11:2]),
        .reg_wdata   (bus_data),
        .xarm_arm    (xarm_arm[0]),
        .xarm_disarm (xarm_disarm[0]),
        .eng_trigger (eng_trigger[0]),
        .eng_arm_out (eng_arm_out[0]),
        .eng_armed   (eng_armed[0]),
        .eng_rdata   (eng_rdata[31:0]),
        .eng_rvalid  (eng_rvalid[0])
    );

    trg_engine u_engine1 (
        .clk         (engine_clk[1]),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[3:2]),
        .scan_out    (),
        .evt_valid   (evt_valid[1]),
        .evt_events  (evt_events[95:48]),
        .reg_write   (reg_write[1]),
        .reg_read    (reg_read[1]),
        .reg_addr    (bus_address[11:2]),
        .reg_wdata   (bus_data),
        .xarm_arm    (xarm_arm[1]),
        .xarm_disarm (xarm_disarm[1]),
        .eng_trigger (eng_trigger[1]),
        .eng_arm_out (eng_arm_out[1]),
        .eng_armed   (eng_armed[1]),
        .eng_rdata   (eng_rdata[63:32]),
        .eng_rvalid  (eng_rvalid[1])
    );

    trg_engine u_engine2 (
        .clk         (engine_clk[2]),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[5:4]),
        .scan_out    (),
        .evt_valid   (evt_valid[2]),
        .evt_events  (evt_events[143:96]),
        .reg_write   (reg_write[2]),
        .reg_read    (reg_read[2]),
        .reg_addr    (bus_address[11:2]),
        .reg_wdata   (bus_data),
        .xarm_arm    (xarm_arm[2]),
        .xarm_disarm (xarm_disarm[2]),
        .eng_trigger (eng_trigger[2]),
        .eng_arm_out (eng_arm_out[2]),
        .eng_armed   (eng_armed[2]),
        .eng_rdata   (eng_rdata[95:64]),
        .eng_rvalid  (eng_rvalid[2])
    );

    trg_engine u_engine3 (
        .clk         (engine_clk[3]),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:6]),
        .scan_out    (),
        .evt_valid   (evt_valid[3]),
        .evt_events  (evt_events[191:144]),
        .reg_write   (reg_write[3]),
        .reg_read    (reg_read[3]),
        .reg_addr    (bus_address[11:2]),
        .reg_wdata   (bus_data),
        .xarm_arm    (xarm_arm[3]),
        .xarm_disarm (xarm_disarm[3]),
        .eng_trigger (eng_trigger[3]),
        .eng_arm_out (eng_arm_out[3]),
        .eng_armed   (eng_armed[3]),
        .eng_rdata   (eng_rdata[127:96]),
        .eng_rvalid  (eng_rvalid[3])
    );

endmodule
