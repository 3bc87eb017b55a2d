module read_hold #(
    parameter WIDTH = 64
) (
    input clk,
    input reset,
    input scan_enable,
    input advance,
    input [WIDTH-1:0] read_data,
    output [WIDTH-1:0] data
);

    reg advance_previous;
    wire hold_clock;
    reg [WIDTH-1:0] held_data;

    always @(posedge clk) begin
        if (reset)
            advance_previous <= 1'b0;
        else
            advance_previous <= advance;
    end

    // the macro output register reloads at the edge after every read, stalled or not, so the word
    // still owed to the consumer is caught here when the pipeline stops right after a read
    clock_gate hold_gate (
        .clk(clk),
        .enable((advance_previous & ~advance) | reset),
        .test_enable(scan_enable),
        .gated_clk(hold_clock)
    );

    always @(posedge hold_clock) begin
        held_data <= read_data;
    end

    assign data = advance_previous ? read_data : held_data;

endmodule
