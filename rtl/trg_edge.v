// ============================================================================
// trg_edge.v: four edge recognizers
// ============================================================================

module trg_edge (
    input  wire         config_clk,
    input  wire         recognizer_clk,
    input  wire         rst_n,
    input  wire         recognizer_enable,

    input  wire         write,
    input  wire [6:2]   address,
    input  wire [31:0]  write_data,
    output wire [31:0]  read_data,

    input  wire [127:0] sample,
    input  wire         previous_valid,
    output wire [3:0]   hit_e3
);

    // Mask words
    // Word j = 8i + 4f + w holds channels 32w to 32w+31 of recognizer i,
    // rising (f = 0) or falling (f = 1).
    wire [1023:0] masks;

    genvar word;

    generate
        for (word = 0; word < 32; word = word + 1) begin : mask
            reg [31:0] bits;

            always @(posedge config_clk or negedge rst_n) begin
                if (!rst_n) begin
                    bits <= 32'd0;
                end else if (write && address == word) begin
                    bits <= write_data;
                end
            end

            assign masks[32*word +: 32] = bits;
        end
    endgenerate

    assign read_data = masks[32*address +: 32];

    // Previous sample
    reg [127:0] previous;

    always @(posedge recognizer_clk) begin
        if (recognizer_enable) begin
            previous <= sample;
        end
    end

    // Compare at E2, align at E3
    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : recognizer
            wire [127:0] rise_mask = masks[256*index +: 128];
            wire [127:0] fall_mask = masks[256*index + 128 +: 128];
            wire [127:0] rising    = rise_mask & ~previous & sample;
            wire [127:0] falling   = fall_mask & previous & ~sample;

            reg hit;
            reg hit_delay;

            always @(posedge recognizer_clk) begin
                if (recognizer_enable) begin
                    hit       <= previous_valid && |(rising | falling);
                    hit_delay <= hit;
                end
            end

            assign hit_e3[index] = hit_delay;
        end
    endgenerate

endmodule
