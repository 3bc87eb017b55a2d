module precoder_node #(
    parameter LANES = 3
) (
    input clk,
    input rst_n,
    input ring_in_valid,
    input ring_in_first,
    input ring_in_sweep,
    input [4:0] ring_in_group,
    input [7:0] ring_in_index,
    input [127:0] ring_in_data,
    output ring_in_ready,
    input channel_valid,
    input [63:0] channel_data,
    output channel_ready,
    input pclk,
    input presetn,
    input psel,
    input penable,
    input pwrite,
    input [11:0] paddr,
    input [31:0] pwdata,
    output [31:0] prdata,
    output pready,
    output pslverr,
    input scan_enable,
    input [16:0] scan_in,
    output [16:0] scan_out,
    input ring_out_ready,
    output ring_out_valid,
    output ring_out_first,
    output ring_out_sweep,
    output [4:0] ring_out_group,
    output [7:0] ring_out_index,
    output [127:0] ring_out_data,
    input tx_ready,
    output tx_valid,
    output tx_first,
    output [7:0] tx_index,
    output [127:0] tx_data
);

    // sections of the strip: west memories, one per lane, scaler and scheduler, east memories and egress
    localparam WEST = 0;
    localparam CENTER = LANES + 1;
    localparam EAST = LANES + 2;
    localparam SECTIONS = LANES + 3;

    wire reset;
    wire apb_reset;
    reg compute_reset;

    reg [SECTIONS-1:0] ring_ready_copy;
    reg [SECTIONS-1:0] tx_ready_copy;
    reg [SECTIONS-1:0] freeze_copy;
    wire [SECTIONS-1:0] advance;

    wire head_valid;
    wire head_sweep;
    wire [4:0] head_group;
    wire [7:0] head_index;
    wire [7:0] head_row;
    wire [1:0] head_memory;
    wire [191:0] chunk;
    wire chunk_first;
    wire chunk_second;
    wire fence_arm;
    wire fence_release;
    wire fence_reached;
    wire take;
    wire take_sweep;
    wire [7:0] take_index;
    wire finish;
    wire finish_sweep;
    wire [4:0] finish_group;
    wire [7:0] finish_index;
    wire [2:0] request_enable;
    wire [23:0] request_row;
    wire [5:0] request_word;
    wire [1:0] request_cycle;
    wire pipeline_empty;
    wire freeze;
    wire [LANES*60-1:0] lane_fields;
    wire [LANES*3-1:0] lane_hits;
    wire [20:0] norm_parts;
    wire [LANES*20-1:0] coefficients;
    wire [LANES*32-1:0] residuals;
    wire [LANES*32-1:0] residuals_out;
    wire [LANES*58-1:0] lane_sums;
    wire [31:0] step;
    wire [255:0] samples;
    wire [255:0] sample_init;

    wire [15:0] discard_count;
    wire [15:0] overwrite_count;
    wire [15:0] empty_count;
    wire [31:0] tx_count;
    wire [15:0] held_discard_count;
    wire [15:0] held_overwrite_count;
    wire [15:0] held_empty_count;
    wire [31:0] held_tx_count;
    wire counter_request;
    wire counter_acknowledge;
    wire load_request;
    wire [4:0] load_first;
    wire [4:0] load_count;
    wire load_acknowledge;

    // resets
    reset_synchronizer clk_reset (
        .clk(clk),
        .reset_n(rst_n),
        .reset(reset)
    );

    reset_synchronizer pclk_reset (
        .clk(pclk),
        .reset_n(presetn),
        .reset(apb_reset)
    );

    always @(posedge clk) begin
        compute_reset <= reset;
    end

    // ready and freeze copies, one set per section
    always @(posedge clk) begin
        if (reset) begin
            ring_ready_copy <= {SECTIONS{1'b0}};
            tx_ready_copy <= {SECTIONS{1'b0}};
            freeze_copy <= {SECTIONS{1'b0}};
        end else begin
            ring_ready_copy <= {SECTIONS{ring_out_ready}};
            tx_ready_copy <= {SECTIONS{tx_ready}};
            freeze_copy <= {SECTIONS{freeze}};
        end
    end

    assign advance = ring_ready_copy & tx_ready_copy & ~freeze_copy;

    residual_buffer buffer (
        .clk(clk),
        .reset(reset),
        .scan_enable(scan_enable),
        .advance(advance[WEST]),
        .ring_in_valid(ring_in_valid),
        .ring_in_first(ring_in_first),
        .ring_in_sweep(ring_in_sweep),
        .ring_in_group(ring_in_group),
        .ring_in_index(ring_in_index),
        .ring_in_data(ring_in_data),
        .ring_in_ready(ring_in_ready),
        .take(take),
        .head_valid(head_valid),
        .head_sweep(head_sweep),
        .head_group(head_group),
        .head_index(head_index),
        .head_row(head_row),
        .head_memory(head_memory),
        .chunk(chunk),
        .chunk_first(chunk_first),
        .chunk_second(chunk_second),
        .fence_arm(fence_arm),
        .fence_release(fence_release),
        .fence_reached(fence_reached),
        .discard_count(discard_count)
    );

    sweep_control #(
        .LANES(LANES)
    ) control (
        .clk(clk),
        .reset(reset),
        .scan_enable(scan_enable),
        .advance(advance[CENTER]),
        .head_valid(head_valid),
        .head_sweep(head_sweep),
        .head_group(head_group),
        .head_index(head_index),
        .head_row(head_row),
        .head_memory(head_memory),
        .take(take),
        .take_sweep(take_sweep),
        .take_index(take_index),
        .finish(finish),
        .finish_sweep(finish_sweep),
        .finish_group(finish_group),
        .finish_index(finish_index),
        .request_enable(request_enable),
        .request_row(request_row),
        .request_word(request_word),
        .request_cycle(request_cycle),
        .pipeline_empty(pipeline_empty)
    );

    channel_store #(
        .LANES(LANES)
    ) channels (
        .clk(clk),
        .reset(reset),
        .scan_enable(scan_enable),
        .advance_west(advance[WEST]),
        .advance_east(advance[EAST]),
        .request_enable(request_enable),
        .request_row(request_row),
        .request_word(request_word),
        .request_cycle(request_cycle),
        .lane_fields(lane_fields),
        .lane_hits(lane_hits),
        .norm_parts(norm_parts),
        .channel_valid(channel_valid),
        .channel_data(channel_data),
        .channel_ready(channel_ready),
        .load_request(load_request),
        .load_first(load_first),
        .load_count(load_count),
        .load_acknowledge(load_acknowledge),
        .pipeline_empty(pipeline_empty),
        .fence_reached(fence_reached),
        .fence_arm(fence_arm),
        .fence_release(fence_release),
        .freeze(freeze)
    );

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            product_lane #(
                .LANES(LANES)
            ) products (
                .clk(clk),
                .reset(reset),
                .scan_enable(scan_enable),
                .advance(advance[lane+1]),
                .channel_fields(lane_fields[60*lane+59:60*lane]),
                .channel_hits(lane_hits[3*lane+2:3*lane]),
                .residual(residuals[32*lane+31:32*lane]),
                .coefficient(coefficients[20*lane+19:20*lane]),
                .lane_sum(lane_sums[58*lane+57:58*lane])
            );

            update_lane #(
                .LANES(LANES),
                .LANE(lane)
            ) updates (
                .clk(clk),
                .reset(reset),
                .scan_enable(scan_enable),
                .advance(advance[lane+1]),
                .coefficient(coefficients[20*lane+19:20*lane]),
                .step(step),
                .chunk(chunk),
                .chunk_first(chunk_first),
                .chunk_second(chunk_second),
                .residual(residuals[32*lane+31:32*lane]),
                .residual_out(residuals_out[32*lane+31:32*lane])
            );
        end
    endgenerate

    step_scaler #(
        .LANES(LANES)
    ) scaler (
        .clk(clk),
        .reset(reset),
        .scan_enable(scan_enable),
        .advance(advance[CENTER]),
        .lane_sums(lane_sums),
        .norm_parts(norm_parts),
        .take(take),
        .sample_init(sample_init),
        .step(step),
        .samples(samples)
    );

    transmit_store #(
        .LANES(LANES)
    ) transmit (
        .clk(clk),
        .reset(reset),
        .scan_enable(scan_enable),
        .advance_west(advance[WEST]),
        .advance_east(advance[EAST]),
        .take(take),
        .take_sweep(take_sweep),
        .take_index(take_index),
        .finish(finish),
        .finish_sweep(finish_sweep),
        .finish_index(finish_index),
        .samples(samples),
        .sample_init(sample_init),
        .overwrite_count(overwrite_count),
        .empty_count(empty_count)
    );

    egress #(
        .LANES(LANES)
    ) ports (
        .clk(clk),
        .reset(reset),
        .scan_enable(scan_enable),
        .advance(advance[EAST]),
        .residuals(residuals_out),
        .finish(finish),
        .finish_sweep(finish_sweep),
        .finish_group(finish_group),
        .finish_index(finish_index),
        .samples(samples),
        .ring_out_valid(ring_out_valid),
        .ring_out_first(ring_out_first),
        .ring_out_sweep(ring_out_sweep),
        .ring_out_group(ring_out_group),
        .ring_out_index(ring_out_index),
        .ring_out_data(ring_out_data),
        .tx_valid(tx_valid),
        .tx_first(tx_first),
        .tx_index(tx_index),
        .tx_data(tx_data),
        .tx_count(tx_count)
    );

    // counters and load request across to pclk
    counter_handshake counters (
        .clk(clk),
        .reset(reset),
        .discard_count(discard_count),
        .overwrite_count(overwrite_count),
        .empty_count(empty_count),
        .tx_count(tx_count),
        .counter_acknowledge(counter_acknowledge),
        .counter_request(counter_request),
        .held_discard_count(held_discard_count),
        .held_overwrite_count(held_overwrite_count),
        .held_empty_count(held_empty_count),
        .held_tx_count(held_tx_count)
    );

    apb_registers #(
        .LANES(LANES)
    ) registers (
        .pclk(pclk),
        .reset(apb_reset),
        .psel(psel),
        .penable(penable),
        .pwrite(pwrite),
        .paddr(paddr),
        .pwdata(pwdata),
        .prdata(prdata),
        .pready(pready),
        .pslverr(pslverr),
        .compute_reset(compute_reset),
        .load_acknowledge(load_acknowledge),
        .counter_request(counter_request),
        .discard_count(held_discard_count),
        .overwrite_count(held_overwrite_count),
        .empty_count(held_empty_count),
        .tx_count(held_tx_count),
        .load_request(load_request),
        .load_first(load_first),
        .load_count(load_count),
        .counter_acknowledge(counter_acknowledge)
    );

    // scan chains are stitched by the flow
    assign scan_out = 17'd0;

endmodule
