// Input scheduler unit testbench

`timescale 1ns/1ps

module input_scheduler_unit_tb;

    localparam realtime CLK_HALF = 0.47059;

    logic       clk = 1'b0;
    logic       reset = 1'b1;
    logic [7:0] queue_write = '0;
    logic [7:0] row_mask = 8'hFF;
    logic [7:0] xp_limit_next = 8'd128;
    logic [7:0] xp_credit = '0;
    wire  [7:0] queue_full;
    wire        read_enable;
    wire  [6:0] read_address;
    wire        credit_valid;
    wire  [2:0] credit_queue;
    wire        picked_valid;
    wire  [2:0] picked_queue;
    wire  [3:0] credit_errors;

    input_scheduler dut (
        .clk          (clk),
        .reset        (reset),
        .queue_write  (queue_write),
        .row_mask     (row_mask),
        .xp_limit_next(xp_limit_next),
        .xp_credit    (xp_credit),
        .queue_full   (queue_full),
        .read_enable  (read_enable),
        .read_address (read_address),
        .credit_valid (credit_valid),
        .credit_queue (credit_queue),
        .picked_valid (picked_valid),
        .picked_queue (picked_queue),
        .credit_errors(credit_errors)
    );

    initial forever #(CLK_HALF) clk = ~clk;

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0.3f ns: %s", $realtime, message);
    endfunction

    // Reference state after the last edge
    int count [8];
    int in_flight [8];
    int pointer [8];
    bit nonempty [8];
    bit room [8];
    int last_grant;
    bit expect_valid;
    int expect_queue;
    int expect_errors;
    int picks [8];
    int error_total;

    function automatic void clear_reference();
        for (int queue = 0; queue < 8; queue++) begin
            count[queue] = 0;
            in_flight[queue] = 0;
            pointer[queue] = 0;
            nonempty[queue] = 1'b0;
            room[queue] = 1'b1;
        end
        last_grant = 7;
        expect_valid = 1'b0;
        expect_queue = 0;
        expect_errors = 0;
    endfunction

    function automatic void clear_statistics();
        for (int queue = 0; queue < 8; queue++) begin
            picks[queue] = 0;
        end
        error_total = 0;
    endfunction

    // Compare the outputs with the reference, then advance it by one edge
    function automatic void check_and_advance();
        int grant = -1;
        int error_count = 0;

        for (int offset = 1; offset <= 8; offset++) begin
            int queue = (last_grant + offset) % 8;
            if (grant < 0 && nonempty[queue] && room[queue] && row_mask[queue])
                grant = queue;
        end

        if (!reset) begin
            if (read_enable !== (grant >= 0))
                fail($sformatf("read_enable %b, expected a pick of queue %0d (-1 for none)", read_enable, grant));
            else if (grant >= 0 && read_address !== {grant[2:0], pointer[grant][3:0]})
                fail($sformatf("read_address 0x%02h, expected queue %0d slot %0d", read_address, grant, pointer[grant]));
        end
        if (credit_valid !== expect_valid || picked_valid !== expect_valid)
            fail($sformatf("credit_valid %b and picked_valid %b, expected %b", credit_valid, picked_valid, expect_valid));
        else if (expect_valid && (credit_queue !== expect_queue[2:0] || picked_queue !== expect_queue[2:0]))
            fail($sformatf("credit_queue %0d and picked_queue %0d, expected %0d", credit_queue, picked_queue, expect_queue));
        if (credit_errors !== expect_errors[3:0])
            fail($sformatf("credit_errors %0d, expected %0d", credit_errors, expect_errors));
        for (int queue = 0; queue < 8; queue++) begin
            if (queue_full[queue] !== (count[queue] == 16))
                fail($sformatf("queue_full of queue %0d is %b at a count of %0d", queue, queue_full[queue], count[queue]));
        end

        for (int queue = 0; queue < 8; queue++) begin
            bit granted;
            bit taken;
            granted = (grant == queue);
            taken = xp_credit[queue] && in_flight[queue] != 0;
            if (xp_credit[queue] && in_flight[queue] == 0)
                error_count++;
            if (!reset) begin
                count[queue] += int'(queue_write[queue]) - int'(granted);
                in_flight[queue] += int'(granted) - int'(taken);
                pointer[queue] = (pointer[queue] + int'(granted)) % 16;
                nonempty[queue] = count[queue] != 0;
                room[queue] = in_flight[queue] < int'(xp_limit_next);
                picks[queue] += int'(granted);
            end
        end

        if (reset) begin
            clear_reference();
        end else begin
            expect_valid = grant >= 0;
            expect_queue = (grant >= 0) ? grant : 0;
            expect_errors = error_count;
            error_total += error_count;
            if (grant >= 0)
                last_grant = grant;
        end
    endfunction

    // Apply one cycle of inputs, starting just after an edge
    task automatic step(logic [7:0] write, logic [7:0] credit, logic reset_value);
        queue_write = write;
        xp_credit = credit;
        reset = reset_value;
        @(negedge clk);
        check_and_advance();
        @(posedge clk);
        #0.1;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) step(8'd0, 8'd0, 1'b0);
    endtask

    // Pick a write to one non-full queue, as the row input does
    function automatic logic [7:0] random_write(int percent);
        int queue;
        queue = $urandom_range(7);
        if ($urandom_range(99) < percent && count[queue] < 16)
            return 8'd1 << queue;
        return 8'd0;
    endfunction

    // Return credits only for flits in flight
    function automatic logic [7:0] random_credit(int percent);
        logic [7:0] credit = '0;
        for (int queue = 0; queue < 8; queue++) begin
            if (in_flight[queue] > 0 && $urandom_range(99) < percent)
                credit[queue] = 1'b1;
        end
        return credit;
    endfunction

    task automatic reset_for(int cycles);
        repeat (cycles) step(8'd0, 8'd0, 1'b1);
    endtask

    // Credits at a count of zero are dropped and counted
    task automatic test_credit_at_zero();
        $display("test credit_at_zero: credits with nothing in flight, then one flit per queue at limit 1");
        reset_for(2);
        clear_statistics();
        xp_limit_next = 8'd1;
        row_mask = 8'hFF;

        // Return a credit on every queue with nothing in flight
        step(8'd0, 8'hFF, 1'b0);
        step(8'd0, 8'd0, 1'b0);
        if (error_total != 8)
            fail($sformatf("%0d credit errors reported for 8 credits at zero", error_total));

        // Send one flit per queue, which the limit of 1 must still let through
        for (int queue = 0; queue < 8; queue++) begin
            step(8'd1 << queue, 8'd0, 1'b0);
        end
        idle(4);
        for (int queue = 0; queue < 8; queue++) begin
            if (picks[queue] != 1)
                fail($sformatf("queue %0d picked %0d times after a credit at zero, expected 1", queue, picks[queue]));
        end

        // Hold a second flit per queue at the limit until its credit returns
        for (int queue = 0; queue < 8; queue++) begin
            step(8'd1 << queue, 8'd0, 1'b0);
        end
        idle(4);
        for (int queue = 0; queue < 8; queue++) begin
            if (picks[queue] != 1)
                fail($sformatf("queue %0d picked beyond its limit of 1", queue));
        end
        step(8'd0, 8'hFF, 1'b0);
        idle(12);
        for (int queue = 0; queue < 8; queue++) begin
            if (picks[queue] != 2)
                fail($sformatf("queue %0d picked %0d times after its credit, expected 2", queue, picks[queue]));
        end
        if (error_total != 8)
            fail($sformatf("%0d credit errors in all, expected 8", error_total));
        $display("  %0d credit errors, every queue picked once per credit", error_total);
    endtask

    // A credit at zero and a pick in one cycle leave the count at 1
    task automatic test_credit_with_pick();
        $display("test credit_with_pick: a credit at zero in the cycle of the pick");
        reset_for(2);
        clear_statistics();
        xp_limit_next = 8'd1;
        for (int queue = 0; queue < 8; queue++) begin
            step(8'd1 << queue, 8'd0, 1'b0);
            if (!nonempty[queue] || !room[queue])
                fail($sformatf("queue %0d not eligible for its pick", queue));
            step(8'd1 << queue, 8'd1 << queue, 1'b0);
            idle(4);
            if (picks[queue] != 1)
                fail($sformatf("queue %0d picked %0d times, expected 1 while its count stays at 1", queue, picks[queue]));
            step(8'd0, 8'd1 << queue, 1'b0);
            idle(3);
            if (picks[queue] != 2)
                fail($sformatf("queue %0d picked %0d times after its credit, expected 2", queue, picks[queue]));
            step(8'd0, 8'd1 << queue, 1'b0);
        end
        idle(2);
        if (error_total != 8)
            fail($sformatf("%0d credit errors, expected 8", error_total));
        $display("  %0d credit errors, counts held at 1 after each pick", error_total);
    endtask

    // Round robin over full queues
    task automatic test_round_robin();
        $display("test round_robin: 8 full queues drained at limit 128");
        reset_for(2);
        clear_statistics();
        xp_limit_next = 8'd128;

        // Fill every queue behind a clear mask
        row_mask = 8'h00;
        for (int slot = 0; slot < 16; slot++) begin
            for (int queue = 0; queue < 8; queue++) begin
                if (queue_full[queue])
                    fail($sformatf("queue %0d full at %0d flits", queue, slot));
                step(8'd1 << queue, 8'd0, 1'b0);
            end
        end
        step(8'd0, 8'd0, 1'b0);
        if (queue_full !== 8'hFF)
            fail($sformatf("queue_full 0x%02h with 16 flits in every queue", queue_full));

        // Drain them in turn
        row_mask = 8'hFF;
        idle(140);
        for (int queue = 0; queue < 8; queue++) begin
            if (picks[queue] != 16)
                fail($sformatf("queue %0d picked %0d times, expected 16", queue, picks[queue]));
        end
        $display("  128 picks, 16 per queue");
    endtask

    // Random traffic, credits, masks, limits and resets
    task automatic test_random(int cycles);
        int total = 0;
        $display("test random: %0d cycles", cycles);
        reset_for(2);
        clear_statistics();
        for (int index = 0; index < cycles; index++) begin
            if ($urandom_range(99) < 3)
                row_mask = $urandom;
            if ($urandom_range(99) < 5)
                xp_limit_next = ($urandom_range(3) == 0) ? 8'($urandom_range(1, 128)) : 8'($urandom_range(1, 4));
            if ($urandom_range(999) < 4)
                reset_for($urandom_range(1, 3));
            step(random_write(85), random_credit(40), 1'b0);
        end
        row_mask = 8'hFF;
        xp_limit_next = 8'd128;
        for (int queue = 0; queue < 8; queue++) begin
            total += picks[queue];
        end
        $display("  %0d picks, %0d credit errors", total, error_total);
        if (error_total != 0)
            fail("credit errors without a credit at zero");
    endtask

    // Stop a hung run
    initial begin
        #200_000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    initial begin
        $display("input_scheduler_unit_tb");
        clear_reference();
        @(posedge clk);
        #0.1;

        test_credit_at_zero();
        test_credit_with_pick();
        test_round_robin();
        test_random(6000);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
