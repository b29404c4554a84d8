// ============================================================================
// sky130_fd_sc_hd__sdlclkp.v: clock gate cell models for simulation
// ============================================================================

module sky130_fd_sc_hd__sdlclkp_2 (
    output wire GCLK,
    input  wire SCE,
    input  wire GATE,
    input  wire CLK
);

    reg enable_latch;

    // transparent while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latch <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
    output wire GCLK,
    input  wire SCE,
    input  wire GATE,
    input  wire CLK
);

    reg enable_latch;

    // transparent while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latch <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
