// ============================================================================
// trg_event_hub.v: event registers for each engine
// ============================================================================

module trg_event_hub (
    input  wire         clk,
    input  wire         recognizer_clk,
    input  wire         rst_n,
    input  wire         recognizer_enable,

    input  wire         valid_e3,
    input  wire [31:0]  match,
    input  wire [7:0]   range_hit,
    input  wire [3:0]   edge_hit,
    input  wire [3:0]   arm_e3,

    output wire [3:0]   evt_valid,
    output wire [191:0] evt_events
);

    wire [43:0] qualified = {edge_hit, range_hit, match} & {44{valid_e3}};

    // One copy per engine
    // Each copy is placed beside its engine, and nothing lies between these
    // registers and the engine pins.
    genvar engine;

    generate
        for (engine = 0; engine < 4; engine = engine + 1) begin : copy
            reg [43:0] events;
            reg [3:0]  arm;
            reg        valid;

            always @(posedge recognizer_clk or negedge rst_n) begin
                if (!rst_n) begin
                    events <= 44'd0;
                end else if (recognizer_enable) begin
                    events <= qualified;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= valid_e3;
                end
            end

            always @(posedge clk) begin
                arm <= arm_e3;
            end

            assign evt_valid[engine]           = valid;
            assign evt_events[48*engine +: 48] = {arm, events};
        end
    endgenerate

endmodule
