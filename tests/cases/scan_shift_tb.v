// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP_LEVEL
    localparam CHAINS = 60;
`else
    localparam CHAINS = 12;
`endif
    localparam MAX_LENGTH = 1000;
    localparam FLUSH_CYCLES = MAX_LENGTH + 24;
    localparam PATTERN_CYCLES = MAX_LENGTH + 256;

    reg clk;
    reg scan_en;
    reg test_mode;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    reg [CHAINS-1:0] sent [0:PATTERN_CYCLES-1];
    reg [CHAINS-1:0] idle;
    reg [31:0] lfsr;
    integer lengths [0:CHAINS-1];
    integer chain;
    integer cycle;
    integer errors;
    integer total_length;

`ifdef SCAN_TOP_LEVEL
    xbar_tile dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .reg_clk   (clk),
        .reg_rst_n (1'b1),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    column_pair dut (
        .clk       (clk),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    // Run the 100 MHz shift clock
    initial clk = 1'b0;
    always #5 clk = ~clk;

    initial begin
        scan_en = 1'b1;
        test_mode = 1'b1;
        scan_in = {CHAINS{1'b0}};
        errors = 0;
        lfsr = 32'h1;

        // Flush every chain with zeros
        $display("scan shift: flushing %0d chains for %0d cycles", CHAINS, FLUSH_CYCLES);
        repeat (FLUSH_CYCLES) @(posedge clk);
        @(negedge clk);
        idle = scan_out;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lengths[chain] = 0;
            if (idle[chain] !== 1'b0 && idle[chain] !== 1'b1) begin
                $display("scan shift: chain %0d reads %b after the flush", chain, idle[chain]);
                errors = errors + 1;
            end
        end

        // Shift a marker and then a pseudo-random pattern, different on each chain
        $display("scan shift: shifting a pattern for %0d cycles", PATTERN_CYCLES);
        for (cycle = 0; cycle < PATTERN_CYCLES; cycle = cycle + 1) begin
            if (cycle == 0) begin
                scan_in = {CHAINS{1'b1}};
            end else begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                    scan_in[chain] = lfsr[0];
                end
            end
            sent[cycle] = scan_in;
            @(posedge clk);
            @(negedge clk);

            // Take the first change at the output as the chain length
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (lengths[chain] == 0 && scan_out[chain] !== idle[chain]) begin
                    lengths[chain] = cycle + 1;
                end else if (lengths[chain] > 0) begin
                    if (scan_out[chain] !== (sent[cycle - lengths[chain] + 1][chain] ^ lengths[chain][0])) begin
                        if (errors < 40) begin
                            $display("scan shift: chain %0d bit %0d reads %b", chain, cycle - lengths[chain] + 1, scan_out[chain]);
                        end
                        errors = errors + 1;
                    end
                end
            end
        end

        // Check each chain's length and inversion
        total_length = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            total_length = total_length + lengths[chain];
            if (lengths[chain] == 0) begin
                $display("scan shift: chain %0d never passed the marker", chain);
                errors = errors + 1;
            end else if (lengths[chain] > MAX_LENGTH) begin
                $display("scan shift: chain %0d holds %0d flops", chain, lengths[chain]);
                errors = errors + 1;
            end else if (idle[chain] !== lengths[chain][0]) begin
                $display("scan shift: chain %0d of %0d flops inverts %s", chain, lengths[chain],
                         idle[chain] ? "once more than its QN outputs" : "once less than its QN outputs");
                errors = errors + 1;
            end else begin
                $display("scan shift: chain %0d length %0d inverted %0d", chain, lengths[chain], idle[chain]);
            end
        end
        $display("scan shift: %0d flops on %0d chains, %0d errors", total_length, CHAINS, errors);
        if (errors == 0) begin
            $display("SCAN SHIFT PASS total_length=%0d", total_length);
        end else begin
            $display("SCAN SHIFT FAIL");
        end
        $finish;
    end

endmodule
