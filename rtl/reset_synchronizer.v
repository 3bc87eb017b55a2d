module reset_synchronizer (
    input clk,
    input reset_n,
    output reset
);

    reg first_stage;
    reg second_stage;

    // the pin is sampled as data, because no ASAP7 scan flip-flop has an asynchronous reset
    always @(posedge clk) begin
        first_stage <= reset_n;
        second_stage <= first_stage;
    end

    assign reset = ~second_stage;

endmodule
