// Register port, clk half

module reg_access (
    input  wire        clk,
    input  wire        reset,
    input  wire        request_level,
    output wire        access_enable,
    input  wire [31:0] read_data,
    output reg         acknowledge_level,
    output reg  [31:0] read_hold
);

    wire request_sync;

    // Synchronize the request level into clk
    sync_2ff u_request_sync (
        .clk     (clk),
        .data_in (request_level),
        .data_out(request_sync)
    );

    // Perform the access once, in the first cycle of the request
    assign access_enable = request_sync && !acknowledge_level && !reset;

    always @(posedge clk) begin
        if (reset)
            acknowledge_level <= 1'b0;
        else
            acknowledge_level <= request_sync;
    end

    // Hold the read word while the acknowledge level is high
    always @(posedge clk) begin
        if (access_enable)
            read_hold <= read_data;
    end

endmodule
