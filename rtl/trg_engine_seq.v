// ============================================================================
// trg_engine_seq.v: engine sequencer, branches and arming
// ============================================================================

module trg_engine_seq #(
    parameter NUM_PAIRS = 12
) (
    input  wire                   clk,
    input  wire                   rst_n_q,

    input  wire [15:0]            branch_write,
    input  wire [1:0]             branch_field,
    input  wire [8:0]             write_data,
    input  wire [3:0]             read_branch,
    input  wire                   read_field,
    output wire [31:0]            read_data,

    input  wire                   arm_request,
    input  wire                   disarm_request,
    input  wire                   evt_valid,
    input  wire [47:0]            events,
    input  wire [4*NUM_PAIRS-1:0] flags,

    output wire [15:0]            conditions,
    output wire                   sample_ok,
    output wire                   edge_ok,
    output wire                   active,
    output wire                   arming,
    output wire [2:0]             level_next,
    output reg  [2:0]             level,
    output reg                    armed,
    output reg                    eng_trigger,
    output reg                    eng_arm_out
);

    // ------------------------------------------------------------------------
    // Branch registers
    // ------------------------------------------------------------------------

    reg [7*16-1:0] cond_source;
    reg [15:0]     cond_invert;
    reg [3*16-1:0] next_level;
    reg [15:0]     next_trigger;
    reg [15:0]     next_arm_out;

    integer b;

    always @(posedge clk) begin
        if (!rst_n_q) begin
            cond_source  <= {7*16{1'b0}};
            cond_invert  <= 16'd0;
            next_level   <= {3*16{1'b0}};
            next_trigger <= 16'd0;
            next_arm_out <= 16'd0;
        end else begin
            for (b = 0; b < 16; b = b + 1) begin
                if (branch_write[b] && branch_field == 2'd0) begin
                    cond_source[7*b +: 7] <= write_data[6:0];
                    cond_invert[b]        <= write_data[8];
                end
                if (branch_write[b] && branch_field == 2'd1) begin
                    next_level[3*b +: 3] <= write_data[2:0];
                    next_trigger[b]      <= write_data[4];
                    next_arm_out[b]      <= write_data[5];
                end
            end
        end
    end

    wire [6:0] read_source = cond_source[7*read_branch +: 7];
    wire [2:0] read_level  = next_level[3*read_branch +: 3];

    assign read_data = read_field ? {26'd0, next_arm_out[read_branch], next_trigger[read_branch], 1'b0, read_level}
                                  : {23'd0, cond_invert[read_branch], 1'b0, read_source};

    // ------------------------------------------------------------------------
    // Sample eligibility after arming
    // ------------------------------------------------------------------------

    // The event registers still hold three samples captured before the arm
    // request when the engine arms, so sample events stay masked for three
    // cycles and edge events for four.
    reg [1:0] warmup;
    reg       sample_eligible;
    reg       edge_eligible;

    always @(posedge clk) begin
        if (!rst_n_q || arming) begin
            warmup          <= 2'b00;
            sample_eligible <= 1'b0;
            edge_eligible   <= 1'b0;
        end else begin
            warmup          <= {warmup[0], 1'b1};
            sample_eligible <= warmup[1];
            edge_eligible   <= sample_eligible;
        end
    end

    assign sample_ok = evt_valid && sample_eligible;
    assign edge_ok   = evt_valid && edge_eligible;

    // ------------------------------------------------------------------------
    // Branch conditions
    // ------------------------------------------------------------------------

    // all 16 selected in parallel, the level picks two later
    wire [127:0] sources = {1'b1, {(79-4*NUM_PAIRS){1'b0}}, flags, events};

    genvar g;

    generate
        for (g = 0; g < 16; g = g + 1) begin : branch
            wire [6:0] source         = cond_source[7*g +: 7];
            wire       sample_source  = source < 7'd40;
            wire       edge_source    = source[6:2] == 5'd10;
            wire       qualifier      = sample_source ? sample_ok : (edge_source ? edge_ok : 1'b1);

            assign conditions[g] = (sources[source] ^ cond_invert[g]) && qualifier;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    // A pending disarm drops the whole decision of its cycle, so the disarm
    // edge raises no trigger and moves no level, counter or timer.
    assign active = armed && !disarm_request;
    assign arming = !armed && arm_request && !disarm_request;

    wire condition0 = conditions[{level, 1'b0}];
    wire condition1 = conditions[{level, 1'b1}];
    wire take0      = active && condition0;
    wire take1      = active && !condition0 && condition1;

    wire [3:0] branch0 = {level, 1'b0};
    wire [3:0] branch1 = {level, 1'b1};

    wire trigger_next = (take0 && next_trigger[branch0]) || (take1 && next_trigger[branch1]);
    wire arm_out_next = (take0 && next_arm_out[branch0]) || (take1 && next_arm_out[branch1]);

    assign level_next = (!rst_n_q || arming) ? 3'd0 :
                        take0                ? next_level[3*branch0 +: 3] :
                        take1                ? next_level[3*branch1 +: 3] :
                                               level;

    always @(posedge clk) begin
        level <= level_next;
    end

    // ------------------------------------------------------------------------
    // Armed state and output pulses
    // ------------------------------------------------------------------------

    // disarm first, arm requests only while disarmed
    wire armed_next = disarm_request ? 1'b0 :
                      !armed         ? arm_request :
                                       !trigger_next;

    always @(posedge clk) begin
        if (!rst_n_q) begin
            armed       <= 1'b0;
            eng_trigger <= 1'b0;
            eng_arm_out <= 1'b0;
        end else begin
            armed       <= armed_next;
            eng_trigger <= trigger_next;
            eng_arm_out <= arm_out_next;
        end
    end

endmodule
