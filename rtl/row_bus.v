// Row bus first stage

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

    // Load each row's data only when its buffer was read
    genvar line;
    generate
        for (line = 0; line < 8; line = line + 1) begin : g_row
            wire        data_clk;
            reg [127:0] data;

            clock_gate u_gate (
                .clk        (clk),
                .enable     (read_valid[line]),
                .test_enable(scan_en),
                .gated_clk  (data_clk)
            );

            always @(posedge data_clk) begin
                data <= buffer_data[128*line +: 128];
            end

            assign bus_data[128*line +: 128] = data;
        end
    endgenerate

    // Decode the column of each flit into its write enable
    always @(posedge clk) begin
        for (row = 0; row < 8; row = row + 1) begin
            for (column = 0; column < 8; column = column + 1) begin
                bus_write[8*row + column] <= !reset && read_valid[row] && (read_queue[3*row +: 3] == column[2:0]);
            end
        end
    end

endmodule
