// Crosspoint buffer

module crosspoint #(
    parameter READ_AHEAD = 2
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [127:0] in_flit,
    input  wire         pick,
    input  wire         take,
    output wire         ready,
    output wire         head_in_ram,
    output wire [127:0] head_flit,
    output wire [127:0] ram_flit
);

    localparam [1:0] DEPTH = READ_AHEAD;

    reg  [1:0]   stage_count;
    reg  [127:0] stage_first;
    reg  [127:0] stage_second;
    reg  [6:0]   word_count;
    reg  [5:0]   write_pointer;
    reg  [5:0]   read_pointer;
    reg          read_pending;
    reg  [1:0]   ahead_count;

    wire [255:0] ram_data;
    wire [READ_AHEAD*128-1:0] ahead_data;

    // Take the head
    // Below depth 3 the RAM output is the head in its return cycle, because read-ahead is always empty then.
    assign head_in_ram = read_pending & (READ_AHEAD < 3);

    wire take_from_ram = take & head_in_ram;
    wire take_ahead = take & ~head_in_ram;
    wire [1:0] kept_count = ahead_count - {1'b0, take_ahead};

    // Pass flits around the RAM
    wire ram_empty = (word_count == 7'd0) & ~read_pending;
    wire ahead_room = kept_count < DEPTH;
    wire bypass = in_valid & ram_empty & (stage_count == 2'd0) & ahead_room;
    wire lone_move = ram_empty & (stage_count == 2'd1) & ahead_room;

    // Start a read
    // Depth 1 starts a read only on a pick and sends the first flit straight from the RAM output, because its one
    // place cannot hold a whole word.
    wire ahead_low = (READ_AHEAD == 3) ? (kept_count <= 2'd1) : (kept_count == 2'd0);
    wire read_start = (word_count != 7'd0) & ~read_pending & ahead_low & ((READ_AHEAD > 1) | pick);

    // Stage and write words
    // A read takes the port ahead of a write. The deferred word is written in the next cycle, in which no read can
    // start.
    wire write_staged = (stage_count == 2'd2);
    wire write_direct = (stage_count == 2'd1) & in_valid & ~lone_move & ~read_start;
    wire ram_write = write_direct | write_staged;
    wire load_first = in_valid & (((stage_count == 2'd0) & ~bypass) | ((stage_count == 2'd1) & lone_move) | write_staged);
    wire load_second = (stage_count == 2'd1) & in_valid & ~lone_move & read_start;

    // Count staged flits
    always @(posedge clk) begin
        if (reset)
            stage_count <= 2'd0;
        else if (load_second)
            stage_count <= 2'd2;
        else if (load_first)
            stage_count <= 2'd1;
        else if (ram_write | lone_move)
            stage_count <= 2'd0;
    end

    // Hold staged flits
    wire first_clk;
    wire second_clk;

    clock_gate u_first_gate (
        .clk        (clk),
        .enable     (load_first),
        .test_enable(scan_en),
        .gated_clk  (first_clk)
    );

    clock_gate u_second_gate (
        .clk        (clk),
        .enable     (load_second),
        .test_enable(scan_en),
        .gated_clk  (second_clk)
    );

    always @(posedge first_clk) begin
        stage_first <= in_flit;
    end

    always @(posedge second_clk) begin
        stage_second <= in_flit;
    end

    // Drive the RAM port
    wire ram_enable = ram_write | read_start;
    wire [5:0] ram_address = read_start ? read_pointer : write_pointer;
    wire [127:0] second_flit = write_staged ? stage_second : in_flit;

    sram_64x256 u_sram (
        .clk       (clk),
        .enable    (ram_enable),
        .write     (ram_write),
        .address   (ram_address),
        .write_data({second_flit, stage_first}),
        .read_data (ram_data)
    );

    // Track RAM words and reads
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
            word_count <= 7'd0;
            read_pending <= 1'b0;
        end else begin
            if (ram_write)
                write_pointer <= write_pointer + 6'd1;
            if (read_start)
                read_pointer <= read_pointer + 6'd1;
            if (ram_write)
                word_count <= word_count + 7'd1;
            else if (read_start)
                word_count <= word_count - 7'd1;
            read_pending <= read_start;
        end
    end

    // Order entries into read-ahead
    // Below depth 3 a returning word always lands from place 0 up, because read-ahead is empty then. Depth 1 never
    // keeps both flits, since every word that it reads was picked.
    wire add_pair = read_pending & ~take_from_ram & (READ_AHEAD > 1);
    wire add_high = take_from_ram;
    wire add_new = lone_move | bypass;
    wire [1:0] return_base = (READ_AHEAD < 3) ? 2'd0 : kept_count;

    // Count read-ahead flits
    always @(posedge clk) begin
        if (reset)
            ahead_count <= 2'd0;
        else if (add_pair)
            ahead_count <= kept_count + 2'd2;
        else if (add_high | add_new)
            ahead_count <= kept_count + 2'd1;
        else
            ahead_count <= kept_count;
    end

    // Load read-ahead places, head in place 0
    genvar place;
    generate
        for (place = 0; place < READ_AHEAD; place = place + 1) begin : g_ahead
            localparam [1:0] INDEX = place;

            wire at_tail = (kept_count == INDEX);
            wire at_return = (return_base == INDEX);
            wire past_return = (INDEX != 2'd0) & (return_base == INDEX - 2'd1);
            wire shift_in = take_ahead & (INDEX < kept_count);
            wire low_in = add_pair & at_return;
            wire high_in = (add_pair & past_return) | (add_high & at_return);
            wire lone_in = lone_move & at_tail;
            wire bypass_in = bypass & at_tail;
            wire [127:0] upper_flit;
            wire place_clk;
            reg  [127:0] flit;

            if (place + 1 < READ_AHEAD) begin : g_upper
                assign upper_flit = ahead_data[(place+1)*128 +: 128];
            end else begin : g_top
                assign upper_flit = 128'd0;
            end

            clock_gate u_gate (
                .clk        (clk),
                .enable     (shift_in | low_in | high_in | lone_in | bypass_in),
                .test_enable(scan_en),
                .gated_clk  (place_clk)
            );

            always @(posedge place_clk) begin
                flit <= ({128{shift_in}} & upper_flit)
                      | ({128{low_in}} & ram_data[127:0])
                      | ({128{high_in}} & ram_data[255:128])
                      | ({128{lone_in}} & stage_first)
                      | ({128{bypass_in}} & in_flit);
            end

            assign ahead_data[place*128 +: 128] = flit;
        end
    endgenerate

    // Offer the head flit
    // Read-ahead counts after this cycle's departure, with the returning word and the lone flit that moves in this
    // cycle. A flit that bypasses counts from the next cycle. Depths 1 and 2 count a word in the RAM as ready, since
    // depth 2 starts its read in this cycle and depth 1 on the pick.
    assign head_flit = ahead_data[127:0];
    assign ram_flit = ram_data[127:0];
    assign ready = read_pending | (ahead_count > {1'b0, take}) | lone_move | ((READ_AHEAD < 3) & (word_count != 7'd0));

endmodule
