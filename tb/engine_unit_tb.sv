// ============================================================================
// engine_unit_tb.sv: engine arming and disarming at its own pins
// ============================================================================

`timescale 1ns / 1ps

`include "trg_params.vh"

module engine_unit_tb;

    localparam int      PAIRS     = `TRG_NUM_PAIRS;
    localparam realtime CLK_HIGH  = 4.630;
    localparam realtime CLK_LOW   = 4.629;
    localparam realtime CLK_TO_Q  = 0.5;
    localparam realtime WATCHDOG  = 200_000.0;
    localparam int      RESET_CLK = 4;
    localparam int      READ_WAIT = 4;

    // Branch sources
    localparam [6:0] SOURCE_NEXT = 7'd44;
    localparam [6:0] SOURCE_STAY = 7'd45;
    localparam [6:0] SOURCE_ZERO = 7'd126;
    localparam [6:0] SOURCE_ONE  = 7'd127;

    // Actions
    localparam [1:0] ACTION_START = 2'd1;
    localparam [1:0] ACTION_STOP  = 2'd2;

    // Engine words
    localparam [9:0] ENGINE_STATUS = 10'h3C0;
    localparam [9:0] ENGINE_PARAM  = 10'h3C1;

    // Armed run, in cycles after the arm pulse
    // COUNT_CYCLES holds 48 valid samples, enough for 14 pairs
    localparam int COUNT_START  = 10;
    localparam int COUNT_CYCLES = 72;
    localparam int STOP_START   = 100;
    localparam int STOP_GAP     = 5;
    localparam int DISARM_AFTER = 3;

    // Pair words read back after each step
    localparam int FIRST_HELD = 8;
    localparam int HELD_WORDS = 5;

    string word_name [13] = '{"EVENT", "LIMIT_LO", "LIMIT_HI", "LOW_LO", "LOW_HI", "HIGH_LO", "HIGH_HI",
                              "unused", "COUNT_LO", "COUNT_HI", "TIME_LO", "TIME_HI", "PAIR_STATUS"};

    // ------------------------------------------------------------------------
    // Clock and pins
    // ------------------------------------------------------------------------
    // Every input changes CLK_TO_Q after the rising edge of clk.

    reg clk = 1'b0;

    always begin
        #(CLK_LOW);
        clk = 1'b1;
        #(CLK_HIGH);
        clk = 1'b0;
    end

    reg        rst_n       = 1'b0;
    reg        evt_valid   = 1'b0;
    reg [47:0] evt_events  = 48'd0;
    reg        reg_write   = 1'b0;
    reg        reg_read    = 1'b0;
    reg [9:0]  reg_addr    = 10'd0;
    reg [31:0] reg_wdata   = 32'd0;
    reg        xarm_arm    = 1'b0;
    reg        xarm_disarm = 1'b0;

    wire        eng_trigger;
    wire        eng_arm_out;
    wire        eng_armed;
    wire [31:0] eng_rdata;
    wire        eng_rvalid;
    wire [1:0]  scan_out;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    trg_engine dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (2'b00),
        .scan_out    (scan_out),
        .evt_valid   (evt_valid),
        .evt_events  (evt_events),
        .reg_write   (reg_write),
        .reg_read    (reg_read),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .xarm_arm    (xarm_arm),
        .xarm_disarm (xarm_disarm),
        .eng_trigger (eng_trigger),
        .eng_arm_out (eng_arm_out),
        .eng_armed   (eng_armed),
        .eng_rdata   (eng_rdata),
        .eng_rvalid  (eng_rvalid)
    );

    // ------------------------------------------------------------------------
    // Failure and watchdog
    // ------------------------------------------------------------------------

    string step = "reset";

    task automatic fail(input string reason);
        $display("BENCH FAIL %s", reason);
        $fatal(1);
    endtask

    initial begin
        #(WATCHDOG);
        fail($sformatf("%s: watchdog after %0.0f ns", step, WATCHDOG));
    end

    // ------------------------------------------------------------------------
    // Armed state and read strobe
    // ------------------------------------------------------------------------
    // A pin pulse in cycle c reaches the engine's decision in cycle c+1, so
    // arming and disarming show on eng_armed after edge c+2. No branch
    // raises a trigger or an arm output here, so both stay low.

    int unsigned cycle          = 0;
    bit          watch          = 1'b0;
    int unsigned armed_cycles   = 0;
    reg          model_reset_q  = 1'b0;
    reg          model_arm_q    = 1'b0;
    reg          model_disarm_q = 1'b0;
    reg          model_read_q   = 1'b0;
    reg          model_armed    = 1'b0;
    reg          model_rvalid   = 1'b0;

    always @(posedge clk) begin
        cycle++;
        model_reset_q  <= !rst_n;
        model_arm_q    <= xarm_arm;
        model_disarm_q <= xarm_disarm;
        model_read_q   <= reg_read;
        if (model_reset_q || model_disarm_q) begin
            model_armed <= 1'b0;
        end else if (model_arm_q) begin
            model_armed <= 1'b1;
        end
        model_rvalid <= !model_reset_q && model_read_q;
    end

    always @(negedge clk) begin
        if (watch) begin
            if (eng_armed !== model_armed) begin
                fail($sformatf("%s: eng_armed %b, expected %b at cycle %0d", step, eng_armed, model_armed, cycle));
            end
            if (eng_trigger !== 1'b0 || eng_arm_out !== 1'b0) begin
                fail($sformatf("%s: eng_trigger %b and eng_arm_out %b, no branch raises them, at cycle %0d",
                               step, eng_trigger, eng_arm_out, cycle));
            end
            if (eng_rvalid !== model_rvalid) begin
                fail($sformatf("%s: eng_rvalid %b, expected %b at cycle %0d", step, eng_rvalid, model_rvalid, cycle));
            end
            if (!eng_rvalid && eng_rdata !== 32'd0) begin
                fail($sformatf("%s: eng_rdata %h outside its valid cycle at cycle %0d", step, eng_rdata, cycle));
            end
            if (eng_armed) armed_cycles++;
        end
    end

    // ------------------------------------------------------------------------
    // Pin cycles
    // ------------------------------------------------------------------------

    localparam int EVENTS_QUIET = 0;
    localparam int EVENTS_NOISE = 1;

    int event_mode = EVENTS_QUIET;

    // Strobes fall back to idle, and the other inputs take new values
    task automatic next_cycle();
        @(posedge clk);
        #(CLK_TO_Q);
        reg_write   = 1'b0;
        reg_read    = 1'b0;
        reg_addr    = 10'($urandom);
        reg_wdata   = $urandom;
        xarm_arm    = 1'b0;
        xarm_disarm = 1'b0;
        if (event_mode == EVENTS_NOISE) begin
            evt_valid  = 1'($urandom);
            evt_events = {16'($urandom), 32'($urandom)};
        end else begin
            evt_valid  = 1'b0;
            evt_events = 48'd0;
        end
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) next_cycle();
    endtask

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    reg [9:0]  written_address [$];
    reg [31:0] written_data    [$];

    function automatic [9:0] branch_address(input int branch, input int field);
        return 10'(4 * branch + field);
    endfunction

    function automatic [9:0] pair_address(input int pair, input int word);
        return 10'(10'h100 + 16 * pair + word);
    endfunction

    task automatic write_word(input [9:0] address, input [31:0] data);
        next_cycle();
        reg_write = 1'b1;
        reg_addr  = address;
        reg_wdata = data;
        written_address.push_back(address);
        written_data.push_back(data);
    endtask

    task automatic read_word(input [9:0] address, output [31:0] data);
        int waited = 0;
        next_cycle();
        reg_read = 1'b1;
        reg_addr = address;
        do begin
            next_cycle();
            waited++;
        end while (eng_rvalid !== 1'b1 && waited < READ_WAIT);
        if (eng_rvalid !== 1'b1) begin
            fail($sformatf("%s: no eng_rvalid within %0d cycles of a read of word 0x%03h", step, READ_WAIT, address));
        end
        data = eng_rdata;
    endtask

    task automatic check_word(input [9:0] address, input [31:0] expected, input string name);
        reg [31:0] data;
        read_word(address, data);
        if (data !== expected) begin
            fail($sformatf("%s: %s read %h, expected %h", step, name, data, expected));
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected pair words
    // ------------------------------------------------------------------------

    reg [39:0] planned_count [PAIRS];
    reg [39:0] planned_timer [PAIRS];
    reg [39:0] limit         [PAIRS];
    reg [39:0] low           [PAIRS];
    reg [39:0] high          [PAIRS];
    reg [31:0] expected_word [PAIRS][HELD_WORDS];
    reg [31:0] expected_status;

    function automatic [31:0] pair_status(input int pair, input [39:0] count, input [39:0] timer,
                                          input counter_run, input timer_run);
        reg reached = count >= limit[pair];
        reg above   = timer > low[pair];
        reg below   = timer < high[pair];
        return {24'd0, above && below, below, above, reached, 2'b00, timer_run, counter_run};
    endfunction

    task automatic expect_pair(input int pair, input [39:0] count, input [39:0] timer,
                               input counter_run, input timer_run);
        expected_word[pair][0] = count[31:0];
        expected_word[pair][1] = {24'd0, count[39:32]};
        expected_word[pair][2] = timer[31:0];
        expected_word[pair][3] = {24'd0, timer[39:32]};
        expected_word[pair][4] = pair_status(pair, count, timer, counter_run, timer_run);
    endtask

    task automatic expect_engine(input [2:0] level);
        expected_status = {25'd0, level, 4'd0};
    endtask

    // Pair words first, so that a cleared pair is named before the level
    task automatic check_pairs();
        for (int pair = 0; pair < PAIRS; pair++) begin
            for (int word = 0; word < HELD_WORDS; word++) begin
                check_word(pair_address(pair, FIRST_HELD + word), expected_word[pair][word],
                           $sformatf("pair %0d word %0d (%s)", pair, FIRST_HELD + word, word_name[FIRST_HELD + word]));
            end
        end
        check_word(ENGINE_STATUS, expected_status, "ENGINE_STATUS");
    endtask

    // ------------------------------------------------------------------------
    // Program
    // ------------------------------------------------------------------------
    // Level 0 starts every counter and timer on the constant 1 and moves to
    // level 1. From there a pulse on event 45 stops one timer and keeps the
    // level, and a pulse on event 44 stops the next one and moves on, so
    // every timer but the last stops at its own cycle. The last timer runs
    // until the disarm.

    reg [31:0] counter_action [16];
    reg [31:0] timer_action   [16];
    reg [6:0]  source         [16];
    reg [2:0]  next_level     [16];

    task automatic plan();
        for (int branch = 0; branch < 16; branch++) begin
            counter_action[branch] = 32'd0;
            timer_action[branch]   = 32'd0;
            source[branch]         = SOURCE_ZERO;
            next_level[branch]     = 3'(branch / 2);
        end
        source[0]     = SOURCE_ONE;
        next_level[0] = 3'd1;
        for (int pair = 0; pair < PAIRS; pair++) begin
            counter_action[0][2*pair +: 2] = ACTION_START;
            timer_action[0][2*pair +: 2]   = ACTION_START;
        end

        // Stop s is taken at level 1 + s/2
        for (int stop = 0; stop < PAIRS - 1; stop++) begin
            automatic int level  = 1 + stop / 2;
            automatic int branch = stop % 2 == 0 ? 2 * level + 1 : 2 * level;
            source[branch]     = stop % 2 == 0 ? SOURCE_STAY : SOURCE_NEXT;
            next_level[branch] = stop % 2 == 0 ? 3'(level) : 3'(level + 1);
            timer_action[branch][2*stop +: 2] = ACTION_STOP;
        end

        for (int pair = 0; pair < PAIRS; pair++) begin
            planned_count[pair] = 40'(5 + 3 * pair);
            if (pair < PAIRS - 1) begin
                planned_timer[pair] = 40'(STOP_START + STOP_GAP * pair - 1);
            end else begin
                planned_timer[pair] = 40'(STOP_START + STOP_GAP * (PAIRS - 2) + DISARM_AFTER - 2);
            end
            limit[pair] = planned_count[pair] + 40'(pair % 2);
            low[pair]   = pair % 3 == 0 ? planned_timer[pair] : planned_timer[pair] - 40'd2;
            high[pair]  = pair % 4 == 1 ? planned_timer[pair] : planned_timer[pair] + 40'd1;
        end
    endtask

    task automatic write_program();
        for (int branch = 0; branch < 16; branch++) begin
            write_word(branch_address(branch, 0), {25'd0, source[branch]});
            write_word(branch_address(branch, 1), {29'd0, next_level[branch]});
            write_word(branch_address(branch, 2), counter_action[branch]);
            write_word(branch_address(branch, 3), timer_action[branch]);
        end
        for (int pair = 0; pair < PAIRS; pair++) begin
            write_word(pair_address(pair, 0), 32'(pair));
            write_word(pair_address(pair, 1), limit[pair][31:0]);
            write_word(pair_address(pair, 2), {24'd0, limit[pair][39:32]});
            write_word(pair_address(pair, 3), low[pair][31:0]);
            write_word(pair_address(pair, 4), {24'd0, low[pair][39:32]});
            write_word(pair_address(pair, 5), high[pair][31:0]);
            write_word(pair_address(pair, 6), {24'd0, high[pair][39:32]});
        end
        idle(2);
        while (written_address.size() > 0) begin
            automatic reg [9:0]  address = written_address.pop_front();
            automatic reg [31:0] data    = written_data.pop_front();
            check_word(address, data, $sformatf("word 0x%03h as written", address));
        end
    endtask

    // ------------------------------------------------------------------------
    // Arm requests
    // ------------------------------------------------------------------------

    task automatic arm_pulse();
        next_cycle();
        xarm_arm = 1'b1;
    endtask

    task automatic disarm_pulse();
        next_cycle();
        xarm_disarm = 1'b1;
    endtask

    task automatic joint_pulse(input int cycles);
        repeat (cycles) begin
            next_cycle();
            xarm_arm    = 1'b1;
            xarm_disarm = 1'b1;
        end
    endtask

    // Armed run, in cycles from the arm pulse
    task automatic armed_run();
        int unsigned run_at;
        int          sample = 0;

        event_mode = EVENTS_QUIET;
        arm_pulse();
        run_at = cycle;

        while (cycle < run_at + COUNT_START - 1) next_cycle();
        for (int count_cycle = 0; count_cycle < COUNT_CYCLES; count_cycle++) begin
            next_cycle();
            if (count_cycle % 3 == 2) begin
                // invalid sample, every event set
                evt_valid  = 1'b0;
                evt_events = {4'd0, 44'hFFF_FFFF_FFFF};
            end else begin
                evt_valid  = 1'b1;
                evt_events = {4'd0, 34'($urandom), 10'd0};
                for (int pair = 0; pair < PAIRS; pair++) begin
                    evt_events[pair] = sample < planned_count[pair];
                end
                sample++;
            end
        end

        for (int stop = 0; stop < PAIRS - 1; stop++) begin
            while (cycle < run_at + STOP_START + STOP_GAP * stop - 1) next_cycle();
            next_cycle();
            evt_events[stop % 2 == 0 ? SOURCE_STAY : SOURCE_NEXT] = 1'b1;
        end
        while (cycle < run_at + STOP_START + STOP_GAP * (PAIRS - 2) + DISARM_AFTER - 1) next_cycle();
        disarm_pulse();
        idle(3);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int unsigned seen_before;
    int unsigned armed_at;
    int unsigned joint_at;

    initial begin
        plan();

        // Reset
        idle(RESET_CLK);
        rst_n = 1'b1;
        idle(3);
        watch = 1'b1;
        step  = "after reset";
        for (int pair = 0; pair < PAIRS; pair++) begin
            expect_pair(pair, 40'd0, 40'd0, 1'b0, 1'b0);
            expected_word[pair][4] = 32'h10;
        end
        expect_engine(3'd0);
        check_pairs();
        check_word(ENGINE_PARAM, 32'(PAIRS), "ENGINE_PARAM");

        step = "program";
        write_program();

        // Counts and times of an armed run
        step = "armed run";
        armed_run();
        step = "after the disarm";
        for (int pair = 0; pair < PAIRS; pair++) begin
            expect_pair(pair, planned_count[pair], planned_timer[pair], 1'b1, pair == PAIRS - 1);
        end
        expect_engine(3'(1 + (PAIRS - 1) / 2));
        check_pairs();

        event_mode = EVENTS_NOISE;
        step = "disarmed, events running";
        idle(20);
        check_pairs();

        // Arm and disarm requests together while disarmed
        step = "joint arm and disarm, 1 cycle";
        seen_before = armed_cycles;
        joint_pulse(1);
        idle(8);
        check_pairs();

        step = "joint arm and disarm, 4 cycles";
        joint_pulse(4);
        idle(8);
        check_pairs();

        step = "disarm, joined by arm a cycle later";
        disarm_pulse();
        next_cycle();
        xarm_arm    = 1'b1;
        xarm_disarm = 1'b1;
        idle(8);
        check_pairs();
        if (armed_cycles != seen_before) begin
            fail($sformatf("%s: eng_armed high in %0d cycles of the joint requests", step, armed_cycles - seen_before));
        end

        // A plain arm clears the same words
        step = "plain arm, disarm a cycle later";
        seen_before = armed_cycles;
        arm_pulse();
        disarm_pulse();
        idle(8);
        if (armed_cycles - seen_before != 1) begin
            fail($sformatf("%s: eng_armed high in %0d cycles, expected 1", step, armed_cycles - seen_before));
        end
        for (int pair = 0; pair < PAIRS; pair++) begin
            expect_pair(pair, 40'd0, 40'd0, 1'b0, 1'b0);
        end
        expect_engine(3'd0);
        check_pairs();

        // Disarm wins over arm while armed. An arm pulse that reaches the
        // armed engine is ignored.
        step = "armed, arm pulse and then joint arm and disarm";
        event_mode = EVENTS_QUIET;
        arm_pulse();
        armed_at = cycle;
        idle(4);
        arm_pulse();
        idle(3);
        joint_pulse(1);
        joint_at = cycle;
        next_cycle();
        if (eng_armed !== 1'b1) fail($sformatf("%s: disarmed a cycle early", step));
        next_cycle();
        if (eng_armed !== 1'b0) fail($sformatf("%s: still armed two cycles after the joint request", step));
        idle(4);
        for (int pair = 0; pair < PAIRS; pair++) begin
            expect_pair(pair, 40'd0, 40'(joint_at - armed_at - 2), 1'b1, 1'b1);
        end
        expect_engine(3'd1);
        check_pairs();

        $display("engine unit: %0d pairs, %0d cycles, eng_armed high in %0d", PAIRS, cycle, armed_cycles);
        $display("BENCH PASS");
        $finish;
    end

endmodule
