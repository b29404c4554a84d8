// ============================================================================
// trg_word.v: word recognizer tables and match reduction
// ============================================================================

module trg_word (
    input  wire         recognizer_clk,
    input  wire         table_clk,
    input  wire         recognizer_enable,
    input  wire         table_enable,

    input  wire [127:0] sample,

    input  wire         table_strobe,
    input  wire         table_write,
    input  wire [13:2]  table_address,
    input  wire [31:0]  table_write_data,
    input  wire [3:0]   table_byte_enable,
    output wire [31:0]  table_read_data,

    output reg  [31:0]  match
);

    wire [255:0] data_a;
    wire [255:0] data_b;

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : macro
            // Port 0 looks up slice 2m and carries table accesses
            wire       selected = table_strobe && table_address[13:11] == index;
            wire [8:0] lookup_a = {1'b0, sample[16*index +: 8]};
            wire [8:0] lookup_b = {1'b1, sample[16*index + 8 +: 8]};
            wire [8:0] port0_address = selected ? table_address[10:2] : lookup_a;
            wire [31:0] dout0;
            wire [31:0] dout1;

            trg_sram u_sram (
                .clk0   (table_clk),
                .csb0   (!(recognizer_enable || selected)),
                .web0   (!(selected && table_write)),
                .wmask0 (table_byte_enable),
                .addr0  (port0_address),
                .din0   (table_write_data),
                .dout0  (dout0),
                .clk1   (recognizer_clk),
                .csb1   (!recognizer_enable),
                .addr1  (lookup_b),
                .dout1  (dout1)
            );

            // Read data registers
            // These are placed beside the macro pins, which can drive only a
            // short wire. The read has half a cycle after the falling edge.
            // Port 0's registers run on the table clock, so table readback
            // works while the recognizer clock is stopped.
            reg [31:0] read_a;
            reg [31:0] read_b;

            always @(posedge table_clk) begin
                if (table_enable) begin
                    read_a <= dout0;
                end
            end

            always @(posedge recognizer_clk) begin
                if (recognizer_enable) begin
                    read_b <= dout1;
                end
            end

            assign data_a[32*index +: 32] = read_a;
            assign data_b[32*index +: 32] = read_b;
        end
    endgenerate

    // AND across the bank
    integer slice;

    always @(*) begin
        match = 32'hFFFF_FFFF;
        for (slice = 0; slice < 8; slice = slice + 1) begin
            match = match & data_a[32*slice +: 32] & data_b[32*slice +: 32];
        end
    end

    // Table readback
    assign table_read_data = data_a[32*table_address[13:11] +: 32];

endmodule
