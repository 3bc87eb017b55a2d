module booth_digits #(
    parameter MULTIPLIER_WIDTH = 10
) (
    input [MULTIPLIER_WIDTH-1:0] multiplier,
    output [3*(MULTIPLIER_WIDTH/2)-1:0] digits
);

    wire [MULTIPLIER_WIDTH:0] padded;

    assign padded = {multiplier, 1'b0};

    // radix-4 recoding into negative, two and one
    genvar digit;
    generate
        for (digit = 0; digit < MULTIPLIER_WIDTH / 2; digit = digit + 1) begin : recode
            wire [2:0] window;
            assign window = padded[2*digit+2:2*digit];
            assign digits[3*digit] = window[1] ^ window[0];
            assign digits[3*digit+1] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
            assign digits[3*digit+2] = window[2];
        end
    endgenerate

endmodule
