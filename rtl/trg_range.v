// ============================================================================
// trg_range.v: eight range recognizers
// ============================================================================

module trg_range (
    input  wire         config_clk,
    input  wire         recognizer_clk,
    input  wire         rst_n,
    input  wire         recognizer_enable,

    input  wire         write,
    input  wire [6:2]   address,
    input  wire [31:0]  write_data,
    output reg  [31:0]  read_data,

    input  wire [127:0] sample,
    output wire [7:0]   hit_e3
);

    wire [15:0]  group_all;
    wire [255:0] low_all;
    wire [255:0] high_all;

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : recognizer
            wire selected = write && address[6:4] == index;

            reg [1:0]  group;
            reg [31:0] low;
            reg [31:0] high;
            reg [31:0] value;
            reg        hit;
            reg        hit_delay;

            // Bound registers
            always @(posedge config_clk or negedge rst_n) begin
                if (!rst_n) begin
                    group <= 2'd0;
                    low   <= 32'd0;
                    high  <= 32'd0;
                end else begin
                    if (selected && address[3:2] == 2'd0) begin
                        group <= write_data[1:0];
                    end
                    if (selected && address[3:2] == 2'd1) begin
                        low <= write_data;
                    end
                    if (selected && address[3:2] == 2'd2) begin
                        high <= write_data;
                    end
                end
            end

            // Channel group
            always @(*) begin
                case (group)
                    2'd0:    value = sample[31:0];
                    2'd1:    value = sample[63:32];
                    2'd2:    value = sample[95:64];
                    default: value = sample[127:96];
                endcase
            end

            // Compare at E2, align at E3
            always @(posedge recognizer_clk) begin
                if (recognizer_enable) begin
                    hit       <= value >= low && value <= high;
                    hit_delay <= hit;
                end
            end

            assign group_all[2*index +: 2]  = group;
            assign low_all[32*index +: 32]  = low;
            assign high_all[32*index +: 32] = high;
            assign hit_e3[index]            = hit_delay;
        end
    endgenerate

    // Read data
    always @(*) begin
        case (address[3:2])
            2'd0:    read_data = {30'd0, group_all[2*address[6:4] +: 2]};
            2'd1:    read_data = low_all[32*address[6:4] +: 32];
            2'd2:    read_data = high_all[32*address[6:4] +: 32];
            default: read_data = 32'd0;
        endcase
    end

endmodule
