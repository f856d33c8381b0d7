// Column-pair unit testbench

`timescale 1ns/1ps
`include "xbar_defines.vh"

module column_pair_unit_tb;

    localparam int ROWS = 8;
    localparam int SLOTS = 16;
    localparam int XP_LIMIT = 128;
    localparam int LATENCY = 4;
    localparam int LATENCY_LIMIT = 8;
    localparam int CREDIT_LATENCY = 3;

    logic          clk = 1'b0;
    logic          reset = 1'b1;
    logic [1023:0] row_data = '0;
    logic [15:0]   row_write = '0;
    logic [15:0]   cfg_row_mask = 16'hFFFF;
    logic [13:0]   cfg_col_limit = {7'd16, 7'd16};
    logic [1:0]    col_credit = '0;
    wire  [15:0]   xp_credit;
    wire  [255:0]  col_data;
    wire  [1:0]    col_valid;
    wire  [1:0]    col_credit_error;
    wire  [11:0]   scan_out;

    always #0.4706 clk = ~clk;

    column_pair dut (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (12'd0),
        .scan_out        (scan_out),
        .row_data        (row_data),
        .row_write       (row_write),
        .xp_credit       (xp_credit),
        .cfg_row_mask    (cfg_row_mask),
        .cfg_col_limit   (cfg_col_limit),
        .col_data        (col_data),
        .col_valid       (col_valid),
        .col_credit      (col_credit),
        .col_credit_error(col_credit_error)
    );

    // Model each crosspoint queue (index 2 * row + column)
    logic [127:0] expected [SLOTS][$];
    longint       sent_cycle [SLOTS][$];
    int           sent [SLOTS];
    int           delivered [SLOTS];
    int           credited [SLOTS];
    int           in_flight [SLOTS];
    longint       last_credit_cycle [SLOTS];
    int           sequence_number [SLOTS];

    // Model the downstream side
    int received [2];
    int returned [2];
    int owed [2];
    int limit_high [2];
    int stall_percent [2];
    int stall_left [2];
    bit hold_credit [2];
    bit error_pulse [2];
    logic [1:0] expect_error_next = '0;
    logic [1:0] expect_error = '0;

    // Set traffic per row
    // Mode 0 sends to one column, mode 1 to a random column and mode 2 in odd-length bursts.
    bit traffic_on = 1'b0;
    bit skip_cycle = 1'b0;
    bit random_config = 1'b0;
    int rate [ROWS];
    int mode [ROWS];
    int fixed_column [ROWS];
    int burst_left [ROWS];
    int burst_column [ROWS];
    int gap_left [ROWS];
    int row_received [ROWS][2];

    // Measure a window
    bit measure = 1'b0;
    int measure_cycles = 0;
    int measure_valid [2];
    int measure_writes = 0;
    int deferred_writes = 0;
    int direct_writes = 0;

    longint cycle = 0;
    int seed = 1;
    bit seeded = 1'b0;
    int errors = 0;
    int min_latency = 1000000;
    int max_latency = 0;
    bit outputs_quiet = 1'b0;

    // Watch the staging of crosspoint (0, 0)
    // Both read phases must occur in the stream test, and only these internal strobes show which one a word met.
    wire staged_second = dut.g_column[0].g_row[0].u_crosspoint.load_second;
    wire written_direct = dut.g_column[0].g_row[0].u_crosspoint.write_direct;
    wire ram_backlog = dut.g_column[0].g_row[0].u_crosspoint.word_count != 7'd0;

    task automatic fail(input string message);
        errors++;
        $display("FAIL cycle %0d: %s", cycle, message);
    endtask

    function automatic logic [127:0] make_flit(input int row, input int column, input int number);
        logic [127:0] flit;
        flit = {$urandom, $urandom, $urandom, $urandom};
        flit[2:0] = column[2:0];
        flit[6:3] = row[3:0];
        flit[38:7] = number;
        return flit;
    endfunction

    // Check the partition outputs
    task automatic check_outputs();
        logic [127:0] flit;
        logic [127:0] want;
        int row;
        int index;
        int latency;
        int difference;

        for (int column = 0; column < 2; column++) begin
            if (col_valid[column]) begin
                flit = col_data[128*column +: 128];
                row = int'(flit[6:3]);
                index = 2 * row + column;
                if (flit[2:0] != column[2:0] || row >= ROWS) begin
                    fail($sformatf("column %0d carries a flit with bad header %h", column, flit[6:0]));
                end else if (expected[index].size() == 0) begin
                    fail($sformatf("column %0d delivers a flit of row %0d that was never sent", column, row));
                end else begin
                    want = expected[index].pop_front();
                    latency = int'(cycle - sent_cycle[index].pop_front()) - 1;
                    if (flit !== want)
                        fail($sformatf("crosspoint (%0d,%0d) order or data: got %h want %h", row, column, flit[38:0], want[38:0]));
                    if (latency < LATENCY)
                        fail($sformatf("crosspoint (%0d,%0d) latency %0d below %0d", row, column, latency, LATENCY));
                    if (latency < min_latency)
                        min_latency = latency;
                    if (latency > max_latency)
                        max_latency = latency;
                    delivered[index]++;
                    row_received[row][column]++;
                end
                received[column]++;
                owed[column]++;
                if (measure)
                    measure_valid[column]++;
                if (received[column] - returned[column] > limit_high[column])
                    fail($sformatf("column %0d has %0d flits out against a limit of %0d", column,
                                   received[column] - returned[column], limit_high[column]));
            end
            if (col_credit_error[column] !== expect_error[column])
                fail($sformatf("column %0d credit error is %b, expected %b", column, col_credit_error[column], expect_error[column]));
        end

        for (int slot = 0; slot < SLOTS; slot++) begin
            if (xp_credit[slot]) begin
                credited[slot]++;
                in_flight[slot]--;
                last_credit_cycle[slot] = cycle;
                if (in_flight[slot] < 0)
                    fail($sformatf("crosspoint slot %0d returned a credit it never took", slot));
            end
            difference = credited[slot] - delivered[slot];
            if (difference < 0 || difference > 1)
                fail($sformatf("crosspoint slot %0d credits %0d against %0d flits delivered", slot, credited[slot], delivered[slot]));
        end
    endtask

    // Choose a column for a row, or -1
    function automatic int choose_column(input int row);
        int column;
        column = -1;
        case (mode[row])
            0: begin
                if ($urandom_range(99) < rate[row])
                    column = fixed_column[row];
            end
            1: begin
                if ($urandom_range(99) < rate[row])
                    column = int'($urandom_range(1));
            end
            default: begin
                if (burst_left[row] == 0 && gap_left[row] > 0) begin
                    gap_left[row]--;
                end else if (burst_left[row] == 0 && $urandom_range(99) < rate[row]) begin
                    burst_left[row] = 2 * int'($urandom_range(4)) + 1;
                    burst_column[row] = int'($urandom_range(1));
                end
                if (burst_left[row] > 0)
                    column = burst_column[row];
            end
        endcase
        return column;
    endfunction

    // Drive the row bus and the column credits
    task automatic drive_inputs();
        logic [1023:0] data;
        logic [15:0] write;
        logic [1:0] credit;
        logic [1:0] error_now;
        int column;
        int index;

        write = '0;
        data = '0;
        for (int row = 0; row < ROWS; row++) begin
            data[128*row +: 128] = {$urandom, $urandom, $urandom, $urandom};
            column = (traffic_on && !skip_cycle) ? choose_column(row) : -1;
            index = 2 * row + column;
            if (column >= 0 && in_flight[index] < XP_LIMIT) begin
                data[128*row +: 128] = make_flit(row, column, sequence_number[index]);
                expected[index].push_back(data[128*row +: 128]);
                sent_cycle[index].push_back(cycle);
                sequence_number[index]++;
                sent[index]++;
                in_flight[index]++;
                write[index] = 1'b1;
                if (mode[row] == 2) begin
                    burst_left[row]--;
                    if (burst_left[row] == 0)
                        gap_left[row] = int'($urandom_range(6));
                end
            end
        end
        if (measure)
            measure_writes += $countones(write);
        row_data <= data;
        row_write <= write;

        credit = '0;
        error_now = '0;
        for (int c = 0; c < 2; c++) begin
            if (stall_left[c] > 0)
                stall_left[c]--;
            else if (int'($urandom_range(99)) < stall_percent[c])
                stall_left[c] = int'($urandom_range(1, 40));
            if (error_pulse[c]) begin
                credit[c] = 1'b1;
                error_now[c] = 1'b1;
                error_pulse[c] = 1'b0;
            end else if (!hold_credit[c] && stall_left[c] == 0 && owed[c] > 0) begin
                credit[c] = 1'b1;
                owed[c]--;
                returned[c]++;
            end
        end
        col_credit <= credit;
        expect_error_next <= error_now;
        expect_error <= expect_error_next;
    endtask

    // Change masks and column limits at random, away from the rising edge
    always @(negedge clk) begin
        int index;
        int column;
        int limit;
        if (random_config) begin
            if ($urandom_range(199) == 0) begin
                index = int'($urandom_range(15));
                cfg_row_mask[index] = ~cfg_row_mask[index];
            end
            if ($urandom_range(299) == 0) begin
                column = int'($urandom_range(1));
                limit = int'($urandom_range(1, 64));
                cfg_col_limit[7*column +: 7] = limit[6:0];
                if (limit > limit_high[column])
                    limit_high[column] = limit;
            end
        end
    end

    // Seed this process on its first edge
    // Every process draws from a generator of its own, and each needs the seed.
    always @(posedge clk) begin
        if (!seeded) begin
            void'($urandom(seed));
            seeded = 1'b1;
        end
        cycle <= cycle + 1;
        if (outputs_quiet) begin
            if (col_valid !== 2'b00 || xp_credit !== 16'd0 || col_credit_error !== 2'b00)
                fail("outputs active while the partition is in reset");
        end else if (!reset) begin
            check_outputs();
        end
        if (measure) begin
            measure_cycles++;
            if (staged_second)
                deferred_writes++;
            if (written_direct && ram_backlog)
                direct_writes++;
        end
        drive_inputs();
    end

    // Clear the reference model
    task automatic clear_model();
        for (int slot = 0; slot < SLOTS; slot++) begin
            expected[slot].delete();
            sent_cycle[slot].delete();
            sent[slot] = 0;
            delivered[slot] = 0;
            credited[slot] = 0;
            in_flight[slot] = 0;
            last_credit_cycle[slot] = -1;
        end
        for (int c = 0; c < 2; c++) begin
            received[c] = 0;
            returned[c] = 0;
            owed[c] = 0;
            stall_left[c] = 0;
        end
        for (int row = 0; row < ROWS; row++) begin
            burst_left[row] = 0;
            gap_left[row] = 0;
            row_received[row][0] = 0;
            row_received[row][1] = 0;
        end
    endtask

    // Set every knob to idle
    task automatic idle_knobs();
        traffic_on = 1'b0;
        random_config = 1'b0;
        skip_cycle = 1'b0;
        for (int row = 0; row < ROWS; row++) begin
            rate[row] = 0;
            mode[row] = 0;
            fixed_column[row] = 0;
        end
        for (int c = 0; c < 2; c++) begin
            stall_percent[c] = 0;
            hold_credit[c] = 1'b0;
            error_pulse[c] = 1'b0;
            limit_high[c] = 16;
        end
        cfg_row_mask = 16'hFFFF;
        cfg_col_limit = {7'd16, 7'd16};
    endtask

    // Reset the partition from the bench
    task automatic apply_reset(input int cycles);
        traffic_on = 1'b0;
        @(negedge clk);
        reset = 1'b1;
        repeat (2) @(negedge clk);
        outputs_quiet = 1'b1;
        repeat (cycles) @(negedge clk);
        clear_model();
        reset = 1'b0;
        @(negedge clk);
        outputs_quiet = 1'b0;
        @(negedge clk);
    endtask

    // Drain traffic and compare counts
    task automatic drain(input string name);
        int waited;
        bit busy;
        traffic_on = 1'b0;
        random_config = 1'b0;
        for (int c = 0; c < 2; c++) begin
            stall_percent[c] = 0;
            stall_left[c] = 0;
            hold_credit[c] = 1'b0;
        end
        cfg_row_mask = 16'hFFFF;
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
            busy = 1'b0;
            for (int slot = 0; slot < SLOTS; slot++)
                if (expected[slot].size() != 0 || in_flight[slot] != 0)
                    busy = 1'b1;
            for (int c = 0; c < 2; c++)
                if (owed[c] != 0)
                    busy = 1'b1;
        end while (busy && waited < 4000);
        repeat (8) @(negedge clk);
        if (busy)
            fail($sformatf("%s: traffic did not drain", name));
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (sent[slot] != delivered[slot] || credited[slot] != delivered[slot])
                fail($sformatf("%s: slot %0d sent %0d delivered %0d credited %0d", name, slot, sent[slot],
                               delivered[slot], credited[slot]));
        end
        for (int c = 0; c < 2; c++)
            limit_high[c] = int'(cfg_col_limit[7*c +: 7]);
    endtask

    task automatic start_window();
        measure_cycles = 0;
        measure_valid[0] = 0;
        measure_valid[1] = 0;
        measure_writes = 0;
        deferred_writes = 0;
        direct_writes = 0;
        measure = 1'b1;
    endtask

    function automatic int total_sent();
        int total;
        total = 0;
        for (int slot = 0; slot < SLOTS; slot++)
            total += sent[slot];
        return total;
    endfunction

    // Send one flit through an empty crosspoint
    task automatic test_latency();
        longint start;
        int credit_latency;
        $display("test latency: one flit, row 3 to column 1");
        idle_knobs();
        apply_reset(4);
        min_latency = 1000000;
        max_latency = 0;
        @(negedge clk);
        start = cycle;
        mode[3] = 0;
        fixed_column[3] = 1;
        rate[3] = 100;
        traffic_on = 1'b1;
        @(negedge clk);
        traffic_on = 1'b0;
        repeat (12) @(negedge clk);
        if (min_latency != LATENCY || max_latency != LATENCY)
            fail($sformatf("latency %0d to %0d, expected %0d", min_latency, max_latency, LATENCY));
        credit_latency = int'(last_credit_cycle[7] - start) - 1;
        if (credit_latency != CREDIT_LATENCY)
            fail($sformatf("crosspoint credit after %0d cycles, expected %0d", credit_latency, CREDIT_LATENCY));
        drain("latency");
        $display("  latency %0d cycles, credit after %0d cycles", min_latency, credit_latency);
    endtask

    // Stream one row alone
    // The tile allows 12 cycles without contention, of which the partition has 8.
    task automatic test_uncontended();
        $display("test uncontended: row 6 to column 0 alone");
        for (int step = 0; step < 2; step++) begin
            idle_knobs();
            apply_reset(4);
            min_latency = 1000000;
            max_latency = 0;
            mode[6] = 0;
            fixed_column[6] = 0;
            rate[6] = (step == 0) ? 100 : 70;
            traffic_on = 1'b1;
            repeat (600) @(negedge clk);
            drain("uncontended");
            if (max_latency > LATENCY_LIMIT)
                fail($sformatf("uncontended: latency up to %0d, limit %0d", max_latency, LATENCY_LIMIT));
            $display("  rate %0d%%: latency %0d to %0d cycles", rate[6], min_latency, max_latency);
        end
    endtask

    // Drop credits at a count of zero
    task automatic test_credit_error();
        $display("test credit error: pulses at zero, then a limit of 2");
        idle_knobs();
        apply_reset(4);
        error_pulse[0] = 1'b1;
        repeat (3) @(negedge clk);
        error_pulse[1] = 1'b1;
        repeat (3) @(negedge clk);
        error_pulse[0] = 1'b1;
        error_pulse[1] = 1'b1;
        repeat (4) @(negedge clk);
        cfg_col_limit = {7'd2, 7'd2};
        limit_high[0] = 2;
        limit_high[1] = 2;
        hold_credit[0] = 1'b1;
        mode[2] = 0;
        fixed_column[2] = 0;
        rate[2] = 100;
        traffic_on = 1'b1;
        repeat (10) @(negedge clk);
        traffic_on = 1'b0;
        repeat (30) @(negedge clk);
        if (received[0] != 2)
            fail($sformatf("column 0 sent %0d flits against a limit of 2 after dropped credits", received[0]));
        drain("credit error");
        $display("  column 0 stopped at %0d flits, then drained", 2);
    endtask

    // Stream behind a RAM backlog
    task automatic test_stream();
        $display("test stream: row 0 to column 0 at full rate behind a backlog");
        idle_knobs();
        apply_reset(4);
        mode[0] = 0;
        fixed_column[0] = 0;
        rate[0] = 100;
        hold_credit[0] = 1'b1;
        traffic_on = 1'b1;
        repeat (300) @(negedge clk);
        if (in_flight[0] != XP_LIMIT)
            fail($sformatf("crosspoint (0,0) holds %0d flits, expected %0d", in_flight[0], XP_LIMIT));
        hold_credit[0] = 1'b0;
        repeat (20) @(negedge clk);
        start_window();
        repeat (200) @(negedge clk);
        skip_cycle = 1'b1;
        @(negedge clk);
        skip_cycle = 1'b0;
        repeat (199) @(negedge clk);
        measure = 1'b0;
        if (measure_valid[0] != measure_cycles)
            fail($sformatf("stream: %0d flits out in %0d cycles", measure_valid[0], measure_cycles));
        if (measure_writes != measure_cycles - 1)
            fail($sformatf("stream: %0d flits in over %0d cycles", measure_writes, measure_cycles));
        if (deferred_writes == 0 || direct_writes == 0)
            fail($sformatf("stream: deferred writes %0d, direct writes %0d, both read phases not reached",
                           deferred_writes, direct_writes));
        $display("  %0d of %0d cycles carried a flit, %0d writes deferred by a read, %0d written direct",
                 measure_valid[0], measure_cycles, deferred_writes, direct_writes);
        drain("stream");
    endtask

    // Share one column between rows
    task automatic test_two_rows();
        $display("test two rows: rows 0 and 5 to column 1");
        idle_knobs();
        apply_reset(4);
        mode[0] = 0;
        fixed_column[0] = 1;
        rate[0] = 100;
        mode[5] = 0;
        fixed_column[5] = 1;
        rate[5] = 100;
        traffic_on = 1'b1;
        repeat (200) @(negedge clk);
        start_window();
        repeat (1000) @(negedge clk);
        measure = 1'b0;
        if (measure_valid[1] != measure_cycles)
            fail($sformatf("two rows: %0d flits out in %0d cycles", measure_valid[1], measure_cycles));
        if (row_received[0][1] < total_sent() / 3 || row_received[5][1] < total_sent() / 3)
            fail($sformatf("two rows: unfair split %0d and %0d", row_received[0][1], row_received[5][1]));
        $display("  %0d of %0d cycles carried a flit, rows 0 and 5 got %0d and %0d",
                 measure_valid[1], measure_cycles, row_received[0][1], row_received[5][1]);
        drain("two rows");
    endtask

    // Send odd bursts against stalls
    task automatic test_bursts();
        $display("test bursts: odd-length bursts on every row, columns stalled at random");
        idle_knobs();
        apply_reset(4);
        for (int row = 0; row < ROWS; row++) begin
            mode[row] = 2;
            rate[row] = 30;
        end
        stall_percent[0] = 4;
        stall_percent[1] = 8;
        traffic_on = 1'b1;
        repeat (4000) @(negedge clk);
        drain("bursts");
        $display("  %0d flits delivered", received[0] + received[1]);
    endtask

    // Saturate both columns
    task automatic test_throughput();
        $display("test throughput: all rows to random columns at full rate");
        idle_knobs();
        apply_reset(4);
        for (int row = 0; row < ROWS; row++) begin
            mode[row] = 1;
            rate[row] = 100;
        end
        traffic_on = 1'b1;
        repeat (300) @(negedge clk);
        start_window();
        repeat (2000) @(negedge clk);
        measure = 1'b0;
        if (measure_valid[0] != measure_cycles || measure_valid[1] != measure_cycles)
            fail($sformatf("throughput: columns carried %0d and %0d flits in %0d cycles", measure_valid[0],
                           measure_valid[1], measure_cycles));
        $display("  columns carried %0d and %0d flits in %0d cycles", measure_valid[0], measure_valid[1], measure_cycles);
        drain("throughput");
    endtask

    // Randomize traffic and settings
    task automatic test_random();
        $display("test random: random rates, masks, limits and stalls");
        idle_knobs();
        apply_reset(4);
        for (int round = 0; round < 3; round++) begin
            for (int row = 0; row < ROWS; row++) begin
                mode[row] = int'($urandom_range(2));
                rate[row] = int'($urandom_range(100));
                fixed_column[row] = int'($urandom_range(1));
            end
            stall_percent[0] = int'($urandom_range(10));
            stall_percent[1] = int'($urandom_range(10));
            random_config = 1'b1;
            traffic_on = 1'b1;
            repeat (3000) @(negedge clk);
            if (round == 1) begin
                $display("  reset in mid-traffic");
                apply_reset(6);
                for (int c = 0; c < 2; c++)
                    limit_high[c] = 64;
                traffic_on = 1'b1;
                random_config = 1'b1;
                repeat (1000) @(negedge clk);
            end
            drain("random");
            $display("  round %0d: %0d flits delivered, latency %0d to %0d", round, received[0] + received[1],
                     min_latency, max_latency);
        end
    endtask

    // Stop a hung run
    initial begin
        #2000000;
        $display("FAIL watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed + 1000));
        $display("column_pair unit bench, read-ahead depth %0d", `XBAR_READ_AHEAD);
        clear_model();
        idle_knobs();
        repeat (4) @(negedge clk);
        test_latency();
        test_uncontended();
        test_credit_error();
        test_stream();
        test_two_rows();
        test_bursts();
        test_throughput();
        test_random();
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
            $fatal(1);
        end
    end

endmodule
