module apb_registers #(
    parameter LANES = 3
) (
    input pclk,
    input reset,
    input psel,
    input penable,
    input pwrite,
    input [11:0] paddr,
    input [31:0] pwdata,
    output [31:0] prdata,
    output pready,
    output pslverr,
    input compute_reset,
    input load_acknowledge,
    input counter_request,
    input [15:0] discard_count,
    input [15:0] overwrite_count,
    input [15:0] empty_count,
    input [31:0] tx_count,
    output load_request,
    output [4:0] load_first,
    output [4:0] load_count,
    output counter_acknowledge
);

    localparam [31:0] IDENTIFICATION = 32'h5052_4300 + LANES;

    localparam [2:0] INDEX_ID = 3'd0;
    localparam [2:0] INDEX_LOAD_CONFIG = 3'd1;
    localparam [2:0] INDEX_LOAD_START = 3'd2;
    localparam [2:0] INDEX_STATUS = 3'd3;
    localparam [2:0] INDEX_DISCARD_COUNT = 3'd4;
    localparam [2:0] INDEX_OVERWRITE_COUNT = 3'd5;
    localparam [2:0] INDEX_EMPTY_COUNT = 3'd6;
    localparam [2:0] INDEX_TX_COUNT = 3'd7;

    wire compute_reset_sync;
    wire load_acknowledge_sync;
    wire counter_request_sync;

    wire access;
    wire mapped;
    wire [2:0] register_index;
    wire read_only;
    wire start_selected;
    wire [5:0] group_end;
    wire start_refused;
    wire error;
    wire config_write;
    wire start_accepted;
    wire load_busy;
    wire counter_take;

    reg [4:0] config_first;
    reg [4:0] config_count;
    reg load_request_flag;
    reg [4:0] request_first;
    reg [4:0] request_count;
    reg counter_acknowledge_flag;
    reg [15:0] discard_copy;
    reg [15:0] overwrite_copy;
    reg [15:0] empty_copy;
    reg [31:0] tx_copy;
    reg [31:0] read_value;

    // crossings from clk
    synchronizer compute_reset_synchronizer (
        .clk(pclk),
        .reset(reset),
        .data_in(compute_reset),
        .data_out(compute_reset_sync)
    );

    synchronizer load_acknowledge_synchronizer (
        .clk(pclk),
        .reset(reset),
        .data_in(load_acknowledge),
        .data_out(load_acknowledge_sync)
    );

    synchronizer counter_request_synchronizer (
        .clk(pclk),
        .reset(reset),
        .data_in(counter_request),
        .data_out(counter_request_sync)
    );

    // access decode
    assign access = psel & penable & ~reset;
    assign mapped = (paddr[11:5] == 7'd0);
    assign register_index = paddr[4:2];
    assign read_only = (register_index != INDEX_LOAD_CONFIG) & (register_index != INDEX_LOAD_START);
    assign start_selected = (register_index == INDEX_LOAD_START);

    assign group_end = {1'b0, config_first} + {1'b0, config_count};
    assign start_refused = load_busy | compute_reset_sync | (config_count == 5'd0) | (group_end > 6'd24);

    assign error = ~mapped | (pwrite & read_only) | (pwrite & start_selected & start_refused);
    assign config_write = access & pwrite & mapped & (register_index == INDEX_LOAD_CONFIG);
    assign start_accepted = access & pwrite & mapped & start_selected & ~start_refused;

    assign pready = ~reset;
    assign pslverr = access & error;
    assign prdata = (access & ~pwrite & mapped) ? read_value : 32'd0;

    // load configuration
    always @(posedge pclk) begin
        if (reset) begin
            config_first <= 5'd0;
            config_count <= 5'd0;
        end else if (config_write) begin
            config_first <= pwdata[4:0];
            config_count <= pwdata[12:8];
        end
    end

    // load handshake
    assign load_busy = load_request_flag | load_acknowledge_sync;

    always @(posedge pclk) begin
        if (reset | compute_reset_sync)
            load_request_flag <= 1'b0;
        else if (start_accepted)
            load_request_flag <= 1'b1;
        else if (load_acknowledge_sync)
            load_request_flag <= 1'b0;
    end

    // the fields are cleared a cycle after the request falls, because the clk side may take them until its
    // synchronized copy of the request falls too. that takes three clk cycles at most, well inside one pclk cycle.
    always @(posedge pclk) begin
        if (reset & ~load_request_flag) begin
            request_first <= 5'd0;
            request_count <= 5'd0;
        end else if (start_accepted) begin
            request_first <= config_first;
            request_count <= config_count;
        end
    end

    assign load_request = load_request_flag;
    assign load_first = request_first;
    assign load_count = request_count;

    // counter handshake
    assign counter_take = counter_request_sync & ~counter_acknowledge_flag;

    always @(posedge pclk) begin
        if (reset)
            counter_acknowledge_flag <= 1'b0;
        else
            counter_acknowledge_flag <= counter_request_sync;
    end

    always @(posedge pclk) begin
        if (reset | compute_reset_sync) begin
            discard_copy <= 16'd0;
            overwrite_copy <= 16'd0;
            empty_copy <= 16'd0;
            tx_copy <= 32'd0;
        end else if (counter_take) begin
            discard_copy <= discard_count;
            overwrite_copy <= overwrite_count;
            empty_copy <= empty_count;
            tx_copy <= tx_count;
        end
    end

    assign counter_acknowledge = counter_acknowledge_flag;

    // read data
    always @(*) begin
        case (register_index)
            INDEX_ID: read_value = IDENTIFICATION;
            INDEX_LOAD_CONFIG: read_value = {19'd0, config_count, 3'd0, config_first};
            INDEX_STATUS: read_value = {30'd0, compute_reset_sync, load_busy};
            INDEX_DISCARD_COUNT: read_value = {16'd0, discard_copy};
            INDEX_OVERWRITE_COUNT: read_value = {16'd0, overwrite_copy};
            INDEX_EMPTY_COUNT: read_value = {16'd0, empty_copy};
            INDEX_TX_COUNT: read_value = tx_copy;
            default: read_value = 32'd0;
        endcase

        // the copies clear a cycle late, so the counters are also masked here
        if (compute_reset_sync & (register_index >= INDEX_DISCARD_COUNT))
            read_value = 32'd0;
    end

endmodule
