module transmit_store #(
    parameter LANES = 3
) (
    input clk,
    input reset,
    input scan_enable,
    input advance_west,
    input advance_east,
    input take,
    input take_sweep,
    input [7:0] take_index,
    input finish,
    input finish_sweep,
    input [7:0] finish_index,
    input [255:0] samples,
    output [255:0] sample_init,
    output reg [15:0] overwrite_count,
    output reg [15:0] empty_count
);

    localparam TURN = 12 / LANES;
    localparam LOOP = (LANES + 1) * TURN;
    localparam CAPTURE_DELAY = TURN + 8 + ((15 % TURN) == 0 ? 1 : 0) - (LOOP - 7);

    wire row_clock;
    reg [255:0] row_valid;
    wire reading;
    wire row_found;
    reg [CAPTURE_DELAY-1:0] write_line;
    reg [7:0] write_index [0:CAPTURE_DELAY-1];
    reg use_first;
    reg use_second;
    reg take_first;
    reg take_second;
    wire writing;
    wire overwrite;
    wire [7:0] row_index;
    integer stage;
    integer row;

    clock_gate row_gate (
        .clk(clk),
        .enable(advance_west | reset),
        .test_enable(scan_enable),
        .gated_clk(row_clock)
    );

    // a second sweep takes its row as it takes its slot
    assign reading = take & take_sweep;
    assign row_found = row_valid[take_index];

    // a first sweep leaves its samples in the row of its index
    always @(posedge row_clock) begin
        if (reset)
            write_line <= {CAPTURE_DELAY{1'b0}};
        else
            write_line <= {write_line[CAPTURE_DELAY-2:0], finish & ~finish_sweep};
    end

    always @(posedge row_clock) begin
        write_index[0] <= finish_index;
        for (stage = 1; stage < CAPTURE_DELAY; stage = stage + 1)
            write_index[stage] <= write_index[stage-1];
    end

    assign writing = write_line[CAPTURE_DELAY-1];
    assign row_index = write_index[CAPTURE_DELAY-1];
    assign overwrite = writing & row_valid[row_index];

    always @(posedge row_clock) begin
        if (reset) begin
            row_valid <= 256'd0;
        end else begin
            for (row = 0; row < 256; row = row + 1) begin
                if (writing & (row_index == row))
                    row_valid[row] <= 1'b1;
                else if (reading & (take_index == row))
                    row_valid[row] <= 1'b0;
            end
        end
    end

    always @(posedge row_clock) begin
        if (reset) begin
            overwrite_count <= 16'd0;
            empty_count <= 16'd0;
        end else begin
            if (overwrite & (overwrite_count != 16'hFFFF))
                overwrite_count <= overwrite_count + 16'd1;
            if (reading & ~row_found & (empty_count != 16'hFFFF))
                empty_count <= empty_count + 16'd1;
        end
    end

    // zero samples unless the row was found
    always @(posedge row_clock) begin
        if (reset) begin
            use_first <= 1'b0;
            use_second <= 1'b0;
            take_first <= 1'b0;
            take_second <= 1'b0;
        end else begin
            use_first <= reading & row_found;
            use_second <= use_first;
            take_first <= take;
            take_second <= take_first;
        end
    end

    // antennas 0 to 3 in the west macro, 4 to 7 in the east one
    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : macros
            wire advance;
            wire capture_clock;
            wire source_clock;
            reg [127:0] write_data;
            wire [127:0] read_data;
            wire [127:0] data;
            reg [127:0] source;

            assign advance = (half == 0) ? advance_west : advance_east;

            clock_gate capture_gate (
                .clk(clk),
                .enable((advance & write_line[CAPTURE_DELAY-2]) | reset),
                .test_enable(scan_enable),
                .gated_clk(capture_clock)
            );

            always @(posedge capture_clock) begin
                write_data <= samples[128*half+127:128*half];
            end

            sram_256x128 store (
                .clk(clk),
                .scan_enable(scan_enable),
                .enable((reading | writing) & advance & ~reset),
                .write(writing),
                .address(writing ? row_index : take_index),
                .write_data(write_data),
                .read_data(read_data)
            );

            read_hold #(
                .WIDTH(128)
            ) hold (
                .clk(clk),
                .reset(reset),
                .scan_enable(scan_enable),
                .advance(advance),
                .read_data(read_data),
                .data(data)
            );

            clock_gate source_gate (
                .clk(clk),
                .enable((advance & take_second) | reset),
                .test_enable(scan_enable),
                .gated_clk(source_clock)
            );

            always @(posedge source_clock) begin
                source <= use_second ? data : 128'd0;
            end

            assign sample_init[128*half+127:128*half] = source;
        end
    endgenerate

endmodule
