module update_lane #(
    parameter LANES = 3,
    parameter LANE = 0
) (
    input clk,
    input reset,
    input scan_enable,
    input advance,
    input [19:0] coefficient,
    input [31:0] step,
    input [191:0] chunk,
    input chunk_first,
    input chunk_second,
    output [31:0] residual,
    output [31:0] residual_out
);

    localparam TURN = 12 / LANES;
    localparam LOOP = (LANES + 1) * TURN;
    localparam STEP_PHASE = (TURN + 7) % TURN;
    localparam COEFFICIENT_DELAY = TURN + 8;
    localparam WRITE_STAGE = TURN + 10;

    wire lane_clock;
    wire step_clock;
    wire first_clock;
    wire second_clock;
    reg [1:0] turn_cycle;
    reg [19:0] coefficient_line [0:COEFFICIENT_DELAY-2];
    wire [29:0] line_digits;
    reg [29:0] delayed;
    reg [31:0] step_copy;
    wire [107:0] rows_real;
    wire [107:0] rows_imaginary;
    reg [107:0] partial_real;
    reg [107:0] partial_imaginary;
    wire [53:0] pair_real;
    wire [53:0] pair_imaginary;
    wire [26:0] product_real;
    wire [26:0] product_imaginary;
    reg [26:0] correction_real;
    reg [26:0] correction_imaginary;
    wire [15:0] updated_real;
    wire [15:0] updated_imaginary;
    reg [31:0] ring [0:LOOP-1];
    reg tag_first;
    reg tag_second;
    wire [32*TURN-1:0] users;
    reg [TURN-1:0] inject;
    reg [31:0] injected;
    integer position;
    integer place;
    integer slot_user;

    clock_gate lane_gate (
        .clk(clk),
        .enable(advance | reset),
        .test_enable(scan_enable),
        .gated_clk(lane_clock)
    );

    always @(posedge lane_clock) begin
        if (reset)
            turn_cycle <= 2'd0;
        else if (turn_cycle == TURN - 1)
            turn_cycle <= 2'd0;
        else
            turn_cycle <= turn_cycle + 2'd1;
    end

    // coefficient delay to the update half, recoded in its last stage
    booth_digits #(
        .MULTIPLIER_WIDTH(10)
    ) real_digits (
        .multiplier(coefficient_line[COEFFICIENT_DELAY-2][9:0]),
        .digits(line_digits[14:0])
    );

    booth_digits #(
        .MULTIPLIER_WIDTH(10)
    ) imaginary_digits (
        .multiplier(coefficient_line[COEFFICIENT_DELAY-2][19:10]),
        .digits(line_digits[29:15])
    );

    always @(posedge lane_clock) begin
        coefficient_line[0] <= coefficient;
        for (position = 1; position < COEFFICIENT_DELAY - 1; position = position + 1)
            coefficient_line[position] <= coefficient_line[position-1];
        delayed <= line_digits;
    end

    // step destination, held for the turn
    clock_gate step_gate (
        .clk(clk),
        .enable((advance & (turn_cycle == STEP_PHASE)) | reset),
        .test_enable(scan_enable),
        .gated_clk(step_clock)
    );

    always @(posedge step_clock) begin
        step_copy <= step;
    end

    // step times h, first stage
    product_sum #(
        .MULTIPLIER_WIDTH(10),
        .MULTIPLICAND_WIDTH(16),
        .WIDTH(27),
        .SUBTRACT(1),
        .TARGET(4)
    ) real_rows (
        .first_digits(delayed[14:0]),
        .first_multiplicand(step_copy[15:0]),
        .second_digits(delayed[29:15]),
        .second_multiplicand(step_copy[31:16]),
        .reduced(rows_real)
    );

    product_sum #(
        .MULTIPLIER_WIDTH(10),
        .MULTIPLICAND_WIDTH(16),
        .WIDTH(27),
        .SUBTRACT(0),
        .TARGET(4)
    ) imaginary_rows (
        .first_digits(delayed[29:15]),
        .first_multiplicand(step_copy[15:0]),
        .second_digits(delayed[14:0]),
        .second_multiplicand(step_copy[31:16]),
        .reduced(rows_imaginary)
    );

    always @(posedge lane_clock) begin
        partial_real <= rows_real;
        partial_imaginary <= rows_imaginary;
    end

    // second stage
    carry_save_tree #(
        .ROWS(4),
        .WIDTH(27),
        .TARGET(2)
    ) real_tree (
        .rows(partial_real),
        .reduced(pair_real)
    );

    carry_save_tree #(
        .ROWS(4),
        .WIDTH(27),
        .TARGET(2)
    ) imaginary_tree (
        .rows(partial_imaginary),
        .reduced(pair_imaginary)
    );

    prefix_adder #(
        .WIDTH(27)
    ) real_adder (
        .a(pair_real[26:0]),
        .b(pair_real[53:27]),
        .carry_in(1'b0),
        .sum(product_real)
    );

    prefix_adder #(
        .WIDTH(27)
    ) imaginary_adder (
        .a(pair_imaginary[26:0]),
        .b(pair_imaginary[53:27]),
        .carry_in(1'b0),
        .sum(product_imaginary)
    );

    always @(posedge lane_clock) begin
        correction_real <= product_real;
        correction_imaginary <= product_imaginary;
    end

    // residual minus the rounded product
    residual_update real_update (
        .residual(ring[WRITE_STAGE][15:0]),
        .product(correction_real),
        .result(updated_real)
    );

    residual_update imaginary_update (
        .residual(ring[WRITE_STAGE][31:16]),
        .product(correction_imaginary),
        .result(updated_imaginary)
    );

    // residual chunk destination
    always @(posedge lane_clock) begin
        if (reset) begin
            tag_first <= 1'b0;
            tag_second <= 1'b0;
        end else begin
            tag_first <= chunk_first;
            tag_second <= chunk_second;
        end
    end

    clock_gate first_gate (
        .clk(clk),
        .enable((advance & tag_first) | reset),
        .test_enable(scan_enable),
        .gated_clk(first_clock)
    );

    clock_gate second_gate (
        .clk(clk),
        .enable((advance & tag_second) | reset),
        .test_enable(scan_enable),
        .gated_clk(second_clock)
    );

    genvar j;
    generate
        for (j = 0; j < TURN; j = j + 1) begin : load
            localparam SLOT_USER = LANES * j + LANE;
            reg [31:0] value;
            if (SLOT_USER < 6) begin : early
                always @(posedge first_clock) begin
                    value <= chunk[32*SLOT_USER+31:32*SLOT_USER];
                end
            end else begin : late
                always @(posedge second_clock) begin
                    value <= chunk[32*(SLOT_USER-6)+31:32*(SLOT_USER-6)];
                end
            end
            assign users[32*j+31:32*j] = value;
        end
    endgenerate

    // users enter the ring one a cycle, each as its old value passes
    always @(posedge lane_clock) begin
        if (reset)
            inject <= {TURN{1'b0}};
        else
            inject <= {inject[TURN-2:0], tag_second};
    end

    always @(*) begin
        injected = 32'd0;
        for (slot_user = 0; slot_user < TURN; slot_user = slot_user + 1)
            injected = injected | ({32{inject[slot_user]}} & users[32*slot_user +: 32]);
    end

    // residual ring, one place per slot and user
    always @(posedge lane_clock) begin
        for (place = 1; place < LOOP; place = place + 1)
            ring[place] <= ring[place-1];
        ring[WRITE_STAGE+1] <= {updated_imaginary, updated_real};
        ring[0] <= (|inject) ? injected : ring[LOOP-1];
    end

    assign residual = ring[0];
    assign residual_out = ring[WRITE_STAGE+1];

    // a write past the last place of the ring, or a loop over 18 cycles, would hand the next
    // antenna a residual that is not yet updated
    always @(posedge lane_clock) begin
        if (!reset)
            assert (WRITE_STAGE + 1 < LOOP && LOOP <= 18) else $error("update_lane: residual written at stage %0d of a %0d-cycle loop", WRITE_STAGE, LOOP);
    end

endmodule
