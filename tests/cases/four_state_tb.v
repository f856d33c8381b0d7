// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

    localparam real CLK_HALF = 0.47059;
    localparam real REG_CLK_HALF = 2.5;
    localparam RESET_CLK_CYCLES = 64;
    localparam RESET_REG_CYCLES = 4;
    localparam RUN_CYCLES = 400;

    reg clk;
    reg rst_n;
    reg reg_clk;
    reg reg_rst_n;
    reg scan_en;
    reg test_mode;
    reg [59:0] scan_in;
    wire [59:0] scan_out;
    reg [1023:0] row_data;
    reg [7:0] row_valid;
    wire [7:0] row_credit_valid;
    wire [23:0] row_credit_queue;
    wire [1023:0] col_data;
    wire [7:0] col_valid;
    reg [7:0] col_credit;
    reg reg_req;
    reg reg_write;
    reg [7:0] reg_addr;
    reg [31:0] reg_wdata;
    wire reg_ack;
    wire [31:0] reg_rdata;

    reg checking;
    integer unknowns;
    integer cycles;
    integer mismatches;
    integer address;
    reg [31:0] read_data;
    reg [31:0] expected;

    xbar_tile dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .row_data         (row_data),
        .row_valid        (row_valid),
        .row_credit_valid (row_credit_valid),
        .row_credit_queue (row_credit_queue),
        .col_data         (col_data),
        .col_valid        (col_valid),
        .col_credit       (col_credit),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata)
    );

    // Run both clocks
    initial clk = 1'b0;
    always #(CLK_HALF) clk = ~clk;
    initial reg_clk = 1'b0;
    always #(REG_CLK_HALF) reg_clk = ~reg_clk;

    // Check the control outputs on every falling edge once reset has had its minimum length
    always @(negedge clk) begin
        if (checking && ^{row_credit_valid, col_valid} === 1'bx) begin
            $error("four state: unknown control output at %0.3f ns: row_credit_valid=%b col_valid=%b",
                   $realtime, row_credit_valid, col_valid);
            unknowns = unknowns + 1;
        end
    end
    always @(negedge reg_clk) begin
        if (checking && reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
            $error("four state: reg_ack is %b at %0.3f ns", reg_ack, $realtime);
            unknowns = unknowns + 1;
        end
    end

    task register_access;
        input write;
        input [7:0] address;
        input [31:0] data;
        integer wait_cycles;
        begin
            @(posedge reg_clk);
            reg_write <= write;
            reg_addr <= address;
            reg_wdata <= data;
            reg_req <= 1'b1;
            wait_cycles = 0;
            while (reg_ack !== 1'b1 && wait_cycles < 100) begin
                @(posedge reg_clk);
                wait_cycles = wait_cycles + 1;
            end
            read_data = reg_rdata;
            reg_req <= 1'b0;
            while (reg_ack !== 1'b0 && wait_cycles < 200) begin
                @(posedge reg_clk);
                wait_cycles = wait_cycles + 1;
            end
            $display("four state: register %s of 0x%02h took %0d reg_clk cycles",
                     write ? "write" : "read", address, wait_cycles);
        end
    endtask

    // Value of a mapped register at the end of the run: the reset value, or one for the row 0 and column 0 counts of
    // the one flit sent
    function [31:0] end_value;
        input [7:0] address;
        begin
            if (address < 8'h10)
                end_value = 32'h0000_00FF;
            else if (address == 8'h10)
                end_value = 32'd128;
            else if (address >= 8'h18 && address < 8'h20)
                end_value = 32'd16;
            else if (address == 8'h20 || address == 8'h30)
                end_value = 32'd1;
            else
                end_value = 32'd0;
        end
    endfunction

    initial begin
        checking = 1'b0;
        unknowns = 0;
        mismatches = 0;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 60'd0;
        row_data = 1024'd0;
        row_valid = 8'd0;
        col_credit = 8'd0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 8'd0;
        reg_wdata = 32'd0;

        // Hold both resets for their minimum length from an unknown start
        $display("four state: holding resets from X");
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        repeat (RESET_REG_CYCLES) @(posedge reg_clk);
        checking = 1'b1;
        $display("four state: checking control outputs from %0.3f ns", $realtime);
        @(negedge clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;

        // Send one flit from row 0 to column 0 once the tile accepts it
        repeat (8) @(posedge clk);
        @(negedge clk);
        row_valid[0] = 1'b1;
        row_data[127:0] = {32'hCAFE0000, 96'd0};
        @(negedge clk);
        row_valid[0] = 1'b0;

        // Access the register port
        register_access(1'b1, 8'h00, 32'h0000_00FF);
        register_access(1'b0, 8'h10, 32'd0);

        // Return the column credit and run on
        @(negedge clk);
        col_credit[0] = 1'b1;
        @(negedge clk);
        col_credit[0] = 1'b0;
        for (cycles = 0; cycles < RUN_CYCLES; cycles = cycles + 1) begin
            @(posedge clk);
        end

        // Read every mapped register: each word must be known and hold its expected value
        for (address = 0; address < 8'h39; address = address + 1) begin
            if (address <= 8'h10 || address >= 8'h18) begin
                register_access(1'b0, address[7:0], 32'd0);
                expected = end_value(address[7:0]);
                if (^read_data === 1'bx) begin
                    $error("four state: register 0x%02h read %b, with unknown bits", address, read_data);
                    unknowns = unknowns + 1;
                end else if (read_data !== expected) begin
                    $error("four state: register 0x%02h read 0x%08h, expected 0x%08h", address, read_data, expected);
                    mismatches = mismatches + 1;
                end
            end
        end

        if (unknowns == 0 && mismatches == 0) begin
            $display("FOUR STATE PASS");
        end else begin
            $display("FOUR STATE FAIL unknowns=%0d mismatches=%0d", unknowns, mismatches);
        end
        $finish;
    end

endmodule
