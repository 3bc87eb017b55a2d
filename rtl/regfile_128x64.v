module regfile_128x64 (
    input clk,
    input scan_enable,
    input write_enable,
    input [6:0] write_address,
    input [63:0] write_data,
    input read_enable,
    input [6:0] read_address,
    output [63:0] read_data
);

    wire macro_write;
    wire macro_read;
    wire [63:0] macro_data;
    reg read_pending;
    wire output_clock;
    reg [63:0] output_data;

    // macro
    assign macro_write = write_enable & ~scan_enable;
    assign macro_read = read_enable & ~scan_enable;

    fakeregfile_128x64 memory (
        .wclk(clk),
        .rclk(clk),
        .wen_in(macro_write),
        .ren_in(macro_read),
        .waddr_in(write_address),
        .raddr_in(read_address),
        .wdata_in(write_data),
        .wmask_in({64{1'b1}}),
        .rdata_out(macro_data)
    );

    // output register, loaded only at the edge after a read
    always @(posedge clk) begin
        read_pending <= macro_read;
    end

    clock_gate output_gate (
        .clk(clk),
        .enable(read_pending),
        .test_enable(scan_enable),
        .gated_clk(output_clock)
    );

    always @(posedge output_clock) begin
        output_data <= macro_data;
    end

    assign read_data = output_data;

    // same-row collision
    always @(posedge clk) begin
        if (macro_write & macro_read)
            assert (write_address != read_address) else $error("regfile_128x64: row %0d read in the cycle it is written", read_address);
    end

endmodule
