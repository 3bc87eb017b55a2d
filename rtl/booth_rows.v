module booth_rows #(
    parameter MULTIPLIER_WIDTH = 10,
    parameter MULTIPLICAND_WIDTH = 16,
    parameter WIDTH = 27
) (
    input [3*(MULTIPLIER_WIDTH/2)-1:0] digits,
    input [MULTIPLICAND_WIDTH-1:0] multiplicand,
    input negate,
    output [(MULTIPLIER_WIDTH/2+1)*WIDTH-1:0] rows
);

    localparam DIGITS = MULTIPLIER_WIDTH / 2;
    localparam M = MULTIPLICAND_WIDTH;

    // sign-extension constant of every row, minus one at the top of each
    function [WIDTH-1:0] extension;
        input integer count;
        integer digit;
        begin
            extension = {WIDTH{1'b0}};
            for (digit = 0; digit < count; digit = digit + 1)
                extension = extension - ({{(WIDTH-1){1'b0}}, 1'b1} << (M + 2 * digit));
        end
    endfunction

    wire [M+1:0] extended;
    wire [WIDTH-1:0] negations;

    assign extended = {multiplicand[M-1], multiplicand, 1'b0};

    genvar digit;
    genvar position;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : row
            wire one;
            wire two;
            wire negative;
            wire [M:0] partial;
            wire [M:0] shaped;

            assign one = digits[3*digit];
            assign two = digits[3*digit+1];
            assign negative = digits[3*digit+2] ^ negate;

            for (position = 0; position <= M; position = position + 1) begin : select
                assign partial[position] = ((one & extended[position+1]) | (two & extended[position])) ^ negative;
            end

            assign shaped = {~partial[M], partial[M-1:0]};

            if (2 * digit + M + 1 <= WIDTH) begin : fit
                assign rows[(digit+1)*WIDTH-1:digit*WIDTH] = {{(WIDTH-M-1){1'b0}}, shaped} << (2 * digit);
            end else begin : clip
                assign rows[(digit+1)*WIDTH-1:digit*WIDTH] = {shaped[WIDTH-2*digit-1:0], {(2*digit){1'b0}}};
            end

            assign negations[2*digit] = negative;
            if (2 * digit + 1 < WIDTH) begin : gap
                assign negations[2*digit+1] = 1'b0;
            end
        end

        if (2 * DIGITS < WIDTH) begin : upper
            assign negations[WIDTH-1:2*DIGITS] = {(WIDTH-2*DIGITS){1'b0}};
        end
    endgenerate

    // the extension constant has no bits below M, so the negation bits share its row
    assign rows[(DIGITS+1)*WIDTH-1:DIGITS*WIDTH] = extension(DIGITS) | negations;

endmodule
