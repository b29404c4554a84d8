// ============================================================================
// trg_regs.v: register bus and global registers
// ============================================================================

`include "trg_params.vh"

module trg_regs (
    input  wire         clk,
    input  wire         global_clk,
    input  wire         rst_n,

    input  wire         request,
    input  wire         request_write,
    input  wire [15:2]  request_address,
    input  wire [31:0]  request_data,
    input  wire [3:0]   request_strobe,
    output reg          done,
    output reg  [31:0]  response_data,
    output reg          response_error,

    input  wire [3:0]   eng_armed,
    input  wire [3:0]   report_pending,
    input  wire [47:0]  timestamp,
    input  wire         tables_locked,
    output wire [31:0]  arm_source,
    output reg  [3:0]   software_arm,
    output reg  [3:0]   software_disarm,
    output reg          global_update,

    output reg  [15:2]  address,
    output reg  [31:0]  data,
    output reg  [3:0]   byte_enable,
    output reg          range_write,
    output reg          edge_write,
    input  wire [31:0]  range_read_data,
    input  wire [31:0]  edge_read_data,
    output reg          table_strobe,
    output reg          table_write,
    output reg          table_window,
    input  wire [31:0]  table_read_data,

    output reg  [3:0]   reg_write,
    output reg  [3:0]   reg_read,
    output reg  [3:0]   access_window,
    input  wire [127:0] eng_rdata,
    input  wire [3:0]   eng_rvalid
);

    localparam [31:0] ID_VALUE  = 32'h5452_4701;
    localparam [3:0]  NUM_PAIRS = `TRG_NUM_PAIRS;

    // ------------------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------------------

    // The request is held for one axi_clk cycle, so it is seen at two clk
    // edges. Only the first one starts the access.
    reg request_seen;
    reg start;
    reg write;

    wire request_new = request && !request_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            start        <= 1'b0;
        end else begin
            request_seen <= request;
            start        <= request_new;
        end
    end

    always @(posedge clk) begin
        if (request_new) begin
            write       <= request_write;
            address     <= request_address;
            data        <= request_data;
            byte_enable <= request_strobe;
        end
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    wire [5:0] global_word = address[7:2];

    wire in_global = address[15:8] == 8'h00;
    wire in_range  = address[15:7] == 9'h002;
    wire in_edge   = address[15:7] == 9'h004;
    wire in_table  = address[15:14] == 2'b01;
    wire in_engine = address[15:14] == 2'b10;

    wire [3:0] engine_select = 4'd1 << address[13:12];

    wire write_start = start && write;
    wire read_start  = start && !write;

    wire source_next = write_start && in_global && global_word[5:2] == 4'd2;
    wire time_next   = read_start && in_global && global_word == 6'd16;
    wire table_next  = start && in_table && !tables_locked;
    wire long_next   = read_start && (in_engine || table_next);

    wire [3:0] engine_write_next = {4{write_start && in_engine}} & engine_select;
    wire [3:0] engine_read_next  = {4{read_start && in_engine}} & engine_select;
    wire [3:0] engine_next       = engine_write_next | engine_read_next;

    // ------------------------------------------------------------------------
    // Strobes
    // ------------------------------------------------------------------------

    reg       source_write;
    reg       time_read;
    reg       refused;
    reg       short_access;
    reg       long_read;
    reg       long_delay1;
    reg       long_delay2;
    reg       finish_delay;
    reg [3:0] access_delay;

    wire finish = short_access || long_delay2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            software_arm    <= 4'd0;
            software_disarm <= 4'd0;
            source_write    <= 1'b0;
            time_read       <= 1'b0;
            global_update   <= 1'b0;
            range_write     <= 1'b0;
            edge_write      <= 1'b0;
            table_strobe    <= 1'b0;
            table_write     <= 1'b0;
            table_window    <= 1'b0;
            refused         <= 1'b0;
            reg_write       <= 4'd0;
            reg_read        <= 4'd0;
            access_delay    <= 4'd0;
            access_window   <= 4'd0;
            short_access    <= 1'b0;
            long_read       <= 1'b0;
            long_delay1     <= 1'b0;
            long_delay2     <= 1'b0;
            finish_delay    <= 1'b0;
            done            <= 1'b0;
        end else begin
            software_arm    <= {4{write_start && in_global && global_word == 6'd4}} & data[3:0];
            software_disarm <= {4{write_start && in_global && global_word == 6'd5}} & data[3:0];
            source_write    <= source_next;
            time_read       <= time_next;
            global_update   <= source_next || time_next;
            range_write     <= write_start && in_range;
            edge_write      <= write_start && in_edge;
            table_strobe    <= table_next;
            table_write     <= table_next && write;
            table_window    <= table_next || table_strobe;
            refused         <= start && in_table && tables_locked;
            reg_write       <= engine_write_next;
            reg_read        <= engine_read_next;
            access_delay    <= reg_write | reg_read;
            access_window   <= engine_next | reg_write | reg_read | access_delay;
            short_access    <= start && !long_next;
            long_read       <= long_next;
            long_delay1     <= long_read;
            long_delay2     <= long_delay1;
            finish_delay    <= finish;
            done            <= finish || finish_delay;
        end
    end

    // ------------------------------------------------------------------------
    // Global registers
    // ------------------------------------------------------------------------

    reg [31:0] source;
    reg [15:0] time_high;

    always @(posedge global_clk or negedge rst_n) begin
        if (!rst_n) begin
            source    <= 32'd0;
            time_high <= 16'd0;
        end else begin
            if (source_write) begin
                case (global_word[1:0])
                    2'd0: source[7:0]   <= data[7:0];
                    2'd1: source[15:8]  <= data[7:0];
                    2'd2: source[23:16] <= data[7:0];
                    2'd3: source[31:24] <= data[7:0];
                endcase
            end
            if (time_read) begin
                time_high <= timestamp[47:32];
            end
        end
    end

    assign arm_source = source;

    // ------------------------------------------------------------------------
    // Read data and response
    // ------------------------------------------------------------------------

    reg [31:0] local_data;

    always @(*) begin
        local_data = 32'd0;
        if (in_global) begin
            case (global_word)
                6'd0:    local_data = ID_VALUE;
                6'd1:    local_data = {24'd0, 4'd4, NUM_PAIRS};
                6'd6:    local_data = {24'd0, report_pending, eng_armed};
                6'd8:    local_data = {24'd0, source[7:0]};
                6'd9:    local_data = {24'd0, source[15:8]};
                6'd10:   local_data = {24'd0, source[23:16]};
                6'd11:   local_data = {24'd0, source[31:24]};
                6'd16:   local_data = timestamp[31:0];
                6'd17:   local_data = {16'd0, time_high};
                default: local_data = 32'd0;
            endcase
        end else if (in_range) begin
            local_data = range_read_data;
        end else if (in_edge) begin
            local_data = edge_read_data;
        end
    end

    wire [31:0] engine_data  = eng_rdata[32*address[13:12] +: 32];
    wire        engine_valid = eng_rvalid[address[13:12]];
    wire [31:0] long_data    = in_engine ? (engine_valid ? engine_data : 32'd0) : table_read_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_data  <= 32'd0;
            response_error <= 1'b0;
        end else if (short_access) begin
            response_data  <= local_data;
            response_error <= refused;
        end else if (long_delay2) begin
            response_data  <= long_data;
            response_error <= 1'b0;
        end
    end

endmodule
