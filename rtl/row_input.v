// Row input port

module row_input (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [127:0] row_data,
    input  wire         row_valid,
    input  wire [7:0]   queue_full,
    output wire [7:0]   queue_write,
    output wire         buffer_write,
    output wire [6:0]   buffer_address,
    output wire [127:0] buffer_data,
    output reg          accepted,
    output reg          dropped
);

    wire         flit_clk;
    reg  [127:0] flit;
    reg          flit_valid;
    wire [2:0]   column;
    wire         column_full;
    wire [31:0]  write_pointers;

    // Load the flit register only under row_valid
    clock_gate u_gate (
        .clk        (clk),
        .enable     (row_valid),
        .test_enable(scan_en),
        .gated_clk  (flit_clk)
    );

    always @(posedge flit_clk) begin
        flit <= row_data;
    end

    always @(posedge clk) begin
        if (reset)
            flit_valid <= 1'b0;
        else
            flit_valid <= row_valid;
    end

    // Decode the column and check for overflow
    assign column = flit[2:0];
    assign column_full = queue_full[column];
    assign buffer_write = flit_valid & ~column_full;

    // Advance the write pointer of each queue
    genvar queue;
    generate
        for (queue = 0; queue < 8; queue = queue + 1) begin : g_queue
            reg [3:0] pointer;

            assign queue_write[queue] = buffer_write && (column == queue);

            always @(posedge clk) begin
                if (reset)
                    pointer <= 4'd0;
                else if (queue_write[queue])
                    pointer <= pointer + 4'd1;
            end

            assign write_pointers[4*queue +: 4] = pointer;
        end
    endgenerate

    // Address the column queue at its tail slot
    assign buffer_address = {column, write_pointers[4*column +: 4]};
    assign buffer_data = flit;

    // Report accepted and dropped flits
    always @(posedge clk) begin
        if (reset) begin
            accepted <= 1'b0;
            dropped <= 1'b0;
        end else begin
            accepted <= buffer_write;
            dropped <= flit_valid & column_full;
        end
    end

endmodule
