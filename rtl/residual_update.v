module residual_update (
    input [15:0] residual,
    input [26:0] product,
    output [15:0] result
);

    wire round_up;
    wire [18:0] difference;
    wire high;
    wire low;

    // rnd(product, 9) is (product >>> 9) plus round_up, with ties away from zero
    assign round_up = product[8] & (~product[26] | (|product[7:0]));

    // residual - (product >>> 9) - round_up = residual + ~(product >>> 9) + ~round_up
    prefix_adder #(
        .WIDTH(19)
    ) adder (
        .a({{3{residual[15]}}, residual}),
        .b(~{product[26], product[26:9]}),
        .carry_in(~round_up),
        .sum(difference)
    );

    assign high = ~difference[18] & (|difference[17:15]);
    assign low = difference[18] & ~(&difference[17:15]);
    assign result = high ? 16'h7FFF : (low ? 16'h8000 : difference[15:0]);

endmodule
