module scale_rows (
    input [20:0] digits,
    input [4:0] shift,
    input [29:0] value,
    output [128:0] reduced
);

    wire [343:0] rows;
    wire [42:0] half;
    wire [42:0] rounding;

    booth_rows #(
        .MULTIPLIER_WIDTH(14),
        .MULTIPLICAND_WIDTH(30),
        .WIDTH(43)
    ) products (
        .digits(digits),
        .multiplicand(value),
        .negate(1'b0),
        .rows(rows)
    );

    // 2^(k-1) for a positive inner product, 2^(k-1) - 1 for a negative one
    assign half = {{42{1'b0}}, 1'b1} << (shift - 5'd1);
    assign rounding = value[29] ? half - 43'd1 : half;

    carry_save_tree #(
        .ROWS(9),
        .WIDTH(43),
        .TARGET(3)
    ) tree (
        .rows({rounding, rows}),
        .reduced(reduced)
    );

endmodule
