// Row bus registers

module row_bus (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire [7:0]    read_valid,
    input  wire [23:0]   read_queue,
    input  wire [1023:0] buffer_data,
    output wire [1023:0] bus_data,
    output reg  [63:0]   bus_write
);

    integer row;
    integer column;
    reg [63:0] first_write;

    // Decode the column of each flit into its write enable
    always @(posedge clk) begin
        for (row = 0; row < 8; row = row + 1) begin
            for (column = 0; column < 8; column = column + 1) begin
                first_write[8*row + column] <= !reset && read_valid[row] && (read_queue[3*row +: 3] == column[2:0]);
            end
        end
    end

    // Repeat the write enables in the second stage
    // The bus takes two cycles across the north strip, the spare stage that the plan keeps for the row bus.
    always @(posedge clk) begin
        if (reset)
            bus_write <= 64'd0;
        else
            bus_write <= first_write;
    end

    // Load each row's data only when its buffer was read, then again in the second stage
    genvar line;
    generate
        for (line = 0; line < 8; line = line + 1) begin : g_row
            wire        first_clk;
            wire        second_clk;
            reg [127:0] data;
            reg [127:0] repeated;

            clock_gate u_gate (
                .clk        (clk),
                .enable     (read_valid[line]),
                .test_enable(scan_en),
                .gated_clk  (first_clk)
            );

            always @(posedge first_clk) begin
                data <= buffer_data[128*line +: 128];
            end

            clock_gate u_repeat_gate (
                .clk        (clk),
                .enable     (|first_write[8*line +: 8]),
                .test_enable(scan_en),
                .gated_clk  (second_clk)
            );

            always @(posedge second_clk) begin
                repeated <= data;
            end

            assign bus_data[128*line +: 128] = repeated;
        end
    endgenerate

endmodule
