// ============================================================================
// trg_report.v: trigger report arbitration and timestamp
// ============================================================================

module trg_report (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  eng_trigger,

    output reg         trig_strobe,
    output reg  [1:0]  trig_engine,
    output reg  [47:0] trig_timestamp,

    output wire [3:0]  report_pending,
    output reg  [47:0] timestamp
);

    reg [3:0]   waiting;
    reg [3:0]   sent;
    reg [1:0]   pointer;
    wire [191:0] held_time;

    // Timestamp
    // The counter is held at 0 through edge R2 by the synchronized reset and
    // counts from edge R3.
    wire [47:0] timestamp_next = timestamp + 48'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timestamp <= 48'd0;
        end else begin
            timestamp <= timestamp_next;
        end
    end

    // Round robin from the pointer
    wire [3:0] request = eng_trigger | waiting;

    reg       grant_any;
    reg [1:0] grant;
    reg [1:0] candidate;
    integer   offset;

    always @(*) begin
        grant_any = 1'b0;
        grant     = pointer;
        for (offset = 3; offset >= 0; offset = offset - 1) begin
            candidate = pointer + offset[1:0];
            if (request[candidate]) begin
                grant_any = 1'b1;
                grant     = candidate;
            end
        end
    end

    wire [3:0]  grant_onehot = grant_any ? 4'd1 << grant : 4'd0;
    wire [47:0] grant_time   = waiting[grant] ? held_time[48*grant +: 48] : timestamp_next;

    // Pending reports
    // A report counts as pending up to and including its strobe cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 4'd0;
            sent    <= 4'd0;
            pointer <= 2'd0;
        end else begin
            waiting <= request & ~grant_onehot;
            sent    <= grant_onehot;
            if (grant_any) begin
                pointer <= grant + 2'd1;
            end
        end
    end

    assign report_pending = waiting | sent;

    // Stored timestamps
    // A report that waits keeps the time of its uncontended strobe cycle.
    genvar engine;

    generate
        for (engine = 0; engine < 4; engine = engine + 1) begin : store
            reg [47:0] trigger_time;

            always @(posedge clk) begin
                if (eng_trigger[engine]) begin
                    trigger_time <= timestamp_next;
                end
            end

            assign held_time[48*engine +: 48] = trigger_time;
        end
    endgenerate

    // Output registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trig_strobe    <= 1'b0;
            trig_engine    <= 2'd0;
            trig_timestamp <= 48'd0;
        end else begin
            trig_strobe <= grant_any;
            if (grant_any) begin
                trig_engine    <= grant;
                trig_timestamp <= grant_time;
            end
        end
    end

endmodule
