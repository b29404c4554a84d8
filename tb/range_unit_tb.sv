// ============================================================================
// range_unit_tb.sv: range recognizers against a reference model
// ============================================================================

`timescale 1ns / 1ps

module range_unit_tb;

    localparam realtime CLK_HALF    = 4.63;
    localparam realtime CLK_TO_Q    = 0.5;
    localparam int      RECOGNIZERS = 8;
    localparam int      PHASES      = 4;
    localparam int      WINDOWS     = 16;
    localparam int      RESET_CLK   = 4;

    // Bound shapes
    localparam int SHAPE_ORDERED  = 0;
    localparam int SHAPE_EQUAL    = 1;
    localparam int SHAPE_INVERTED = 2;
    localparam int SHAPE_FULL     = 3;

    // Sample kinds at a gated edge
    localparam int KIND_BELOW  = 0;
    localparam int KIND_LOW    = 1;
    localparam int KIND_HIGH   = 2;
    localparam int KIND_ABOVE  = 3;
    localparam int KIND_INSIDE = 4;
    localparam int KIND_ANY    = 5;
    localparam int KINDS       = 6;

    // Window and gap lengths in clk cycles, taken in turn
    localparam int WINDOW_LENGTHS [11] = '{1, 2, 3, 5, 8, 13, 4, 1, 21, 2, 6};
    localparam int GAP_LENGTHS    [7]  = '{1, 3, 2, 7, 1, 4, 12};

    // ------------------------------------------------------------------------
    // Clock, reset and bench registers
    // ------------------------------------------------------------------------
    // The bench registers change CLK_TO_Q after the rising edge of clk. A
    // change at the edge itself races the gated clocks' edges, which one
    // simulator then lets see the new sample.

    reg clk   = 1'b0;
    reg rst_n = 1'b1;

    reg         recognizer_enable;
    reg         range_write;
    reg [6:2]   address;
    reg [31:0]  write_data;
    reg [127:0] sample;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    wire        recognizer_clk;
    wire        range_clk;
    wire [31:0] read_data;
    wire [7:0]  hit_e3;

    trg_clock_gate #(.DRIVE(4)) u_gate_recognizer (
        .clk     (clk),
        .enable  (recognizer_enable),
        .scan_en (1'b0),
        .gclk    (recognizer_clk)
    );

    trg_clock_gate #(.DRIVE(2)) u_gate_range (
        .clk     (clk),
        .enable  (range_write),
        .scan_en (1'b0),
        .gclk    (range_clk)
    );

    trg_range dut (
        .config_clk        (range_clk),
        .recognizer_clk    (recognizer_clk),
        .rst_n             (rst_n),
        .recognizer_enable (recognizer_enable),
        .write             (range_write),
        .address           (address),
        .write_data        (write_data),
        .read_data         (read_data),
        .sample            (sample),
        .hit_e3            (hit_e3)
    );

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    reg [1:0]  model_group [RECOGNIZERS];
    reg [31:0] model_low   [RECOGNIZERS];
    reg [31:0] model_high  [RECOGNIZERS];
    reg        model_hit   [RECOGNIZERS];
    reg        model_delay [RECOGNIZERS];

    // Gated edges since time 0, counted up to 2. The model knows hit_e3
    // from the second on.
    int unsigned loads = 0;
    bit          last_edge_gated = 1'b0;

    function automatic [31:0] group_value(input [127:0] lanes, input [1:0] group);
        return lanes[32*group +: 32];
    endfunction

    function automatic bit in_range(input [31:0] value, input [31:0] low, input [31:0] high);
        return value >= low && value <= high;
    endfunction

    function automatic [31:0] model_word(input [6:2] word_address);
        int recognizer = word_address[6:4];
        case (word_address[3:2])
            2'd0:    return {30'd0, model_group[recognizer]};
            2'd1:    return model_low[recognizer];
            2'd2:    return model_high[recognizer];
            default: return 32'd0;
        endcase
    endfunction

    // Bound registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int recognizer = 0; recognizer < RECOGNIZERS; recognizer++) begin
                model_group[recognizer] <= 2'd0;
                model_low[recognizer]   <= 32'd0;
                model_high[recognizer]  <= 32'd0;
            end
        end else if (range_write) begin
            case (address[3:2])
                2'd0: model_group[address[6:4]] <= write_data[1:0];
                2'd1: model_low[address[6:4]]   <= write_data;
                2'd2: model_high[address[6:4]]  <= write_data;
                default: ;
            endcase
        end
    end

    // Hit at E2, hit_e3 at E3, on gated edges only
    always @(posedge clk) begin
        last_edge_gated <= recognizer_enable;
        if (recognizer_enable) begin
            for (int recognizer = 0; recognizer < RECOGNIZERS; recognizer++) begin
                model_hit[recognizer]   <= in_range(group_value(sample, model_group[recognizer]),
                                                    model_low[recognizer], model_high[recognizer]);
                model_delay[recognizer] <= model_hit[recognizer];
            end
            if (loads < 2) begin
                loads <= loads + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Coverage
    // ------------------------------------------------------------------------

    int unsigned kind_seen     [RECOGNIZERS][4];
    int unsigned inverted_seen [RECOGNIZERS];
    string       kind_name     [4] = '{"LOW-1", "LOW", "HIGH", "HIGH+1"};

    // A bound at 0 or at all ones has no neighbour outside the range, so
    // that neighbour is not counted.
    always @(posedge clk) begin
        if (recognizer_enable) begin
            for (int recognizer = 0; recognizer < RECOGNIZERS; recognizer++) begin
                automatic reg [31:0] value = group_value(sample, model_group[recognizer]);
                automatic reg [31:0] low   = model_low[recognizer];
                automatic reg [31:0] high  = model_high[recognizer];
                if (low <= high) begin
                    if (low != 32'd0 && value == low - 32'd1) kind_seen[recognizer][KIND_BELOW]++;
                    if (value == low)                         kind_seen[recognizer][KIND_LOW]++;
                    if (value == high)                        kind_seen[recognizer][KIND_HIGH]++;
                    if (high != '1 && value == high + 32'd1)  kind_seen[recognizer][KIND_ABOVE]++;
                end else if (value == low || value == high) begin
                    inverted_seen[recognizer]++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output and read checks
    // ------------------------------------------------------------------------

    int unsigned cycle         = 0;
    int unsigned reads_checked = 0;
    int unsigned hit_cycles    [RECOGNIZERS][2];
    int unsigned held_cycles   [RECOGNIZERS][2];
    string       gate_state    [2] = '{"gate closed", "gate open"};

    task automatic fail(input string reason);
        $display("BENCH FAIL %s", reason);
        $fatal(1);
    endtask

    always @(negedge clk) begin
        cycle++;
        if (rst_n) begin
            if (read_data !== model_word(address)) begin
                fail($sformatf("read of word 0x%02h (recognizer %0d, offset +0x%0h): %h, expected %h at cycle %0d",
                               {address, 2'b00}, address[6:4], {address[3:2], 2'b00}, read_data,
                               model_word(address), cycle));
            end
            reads_checked++;
        end
        if (loads >= 2) begin
            for (int recognizer = 0; recognizer < RECOGNIZERS; recognizer++) begin
                if (hit_e3[recognizer] !== model_delay[recognizer]) begin
                    fail($sformatf("recognizer %0d: hit_e3 %b, expected %b at cycle %0d (%s)",
                                   recognizer, hit_e3[recognizer], model_delay[recognizer], cycle,
                                   gate_state[last_edge_gated]));
                end
                hit_cycles[recognizer][model_delay[recognizer]]++;
                if (!last_edge_gated) begin
                    held_cycles[recognizer][model_delay[recognizer]]++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    reg [31:0] phase_low   [RECOGNIZERS];
    reg [31:0] phase_high  [RECOGNIZERS];
    reg [1:0]  phase_group [RECOGNIZERS];
    int        gated_edges = 0;

    task automatic idle_cycle();
        @(posedge clk);
        recognizer_enable <= #(CLK_TO_Q) 1'b0;
        range_write       <= #(CLK_TO_Q) 1'b0;
        sample            <= #(CLK_TO_Q) {$urandom, $urandom, $urandom, $urandom};
    endtask

    task automatic write_word(input int recognizer, input int offset, input [31:0] data);
        @(posedge clk);
        recognizer_enable <= #(CLK_TO_Q) 1'b0;
        range_write       <= #(CLK_TO_Q) 1'b1;
        address           <= #(CLK_TO_Q) {recognizer[2:0], offset[1:0]};
        write_data        <= #(CLK_TO_Q) data;
        sample            <= #(CLK_TO_Q) {$urandom, $urandom, $urandom, $urandom};
    endtask

    // Every word of every recognizer, the unused offset +0xC included
    task automatic read_all();
        for (int word = 0; word < 4 * RECOGNIZERS; word++) begin
            @(posedge clk);
            recognizer_enable <= #(CLK_TO_Q) 1'b0;
            range_write       <= #(CLK_TO_Q) 1'b0;
            address           <= #(CLK_TO_Q) word[4:0];
            write_data        <= #(CLK_TO_Q) $urandom;
        end
        idle_cycle();
    endtask

    task automatic choose_bounds(input int phase);
        for (int recognizer = 0; recognizer < RECOGNIZERS; recognizer++) begin
            automatic reg [31:0] first  = $urandom;
            automatic reg [31:0] second = $urandom;
            automatic reg [31:0] low    = first < second ? first : second;
            automatic reg [31:0] high   = first < second ? second : first;
            if (low == 32'd0) low = 32'd1;
            if (high == '1) high = high - 32'd1;
            if (high <= low) high = low + 32'd1;
            phase_group[recognizer] = (recognizer + phase) % 4;
            case ((recognizer / 2 + phase) % 4)
                SHAPE_ORDERED: begin
                    phase_low[recognizer]  = low;
                    phase_high[recognizer] = high;
                end
                SHAPE_EQUAL: begin
                    phase_low[recognizer]  = low;
                    phase_high[recognizer] = low;
                end
                SHAPE_INVERTED: begin
                    phase_low[recognizer]  = high;
                    phase_high[recognizer] = low;
                end
                SHAPE_FULL: begin
                    phase_low[recognizer]  = 32'd0;
                    phase_high[recognizer] = '1;
                end
            endcase
        end
    endtask

    // Each lane walks through the kinds of one of its recognizers in turn,
    // counted in gated edges, so every pair is reached within a few windows.
    function automatic [31:0] lane_value(input int lane, input int step);
        int members [$];
        int recognizer;
        int kind = step % KINDS;
        reg [31:0] low;
        reg [31:0] high;
        for (int index = 0; index < RECOGNIZERS; index++) begin
            if (phase_group[index] == lane) members.push_back(index);
        end
        if (members.size() == 0) return $urandom;
        recognizer = members[(step / KINDS) % members.size()];
        low  = phase_low[recognizer];
        high = phase_high[recognizer];
        case (kind)
            KIND_BELOW:  return low - 32'd1;
            KIND_LOW:    return low;
            KIND_HIGH:   return high;
            KIND_ABOVE:  return high + 32'd1;
            KIND_INSIDE: return low <= high ? low + $urandom % (high - low + 33'd1) : $urandom;
            KIND_ANY:    return $urandom;
        endcase
    endfunction

    task automatic window_cycle();
        @(posedge clk);
        recognizer_enable <= #(CLK_TO_Q) 1'b1;
        range_write       <= #(CLK_TO_Q) 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            sample[32*lane +: 32] <= #(CLK_TO_Q) lane_value(lane, gated_edges);
        end
        gated_edges++;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int window_index = 0;
    int gap_index    = 0;

    initial begin
        // Start rst_n high and drop it after time 0, because the bound
        // registers reset on a falling edge, which a start at 0 never gives.
        // The gates' latches see their enables go low while clk is low.
        #1;
        rst_n             = 1'b0;
        recognizer_enable = 1'b0;
        range_write       = 1'b0;
        address           = 5'd0;
        write_data        = 32'd0;
        sample            = 128'd0;

        fork
            forever #(CLK_HALF) clk = ~clk;
        join_none

        repeat (RESET_CLK) idle_cycle();
        @(negedge clk);
        rst_n = 1'b1;

        read_all();

        for (int phase = 0; phase < PHASES; phase++) begin
            choose_bounds(phase);
            for (int recognizer = 0; recognizer < RECOGNIZERS; recognizer++) begin
                write_word(recognizer, 0, {30'($urandom), phase_group[recognizer]});
                write_word(recognizer, 1, phase_low[recognizer]);
                write_word(recognizer, 2, phase_high[recognizer]);
            end
            idle_cycle();
            read_all();

            for (int window = 0; window < WINDOWS; window++) begin
                repeat (WINDOW_LENGTHS[window_index % $size(WINDOW_LENGTHS)]) window_cycle();
                repeat (GAP_LENGTHS[gap_index % $size(GAP_LENGTHS)]) idle_cycle();
                window_index++;
                gap_index++;
            end
        end
        repeat (2) idle_cycle();
        @(negedge clk);
        #1;

        // Every recognizer must have shown both results, and held both
        for (int recognizer = 0; recognizer < RECOGNIZERS; recognizer++) begin
            for (int value = 0; value < 2; value++) begin
                if (hit_cycles[recognizer][value] == 0) begin
                    fail($sformatf("recognizer %0d: the model never gave hit %0d", recognizer, value));
                end
                if (held_cycles[recognizer][value] == 0) begin
                    fail($sformatf("recognizer %0d: hit %0d was never held with the gate closed", recognizer, value));
                end
            end
            for (int kind = KIND_BELOW; kind <= KIND_ABOVE; kind++) begin
                if (kind_seen[recognizer][kind] == 0) begin
                    fail($sformatf("recognizer %0d: no gated edge at %s", recognizer, kind_name[kind]));
                end
            end
            if (inverted_seen[recognizer] == 0) begin
                fail($sformatf("recognizer %0d: no gated edge at a bound with LOW above HIGH", recognizer));
            end
        end

        // Fewest of any recognizer
        begin
            automatic int unsigned fewest_hit  [2] = '{default: '1};
            automatic int unsigned fewest_held [2] = '{default: '1};
            automatic int unsigned fewest_kind     = '1;
            automatic int unsigned fewest_inverted = '1;
            for (int recognizer = 0; recognizer < RECOGNIZERS; recognizer++) begin
                for (int value = 0; value < 2; value++) begin
                    if (hit_cycles[recognizer][value] < fewest_hit[value])   fewest_hit[value]  = hit_cycles[recognizer][value];
                    if (held_cycles[recognizer][value] < fewest_held[value]) fewest_held[value] = held_cycles[recognizer][value];
                end
                for (int kind = KIND_BELOW; kind <= KIND_ABOVE; kind++) begin
                    if (kind_seen[recognizer][kind] < fewest_kind) fewest_kind = kind_seen[recognizer][kind];
                end
                if (inverted_seen[recognizer] < fewest_inverted) fewest_inverted = inverted_seen[recognizer];
            end
            $display("range unit: %0d cycles, %0d gated edges, %0d reads checked", cycle, gated_edges, reads_checked);
            $display("range unit: fewest of a recognizer: hit_e3 1 in %0d cycles and 0 in %0d, held at 1 in %0d and at 0 in %0d",
                     fewest_hit[1], fewest_hit[0], fewest_held[1], fewest_held[0]);
            $display("range unit: fewest of a recognizer: %0d edges at each of LOW-1, LOW, HIGH and HIGH+1, %0d at a bound with LOW above HIGH",
                     fewest_kind, fewest_inverted);
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
