module egress #(
    parameter LANES = 3
) (
    input clk,
    input reset,
    input scan_enable,
    input advance,
    input [LANES*32-1:0] residuals,
    input finish,
    input finish_sweep,
    input [4:0] finish_group,
    input [7:0] finish_index,
    input [255:0] samples,
    output ring_out_valid,
    output reg ring_out_first,
    output reg ring_out_sweep,
    output reg [4:0] ring_out_group,
    output reg [7:0] ring_out_index,
    output reg [127:0] ring_out_data,
    output tx_valid,
    output reg tx_first,
    output reg [7:0] tx_index,
    output reg [127:0] tx_data,
    output reg [31:0] tx_count
);

    localparam TURN = 12 / LANES;
    localparam LOOP = (LANES + 1) * TURN;
    localparam BEAT_DELAY = ((LANES == 3) ? TURN + 13 : TURN + 12) - (LOOP - 7);
    localparam CAPTURE_DELAY = TURN + 8 + ((15 % TURN) == 0 ? 1 : 0) - (LOOP - 7);
    localparam LINE = BEAT_DELAY + 1;

    wire egress_clock;
    wire ring_clock;
    wire sample_clock;
    wire transmit_clock;
    reg [LANES*32-1:0] residual_copy;
    reg [LANES*32-1:0] residual_previous;
    reg [LINE-1:0] event_line;
    reg [13:0] sideband_line [0:LINE-1];
    reg ring_valid_register;
    reg transmit_valid_register;
    reg [255:0] sample_copy;
    wire [2:0] beat;
    wire [1:0] transmit_beat;
    wire [13:0] beat_sideband;
    wire [127:0] beat_data;
    integer stage;

    clock_gate egress_gate (
        .clk(clk),
        .enable(advance | reset),
        .test_enable(scan_enable),
        .gated_clk(egress_clock)
    );

    // lane residuals, destination of the wire stage
    always @(posedge egress_clock) begin
        residual_copy <= residuals;
        residual_previous <= residual_copy;
    end

    // finished sweeps, as sweep, group and index
    always @(posedge egress_clock) begin
        if (reset)
            event_line <= {LINE{1'b0}};
        else
            event_line <= {event_line[LINE-2:0], finish};
    end

    always @(posedge egress_clock) begin
        sideband_line[0] <= {finish_sweep, finish_group, finish_index};
        for (stage = 1; stage < LINE; stage = stage + 1)
            sideband_line[stage] <= sideband_line[stage-1];
    end

    // ring out, three beats of four users
    assign beat = event_line[BEAT_DELAY:BEAT_DELAY-2];
    assign beat_sideband = beat[0] ? sideband_line[BEAT_DELAY-2] : beat[1] ? sideband_line[BEAT_DELAY-1] : sideband_line[BEAT_DELAY];

    // at 3 lanes a beat spans the users of two cycles
    generate
        if (LANES == 3) begin : window
            wire [191:0] users;
            assign users = {residual_copy, residual_previous};
            assign beat_data = beat[0] ? users[127:0] : beat[1] ? users[159:32] : users[191:64];
        end else begin : direct
            assign beat_data = residual_copy;
        end
    endgenerate

    clock_gate ring_gate (
        .clk(clk),
        .enable((advance & (|beat)) | reset),
        .test_enable(scan_enable),
        .gated_clk(ring_clock)
    );

    always @(posedge ring_clock) begin
        ring_out_first <= beat[0];
        ring_out_sweep <= beat_sideband[13];
        ring_out_group <= beat_sideband[12:8];
        ring_out_index <= beat_sideband[7:0];
        ring_out_data <= beat_data;
    end

    // transmit out, two beats of four antennas after a second sweep
    clock_gate sample_gate (
        .clk(clk),
        .enable((advance & event_line[CAPTURE_DELAY-2] & sideband_line[CAPTURE_DELAY-2][13]) | reset),
        .test_enable(scan_enable),
        .gated_clk(sample_clock)
    );

    always @(posedge sample_clock) begin
        sample_copy <= samples;
    end

    assign transmit_beat[0] = event_line[CAPTURE_DELAY-1] & sideband_line[CAPTURE_DELAY-1][13];
    assign transmit_beat[1] = event_line[CAPTURE_DELAY] & sideband_line[CAPTURE_DELAY][13];

    clock_gate transmit_gate (
        .clk(clk),
        .enable((advance & (|transmit_beat)) | reset),
        .test_enable(scan_enable),
        .gated_clk(transmit_clock)
    );

    always @(posedge transmit_clock) begin
        tx_first <= transmit_beat[0];
        tx_index <= transmit_beat[0] ? sideband_line[CAPTURE_DELAY-1][7:0] : sideband_line[CAPTURE_DELAY][7:0];
        tx_data <= transmit_beat[0] ? sample_copy[127:0] : sample_copy[255:128];
    end

    // port valids, sent only in a cycle that advances
    always @(posedge egress_clock) begin
        if (reset) begin
            ring_valid_register <= 1'b0;
            transmit_valid_register <= 1'b0;
            tx_count <= 32'd0;
        end else begin
            ring_valid_register <= |beat;
            transmit_valid_register <= |transmit_beat;
            if (transmit_valid_register & ~tx_first)
                tx_count <= tx_count + 32'd1;
        end
    end

    assign ring_out_valid = ring_valid_register & advance;
    assign tx_valid = transmit_valid_register & advance;

endmodule
