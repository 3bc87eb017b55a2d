module prefix_adder #(
    parameter WIDTH = 16
) (
    input [WIDTH-1:0] a,
    input [WIDTH-1:0] b,
    input carry_in,
    output [WIDTH-1:0] sum
);

    function integer level_count;
        input integer width;
        integer span;
        begin
            level_count = 0;
            span = 1;
            while (span < width) begin
                span = span * 2;
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(WIDTH);

    wire [WIDTH-1:0] propagate;
    wire [WIDTH-1:0] group_generate [0:LEVELS];
    wire [WIDTH-1:0] group_propagate [0:LEVELS];
    wire [WIDTH:0] carry;

    assign propagate = a ^ b;

    // carry_in folds into bit 0
    assign group_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};
    assign group_propagate[0] = propagate;

    // kogge-stone tree
    genvar level;
    genvar bit_index;
    generate
        for (level = 1; level <= LEVELS; level = level + 1) begin : tree
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : node
                if (bit_index >= (1 << (level - 1))) begin : merge
                    assign group_generate[level][bit_index] = group_generate[level-1][bit_index] | (group_propagate[level-1][bit_index] & group_generate[level-1][bit_index-(1<<(level-1))]);
                    assign group_propagate[level][bit_index] = group_propagate[level-1][bit_index] & group_propagate[level-1][bit_index-(1<<(level-1))];
                end else begin : pass
                    assign group_generate[level][bit_index] = group_generate[level-1][bit_index];
                    assign group_propagate[level][bit_index] = group_propagate[level-1][bit_index];
                end
            end
        end
    endgenerate

    assign carry = {group_generate[LEVELS], carry_in};
    assign sum = propagate ^ carry[WIDTH-1:0];

endmodule
