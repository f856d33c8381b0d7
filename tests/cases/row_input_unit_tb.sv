// Row input unit testbench

`timescale 1ns/1ps

module row_input_unit_tb;

    localparam realtime CLK_HALF = 0.47059;

    logic         clk = 1'b0;
    logic         reset = 1'b1;
    logic         scan_en = 1'b0;
    logic [127:0] row_data = '0;
    logic         row_valid = 1'b0;
    logic [7:0]   queue_full = '0;
    wire  [7:0]   queue_write;
    wire          buffer_write;
    wire  [6:0]   buffer_address;
    wire  [127:0] buffer_data;
    wire          accepted;
    wire          dropped;

    row_input dut (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .row_data      (row_data),
        .row_valid     (row_valid),
        .queue_full    (queue_full),
        .queue_write   (queue_write),
        .buffer_write  (buffer_write),
        .buffer_address(buffer_address),
        .buffer_data   (buffer_data),
        .accepted      (accepted),
        .dropped       (dropped)
    );

    initial forever #(CLK_HALF) clk = ~clk;

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0.3f ns: %s", $realtime, message);
    endfunction

    // Reference state after the last edge
    logic [127:0] flit = '0;
    bit           flit_valid = 1'b0;
    int           pointer [8];
    bit           expect_accepted = 1'b0;
    bit           expect_dropped = 1'b0;
    bit           after_reset = 1'b0;
    int           accepted_total = 0;
    int           dropped_total = 0;
    int           sequence_number = 0;

    // Compare the outputs with the reference, then advance it by one edge
    function automatic void check_and_advance();
        int  column;
        bit  full;
        bit  write;

        column = int'(flit[2:0]);
        full = queue_full[column];
        write = flit_valid && !full;

        if (buffer_write !== write)
            fail($sformatf("buffer_write %b, expected %b", buffer_write, write));
        if (queue_write !== (write ? 8'd1 << column : 8'd0))
            fail($sformatf("queue_write 0x%02h for column %0d, write %b", queue_write, column, write));
        if (write && buffer_address !== {column[2:0], pointer[column][3:0]})
            fail($sformatf("buffer_address 0x%02h, expected column %0d slot %0d", buffer_address, column, pointer[column]));
        if (write && buffer_data !== flit)
            fail($sformatf("buffer_data %h, expected %h", buffer_data, flit));
        if (after_reset && (accepted !== 1'b0 || dropped !== 1'b0))
            fail($sformatf("accepted %b and dropped %b after a reset edge, which reports a flit from before the reset", accepted, dropped));
        else if (accepted !== expect_accepted || dropped !== expect_dropped)
            fail($sformatf("accepted %b and dropped %b, expected %b and %b", accepted, dropped, expect_accepted, expect_dropped));

        if (row_valid)
            flit = row_data;
        after_reset = reset;
        if (reset) begin
            flit_valid = 1'b0;
            for (int queue = 0; queue < 8; queue++) begin
                pointer[queue] = 0;
            end
            expect_accepted = 1'b0;
            expect_dropped = 1'b0;
        end else begin
            if (write)
                pointer[column] = (pointer[column] + 1) % 16;
            expect_accepted = write;
            expect_dropped = flit_valid && full;
            accepted_total += int'(write);
            dropped_total += int'(flit_valid && full);
            flit_valid = row_valid;
        end
    endfunction

    // Apply one cycle of inputs, starting just after an edge
    task automatic step(bit valid, int column, logic [7:0] full, bit reset_value);
        row_valid = valid;
        if (valid)
            row_data = {$urandom, $urandom, $urandom, sequence_number[15:0], 13'd0, column[2:0]};
        else
            row_data = {$urandom, $urandom, $urandom, $urandom};
        sequence_number++;
        queue_full = full;
        reset = reset_value;
        @(negedge clk);
        check_and_advance();
        @(posedge clk);
        #0.1;
    endtask

    function automatic logic [7:0] random_full(int percent);
        logic [7:0] full = '0;
        for (int queue = 0; queue < 8; queue++) begin
            full[queue] = $urandom_range(99) < percent;
        end
        return full;
    endfunction

    // A stream at one flit per cycle, some queues full
    task automatic test_stream(int cycles);
        $display("test stream: %0d flits, queues full one time in five", cycles);
        accepted_total = 0;
        dropped_total = 0;
        for (int index = 0; index < cycles; index++) begin
            step(1'b1, $urandom_range(7), random_full(20), 1'b0);
        end
        step(1'b0, 0, 8'd0, 1'b0);
        step(1'b0, 0, 8'd0, 1'b0);
        $display("  %0d accepted, %0d dropped", accepted_total, dropped_total);
    endtask

    // A reset right behind an accepted or a dropped flit
    task automatic test_reset_behind_flit();
        $display("test reset_behind_flit: resets of 1 to 3 cycles after an accepted and a dropped flit");
        for (int length = 1; length <= 3; length++) begin
            for (int case_full = 0; case_full < 2; case_full++) begin
                int column;
                column = $urandom_range(7);
                step(1'b1, column, 8'd0, 1'b0);
                step(1'b1, column, case_full ? 8'hFF : 8'd0, 1'b0);
                repeat (length) step(1'b1, column, case_full ? 8'hFF : 8'd0, 1'b1);
                step(1'b0, 0, 8'd0, 1'b0);
                step(1'b1, column, 8'd0, 1'b0);
                step(1'b0, 0, 8'd0, 1'b0);
                step(1'b0, 0, 8'd0, 1'b0);
            end
        end
        $display("  nothing reported after each reset edge");
    endtask

    // Random flits, full queues and resets
    task automatic test_random(int cycles);
        $display("test random: %0d cycles with resets in mid-traffic", cycles);
        accepted_total = 0;
        dropped_total = 0;
        for (int index = 0; index < cycles; index++) begin
            if ($urandom_range(99) < 2) begin
                repeat ($urandom_range(1, 3)) step($urandom_range(1), $urandom_range(7), random_full(50), 1'b1);
            end
            step($urandom_range(99) < 70, $urandom_range(7), random_full(30), 1'b0);
        end
        $display("  %0d accepted, %0d dropped", accepted_total, dropped_total);
    endtask

    // Stop a hung run
    initial begin
        #200_000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    initial begin
        $display("row_input_unit_tb");
        for (int queue = 0; queue < 8; queue++) begin
            pointer[queue] = 0;
        end
        @(posedge clk);
        #0.1;
        step(1'b0, 0, 8'd0, 1'b1);
        step(1'b0, 0, 8'd0, 1'b1);

        test_stream(2000);
        test_reset_behind_flit();
        test_random(4000);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
