// ============================================================================
// trg_arm_matrix.v: arm requests, arm pins and recognizer activity
// ============================================================================

module trg_arm_matrix (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  arm_pins,
    input  wire [31:0] arm_source,
    input  wire [3:0]  software_arm,
    input  wire [3:0]  software_disarm,

    input  wire [3:0]  eng_armed,
    input  wire [3:0]  eng_trigger,
    input  wire [3:0]  eng_arm_out,
    input  wire [3:0]  report_pending,

    output reg  [3:0]  xarm_arm,
    output reg  [3:0]  xarm_disarm,
    output reg  [3:0]  engine_window,
    output reg         recognizer_active,
    output reg         recognizer_enable,
    output reg  [3:0]  arm_out
);

    reg [3:0] arm_delay;
    reg [3:0] armed_delay;
    reg [3:0] held;
    reg [2:0] active_delay;

    // Requests
    wire [3:0] request;
    wire [3:0] busy;
    wire [3:0] blocked;
    wire [3:0] arm_next;
    wire [3:0] held_next;

    genvar engine;

    generate
        for (engine = 0; engine < 4; engine = engine + 1) begin : target
            wire [3:0] pin_sources    = arm_source[8*engine +: 4];
            wire [3:0] engine_sources = arm_source[8*engine + 4 +: 4];

            assign request[engine] = software_arm[engine]
                                   | |(arm_pins & pin_sources)
                                   | |(eng_arm_out & engine_sources)
                                   | held[engine];

            // An engine that is armed, or whose arming is on its way, drops
            // the request. One whose report is still out holds it.
            assign busy[engine]      = eng_armed[engine] | xarm_arm[engine] | arm_delay[engine];
            assign blocked[engine]   = eng_trigger[engine] | report_pending[engine];
            assign arm_next[engine]  = request[engine] & !software_disarm[engine] & !busy[engine] & !blocked[engine];
            assign held_next[engine] = request[engine] & !software_disarm[engine] & !busy[engine] & blocked[engine];
        end
    endgenerate

    // Any engine armed or about to be
    wire active_next = |arm_next | |xarm_arm | |arm_delay | |eng_armed;

    // Delivery
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xarm_arm      <= 4'd0;
            xarm_disarm   <= 4'd0;
            arm_delay     <= 4'd0;
            armed_delay   <= 4'd0;
            held          <= 4'd0;
            engine_window <= 4'd0;
            arm_out       <= 4'd0;
        end else begin
            xarm_arm      <= arm_next;
            xarm_disarm   <= software_disarm;
            arm_delay     <= xarm_arm;
            armed_delay   <= eng_armed;
            held          <= held_next;
            engine_window <= arm_next | xarm_arm | arm_delay | eng_armed | armed_delay
                           | software_disarm | xarm_disarm;
            arm_out       <= eng_arm_out;
        end
    end

    // Recognizer activity
    // The enable stays on for four cycles after the last activity, so every
    // stage up to the event hub loads valid 0 before its clock stops.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recognizer_active <= 1'b0;
            recognizer_enable <= 1'b0;
            active_delay      <= 3'd0;
        end else begin
            recognizer_active <= active_next;
            recognizer_enable <= active_next | recognizer_active | |active_delay;
            active_delay      <= {active_delay[1:0], recognizer_active};
        end
    end

endmodule
