module product_sum #(
    parameter MULTIPLIER_WIDTH = 10,
    parameter MULTIPLICAND_WIDTH = 16,
    parameter WIDTH = 27,
    parameter SUBTRACT = 0,
    parameter TARGET = 2
) (
    input [3*(MULTIPLIER_WIDTH/2)-1:0] first_digits,
    input [MULTIPLICAND_WIDTH-1:0] first_multiplicand,
    input [3*(MULTIPLIER_WIDTH/2)-1:0] second_digits,
    input [MULTIPLICAND_WIDTH-1:0] second_multiplicand,
    output [TARGET*WIDTH-1:0] reduced
);

    localparam ROWS = MULTIPLIER_WIDTH / 2 + 1;

    wire [ROWS*WIDTH-1:0] first_rows;
    wire [ROWS*WIDTH-1:0] second_rows;

    booth_rows #(
        .MULTIPLIER_WIDTH(MULTIPLIER_WIDTH),
        .MULTIPLICAND_WIDTH(MULTIPLICAND_WIDTH),
        .WIDTH(WIDTH)
    ) first (
        .digits(first_digits),
        .multiplicand(first_multiplicand),
        .negate(1'b0),
        .rows(first_rows)
    );

    booth_rows #(
        .MULTIPLIER_WIDTH(MULTIPLIER_WIDTH),
        .MULTIPLICAND_WIDTH(MULTIPLICAND_WIDTH),
        .WIDTH(WIDTH)
    ) second (
        .digits(second_digits),
        .multiplicand(second_multiplicand),
        .negate(SUBTRACT != 0),
        .rows(second_rows)
    );

    carry_save_tree #(
        .ROWS(2 * ROWS),
        .WIDTH(WIDTH),
        .TARGET(TARGET)
    ) tree (
        .rows({second_rows, first_rows}),
        .reduced(reduced)
    );

endmodule
