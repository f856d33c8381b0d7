// Crossbar tile reference model

`timescale 1ns/1ps

package xbar_tile_model_pkg;

  localparam int ROWS = 8;
  localparam int COLUMNS = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam int XP_LIMIT_RESET = 128;
  localparam int XP_LIMIT_MAX = 128;
  localparam int COL_LIMIT_RESET = 16;
  localparam int COL_LIMIT_MAX = 64;

  localparam int ADDR_ROW_MASK = 'h00;
  localparam int ADDR_COL_MASK = 'h08;
  localparam int ADDR_XP_CREDIT_LIMIT = 'h10;
  localparam int ADDR_COL_CREDIT_LIMIT = 'h18;
  localparam int ADDR_ROW_ACCEPTED = 'h20;
  localparam int ADDR_ROW_DROPPED = 'h28;
  localparam int ADDR_COL_SENT = 'h30;
  localparam int ADDR_CREDIT_ERRORS = 'h38;

  // Seeded generator, the same in every simulator
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int count);
      bit [31:0] value;
      value = next();
      return int'(value % count);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class xbar_tile_model;
    int errors;
    int error_limit;
    longint cycle;
    random_source random;

    // Scoreboard
    bit [127:0] expected[ROWS][COLUMNS][$];
    longint sent_cycle[ROWS][COLUMNS][$];
    int queue_count[ROWS][COLUMNS];
    int xp_count[ROWS][COLUMNS];
    int col_outstanding[COLUMNS];
    bit [31:0] sequence_number[ROWS][COLUMNS];
    bit staged_valid[ROWS];
    bit [127:0] staged_flit[ROWS];
    longint staged_cycle[ROWS];

    // Event totals, never reset
    longint accepted_total[ROWS];
    longint dropped_total[ROWS];
    longint sent_total[COLUMNS];
    longint credit_error_total;
    longint delivered[ROWS][COLUMNS];
    int last_latency;

    // Register file
    bit [7:0] row_mask[ROWS];
    bit [7:0] col_mask[COLUMNS];
    int xp_limit;
    int col_limit[COLUMNS];
    bit [31:0] row_accepted[ROWS];
    bit [31:0] row_dropped[ROWS];
    bit [31:0] col_sent[COLUMNS];
    bit [31:0] credit_errors;

    // Write between request and acknowledge
    bit write_active;
    int write_address;
    bit [31:0] write_data;

    // Registers left open by a lost acknowledge
    bit open_valid[256];
    bit [31:0] open_value[256];

    function new(bit [63:0] seed);
      random = new(seed);
      errors = 0;
      error_limit = 30;
      cycle = 0;
      write_active = 0;
      for (int row = 0; row < ROWS; row++) begin
        accepted_total[row] = 0;
        dropped_total[row] = 0;
        for (int column = 0; column < COLUMNS; column++) begin
          sequence_number[row][column] = 0;
          delivered[row][column] = 0;
        end
      end
      for (int column = 0; column < COLUMNS; column++)
        sent_total[column] = 0;
      credit_error_total = 0;
      reset_links();
      reset_registers();
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // Link partners restart with the tile
    function void reset_links();
      for (int row = 0; row < ROWS; row++) begin
        staged_valid[row] = 0;
        for (int column = 0; column < COLUMNS; column++) begin
          expected[row][column].delete();
          sent_cycle[row][column].delete();
          queue_count[row][column] = 0;
          xp_count[row][column] = 0;
        end
      end
      for (int column = 0; column < COLUMNS; column++)
        col_outstanding[column] = 0;
    endfunction

    function void reset_registers();
      for (int index = 0; index < 8; index++) begin
        row_mask[index] = 8'hFF;
        col_mask[index] = 8'hFF;
        col_limit[index] = COL_LIMIT_RESET;
        row_accepted[index] = 0;
        row_dropped[index] = 0;
        col_sent[index] = 0;
      end
      xp_limit = XP_LIMIT_RESET;
      credit_errors = 0;
      for (int address = 0; address < 256; address++)
        open_valid[address] = 0;
    endfunction

    // Flits carry their row and a sequence number of their row and column
    function bit [127:0] make_flit(int row, int column);
      bit [127:0] flit;
      flit[31:0] = random.next();
      flit[63:32] = random.next();
      flit[95:64] = random.next();
      flit[127:96] = random.next();
      flit[2:0] = column[2:0];
      flit[5:3] = row[2:0];
      flit[37:6] = sequence_number[row][column];
      sequence_number[row][column]++;
      return flit;
    endfunction

    // Credits the upstream partner still holds for a queue
    function int row_credits(int row, int column);
      int held;
      held = queue_count[row][column];
      if (staged_valid[row] && staged_flit[row][2:0] == column[2:0])
        held++;
      return QUEUE_DEPTH - held;
    endfunction

    function void row_arrival(int row, bit [127:0] flit);
      if (staged_valid[row])
        error($sformatf("row %0d: two arrivals staged in one cycle", row));
      staged_valid[row] = 1;
      staged_flit[row] = flit;
      staged_cycle[row] = cycle;
    endfunction

    // A queue counts as full even when a pick frees a slot in the write cycle,
    // so an arrival is settled one cycle late, after the credits of the picks
    // up to its write cycle have been seen.
    function void settle_arrivals();
      int column;
      for (int row = 0; row < ROWS; row++) begin
        if (staged_valid[row]) begin
          column = staged_flit[row][2:0];
          if (queue_count[row][column] < QUEUE_DEPTH) begin
            queue_count[row][column]++;
            expected[row][column].push_back(staged_flit[row]);
            sent_cycle[row][column].push_back(staged_cycle[row]);
            row_accepted[row]++;
            accepted_total[row]++;
          end else begin
            row_dropped[row]++;
            dropped_total[row]++;
          end
          staged_valid[row] = 0;
        end
      end
    endfunction

    function void row_credit(int row, int column);
      if (queue_count[row][column] <= 0) begin
        error($sformatf("row %0d returned a slot of queue %0d, which holds no flit", row, column));
        return;
      end
      if (!row_may_send(row, column))
        error($sformatf("row %0d picked queue %0d while ROW_MASK%0d = 0x%02h", row, column, row, row_mask[row]));
      queue_count[row][column]--;
      xp_count[row][column]++;
      if (xp_count[row][column] > xp_limit_bound())
        error($sformatf("crosspoint (%0d, %0d) holds %0d flits, XP_CREDIT_LIMIT is %0d",
                        row, column, xp_count[row][column], xp_limit_bound()));
    endfunction

    function void column_flit(int column, bit [127:0] flit);
      int row;
      bit [127:0] head;
      row = flit[5:3];
      if (flit[2:0] != column[2:0]) begin
        error($sformatf("column %0d carried a flit for column %0d: %h", column, flit[2:0], flit));
        return;
      end
      if (expected[row][column].size() == 0) begin
        error($sformatf("column %0d: flit of row %0d with sequence %0d was not expected (duplicate or corrupt): %h",
                        column, row, flit[37:6], flit));
        return;
      end
      head = expected[row][column][0];
      if (flit != head) begin
        if (flit[37:6] != head[37:6])
          error($sformatf("column %0d: row %0d flit %0d arrived, flit %0d expected (order or loss)",
                          column, row, flit[37:6], head[37:6]));
        else
          error($sformatf("column %0d: row %0d flit %0d corrupt, got %h, expected %h",
                          column, row, flit[37:6], flit, head));
      end
      void'(expected[row][column].pop_front());
      last_latency = int'(cycle - sent_cycle[row][column].pop_front());
      if (xp_count[row][column] <= 0)
        error($sformatf("column %0d sent a flit of row %0d before its row slot was returned", column, row));
      else
        xp_count[row][column]--;
      if (!column_may_take(column, row))
        error($sformatf("column %0d sent a flit of row %0d while COL_MASK%0d = 0x%02h", column, row, column, col_mask[column]));
      col_outstanding[column]++;
      if (col_outstanding[column] > col_limit_bound(column))
        error($sformatf("column %0d has %0d flits in flight, COL_CREDIT_LIMIT%0d is %0d",
                        column, col_outstanding[column], column, col_limit_bound(column)));
      col_sent[column]++;
      sent_total[column]++;
      delivered[row][column]++;
    endfunction

    // A pulse at a count of zero is dropped and counted
    function void column_credit(int column);
      if (col_outstanding[column] > 0) begin
        col_outstanding[column]--;
      end else begin
        credit_errors++;
        credit_error_total++;
      end
    endfunction

    // Clamping of the limits
    function int clamp(bit [31:0] value, int high);
      if (value == 0)
        return 1;
      if (value > high)
        return high;
      return int'(value);
    endfunction

    // Rules that are relaxed to old-or-new while a write is open
    function bit row_may_send(int row, int column);
      if (row_mask[row][column])
        return 1;
      if (write_active && write_address == ADDR_ROW_MASK + row && write_data[column])
        return 1;
      if (open_valid[ADDR_ROW_MASK + row] && open_value[ADDR_ROW_MASK + row][column])
        return 1;
      return 0;
    endfunction

    function bit column_may_take(int column, int row);
      if (col_mask[column][row])
        return 1;
      if (write_active && write_address == ADDR_COL_MASK + column && write_data[row])
        return 1;
      if (open_valid[ADDR_COL_MASK + column] && open_value[ADDR_COL_MASK + column][row])
        return 1;
      return 0;
    endfunction

    function int xp_limit_bound();
      int bound;
      bound = xp_limit;
      if (write_active && write_address == ADDR_XP_CREDIT_LIMIT && clamp(write_data, XP_LIMIT_MAX) > bound)
        bound = clamp(write_data, XP_LIMIT_MAX);
      if (open_valid[ADDR_XP_CREDIT_LIMIT] && clamp(open_value[ADDR_XP_CREDIT_LIMIT], XP_LIMIT_MAX) > bound)
        bound = clamp(open_value[ADDR_XP_CREDIT_LIMIT], XP_LIMIT_MAX);
      return bound;
    endfunction

    function int col_limit_bound(int column);
      int bound;
      int address;
      address = ADDR_COL_CREDIT_LIMIT + column;
      bound = col_limit[column];
      if (write_active && write_address == address && clamp(write_data, COL_LIMIT_MAX) > bound)
        bound = clamp(write_data, COL_LIMIT_MAX);
      if (open_valid[address] && clamp(open_value[address], COL_LIMIT_MAX) > bound)
        bound = clamp(open_value[address], COL_LIMIT_MAX);
      return bound;
    endfunction

    // Register file
    function bit [31:0] register_value(int address);
      if (address >= ADDR_ROW_MASK && address < ADDR_ROW_MASK + 8)
        return {24'h0, row_mask[address - ADDR_ROW_MASK]};
      if (address >= ADDR_COL_MASK && address < ADDR_COL_MASK + 8)
        return {24'h0, col_mask[address - ADDR_COL_MASK]};
      if (address == ADDR_XP_CREDIT_LIMIT)
        return xp_limit;
      if (address >= ADDR_COL_CREDIT_LIMIT && address < ADDR_COL_CREDIT_LIMIT + 8)
        return col_limit[address - ADDR_COL_CREDIT_LIMIT];
      if (address >= ADDR_ROW_ACCEPTED && address < ADDR_ROW_ACCEPTED + 8)
        return row_accepted[address - ADDR_ROW_ACCEPTED];
      if (address >= ADDR_ROW_DROPPED && address < ADDR_ROW_DROPPED + 8)
        return row_dropped[address - ADDR_ROW_DROPPED];
      if (address >= ADDR_COL_SENT && address < ADDR_COL_SENT + 8)
        return col_sent[address - ADDR_COL_SENT];
      if (address == ADDR_CREDIT_ERRORS)
        return credit_errors;
      return 0;
    endfunction

    function bit is_counter(int address);
      return (address >= ADDR_ROW_ACCEPTED && address < ADDR_COL_SENT + 8) || address == ADDR_CREDIT_ERRORS;
    endfunction

    function bit is_mapped(int address);
      return address < ADDR_XP_CREDIT_LIMIT + 1 || (address >= ADDR_COL_CREDIT_LIMIT && address <= ADDR_CREDIT_ERRORS);
    endfunction

    function void register_store(int address, bit [31:0] data);
      if (address >= ADDR_ROW_MASK && address < ADDR_ROW_MASK + 8)
        row_mask[address - ADDR_ROW_MASK] = data[7:0];
      else if (address >= ADDR_COL_MASK && address < ADDR_COL_MASK + 8)
        col_mask[address - ADDR_COL_MASK] = data[7:0];
      else if (address == ADDR_XP_CREDIT_LIMIT)
        xp_limit = clamp(data, XP_LIMIT_MAX);
      else if (address >= ADDR_COL_CREDIT_LIMIT && address < ADDR_COL_CREDIT_LIMIT + 8)
        col_limit[address - ADDR_COL_CREDIT_LIMIT] = clamp(data, COL_LIMIT_MAX);
      else if (address >= ADDR_ROW_ACCEPTED && address < ADDR_ROW_ACCEPTED + 8)
        row_accepted[address - ADDR_ROW_ACCEPTED] = data;
      else if (address >= ADDR_ROW_DROPPED && address < ADDR_ROW_DROPPED + 8)
        row_dropped[address - ADDR_ROW_DROPPED] = data;
      else if (address >= ADDR_COL_SENT && address < ADDR_COL_SENT + 8)
        col_sent[address - ADDR_COL_SENT] = data;
      else if (address == ADDR_CREDIT_ERRORS)
        credit_errors = data;
    endfunction

    function void write_begin(int address, bit [31:0] data);
      write_active = 1;
      write_address = address;
      write_data = data;
    endfunction

    function void write_end();
      if (write_active)
        register_store(write_address, write_data);
      open_valid[write_address] = 0;
      write_active = 0;
    endfunction

    // A write whose acknowledge was lost may or may not have been performed
    function void write_lost();
      if (!write_active)
        return;
      if (is_mapped(write_address)) begin
        open_valid[write_address] = 1;
        open_value[write_address] = write_data;
      end
      write_active = 0;
    endfunction

    // Compare a read with the register file; an open register takes either value
    function bit check_read(int address, bit [31:0] value, string context_text);
      bit [31:0] expected_value;
      bit [31:0] other_value;
      expected_value = register_value(address);
      if (open_valid[address]) begin
        register_store(address, open_value[address]);
        other_value = register_value(address);
        open_valid[address] = 0;
        if (value == other_value)
          return 1;
        register_store(address, expected_value);
      end
      if (value !== expected_value) begin
        error($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", context_text, address, value, expected_value));
        return 0;
      end
      return 1;
    endfunction

    // Credit accounting once nothing has moved for a while
    function void check_settled(string context_text);
      int held;
      for (int row = 0; row < ROWS; row++)
        for (int column = 0; column < COLUMNS; column++) begin
          if (queue_count[row][column] < 0 || xp_count[row][column] < 0)
            error($sformatf("%s: negative count at (%0d, %0d)", context_text, row, column));
          if (queue_count[row][column] > 0 && row_may_send(row, column) && xp_count[row][column] < xp_limit)
            error($sformatf("%s: queue (%0d, %0d) holds %0d flits and its crosspoint %0d of %0d, but nothing is picked",
                            context_text, row, column, queue_count[row][column], xp_count[row][column], xp_limit));
        end
      for (int column = 0; column < COLUMNS; column++) begin
        if (col_outstanding[column] >= col_limit[column])
          continue;
        for (int row = 0; row < ROWS; row++) begin
          held = xp_count[row][column];
          if (held > 0 && column_may_take(column, row))
            error($sformatf("%s: column %0d has %0d of %0d flits in flight, but crosspoint (%0d, %0d) holds %0d",
                            context_text, column, col_outstanding[column], col_limit[column], row, column, held));
        end
      end
    endfunction

    function void check_empty(string context_text);
      for (int row = 0; row < ROWS; row++)
        for (int column = 0; column < COLUMNS; column++)
          if (expected[row][column].size() != 0)
            error($sformatf("%s: %0d flits of row %0d to column %0d were never delivered (first %0d)",
                            context_text, expected[row][column].size(), row, column, expected[row][column][0][37:6]));
    endfunction

    function int flits_in_tile();
      int total;
      total = 0;
      for (int row = 0; row < ROWS; row++)
        for (int column = 0; column < COLUMNS; column++)
          total += expected[row][column].size();
      return total;
    endfunction
  endclass

endpackage
