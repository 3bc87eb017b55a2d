module sram_256x64 (
    input clk,
    input scan_enable,
    input enable,
    input write,
    input [7:0] address,
    input [63:0] write_data,
    output [63:0] read_data
);

    wire chip_enable;
    wire write_enable;
    wire [63:0] macro_data;
    reg read_pending;
    wire output_clock;
    reg [63:0] output_data;

    // macro
    assign chip_enable = enable & ~scan_enable;
    assign write_enable = chip_enable & write;

    fakeram_256x64 memory (
        .clk(clk),
        .ce_in(chip_enable),
        .we_in(write_enable),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(macro_data)
    );

    // output register, loaded only at the edge after a read
    always @(posedge clk) begin
        read_pending <= chip_enable & ~write;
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

endmodule
