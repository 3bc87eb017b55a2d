module counter_handshake (
    input clk,
    input reset,
    input [15:0] discard_count,
    input [15:0] overwrite_count,
    input [15:0] empty_count,
    input [31:0] tx_count,
    input counter_acknowledge,
    output reg counter_request,
    output reg [15:0] held_discard_count,
    output reg [15:0] held_overwrite_count,
    output reg [15:0] held_empty_count,
    output reg [31:0] held_tx_count
);

    wire acknowledge_seen;

    synchronizer #(
        .WIDTH(1)
    ) acknowledge_synchronizer (
        .clk(clk),
        .reset(reset),
        .data_in(counter_acknowledge),
        .data_out(acknowledge_seen)
    );

    // the copy is taken as the request rises and held until it falls
    always @(posedge clk) begin
        if (reset) begin
            counter_request <= 1'b0;
            held_discard_count <= 16'd0;
            held_overwrite_count <= 16'd0;
            held_empty_count <= 16'd0;
            held_tx_count <= 32'd0;
        end else if (~counter_request & ~acknowledge_seen) begin
            counter_request <= 1'b1;
            held_discard_count <= discard_count;
            held_overwrite_count <= overwrite_count;
            held_empty_count <= empty_count;
            held_tx_count <= tx_count;
        end else if (counter_request & acknowledge_seen) begin
            counter_request <= 1'b0;
        end
    end

endmodule
