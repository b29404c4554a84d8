// ============================================================================
// trg_capture.v: sample, valid and arm pin capture
// ============================================================================

module trg_capture (
    input  wire         clk,
    input  wire         recognizer_clk,
    input  wire         rst_n,

    input  wire         recognizer_active,
    input  wire         recognizer_enable,

    input  wire         samp_valid,
    input  wire [127:0] samp_data,
    input  wire [3:0]   arm_in,

    output reg  [127:0] sample,
    output reg          valid_e2,
    output reg          valid_e3,
    output reg  [3:0]   arm_e1,
    output reg  [3:0]   arm_e3,
    output wire         started
);

    reg [2:0] startup;
    reg       valid_e1;
    reg [3:0] arm_e2;

    // Startup delay
    // startup[2] rises in cycle R5, so samp_valid is first taken at edge R6.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            startup <= 3'b000;
        end else begin
            startup <= {startup[1:0], 1'b1};
        end
    end

    assign started = startup[2];

    // Sample register
    always @(posedge recognizer_clk) begin
        if (recognizer_enable) begin
            sample <= samp_data;
        end
    end

    // Valid pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_e1 <= 1'b0;
            valid_e2 <= 1'b0;
            valid_e3 <= 1'b0;
        end else begin
            valid_e1 <= samp_valid & recognizer_active & started;
            valid_e2 <= valid_e1;
            valid_e3 <= valid_e2;
        end
    end

    // Arm pins
    // These run on the free clock, so an arm event is right in the first
    // cycles after the recognizer gate opens.
    always @(posedge clk) begin
        arm_e1 <= arm_in;
        arm_e2 <= arm_e1;
        arm_e3 <= arm_e2;
    end

endmodule
