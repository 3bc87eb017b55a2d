module sample_add (
    input [15:0] sample,
    input [15:0] step,
    output [15:0] result
);

    wire [16:0] sum;

    prefix_adder #(
        .WIDTH(17)
    ) adder (
        .a({sample[15], sample}),
        .b({step[15], step}),
        .carry_in(1'b0),
        .sum(sum)
    );

    assign result = (sum[16] == sum[15]) ? sum[15:0] : (sum[16] ? 16'h8000 : 16'h7FFF);

endmodule
