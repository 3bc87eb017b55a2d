module step_limit (
    input [42:0] total,
    input [3:0] shift,
    output [15:0] step
);

    wire signed [32:0] upper;
    wire signed [32:0] shifted;
    wire [15:0] ones_above;
    wire [15:0] zeros_above;
    wire fits;

    assign upper = total[42:10];
    assign shifted = upper >>> shift;

    // the bits above the step, checked for each shift beside the shifter itself
    genvar amount;
    generate
        for (amount = 0; amount < 16; amount = amount + 1) begin : range
            assign ones_above[amount] = &upper[32:15+amount];
            assign zeros_above[amount] = ~(|upper[32:15+amount]);
        end
    endgenerate

    assign fits = ones_above[shift] | zeros_above[shift];
    assign step = fits ? shifted[15:0] : (upper[32] ? 16'h8000 : 16'h7FFF);

endmodule
