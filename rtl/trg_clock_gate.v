// ============================================================================
// trg_clock_gate.v: latch clock gate with scan enable
// ============================================================================

module trg_clock_gate #(
    parameter DRIVE = 2
) (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

    generate
        if (DRIVE == 4) begin : drive4
            sky130_fd_sc_hd__sdlclkp_4 u_cell (
                .GATE (enable),
                .SCE  (scan_en),
                .CLK  (clk),
                .GCLK (gclk)
            );
        end else begin : drive2
            sky130_fd_sc_hd__sdlclkp_2 u_cell (
                .GATE (enable),
                .SCE  (scan_en),
                .CLK  (clk),
                .GCLK (gclk)
            );
        end
    endgenerate

endmodule
