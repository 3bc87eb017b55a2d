module sweep_control #(
    parameter LANES = 3
) (
    input clk,
    input reset,
    input scan_enable,
    input advance,
    input head_valid,
    input head_sweep,
    input [4:0] head_group,
    input [7:0] head_index,
    input [7:0] head_row,
    input [1:0] head_memory,
    output reg take,
    output reg take_sweep,
    output reg [7:0] take_index,
    output reg finish,
    output reg finish_sweep,
    output reg [4:0] finish_group,
    output reg [7:0] finish_index,
    output reg [2:0] request_enable,
    output reg [23:0] request_row,
    output reg [5:0] request_word,
    output reg [1:0] request_cycle,
    output pipeline_empty
);

    localparam TURN = 12 / LANES;
    localparam SLOTS = LANES + 1;
    localparam LOOP = SLOTS * TURN;
    localparam DECIDE_PHASE = (8 * TURN - 7) % TURN;

    // slot record
    localparam ACTIVE = 27;
    localparam ANTENNA = 24;
    localparam SWEEP = 23;
    localparam GROUP = 18;
    localparam INDEX = 10;
    localparam ROW = 2;
    localparam MEMORY = 0;

    wire control_clock;
    reg [1:0] turn_cycle;
    reg [27:0] slot [0:SLOTS-1];
    reg [4:0] idle_cycles;
    wire [27:0] current;
    wire deciding;
    wire finishing;
    wire loading;
    wire stepping;
    wire [2:0] memory_step;
    wire [27:0] following;
    wire [27:0] requested;
    wire [1:0] word_cycle;
    wire [2:0] first_offset;
    wire [2:0] second_offset;
    wire [7:0] first_row;
    wire [7:0] second_row;
    wire [1:0] first_memory;
    wire [1:0] second_memory;
    reg any_active;
    integer position;
    integer entry;
    integer memory;
    integer target;

    clock_gate control_gate (
        .clk(clk),
        .enable(advance | reset),
        .test_enable(scan_enable),
        .gated_clk(control_clock)
    );

    always @(posedge control_clock) begin
        if (reset)
            turn_cycle <= 2'd0;
        else if (turn_cycle == TURN - 1)
            turn_cycle <= 2'd0;
        else
            turn_cycle <= turn_cycle + 2'd1;
    end

    // slot decision, seven cycles before the slot's turn
    assign deciding = turn_cycle == DECIDE_PHASE;
    assign current = slot[0];
    assign finishing = current[ACTIVE] & (current[ANTENNA+2:ANTENNA] == 3'd7);
    assign loading = (~current[ACTIVE] | finishing) & head_valid;
    assign stepping = current[ACTIVE] & ~finishing;

    // four words on: one row and one memory further, with a carry out of memory 2
    assign memory_step = {1'b0, current[MEMORY+1:MEMORY]} + 3'd1;
    assign following = loading ? {1'b1, 3'd0, head_sweep, head_group, head_index, head_row, head_memory}
                     : stepping ? {1'b1, current[ANTENNA+2:ANTENNA] + 3'd1, current[SWEEP:INDEX],
                                   current[ROW+7:ROW] + ((memory_step == 3'd3) ? 8'd2 : 8'd1),
                                   (memory_step == 3'd3) ? 2'd0 : memory_step[1:0]}
                     : {1'b0, current[26:0]};

    always @(posedge control_clock) begin
        if (reset) begin
            for (position = 0; position < SLOTS; position = position + 1)
                slot[position] <= 28'd0;
        end else if (deciding) begin
            for (position = 2; position < SLOTS; position = position + 1)
                slot[position] <= slot[position-1];
            slot[1] <= following;
            slot[0] <= slot[SLOTS-1];
        end
    end

    always @(posedge control_clock) begin
        if (reset) begin
            take <= 1'b0;
            finish <= 1'b0;
        end else begin
            take <= deciding & loading;
            finish <= deciding & finishing;
        end
    end

    always @(posedge control_clock) begin
        take_sweep <= head_sweep;
        take_index <= head_index;
        finish_sweep <= current[SWEEP];
        finish_group <= current[GROUP+4:GROUP];
        finish_index <= current[INDEX+7:INDEX];
    end

    // channel words of the turn, one a cycle at 3 lanes and two at 4
    assign requested = deciding ? following : slot[1];
    assign word_cycle = (turn_cycle >= DECIDE_PHASE) ? turn_cycle - DECIDE_PHASE : turn_cycle + TURN - DECIDE_PHASE;
    assign first_offset = {1'b0, requested[MEMORY+1:MEMORY]} + {1'b0, word_cycle};
    assign second_offset = first_offset + 3'd1;
    assign first_row = requested[ROW+7:ROW] + ((first_offset >= 3'd3) ? 8'd1 : 8'd0);
    assign second_row = requested[ROW+7:ROW] + ((second_offset >= 3'd3) ? 8'd1 : 8'd0);
    assign first_memory = (first_offset >= 3'd3) ? first_offset[1:0] - 2'd3 : first_offset[1:0];
    assign second_memory = (second_offset >= 3'd3) ? second_offset[1:0] - 2'd3 : second_offset[1:0];

    always @(posedge control_clock) begin
        if (reset) begin
            request_enable <= 3'd0;
        end else begin
            for (memory = 0; memory < 3; memory = memory + 1)
                request_enable[memory] <= requested[ACTIVE] & ((first_memory == memory) | ((LANES == 4) & (second_memory == memory)));
        end
    end

    always @(posedge control_clock) begin
        request_cycle <= word_cycle;
        for (target = 0; target < 3; target = target + 1) begin
            request_row[8*target +: 8] <= (first_memory == target) ? first_row : second_row;
            request_word[2*target +: 2] <= (first_memory == target) ? word_cycle : word_cycle + 2'd1;
        end
    end

    // drained once no slot has been busy for a whole loop
    always @(*) begin
        any_active = 1'b0;
        for (entry = 0; entry < SLOTS; entry = entry + 1)
            any_active = any_active | slot[entry][ACTIVE];
    end

    always @(posedge control_clock) begin
        if (reset | any_active)
            idle_cycles <= 5'd0;
        else if (idle_cycles != LOOP)
            idle_cycles <= idle_cycles + 5'd1;
    end

    assign pipeline_empty = idle_cycles == LOOP;

endmodule
