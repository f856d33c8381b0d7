// Row bus second stage of one partition

module row_bus_repeater (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire [1023:0] bus_data,
    input  wire [15:0]   bus_write,
    output wire [1023:0] pair_data,
    output reg  [15:0]   pair_write
);

    // Repeat the write enables, bit 2i + c for row i and local column c
    always @(posedge clk) begin
        if (reset)
            pair_write <= 16'd0;
        else
            pair_write <= bus_write;
    end

    // Load each row's data only when it goes to this partition
    genvar line;
    generate
        for (line = 0; line < 8; line = line + 1) begin : g_row
            wire        data_clk;
            reg [127:0] data;

            clock_gate u_gate (
                .clk        (clk),
                .enable     (bus_write[2*line] | bus_write[2*line+1]),
                .test_enable(scan_en),
                .gated_clk  (data_clk)
            );

            always @(posedge data_clk) begin
                data <= bus_data[128*line +: 128];
            end

            assign pair_data[128*line +: 128] = data;
        end
    endgenerate

endmodule
