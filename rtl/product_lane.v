module product_lane #(
    parameter LANES = 3
) (
    input clk,
    input reset,
    input scan_enable,
    input advance,
    input [59:0] channel_fields,
    input [2:0] channel_hits,
    input [31:0] residual,
    output [19:0] coefficient,
    output [57:0] lane_sum
);

    localparam TURN = 12 / LANES;
    localparam RESTART_PHASE = (TURN + 1) % TURN;

    wire lane_clock;
    reg [1:0] turn_cycle;
    reg [59:0] field_copy;
    reg [2:0] hit_copy;
    reg [19:0] coefficient_register;
    reg [29:0] digit_register;
    wire [19:0] selected;
    wire [29:0] selected_digits;
    wire [107:0] rows_real;
    wire [107:0] rows_imaginary;
    reg [107:0] partial_real;
    reg [107:0] partial_imaginary;
    wire [53:0] pair_real;
    wire [53:0] pair_imaginary;
    wire [26:0] product_real;
    wire [26:0] product_imaginary;
    reg [26:0] term_real;
    reg [26:0] term_imaginary;
    wire [28:0] base_real;
    wire [28:0] base_imaginary;
    wire [28:0] sum_real;
    wire [28:0] sum_imaginary;
    reg [28:0] accumulator_real;
    reg [28:0] accumulator_imaginary;
    reg first_term;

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

    // channel word destination
    always @(posedge lane_clock) begin
        field_copy <= channel_fields;
        hit_copy <= channel_hits;
    end

    assign selected = ({20{hit_copy[0]}} & field_copy[19:0]) | ({20{hit_copy[1]}} & field_copy[39:20]) | ({20{hit_copy[2]}} & field_copy[59:40]);

    booth_digits #(
        .MULTIPLIER_WIDTH(10)
    ) real_digits (
        .multiplier(selected[9:0]),
        .digits(selected_digits[14:0])
    );

    booth_digits #(
        .MULTIPLIER_WIDTH(10)
    ) imaginary_digits (
        .multiplier(selected[19:10]),
        .digits(selected_digits[29:15])
    );

    always @(posedge lane_clock) begin
        coefficient_register <= selected;
        digit_register <= selected_digits;
    end

    assign coefficient = coefficient_register;

    // conj(h) times r, first stage
    product_sum #(
        .MULTIPLIER_WIDTH(10),
        .MULTIPLICAND_WIDTH(16),
        .WIDTH(27),
        .SUBTRACT(0),
        .TARGET(4)
    ) real_rows (
        .first_digits(digit_register[14:0]),
        .first_multiplicand(residual[15:0]),
        .second_digits(digit_register[29:15]),
        .second_multiplicand(residual[31:16]),
        .reduced(rows_real)
    );

    product_sum #(
        .MULTIPLIER_WIDTH(10),
        .MULTIPLICAND_WIDTH(16),
        .WIDTH(27),
        .SUBTRACT(1),
        .TARGET(4)
    ) imaginary_rows (
        .first_digits(digit_register[14:0]),
        .first_multiplicand(residual[31:16]),
        .second_digits(digit_register[29:15]),
        .second_multiplicand(residual[15:0]),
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
        term_real <= product_real;
        term_imaginary <= product_imaginary;
    end

    // accumulation over the turn, restarted with the first user's term
    always @(posedge lane_clock) begin
        if (reset)
            first_term <= 1'b0;
        else
            first_term <= turn_cycle == RESTART_PHASE;
    end

    assign base_real = first_term ? 29'd0 : accumulator_real;
    assign base_imaginary = first_term ? 29'd0 : accumulator_imaginary;

    prefix_adder #(
        .WIDTH(29)
    ) real_accumulator (
        .a(base_real),
        .b({{2{term_real[26]}}, term_real}),
        .carry_in(1'b0),
        .sum(sum_real)
    );

    prefix_adder #(
        .WIDTH(29)
    ) imaginary_accumulator (
        .a(base_imaginary),
        .b({{2{term_imaginary[26]}}, term_imaginary}),
        .carry_in(1'b0),
        .sum(sum_imaginary)
    );

    always @(posedge lane_clock) begin
        accumulator_real <= sum_real;
        accumulator_imaginary <= sum_imaginary;
    end

    assign lane_sum = {accumulator_imaginary, accumulator_real};

endmodule
