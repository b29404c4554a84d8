// ============================================================================
// trg_engine.v: trigger engine partition
// ============================================================================

`include "trg_params.vh"

module trg_engine #(
    parameter NUM_PAIRS = `TRG_NUM_PAIRS
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,

    input  wire        evt_valid,
    input  wire [47:0] evt_events,

    input  wire        reg_write,
    input  wire        reg_read,
    input  wire [9:0]  reg_addr,
    input  wire [31:0] reg_wdata,

    input  wire        xarm_arm,
    input  wire        xarm_disarm,

    output wire        eng_trigger,
    output wire        eng_arm_out,
    output wire        eng_armed,
    output reg  [31:0] eng_rdata,
    output reg         eng_rvalid
);

    localparam       NUM_GROUPS  = (NUM_PAIRS + 1) / 2;
    localparam [3:0] PAIRS_FIELD = NUM_PAIRS[3:0];

    // chains are stitched in the layout
    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg        rst_n_q;
    reg        evt_valid_q;
    reg [47:0] evt_events_q;
    reg        reg_write_q;
    reg        reg_read_q;
    reg [9:0]  reg_addr_q;
    reg [31:0] reg_wdata_q;
    reg        xarm_arm_q;
    reg        xarm_disarm_q;

    always @(posedge clk) begin
        rst_n_q       <= rst_n;
        evt_valid_q   <= evt_valid;
        evt_events_q  <= evt_events;
        reg_write_q   <= reg_write;
        reg_read_q    <= reg_read;
        reg_addr_q    <= reg_addr;
        reg_wdata_q   <= reg_wdata;
        xarm_arm_q    <= xarm_arm;
        xarm_disarm_q <= xarm_disarm;
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire        branch_region = reg_addr_q[9:6] == 4'd0;
    wire        pair_region   = reg_addr_q[9:8] == 2'b01;
    wire [3:0]  branch_index  = reg_addr_q[5:2];
    wire [1:0]  branch_field  = reg_addr_q[1:0];
    wire [3:0]  pair_index    = reg_addr_q[7:4];
    wire [3:0]  pair_word     = reg_addr_q[3:0];

    wire [15:0] branch_write = (reg_write_q && branch_region) ? (16'd1 << branch_index) : 16'd0;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    wire [4*NUM_PAIRS-1:0] flags;
    wire [15:0]            conditions;
    wire                   sample_ok;
    wire                   edge_ok;
    wire                   active;
    wire                   arming;
    wire [2:0]             level_next;
    wire [2:0]             level;
    wire                   armed;
    wire [31:0]            branch_read;

    assign eng_armed = armed;

    trg_engine_seq #(
        .NUM_PAIRS      (NUM_PAIRS)
    ) u_seq (
        .clk            (clk),
        .rst_n_q        (rst_n_q),
        .branch_write   (branch_write),
        .branch_field   (branch_field),
        .write_data     (reg_wdata_q[8:0]),
        .read_branch    (branch_index),
        .read_field     (branch_field[0]),
        .read_data      (branch_read),
        .arm_request    (xarm_arm_q),
        .disarm_request (xarm_disarm_q),
        .evt_valid      (evt_valid_q),
        .events         (evt_events_q),
        .flags          (flags),
        .conditions     (conditions),
        .sample_ok      (sample_ok),
        .edge_ok        (edge_ok),
        .active         (active),
        .arming         (arming),
        .level_next     (level_next),
        .level          (level),
        .armed          (armed),
        .eng_trigger    (eng_trigger),
        .eng_arm_out    (eng_arm_out)
    );

    // ------------------------------------------------------------------------
    // Level copies per group of two pairs
    // ------------------------------------------------------------------------

    // Each group of pairs takes its branch decision from its own copy of the
    // level register, so no level bit or taken-branch net drives every
    // counter and timer. Synthesis must keep these copies.
    (* keep = "true" *) reg [3*NUM_GROUPS-1:0] group_level;

    wire [NUM_GROUPS-1:0] group_take0;
    wire [NUM_GROUPS-1:0] group_take1;

    always @(posedge clk) begin
        group_level <= {NUM_GROUPS{level_next}};
    end

    genvar g;

    generate
        for (g = 0; g < NUM_GROUPS; g = g + 1) begin : group
            wire [2:0] copy       = group_level[3*g +: 3];
            wire       condition0 = conditions[{copy, 1'b0}];
            wire       condition1 = conditions[{copy, 1'b1}];

            assign group_take0[g] = active && condition0;
            assign group_take1[g] = active && !condition0 && condition1;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Counter-timer pairs
    // ------------------------------------------------------------------------

    wire [32*NUM_PAIRS-1:0] pair_read;
    wire [2*NUM_PAIRS-1:0]  counter_action_read;
    wire [2*NUM_PAIRS-1:0]  timer_action_read;

    genvar p;

    generate
        for (p = 0; p < NUM_PAIRS; p = p + 1) begin : pair
            trg_engine_pair u_pair (
                .clk                 (clk),
                .rst_n_q             (rst_n_q),
                .branch_write        (branch_write),
                .branch_field        (branch_field),
                .action_data         (reg_wdata_q[2*p +: 2]),
                .pair_write          (reg_write_q && pair_region && pair_index == p),
                .pair_word           (pair_word),
                .write_data          (reg_wdata_q),
                .read_branch         (branch_index),
                .counter_action_read (counter_action_read[2*p +: 2]),
                .timer_action_read   (timer_action_read[2*p +: 2]),
                .read_data           (pair_read[32*p +: 32]),
                .events              (evt_events_q),
                .sample_ok           (sample_ok),
                .edge_ok             (edge_ok),
                .active              (active),
                .arming              (arming),
                .level               (group_level[3*(p/2) +: 3]),
                .take0               (group_take0[p/2]),
                .take1               (group_take1[p/2]),
                .flags               (flags[4*p +: 4])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    wire [511:0] pair_read_all = {{32*(16-NUM_PAIRS){1'b0}}, pair_read};
    wire [31:0]  counter_actions_word = {{32-2*NUM_PAIRS{1'b0}}, counter_action_read};
    wire [31:0]  timer_actions_word   = {{32-2*NUM_PAIRS{1'b0}}, timer_action_read};
    wire [31:0]  engine_status = {25'd0, level, 3'd0, armed};
    wire [31:0]  engine_param  = {28'd0, PAIRS_FIELD};

    reg [31:0] read_mux;

    always @* begin
        read_mux = 32'd0;
        if (branch_region) begin
            case (branch_field)
                2'd2:    read_mux = counter_actions_word;
                2'd3:    read_mux = timer_actions_word;
                default: read_mux = branch_read;
            endcase
        end else if (pair_region) begin
            read_mux = pair_read_all[32*pair_index +: 32];
        end else if (reg_addr_q == 10'h3C0) begin
            read_mux = engine_status;
        end else if (reg_addr_q == 10'h3C1) begin
            read_mux = engine_param;
        end
    end

    // read data is 0 outside its valid cycle
    always @(posedge clk) begin
        if (!rst_n_q) begin
            eng_rdata  <= 32'd0;
            eng_rvalid <= 1'b0;
        end else begin
            eng_rdata  <= reg_read_q ? read_mux : 32'd0;
            eng_rvalid <= reg_read_q;
        end
    end

endmodule
