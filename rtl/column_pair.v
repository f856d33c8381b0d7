// Column-pair partition

`include "xbar_defines.vh"

module column_pair #(
    parameter READ_AHEAD = `XBAR_READ_AHEAD
) (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire          test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [11:0]   scan_out,
    input  wire [1023:0] row_data,
    input  wire [15:0]   row_write,
    output reg  [15:0]   xp_credit,
    input  wire [15:0]   cfg_row_mask,
    input  wire [13:0]   cfg_col_limit,
    output wire [255:0]  col_data,
    output wire [1:0]    col_valid,
    input  wire [1:0]    col_credit,
    output wire [1:0]    col_credit_error
);

    // Tie off scan until the chains are stitched
    assign scan_out = 12'd0;

    // Stage the reset
    // Test mode takes the reset straight from the pin, so that capture cycles control it.
    reg reset_stage;

    always @(posedge clk) begin
        reset_stage <= reset;
    end

    wire core_reset = test_mode ? reset : reset_stage;

    // Register the row bus
    reg  [15:0]   entry_write;
    wire [1023:0] entry_data;

    always @(posedge clk) begin
        if (core_reset)
            entry_write <= 16'd0;
        else
            entry_write <= row_write;
    end

    genvar row;
    genvar column;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_entry
            wire entry_clk;
            reg  [127:0] flit;

            clock_gate u_gate (
                .clk        (clk),
                .enable     (row_write[2*row] | row_write[2*row+1]),
                .test_enable(scan_en),
                .gated_clk  (entry_clk)
            );

            always @(posedge entry_clk) begin
                flit <= row_data[row*128 +: 128];
            end

            assign entry_data[row*128 +: 128] = flit;
        end
    endgenerate

    // Build each local column
    wire [15:0] slot_freed;

    generate
        for (column = 0; column < 2; column = column + 1) begin : g_column
            wire [7:0]    ready;
            wire [7:0]    head_in_ram;
            wire [7:0]    pick;
            wire [7:0]    grant;
            wire [1023:0] head_flits;
            wire [1023:0] ram_flits;

            for (row = 0; row < 8; row = row + 1) begin : g_row
                crosspoint #(
                    .READ_AHEAD(READ_AHEAD)
                ) u_crosspoint (
                    .clk        (clk),
                    .reset      (core_reset),
                    .scan_en    (scan_en),
                    .in_valid   (entry_write[2*row+column]),
                    .in_flit    (entry_data[row*128 +: 128]),
                    .pick       (pick[row]),
                    .take       (grant[row]),
                    .ready      (ready[row]),
                    .head_in_ram(head_in_ram[row]),
                    .head_flit  (head_flits[row*128 +: 128]),
                    .ram_flit   (ram_flits[row*128 +: 128])
                );

                assign slot_freed[2*row+column] = pick[row];
            end

            output_scheduler u_scheduler (
                .clk             (clk),
                .reset           (core_reset),
                .scan_en         (scan_en),
                .ready           (ready),
                .head_in_ram     (head_in_ram),
                .head_flits      (head_flits),
                .ram_flits       (ram_flits),
                .row_mask        (cfg_row_mask[8*column +: 8]),
                .credit_limit    (cfg_col_limit[7*column +: 7]),
                .col_credit      (col_credit[column]),
                .pick            (pick),
                .grant           (grant),
                .col_data        (col_data[128*column +: 128]),
                .col_valid       (col_valid[column]),
                .col_credit_error(col_credit_error[column])
            );
        end
    endgenerate

    // Return freed crosspoint slots
    always @(posedge clk) begin
        if (core_reset)
            xp_credit <= 16'd0;
        else
            xp_credit <= slot_freed;
    end

endmodule
