// ============================================================================
// trg_engine_pair.v: one counter-timer pair of the engine
// ============================================================================

module trg_engine_pair (
    input  wire        clk,
    input  wire        rst_n_q,

    input  wire [15:0] branch_write,
    input  wire [1:0]  branch_field,
    input  wire [1:0]  action_data,
    input  wire        pair_write,
    input  wire [3:0]  pair_word,
    input  wire [31:0] write_data,
    input  wire [3:0]  read_branch,
    output wire [1:0]  counter_action_read,
    output wire [1:0]  timer_action_read,
    output reg  [31:0] read_data,

    input  wire [47:0] events,
    input  wire        sample_ok,
    input  wire        edge_ok,
    input  wire        active,
    input  wire        arming,
    input  wire [2:0]  level,
    input  wire        take0,
    input  wire        take1,
    output wire [3:0]  flags
);

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    reg [5:0]  event_select;
    reg [39:0] limit;
    reg [39:0] low;
    reg [39:0] high;
    reg [31:0] counter_actions;
    reg [31:0] timer_actions;

    always @(posedge clk) begin
        if (!rst_n_q) begin
            event_select <= 6'd0;
            limit        <= 40'd0;
            low          <= 40'd0;
            high         <= 40'd0;
        end else if (pair_write) begin
            case (pair_word)
                4'd0: event_select  <= write_data[5:0];
                4'd1: limit[31:0]   <= write_data;
                4'd2: limit[39:32]  <= write_data[7:0];
                4'd3: low[31:0]     <= write_data;
                4'd4: low[39:32]    <= write_data[7:0];
                4'd5: high[31:0]    <= write_data;
                4'd6: high[39:32]   <= write_data[7:0];
                default: ;
            endcase
        end
    end

    // two bits per branch, branch b at [2b+1:2b]
    integer b;

    always @(posedge clk) begin
        if (!rst_n_q) begin
            counter_actions <= 32'd0;
            timer_actions   <= 32'd0;
        end else begin
            for (b = 0; b < 16; b = b + 1) begin
                if (branch_write[b] && branch_field == 2'd2)
                    counter_actions[2*b +: 2] <= action_data;
                if (branch_write[b] && branch_field == 2'd3)
                    timer_actions[2*b +: 2] <= action_data;
            end
        end
    end

    assign counter_action_read = counter_actions[{read_branch, 1'b0} +: 2];
    assign timer_action_read   = timer_actions[{read_branch, 1'b0} +: 2];

    // ------------------------------------------------------------------------
    // Actions of the current level
    // ------------------------------------------------------------------------

    wire [1:0] counter_action0 = counter_actions[{level, 2'b00} +: 2];
    wire [1:0] counter_action1 = counter_actions[{level, 2'b10} +: 2];
    wire [1:0] timer_action0   = timer_actions[{level, 2'b00} +: 2];
    wire [1:0] timer_action1   = timer_actions[{level, 2'b10} +: 2];

    wire counter_start = (take0 && counter_action0 == 2'd1) || (take1 && counter_action1 == 2'd1);
    wire counter_stop  = (take0 && counter_action0 == 2'd2) || (take1 && counter_action1 == 2'd2);
    wire counter_reset = (take0 && counter_action0 == 2'd3) || (take1 && counter_action1 == 2'd3);
    wire timer_start   = (take0 && timer_action0 == 2'd1) || (take1 && timer_action1 == 2'd1);
    wire timer_stop    = (take0 && timer_action0 == 2'd2) || (take1 && timer_action1 == 2'd2);
    wire timer_reset   = (take0 && timer_action0 == 2'd3) || (take1 && timer_action1 == 2'd3);

    wire counter_clear = arming || counter_reset;
    wire timer_clear   = arming || timer_reset;

    // ------------------------------------------------------------------------
    // Counter
    // ------------------------------------------------------------------------

    reg [39:0] counter;
    reg        counter_run;
    reg        flag_reached;

    // events 48 to 63 do not exist and never count
    wire [63:0] event_space = {16'd0, events};

    // The arm pin events 44 to 47 also count only on an eligible valid
    // sample, although a branch condition takes them unqualified.
    wire event_eligible = (event_select[5:2] == 4'd10) ? edge_ok : sample_ok;
    wire counter_count = active && counter_run && event_space[event_select] && event_eligible;

    // Every flag value is prepared from registered state. The decision
    // only picks between the zero value and the held or counted value.
    wire [39:0] counter_inc   = counter + 40'd1;
    wire        reached_hold  = counter >= limit;
    wire        reached_inc   = counter_inc >= limit;
    wire        reached_plus  = counter_count ? reached_inc : reached_hold;
    wire        reached_zero  = limit == 40'd0;

    always @(posedge clk) begin
        if (!rst_n_q || counter_clear)
            counter <= 40'd0;
        else if (counter_count)
            counter <= counter_inc;
    end

    always @(posedge clk) begin
        if (!rst_n_q || arming)
            counter_run <= 1'b0;
        else if (counter_start)
            counter_run <= 1'b1;
        else if (counter_stop)
            counter_run <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n_q)
            flag_reached <= 1'b0;
        else if (counter_clear)
            flag_reached <= reached_zero;
        else
            flag_reached <= reached_plus;
    end

    // ------------------------------------------------------------------------
    // Timer
    // ------------------------------------------------------------------------

    reg [39:0] timer;
    reg        timer_run;
    reg        flag_above;
    reg        flag_below;
    reg        flag_within;

    wire        timer_count = active && timer_run;
    wire [39:0] timer_plus  = timer_count ? timer + 40'd1 : timer;
    wire        above_plus  = timer_plus > low;
    wire        below_plus  = timer_plus < high;
    wire        below_zero  = high != 40'd0;

    always @(posedge clk) begin
        if (!rst_n_q || timer_clear)
            timer <= 40'd0;
        else
            timer <= timer_plus;
    end

    always @(posedge clk) begin
        if (!rst_n_q || arming)
            timer_run <= 1'b0;
        else if (timer_start)
            timer_run <= 1'b1;
        else if (timer_stop)
            timer_run <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n_q) begin
            flag_above  <= 1'b0;
            flag_below  <= 1'b0;
            flag_within <= 1'b0;
        end else if (timer_clear) begin
            flag_above  <= 1'b0;
            flag_below  <= below_zero;
            flag_within <= 1'b0;
        end else begin
            flag_above  <= above_plus;
            flag_below  <= below_plus;
            flag_within <= above_plus && below_plus;
        end
    end

    assign flags = {flag_within, flag_below, flag_above, flag_reached};

    // ------------------------------------------------------------------------
    // Read words
    // ------------------------------------------------------------------------

    always @* begin
        case (pair_word)
            4'd0:    read_data = {26'd0, event_select};
            4'd1:    read_data = limit[31:0];
            4'd2:    read_data = {24'd0, limit[39:32]};
            4'd3:    read_data = low[31:0];
            4'd4:    read_data = {24'd0, low[39:32]};
            4'd5:    read_data = high[31:0];
            4'd6:    read_data = {24'd0, high[39:32]};
            4'd8:    read_data = counter[31:0];
            4'd9:    read_data = {24'd0, counter[39:32]};
            4'd10:   read_data = timer[31:0];
            4'd11:   read_data = {24'd0, timer[39:32]};
            4'd12:   read_data = {24'd0, flags, 2'd0, timer_run, counter_run};
            default: read_data = 32'd0;
        endcase
    end

endmodule
