// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v: table macro model for simulation
// ============================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

`ifdef USE_POWER_PINS
    inout         vccd1;
    inout         vssd1;
`endif
    input         clk0;
    input         csb0;
    input         web0;
    input  [3:0]  wmask0;
    input  [8:0]  addr0;
    input  [31:0] din0;
    output [31:0] dout0;
    input         clk1;
    input         csb1;
    input  [8:0]  addr1;
    output [31:0] dout1;

    reg [31:0] memory [0:511];

    reg        active0;
    reg        write0;
    reg [3:0]  mask0;
    reg [8:0]  address0;
    reg [31:0] data0;
    reg [31:0] read0;

    reg        active1;
    reg [8:0]  address1;
    reg [31:0] read1;

    // Port 0 inputs
    always @(posedge clk0) begin
        active0 <= !csb0;
        if (!csb0) begin
            write0   <= !web0;
            mask0    <= wmask0;
            address0 <= addr0;
            data0    <= din0;
        end
    end

    // Port 0 write and read
    always @(negedge clk0) begin
        if (active0 && write0) begin
            if (mask0[0]) begin
                memory[address0][7:0] <= data0[7:0];
            end
            if (mask0[1]) begin
                memory[address0][15:8] <= data0[15:8];
            end
            if (mask0[2]) begin
                memory[address0][23:16] <= data0[23:16];
            end
            if (mask0[3]) begin
                memory[address0][31:24] <= data0[31:24];
            end
        end
        if (active0 && !write0) begin
            read0 <= memory[address0];
        end
    end

    // Port 1 inputs
    always @(posedge clk1) begin
        active1 <= !csb1;
        if (!csb1) begin
            address1 <= addr1;
        end
    end

    // Port 1 read
    always @(negedge clk1) begin
        if (active1) begin
            read1 <= memory[address1];
        end
    end

    // read data holds until the next read of its port
    assign dout0 = read0;
    assign dout1 = read1;

endmodule
