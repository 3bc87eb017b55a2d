module residual_buffer (
    input clk,
    input reset,
    input scan_enable,
    input advance,
    input ring_in_valid,
    input ring_in_first,
    input ring_in_sweep,
    input [4:0] ring_in_group,
    input [7:0] ring_in_index,
    input [127:0] ring_in_data,
    output reg ring_in_ready,
    input take,
    output reg head_valid,
    output reg head_sweep,
    output reg [4:0] head_group,
    output reg [7:0] head_index,
    output reg [7:0] head_row,
    output reg [1:0] head_memory,
    output reg [191:0] chunk,
    output reg chunk_first,
    output reg chunk_second,
    input fence_arm,
    input fence_release,
    output reg fence_reached,
    output reg [15:0] discard_count
);

    // ring-in port
    reg beat_valid;
    reg beat_first;
    reg beat_sweep;
    reg [4:0] beat_group;
    reg [7:0] beat_index;
    reg [127:0] beat_data;

    // framing
    reg [1:0] beats;
    reg doomed;
    reg [6:0] write_pointer;
    reg [6:0] taken;
    reg [6:0] head_pointer;
    reg [5:0] head_following;
    reg [6:0] fence;
    reg fence_active;
    wire full;
    wire [1:0] position;
    wire accepted;
    wire blocked;
    wire writing;
    wire storing;
    wire [1:0] dropped;
    wire [16:0] discard_sum;
    wire [5:0] place;

    // macro ports
    reg [2:0] write_enable;
    reg [6:0] write_address [0:2];
    reg [63:0] write_data [0:2];
    wire [63:0] read_data [0:2];
    wire [63:0] held_data [0:2];
    wire [6:0] read_address;
    wire read_enable;

    // sideband of each place
    wire [64*14-1:0] sideband;
    wire [5:0] next_head;
    reg [13:0] head_sideband;
    wire [15:0] head_scaled;
    wire [9:0] head_start;
    wire [9:0] head_remainder;

    // read side
    wire read_clock;
    wire chunk_clock;
    reg read_second;
    reg [5:0] second_place;
    reg first_issued;
    reg second_issued;

    always @(posedge clk) begin
        if (reset)
            beat_valid <= 1'b0;
        else
            beat_valid <= ring_in_valid;
    end

    always @(posedge clk) begin
        beat_first <= ring_in_first;
        beat_sweep <= ring_in_sweep;
        beat_group <= ring_in_group;
        beat_index <= ring_in_index;
        beat_data <= ring_in_data;
    end

    // framing of the beats
    assign full = taken[6];
    assign place = write_pointer[5:0];
    assign position = beat_first ? 2'd0 : beats;
    assign accepted = beat_valid & (beat_first | (beats != 2'd0));
    assign blocked = beat_first ? full : doomed;
    assign writing = accepted & ~blocked;
    assign storing = writing & (position == 2'd2);

    // a partial vector, a stray beat, or a whole vector with no place to go
    assign dropped = ~beat_valid ? 2'd0
                   : beat_first ? beats
                   : (beats == 2'd0) ? 2'd1
                   : (beats == 2'd2) & doomed ? 2'd3
                   : 2'd0;
    assign discard_sum = {1'b0, discard_count} + {15'd0, dropped};

    always @(posedge clk) begin
        if (reset) begin
            beats <= 2'd0;
            doomed <= 1'b0;
            write_pointer <= 7'd0;
            taken <= 7'd0;
            discard_count <= 16'd0;
        end else begin
            if (accepted)
                beats <= (position == 2'd2) ? 2'd0 : position + 2'd1;
            else if (beat_valid)
                beats <= 2'd0;
            if (beat_valid & beat_first)
                doomed <= full;
            if (storing)
                write_pointer <= write_pointer + 7'd1;
            taken <= taken + {6'd0, storing} - {6'd0, read_second & advance};
            discard_count <= discard_sum[16] ? 16'hFFFF : discard_sum[15:0];
        end
    end

    always @(posedge clk) begin
        if (reset)
            ring_in_ready <= 1'b0;
        else
            ring_in_ready <= ({1'b0, taken} + {7'd0, beats != 2'd0}) <= 8'd61;
    end

    // beat b carries words 2b and 2b + 1, and word w lies in memory w mod 3
    always @(posedge clk) begin
        if (reset) begin
            write_enable <= 3'd0;
        end else begin
            write_enable[0] <= writing & (position != 2'd2);
            write_enable[1] <= writing & (position != 2'd1);
            write_enable[2] <= writing & (position != 2'd0);
        end
    end

    always @(posedge clk) begin
        write_address[0] <= {place, position == 2'd1};
        write_address[1] <= {place, position == 2'd2};
        write_address[2] <= {place, position == 2'd2};
        write_data[0] <= (position == 2'd0) ? beat_data[63:0] : beat_data[127:64];
        write_data[1] <= (position == 2'd0) ? beat_data[127:64] : beat_data[63:0];
        write_data[2] <= (position == 2'd1) ? beat_data[63:0] : beat_data[127:64];
    end

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : places
            wire entry_clock;
            reg [13:0] entry_sideband;

            clock_gate entry_gate (
                .clk(clk),
                .enable(beat_valid & beat_first & ~full & (place == entry)),
                .test_enable(scan_enable),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_sideband <= {beat_sweep, beat_group, beat_index};
            end

            assign sideband[14*entry+13:14*entry] = entry_sideband;
        end
    endgenerate

    // head of the queue and the load fence
    assign next_head = (take & advance) ? head_following : head_pointer[5:0];
    assign head_scaled = {11'd0, head_sideband[12:8]} * 16'd683;
    assign head_start = head_scaled[15:6];
    assign head_remainder = {head_sideband[12:8], 5'd0} - (head_start + {head_start[8:0], 1'b0});

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            fence_active <= 1'b0;
            fence_reached <= 1'b0;
        end else begin
            head_valid <= (write_pointer != head_pointer) & ~(fence_active & (head_pointer == fence));
            if (fence_arm)
                fence_active <= 1'b1;
            else if (fence_release)
                fence_active <= 1'b0;
            fence_reached <= fence_active & (head_pointer == fence);
        end
    end

    always @(posedge clk) begin
        if (fence_arm)
            fence <= write_pointer;
    end

    // the group's first channel word 32 g lies in row (32 g) div 3, memory (32 g) mod 3
    always @(posedge clk) begin
        head_sideband <= sideband[14*next_head +: 14];
        head_sweep <= head_sideband[13];
        head_group <= head_sideband[12:8];
        head_index <= head_sideband[7:0];
        head_row <= head_start[7:0];
        head_memory <= head_remainder[1:0];
    end

    // read side, stalled with the compute path
    clock_gate read_gate (
        .clk(clk),
        .enable(advance | reset),
        .test_enable(scan_enable),
        .gated_clk(read_clock)
    );

    always @(posedge read_clock) begin
        if (reset) begin
            head_pointer <= 7'd0;
            head_following <= 6'd1;
            read_second <= 1'b0;
            first_issued <= 1'b0;
            second_issued <= 1'b0;
            chunk_first <= 1'b0;
            chunk_second <= 1'b0;
        end else begin
            if (take) begin
                head_pointer <= head_pointer + 7'd1;
                head_following <= head_following + 6'd1;
            end
            read_second <= take;
            first_issued <= take;
            second_issued <= read_second;
            chunk_first <= first_issued;
            chunk_second <= second_issued;
        end
    end

    always @(posedge read_clock) begin
        if (take)
            second_place <= head_pointer[5:0];
    end

    assign read_enable = (take | read_second) & advance & ~reset;
    assign read_address = read_second ? {second_place, 1'b1} : {head_pointer[5:0], 1'b0};

    genvar memory;
    generate
        for (memory = 0; memory < 3; memory = memory + 1) begin : macros
            regfile_128x64 store (
                .clk(clk),
                .scan_enable(scan_enable),
                .write_enable(write_enable[memory] & ~reset),
                .write_address(write_address[memory]),
                .write_data(write_data[memory]),
                .read_enable(read_enable),
                .read_address(read_address),
                .read_data(read_data[memory])
            );

            read_hold #(
                .WIDTH(64)
            ) hold (
                .clk(clk),
                .reset(reset),
                .scan_enable(scan_enable),
                .advance(advance),
                .read_data(read_data[memory]),
                .data(held_data[memory])
            );
        end
    endgenerate

    // chunk source register, rows 2v and then 2v + 1
    clock_gate chunk_gate (
        .clk(clk),
        .enable((advance & (chunk_first | chunk_second)) | reset),
        .test_enable(scan_enable),
        .gated_clk(chunk_clock)
    );

    always @(posedge chunk_clock) begin
        chunk <= {held_data[2], held_data[1], held_data[0]};
    end

endmodule
