module step_scaler #(
    parameter LANES = 3
) (
    input clk,
    input reset,
    input scan_enable,
    input advance,
    input [LANES*58-1:0] lane_sums,
    input [20:0] norm_parts,
    input take,
    input [255:0] sample_init,
    output [31:0] step,
    output [255:0] samples
);

    localparam TURN = 12 / LANES;
    localparam SLOTS = LANES + 1;
    localparam LOOP = SLOTS * TURN;
    localparam GATHER_PHASE = (2 * TURN + 2) % TURN;
    localparam TOTAL_PHASE = (TURN + 3) % TURN;
    localparam MULTIPLY_PHASE = (TURN + 4) % TURN;
    localparam ADD_PHASE = (TURN + 5) % TURN;
    localparam ROUND_PHASE = (TURN + 6) % TURN;
    localparam SAMPLE_PHASE = (TURN + 7) % TURN;
    localparam NORM_PHASE = TURN - 1;
    localparam LOAD_DELAY = 5 + 9 % TURN;
    localparam LOAD_OFFSET = LOAD_DELAY - 7;
    localparam LOAD_POSITION = 1 + (LOAD_OFFSET - (TURN + 7) + LOOP) / TURN;

    wire scaler_clock;
    wire gather_clock;
    wire total_clock;
    wire multiply_clock;
    wire add_clock;
    wire round_clock;
    wire sample_clock;
    wire norm_clock;
    wire init_clock;
    reg [1:0] turn_cycle;

    reg [LANES*58-1:0] sum_copy;
    wire [LANES*30-1:0] real_terms;
    wire [LANES*30-1:0] imaginary_terms;
    wire [59:0] real_pair;
    wire [59:0] imaginary_pair;
    wire [29:0] real_total;
    wire [29:0] imaginary_total;
    reg [29:0] inner_real;
    reg [29:0] inner_imaginary;

    reg [20:0] part_copy;
    wire [15:0] norm_gather;
    reg [15:0] norm_held;
    wire [20:0] held_digits;
    reg [20:0] mantissa_digits;
    reg [3:0] exponent;

    wire [4:0] shift;
    wire [128:0] scaled_real;
    wire [128:0] scaled_imaginary;
    reg [128:0] scaled_real_rows;
    reg [128:0] scaled_imaginary_rows;
    wire [85:0] scaled_real_pair;
    wire [85:0] scaled_imaginary_pair;
    reg [3:0] shift_multiply;
    wire [42:0] rounded_real;
    wire [42:0] rounded_imaginary;
    reg [42:0] total_real;
    reg [42:0] total_imaginary;
    reg [3:0] shift_real;
    reg [3:0] shift_imaginary;
    wire [15:0] step_real;
    wire [15:0] step_imaginary;
    reg [31:0] step_register;

    reg [255:0] sample_ring [0:SLOTS-1];
    reg [255:0] init_copy;
    reg [LOAD_DELAY-2:0] take_line;
    wire [15:0] sample_real;
    wire [15:0] sample_imaginary;
    integer position;

    clock_gate scaler_gate (
        .clk(clk),
        .enable(advance | reset),
        .test_enable(scan_enable),
        .gated_clk(scaler_clock)
    );

    always @(posedge scaler_clock) begin
        if (reset)
            turn_cycle <= 2'd0;
        else if (turn_cycle == TURN - 1)
            turn_cycle <= 2'd0;
        else
            turn_cycle <= turn_cycle + 2'd1;
    end

    // lane sums arrive once a turn
    clock_gate gather_gate (
        .clk(clk),
        .enable((advance & (turn_cycle == GATHER_PHASE)) | reset),
        .test_enable(scan_enable),
        .gated_clk(gather_clock)
    );

    always @(posedge gather_clock) begin
        sum_copy <= lane_sums;
    end

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : widen
            assign real_terms[30*lane+29:30*lane] = {sum_copy[58*lane+28], sum_copy[58*lane+28:58*lane]};
            assign imaginary_terms[30*lane+29:30*lane] = {sum_copy[58*lane+57], sum_copy[58*lane+57:58*lane+29]};
        end
    endgenerate

    // inner product across the lanes
    carry_save_tree #(
        .ROWS(LANES),
        .WIDTH(30),
        .TARGET(2)
    ) real_tree (
        .rows(real_terms),
        .reduced(real_pair)
    );

    carry_save_tree #(
        .ROWS(LANES),
        .WIDTH(30),
        .TARGET(2)
    ) imaginary_tree (
        .rows(imaginary_terms),
        .reduced(imaginary_pair)
    );

    prefix_adder #(
        .WIDTH(30)
    ) real_adder (
        .a(real_pair[29:0]),
        .b(real_pair[59:30]),
        .carry_in(1'b0),
        .sum(real_total)
    );

    prefix_adder #(
        .WIDTH(30)
    ) imaginary_adder (
        .a(imaginary_pair[29:0]),
        .b(imaginary_pair[59:30]),
        .carry_in(1'b0),
        .sum(imaginary_total)
    );

    clock_gate total_gate (
        .clk(clk),
        .enable((advance & (turn_cycle == TOTAL_PHASE)) | reset),
        .test_enable(scan_enable),
        .gated_clk(total_clock)
    );

    always @(posedge total_clock) begin
        inner_real <= real_total;
        inner_imaginary <= imaginary_total;
    end

    // inverse norm, a nibble from each channel word
    always @(posedge scaler_clock) begin
        part_copy <= norm_parts;
    end

    genvar nibble;
    generate
        for (nibble = 0; nibble < 4; nibble = nibble + 1) begin : gather
            wire [2:0] match;
            reg [3:0] value;

            assign match[0] = part_copy[6] & (part_copy[5:4] == nibble);
            assign match[1] = part_copy[13] & (part_copy[12:11] == nibble);
            assign match[2] = part_copy[20] & (part_copy[19:18] == nibble);

            always @(posedge scaler_clock) begin
                if (|match)
                    value <= ({4{match[0]}} & part_copy[3:0]) | ({4{match[1]}} & part_copy[10:7]) | ({4{match[2]}} & part_copy[17:14]);
            end

            assign norm_gather[4*nibble+3:4*nibble] = value;
        end
    endgenerate

    clock_gate norm_gate (
        .clk(clk),
        .enable((advance & (turn_cycle == NORM_PHASE)) | reset),
        .test_enable(scan_enable),
        .gated_clk(norm_clock)
    );

    booth_digits #(
        .MULTIPLIER_WIDTH(14)
    ) mantissa_recode (
        .multiplier({2'b00, norm_held[11:0]}),
        .digits(held_digits)
    );

    always @(posedge norm_clock) begin
        norm_held <= norm_gather;
        mantissa_digits <= held_digits;
        exponent <= norm_held[15:12];
    end

    // mantissa times the inner product, with the rounding term folded in
    assign shift = 5'd25 - {1'b0, exponent};

    scale_rows real_scale (
        .digits(mantissa_digits),
        .shift(shift),
        .value(inner_real),
        .reduced(scaled_real)
    );

    scale_rows imaginary_scale (
        .digits(mantissa_digits),
        .shift(shift),
        .value(inner_imaginary),
        .reduced(scaled_imaginary)
    );

    clock_gate multiply_gate (
        .clk(clk),
        .enable((advance & (turn_cycle == MULTIPLY_PHASE)) | reset),
        .test_enable(scan_enable),
        .gated_clk(multiply_clock)
    );

    always @(posedge multiply_clock) begin
        scaled_real_rows <= scaled_real;
        scaled_imaginary_rows <= scaled_imaginary;
        shift_multiply <= ~exponent;
    end

    carry_save_tree #(
        .ROWS(3),
        .WIDTH(43),
        .TARGET(2)
    ) real_last (
        .rows(scaled_real_rows),
        .reduced(scaled_real_pair)
    );

    carry_save_tree #(
        .ROWS(3),
        .WIDTH(43),
        .TARGET(2)
    ) imaginary_last (
        .rows(scaled_imaginary_rows),
        .reduced(scaled_imaginary_pair)
    );

    prefix_adder #(
        .WIDTH(43)
    ) real_round (
        .a(scaled_real_pair[42:0]),
        .b(scaled_real_pair[85:43]),
        .carry_in(1'b0),
        .sum(rounded_real)
    );

    prefix_adder #(
        .WIDTH(43)
    ) imaginary_round (
        .a(scaled_imaginary_pair[42:0]),
        .b(scaled_imaginary_pair[85:43]),
        .carry_in(1'b0),
        .sum(rounded_imaginary)
    );

    clock_gate add_gate (
        .clk(clk),
        .enable((advance & (turn_cycle == ADD_PHASE)) | reset),
        .test_enable(scan_enable),
        .gated_clk(add_clock)
    );

    always @(posedge add_clock) begin
        total_real <= rounded_real;
        total_imaginary <= rounded_imaginary;
        shift_real <= shift_multiply;
        shift_imaginary <= shift_multiply;
    end

    // shift by 25 - e and saturate
    step_limit real_limit (
        .total(total_real),
        .shift(shift_real),
        .step(step_real)
    );

    step_limit imaginary_limit (
        .total(total_imaginary),
        .shift(shift_imaginary),
        .step(step_imaginary)
    );

    clock_gate round_gate (
        .clk(clk),
        .enable((advance & (turn_cycle == ROUND_PHASE)) | reset),
        .test_enable(scan_enable),
        .gated_clk(round_clock)
    );

    always @(posedge round_clock) begin
        step_register <= {step_imaginary, step_real};
    end

    assign step = step_register;

    // sample ring, shifted once a turn as each slot takes its step
    sample_add real_sample (
        .sample(sample_ring[0][15:0]),
        .step(step_register[15:0]),
        .result(sample_real)
    );

    sample_add imaginary_sample (
        .sample(sample_ring[0][31:16]),
        .step(step_register[31:16]),
        .result(sample_imaginary)
    );

    always @(posedge scaler_clock) begin
        if (reset)
            take_line <= {(LOAD_DELAY-1){1'b0}};
        else
            take_line <= {take_line[LOAD_DELAY-3:0], take};
    end

    clock_gate init_gate (
        .clk(clk),
        .enable((advance & take_line[2]) | reset),
        .test_enable(scan_enable),
        .gated_clk(init_clock)
    );

    always @(posedge init_clock) begin
        init_copy <= sample_init;
    end

    clock_gate sample_gate (
        .clk(clk),
        .enable((advance & (turn_cycle == SAMPLE_PHASE)) | reset),
        .test_enable(scan_enable),
        .gated_clk(sample_clock)
    );

    always @(posedge sample_clock) begin
        for (position = 1; position < SLOTS; position = position + 1)
            sample_ring[position] <= sample_ring[position-1];
        sample_ring[0] <= sample_ring[SLOTS-1];
        sample_ring[1] <= {sample_imaginary, sample_real, sample_ring[0][255:32]};
        if (take_line[LOAD_DELAY-2])
            sample_ring[LOAD_POSITION] <= init_copy;
    end

    assign samples = sample_ring[1];

endmodule
