// Register port, reg_clk half

module reg_port (
    input  wire        reg_clk,
    input  wire        reg_reset,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         request_level,
    output reg         access_write,
    output reg  [7:0]  access_address,
    output reg  [31:0] access_write_data,
    input  wire        acknowledge_level,
    input  wire [31:0] read_hold
);

    wire core_sync;
    wire core_in_reset;
    wire acknowledge_sync;
    wire issue;
    wire complete;
    wire answer;
    reg  orphaned;

    // Synchronize the core reset into reg_clk
    sync_2ff u_core_sync (
        .clk     (reg_clk),
        .data_in (rst_n),
        .data_out(core_sync)
    );

    reset_bypass u_core_bypass (
        .test_mode  (test_mode),
        .pin_reset  (!rst_n),
        .stage_reset(!core_sync),
        .reset      (core_in_reset)
    );

    // Synchronize the acknowledge level of the clk half
    sync_2ff u_ack_sync (
        .clk     (reg_clk),
        .data_in (acknowledge_level),
        .data_out(acknowledge_sync)
    );

    // Issue a request only after the previous acknowledge level has fallen
    assign issue = reg_req && !reg_ack && !request_level && !acknowledge_sync && !core_in_reset && !reg_reset;
    assign complete = request_level && acknowledge_sync && !core_in_reset;
    assign answer = complete && !orphaned;

    // Keep a forwarded request through a register domain reset until the clk half acknowledges it
    // The clk half then never sees a request fall before its acknowledge, whatever the reset's length and the clocks'
    // ratio. A core reset clears both halves, so an unacknowledged request is withdrawn then and issued again
    // afterwards.
    always @(posedge reg_clk) begin
        if (core_in_reset || complete)
            request_level <= 1'b0;
        else if (issue)
            request_level <= 1'b1;
    end

    // Mark a request that a register domain reset has taken from its master, whose acknowledge is dropped
    always @(posedge reg_clk) begin
        if (core_in_reset || complete)
            orphaned <= 1'b0;
        else if (reg_reset && request_level)
            orphaned <= 1'b1;
    end

    // Hold the access for the clk half
    always @(posedge reg_clk) begin
        if (issue) begin
            access_write <= reg_write;
            access_address <= reg_addr;
            access_write_data <= reg_wdata;
        end
    end

    // Acknowledge until the request falls
    always @(posedge reg_clk) begin
        if (reg_reset)
            reg_ack <= 1'b0;
        else if (answer)
            reg_ack <= 1'b1;
        else if (!reg_req)
            reg_ack <= 1'b0;
    end

    always @(posedge reg_clk) begin
        if (reg_reset)
            reg_rdata <= 32'd0;
        else if (answer)
            reg_rdata <= read_hold;
    end

endmodule
