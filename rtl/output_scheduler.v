// Column output scheduler

module output_scheduler (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire [7:0]    ready,
    input  wire [7:0]    head_in_ram,
    input  wire [1023:0] head_flits,
    input  wire [1023:0] ram_flits,
    input  wire [7:0]    row_mask,
    input  wire [6:0]    credit_limit,
    input  wire          col_credit,
    output wire [7:0]    pick,
    output reg  [7:0]    grant,
    output reg  [127:0]  col_data,
    output reg           col_valid,
    output reg           col_credit_error
);

    reg [7:0] priority_mask;
    reg [6:0] flits_in_flight;

    // Find eligible crosspoints
    wire below_limit = flits_in_flight < credit_limit;
    wire [7:0] eligible = ready & row_mask & {8{below_limit}};

    // Pick round-robin from the pointer
    wire [7:0] masked = eligible & priority_mask;
    wire [7:0] candidates = (masked != 8'd0) ? masked : eligible;
    wire picked = (eligible != 8'd0);

    assign pick = candidates & (~candidates + 8'd1);

    // Move the pointer past the picked row
    always @(posedge clk) begin
        if (reset)
            priority_mask <= 8'hFF;
        else if (picked)
            priority_mask <= ~({pick[6:0], 1'b0} - 8'd1);
    end

    // Register the grant
    always @(posedge clk) begin
        if (reset)
            grant <= 8'd0;
        else
            grant <= pick;
    end

    // Count flits in flight
    // A credit at a count of zero is dropped and reported, even when a pick raises the count in the same cycle.
    wire credit_taken = col_credit & (flits_in_flight != 7'd0);

    always @(posedge clk) begin
        if (reset) begin
            flits_in_flight <= 7'd0;
            col_credit_error <= 1'b0;
        end else begin
            if (picked & ~credit_taken)
                flits_in_flight <= flits_in_flight + 7'd1;
            else if (~picked & credit_taken)
                flits_in_flight <= flits_in_flight - 7'd1;
            col_credit_error <= col_credit & ~credit_taken;
        end
    end

    // Select the granted flit
    // Each row has two select terms, because the head of a crosspoint is its RAM output in the cycle that a read
    // returns.
    wire [7:0] select_ahead = grant & ~head_in_ram;
    wire [7:0] select_ram = grant & head_in_ram;
    reg  [127:0] selected;
    integer row;

    always @(*) begin
        selected = 128'd0;
        for (row = 0; row < 8; row = row + 1) begin
            selected = selected | ({128{select_ahead[row]}} & head_flits[row*128 +: 128]);
            selected = selected | ({128{select_ram[row]}} & ram_flits[row*128 +: 128]);
        end
    end

    // Register the column output
    wire granted = (grant != 8'd0);
    wire data_clk;

    clock_gate u_data_gate (
        .clk        (clk),
        .enable     (granted),
        .test_enable(scan_en),
        .gated_clk  (data_clk)
    );

    always @(posedge data_clk) begin
        col_data <= selected;
    end

    always @(posedge clk) begin
        if (reset)
            col_valid <= 1'b0;
        else
            col_valid <= granted;
    end

endmodule
