module channel_store #(
    parameter LANES = 3
) (
    input clk,
    input reset,
    input scan_enable,
    input advance_west,
    input advance_east,
    input [2:0] request_enable,
    input [23:0] request_row,
    input [5:0] request_word,
    input [1:0] request_cycle,
    output [LANES*60-1:0] lane_fields,
    output [LANES*3-1:0] lane_hits,
    output [20:0] norm_parts,
    input channel_valid,
    input [63:0] channel_data,
    output reg channel_ready,
    input load_request,
    input [4:0] load_first,
    input [4:0] load_count,
    output reg load_acknowledge,
    input pipeline_empty,
    input fence_reached,
    output reg fence_arm,
    output reg fence_release,
    output reg freeze
);

    localparam IDLE = 3'd0;
    localparam DRAIN = 3'd1;
    localparam LOAD = 3'd2;
    localparam FLUSH = 3'd3;
    localparam DONE = 3'd4;

    wire request_seen;
    reg [2:0] state;
    reg [4:0] first_group;
    reg [4:0] group_count;
    reg [9:0] accepted;
    reg [1:0] flush_cycles;
    wire moved;
    wire last_word;
    wire [15:0] start_scaled;
    wire [9:0] start_row;
    wire [9:0] start_remainder;

    // write pipeline
    reg word_valid;
    reg [63:0] word_data;
    reg [7:0] next_row;
    reg [1:0] next_memory;
    reg staged_valid;
    reg [7:0] staged_row;
    reg [1:0] staged_memory;
    reg [63:0] staged_data;

    synchronizer #(
        .WIDTH(1)
    ) request_synchronizer (
        .clk(clk),
        .reset(reset),
        .data_in(load_request),
        .data_out(request_seen)
    );

    // load sequence
    assign moved = channel_valid & channel_ready;
    assign last_word = accepted == {group_count, 5'd0} - 10'd1;
    assign start_scaled = {11'd0, first_group} * 16'd683;
    assign start_row = start_scaled[15:6];
    assign start_remainder = {first_group, 5'd0} - (start_row + {start_row[8:0], 1'b0});

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            channel_ready <= 1'b0;
            load_acknowledge <= 1'b0;
            fence_arm <= 1'b0;
            fence_release <= 1'b0;
            freeze <= 1'b0;
            accepted <= 10'd0;
            flush_cycles <= 2'd0;
        end else begin
            fence_arm <= 1'b0;
            fence_release <= 1'b0;
            case (state)
                IDLE: begin
                    if (request_seen) begin
                        fence_arm <= 1'b1;
                        load_acknowledge <= 1'b1;
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (pipeline_empty & fence_reached) begin
                        freeze <= 1'b1;
                        channel_ready <= 1'b1;
                        accepted <= 10'd0;
                        state <= LOAD;
                    end
                end
                LOAD: begin
                    if (moved) begin
                        accepted <= accepted + 10'd1;
                        if (last_word) begin
                            channel_ready <= 1'b0;
                            flush_cycles <= 2'd0;
                            state <= FLUSH;
                        end
                    end
                end
                FLUSH: begin
                    flush_cycles <= flush_cycles + 2'd1;
                    if (flush_cycles == 2'd3) begin
                        freeze <= 1'b0;
                        fence_release <= 1'b1;
                        state <= DONE;
                    end
                end
                default: begin
                    if (~request_seen) begin
                        load_acknowledge <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // the fields are held while the request is up
    always @(posedge clk) begin
        if ((state == IDLE) & request_seen) begin
            first_group <= load_first;
            group_count <= load_count;
        end
    end

    // words in linear order from 32 x first group
    always @(posedge clk) begin
        if (reset) begin
            word_valid <= 1'b0;
            staged_valid <= 1'b0;
        end else begin
            word_valid <= moved;
            staged_valid <= word_valid;
        end
    end

    always @(posedge clk) begin
        word_data <= channel_data;
        if (state == DRAIN) begin
            next_row <= start_row[7:0];
            next_memory <= start_remainder[1:0];
        end else if (word_valid) begin
            next_row <= next_row + ((next_memory == 2'd2) ? 8'd1 : 8'd0);
            next_memory <= (next_memory == 2'd2) ? 2'd0 : next_memory + 2'd1;
        end
        staged_row <= next_row;
        staged_memory <= next_memory;
        staged_data <= word_data;
    end

    genvar memory;
    genvar lane;
    generate
        for (memory = 0; memory < 3; memory = memory + 1) begin : macros
            wire advance;
            wire read_clock;
            reg write_enable;
            reg [7:0] write_row;
            reg [63:0] write_data;
            reg read_enable;
            reg [7:0] read_row;
            reg [1:0] read_word;
            reg [1:0] read_cycle;
            reg issued_enable;
            reg [1:0] issued_word;
            reg [1:0] issued_cycle;
            reg returned_enable;
            reg [1:0] returned_word;
            reg [1:0] returned_cycle;
            wire [63:0] read_data;
            wire [63:0] data;
            reg [LANES*20-1:0] field;
            reg [LANES-1:0] hit;
            reg [6:0] norm;

            // macros 0 and 1 stand at the west end of the lane zone, macro 2 at the east end
            assign advance = (memory == 2) ? advance_east : advance_west;

            always @(posedge clk) begin
                if (reset)
                    write_enable <= 1'b0;
                else
                    write_enable <= staged_valid & (staged_memory == memory);
            end

            always @(posedge clk) begin
                write_row <= staged_row;
                write_data <= staged_data;
            end

            clock_gate read_gate (
                .clk(clk),
                .enable(advance | reset),
                .test_enable(scan_enable),
                .gated_clk(read_clock)
            );

            // request destination, then the cycles of the read
            always @(posedge read_clock) begin
                if (reset) begin
                    read_enable <= 1'b0;
                    issued_enable <= 1'b0;
                    returned_enable <= 1'b0;
                end else begin
                    read_enable <= request_enable[memory];
                    issued_enable <= read_enable;
                    returned_enable <= issued_enable;
                end
            end

            always @(posedge read_clock) begin
                read_row <= request_row[8*memory+7:8*memory];
                read_word <= request_word[2*memory+1:2*memory];
                read_cycle <= request_cycle;
                issued_word <= read_word;
                issued_cycle <= read_cycle;
                returned_word <= issued_word;
                returned_cycle <= issued_cycle;
            end

            sram_256x64 store (
                .clk(clk),
                .scan_enable(scan_enable),
                .enable(((read_enable & advance) | write_enable) & ~reset),
                .write(write_enable),
                .address(write_enable ? write_row : read_row),
                .write_data(write_data),
                .read_data(read_data)
            );

            read_hold #(
                .WIDTH(64)
            ) hold (
                .clk(clk),
                .reset(reset),
                .scan_enable(scan_enable),
                .advance(advance),
                .read_data(read_data),
                .data(data)
            );

            // user LANES x cycle + lane lies in word (LANES x cycle + lane) div 3, field mod 3
            for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
                wire [3:0] user;
                wire [1:0] user_word;
                wire [1:0] slot_field;
                assign user = LANES * returned_cycle + lane;
                assign user_word = (user >= 4'd9) ? 2'd3 : (user >= 4'd6) ? 2'd2 : (user >= 4'd3) ? 2'd1 : 2'd0;
                assign slot_field = user - 3 * user_word;

                always @(posedge read_clock) begin
                    field[20*lane+19:20*lane] <= data[20*slot_field +: 20];
                    hit[lane] <= returned_enable & (returned_word == user_word);
                end

                assign lane_fields[60*lane+20*memory+19:60*lane+20*memory] = field[20*lane+19:20*lane];
                assign lane_hits[3*lane+memory] = hit[lane];
            end

            always @(posedge read_clock) begin
                norm <= {returned_enable, returned_word, data[63:60]};
            end

            assign norm_parts[7*memory+6:7*memory] = norm;
        end
    endgenerate

endmodule
