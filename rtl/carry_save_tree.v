module carry_save_tree #(
    parameter ROWS = 3,
    parameter WIDTH = 8,
    parameter TARGET = 2
) (
    input [ROWS*WIDTH-1:0] rows,
    output [TARGET*WIDTH-1:0] reduced
);

    genvar group;
    generate
        if (ROWS == TARGET) begin : done
            assign reduced = rows;
        end else if (ROWS < TARGET) begin : padded
            assign reduced = {{((TARGET-ROWS)*WIDTH){1'b0}}, rows};
        end else begin : layer
            localparam GROUPS = ROWS / 3;
            localparam LEFT = ROWS - 3 * GROUPS;
            localparam NEXT = 2 * GROUPS + LEFT;

            wire [NEXT*WIDTH-1:0] next_rows;

            // full adders, three rows into two
            for (group = 0; group < GROUPS; group = group + 1) begin : adder
                wire [WIDTH-1:0] x;
                wire [WIDTH-1:0] y;
                wire [WIDTH-1:0] z;
                wire [WIDTH-1:0] majority;
                assign x = rows[(3*group+1)*WIDTH-1:3*group*WIDTH];
                assign y = rows[(3*group+2)*WIDTH-1:(3*group+1)*WIDTH];
                assign z = rows[(3*group+3)*WIDTH-1:(3*group+2)*WIDTH];
                assign majority = (x & y) | (x & z) | (y & z);
                assign next_rows[(2*group+1)*WIDTH-1:2*group*WIDTH] = x ^ y ^ z;
                assign next_rows[(2*group+2)*WIDTH-1:(2*group+1)*WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            if (LEFT != 0) begin : rest
                assign next_rows[NEXT*WIDTH-1:2*GROUPS*WIDTH] = rows[ROWS*WIDTH-1:3*GROUPS*WIDTH];
            end

            carry_save_tree #(
                .ROWS(NEXT),
                .WIDTH(WIDTH),
                .TARGET(TARGET)
            ) next (
                .rows(next_rows),
                .reduced(reduced)
            );
        end
    endgenerate

endmodule
