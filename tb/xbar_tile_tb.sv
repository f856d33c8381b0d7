// Crossbar tile testbench

`timescale 1ns/1ps

module xbar_tile_tb;

  import xbar_tile_model_pkg::*;

  localparam real REG_CLK_PERIOD_NS = 5.0;
  localparam int LATENCY_LIMIT = 12;
  localparam int ZERO_LOAD_LATENCY = 9;
  localparam int SLOT_REUSE_LIMIT = 4;
  localparam int ACK_EDGE_LIMIT = 6;

  localparam int ROW_IDLE = 0;
  localparam int ROW_PERMUTATION = 1;
  localparam int ROW_FIXED = 2;
  localparam int ROW_RANDOM = 3;
  localparam int ROW_BURST = 4;

  localparam int COLUMN_PROMPT = 0;
  localparam int COLUMN_HOLD = 1;
  localparam int COLUMN_RANDOM = 2;

  localparam int REQUESTER_IDLE = 0;
  localparam int REQUESTER_WAIT_ACK = 1;
  localparam int REQUESTER_WAIT_LOW = 2;
  localparam int REQUESTER_HOLD = 3;

  // Clocks, resets and design ports
  real clk_period_ns;
  real reg_clk_period_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic test_mode;
  logic [59:0] scan_in;
  wire [59:0] scan_out;
  logic [1023:0] row_data;
  logic [7:0] row_valid;
  wire [7:0] row_credit_valid;
  wire [23:0] row_credit_queue;
  wire [1023:0] col_data;
  wire [7:0] col_valid;
  logic [7:0] col_credit;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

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

  // Bench state
  xbar_tile_model model;
  string test_name;
  int seed;
  bit started;
  longint cycle;
  longint reg_edge;
  int core_reset_cycles;
  int reg_reset_cycles;

  // Reset schedule, in clk cycles
  longint core_fall_at;
  longint core_rise_at;
  longint core_fall_cycle;
  realtime core_fall_time;
  longint reg_fall_at;
  longint reg_rise_at;
  realtime reg_fall_time;
  longint links_up_at;
  longint partners_reset_at;
  longint entry_flits[COLUMNS];
  bit check_entry_rate;
  bit links_up;
  bit core_reset_seen;
  int core_reset_edges;
  int reg_reset_edges;
  longint last_reset_cycle;

  // Upstream partners
  int row_mode[ROWS];
  int row_target[ROWS];
  bit [7:0] row_targets[ROWS];
  int row_rate[ROWS];
  longint row_budget[ROWS];
  bit row_overrun[ROWS];
  int row_overrun_percent[ROWS];
  int burst_left[ROWS];
  int burst_column[ROWS];
  int burst_gap[ROWS];
  int burst_max;
  int gap_max;
  int permutation_shift;

  // Downstream partners
  int column_mode[COLUMNS];
  int column_rate[COLUMNS];
  int column_stall[COLUMNS];
  int column_stall_percent;
  int column_stall_max;
  int column_inject[COLUMNS];

  // Port statistics
  longint column_flits[COLUMNS];
  longint row_sends[ROWS];
  longint last_flit_cycle[ROWS][COLUMNS];
  longint last_credit_cycle[ROWS][COLUMNS];
  bit waiting_at_flit[ROWS][COLUMNS];
  longint last_event_cycle;
  bit measure_latency;
  int latency_max;
  int credit_latency_max;
  bit measure_reuse;
  int reuse_max;
  int reuse_samples;
  bit arm_flit[COLUMNS];
  longint first_flit_cycle[COLUMNS];
  bit arm_credit[ROWS];
  longint first_credit_cycle[ROWS];

  // Register requester
  bit reg_command_valid;
  bit reg_command_write;
  int reg_command_address;
  bit [31:0] reg_command_data;
  bit reg_command_done;
  bit [31:0] reg_command_rdata;
  longint reg_command_raise_cycle;
  longint reg_command_ack_cycle;
  bit [31:0] reg_command_raise_value;
  bit [31:0] reg_command_ack_value;
  bit reg_command_raised;
  bit reg_command_check;
  string reg_command_text;
  bit reg_keep_request;
  int requester_state;
  longint requester_raise_edge;
  longint requester_idle_since;
  bit requester_clean;
  int requester_wait;
  int requester_hold;
  bit reg_judge;
  bit capture_clocks;
  bit previous_ack;
  bit previous_request;
  bit [31:0] previous_rdata;
  int ack_edges_max;
  longint reg_raise_edge;
  int gap_watch;
  longint gap_from;
  longint gap_cycle;
  int probe_address;
  longint probe_cycles[$];
  longint counter_low[256];
  longint counter_high[256];
  bit [31:0] counter_written[256];

  // Clocks
  initial begin
    clk_period_ns = 0.94118;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start reg_clk off the clk grid to keep the two edge sets apart
  initial begin
    reg_clk_period_ns = REG_CLK_PERIOD_NS;
    reg_clk = 1'b0;
    #1.3;
    forever #(reg_clk_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Count reg_clk edges seen in each reset
  always @(posedge reg_clk) begin
    reg_edge <= reg_edge + 1;
    if (!rst_n && $realtime > core_fall_time)
      core_reset_edges <= core_reset_edges + 1;
    else if (rst_n)
      core_reset_edges <= 0;
    if (!reg_rst_n && $realtime > reg_fall_time)
      reg_reset_edges <= reg_reset_edges + 1;
    else if (reg_rst_n)
      reg_reset_edges <= 0;
  end

  // Cycle work on the falling clk edge
  always @(negedge clk) begin
    if (started && model != null) begin
      model.cycle = cycle;
      drive_resets();
      observe_outputs();
      model.settle_arrivals();
      drive_columns();
      drive_rows();
      if (model.errors >= model.error_limit)
        finish_run();
    end
  end

  // Register port on the falling reg_clk edge
  always @(negedge reg_clk) begin
    if (started && model != null) begin
      monitor_register_port();
      run_requester();
      previous_request = reg_req;
    end
  end

  // Watchdog
  initial begin
    #200000;
    $display("ERROR watchdog: run %s did not finish by cycle %0d", test_name, cycle);
    finish_run();
  end

  // Resets

  task automatic drive_resets();
    if (cycle == core_fall_at) begin
      rst_n = 1'b0;
      core_fall_cycle = cycle;
      core_fall_time = $realtime;
      core_rise_at = cycle + core_reset_cycles;
      core_reset_seen = 1;
      links_up_at = -1;
      partners_reset_at = cycle + (test_mode ? 1 : 26);
      last_reset_cycle = cycle;
      for (int column = 0; column < COLUMNS; column++)
        entry_flits[column] = column_flits[column];
    end

    // The core works on for at least 26 edges, then the partners reset with it
    if (cycle == partners_reset_at) begin
      if (check_entry_rate && links_up)
        for (int column = 0; column < COLUMNS; column++)
          if (column_flits[column] - entry_flits[column] != 26)
            model.error($sformatf("column %0d sent %0d flits in the 26 cycles after rst_n fell, the core must work on until it enters reset",
                                  column, column_flits[column] - entry_flits[column]));
      links_up = 0;
      model.reset_links();
      row_valid = '0;
      col_credit = '0;
    end
    if (cycle == core_rise_at) begin
      rst_n = 1'b1;
      links_up_at = cycle + 7;
      model.reset_registers();
      model.reset_links();
    end
    if (cycle == links_up_at) begin
      links_up = 1;
      last_reset_cycle = cycle;
      for (int index = 0; index < 8; index++) begin
        burst_left[index] = 0;
        column_stall[index] = 0;
      end
    end
    if (cycle == reg_fall_at) begin
      reg_rst_n = 1'b0;
      reg_fall_time = $realtime;
      reg_rise_at = cycle + reg_reset_cycles;
      last_reset_cycle = cycle;
    end
    if (cycle == reg_rise_at) begin
      reg_rst_n = 1'b1;
      last_reset_cycle = cycle;
    end
    if (!rst_n || !reg_rst_n)
      last_reset_cycle = cycle;
  endtask

  // Outputs of the design

  task automatic observe_outputs();
    int queue;
    bit [127:0] flit;
    int row;

    // Check the reset window
    // Check from the first cycle after rst_n falls in test_mode, because the pin resets the core at the next edge.
    if (!links_up) begin
      if (core_reset_seen && cycle >= core_fall_cycle + (test_mode ? 1 : 33)) begin
        if (col_valid !== 8'h00)
          model.error($sformatf("col_valid = 0x%02h while the core is in reset", col_valid));
        if (row_credit_valid !== 8'h00)
          model.error($sformatf("row_credit_valid = 0x%02h while the core is in reset", row_credit_valid));
      end
      return;
    end

    // Check for unknown control outputs
    if ($isunknown(col_valid) || $isunknown(row_credit_valid))
      model.error($sformatf("unknown valid bits: col_valid %b, row_credit_valid %b", col_valid, row_credit_valid));

    // Take column flits before row credits
    for (int column = 0; column < COLUMNS; column++) begin
      if (col_valid[column] === 1'b1) begin
        flit = col_data[128 * column +: 128];
        if ($isunknown(col_data[128 * column +: 128]))
          model.error($sformatf("column %0d carries unknown data", column));
        row = flit[5:3];
        waiting_at_flit[row][column] = model.queue_count[row][column] > 0;
        model.column_flit(column, flit);
        column_flits[column]++;
        if (probe_address == ADDR_COL_SENT + column)
          probe_event();
        last_flit_cycle[row][column] = cycle;
        last_event_cycle = cycle;
        if (measure_latency && model.last_latency > latency_max)
          latency_max = model.last_latency;
        if (measure_latency && model.last_latency != ZERO_LOAD_LATENCY)
          model.error($sformatf("column %0d: a flit of row %0d took %0d cycles through an empty tile, %0d expected",
                                column, row, model.last_latency, ZERO_LOAD_LATENCY));
        if (arm_flit[column] && first_flit_cycle[column] < 0)
          first_flit_cycle[column] = cycle;
      end
    end

    // Take row credits
    for (int index = 0; index < ROWS; index++) begin
      if (row_credit_valid[index] === 1'b1) begin
        queue = row_credit_queue[3 * index +: 3];
        if (measure_reuse && waiting_at_flit[index][queue] && last_flit_cycle[index][queue] > last_credit_cycle[index][queue]) begin
          reuse_samples++;
          if (cycle - last_flit_cycle[index][queue] + 1 > reuse_max)
            reuse_max = int'(cycle - last_flit_cycle[index][queue] + 1);
        end
        if (measure_latency && model.sent_cycle[index][queue].size() == 1 &&
            cycle - model.sent_cycle[index][queue][0] > credit_latency_max)
          credit_latency_max = int'(cycle - model.sent_cycle[index][queue][0]);
        model.row_credit(index, queue);
        last_credit_cycle[index][queue] = cycle;
        last_event_cycle = cycle;
        if (arm_credit[index] && first_credit_cycle[index] < 0)
          first_credit_cycle[index] = cycle;
      end
    end

    // Find the first cycle without a credit or flit of row 2 to column 2
    if (gap_watch != 0 && gap_cycle < 0 && cycle >= gap_from) begin
      if (gap_watch == 1 && last_credit_cycle[2][2] != cycle)
        gap_cycle = cycle;
      if (gap_watch == 2 && last_flit_cycle[2][2] != cycle)
        gap_cycle = cycle;
    end
  endtask

  // Downstream partners

  task automatic drive_columns();
    bit give;
    col_credit = '0;
    if (!links_up)
      return;
    for (int column = 0; column < COLUMNS; column++) begin
      give = 0;
      case (column_mode[column])
        COLUMN_PROMPT: give = model.col_outstanding[column] > 0;
        COLUMN_RANDOM: begin
          if (column_stall[column] > 0)
            column_stall[column]--;
          else if (model.random.chance(column_stall_percent))
            column_stall[column] = model.random.between(1, column_stall_max);
          else
            give = model.col_outstanding[column] > 0 && model.random.chance(column_rate[column]);
        end
        default: give = 0;
      endcase
      if (!give && column_inject[column] > 0 && model.col_outstanding[column] == 0) begin
        give = 1;
        column_inject[column]--;
      end
      if (give) begin
        col_credit[column] = 1'b1;
        if (probe_address == ADDR_CREDIT_ERRORS && model.col_outstanding[column] == 0)
          probe_event();
        model.column_credit(column);
        last_event_cycle = cycle;
      end
    end
  endtask

  // Cycles of the events that the probed counter counts
  function automatic void probe_event();
    probe_cycles.push_back(cycle);
  endfunction

  // Upstream partners

  function automatic int pick_target(int row, bit [7:0] targets);
    int choice;
    if (targets == 0)
      return -1;
    choice = model.random.below(8);
    while (!targets[choice])
      choice = (choice + 1) % 8;
    return choice;
  endfunction

  task automatic drive_rows();
    int column;
    bit [127:0] flit;
    bit overrun;
    row_valid = '0;
    if (!links_up)
      return;
    for (int row = 0; row < ROWS; row++) begin
      if (row_budget[row] == 0)
        continue;
      column = -1;
      overrun = row_overrun[row];
      case (row_mode[row])
        ROW_PERMUTATION: column = (row + permutation_shift) % 8;
        ROW_FIXED: column = row_target[row];
        ROW_RANDOM: begin
          if (model.random.chance(row_rate[row]))
            column = pick_target(row, row_targets[row]);
          if (row_overrun_percent[row] > 0 && model.random.chance(row_overrun_percent[row]))
            overrun = 1;
        end
        ROW_BURST: begin
          if (burst_left[row] == 0) begin
            if (burst_gap[row] > 0) begin
              burst_gap[row]--;
            end else begin
              burst_left[row] = 2 * model.random.below((burst_max + 1) / 2) + 1;
              burst_column[row] = pick_target(row, row_targets[row]);
              burst_gap[row] = model.random.between(0, gap_max);
            end
          end
          if (burst_left[row] > 0 && burst_column[row] >= 0)
            column = burst_column[row];
        end
        default: column = -1;
      endcase
      if (column < 0)
        continue;
      if (model.row_credits(row, column) <= 0 && !overrun)
        continue;
      flit = model.make_flit(row, column);
      row_data[128 * row +: 128] = flit;
      row_valid[row] = 1'b1;
      model.row_arrival(row, flit);
      row_sends[row]++;
      if (probe_address == (overrun ? ADDR_ROW_DROPPED : ADDR_ROW_ACCEPTED) + row)
        probe_event();
      last_event_cycle = cycle;
      if (row_budget[row] > 0)
        row_budget[row]--;
      if (row_mode[row] == ROW_BURST && burst_left[row] > 0)
        burst_left[row]--;
    end
  endtask

  // Register port checks

  task automatic monitor_register_port();
    bit ack;
    bit [31:0] rdata;
    ack = reg_ack;
    rdata = reg_rdata;

    // Start judging once the register domain reset has acted
    if (!reg_judge) begin
      if (reg_reset_edges >= 3)
        reg_judge = 1;
      previous_ack = ack;
      previous_rdata = rdata;
      return;
    end

    if ($isunknown(reg_ack))
      model.error("reg_ack is unknown");

    // Register domain reset
    // The pin resets the register half at the first reg_clk edge in test_mode.
    if (reg_reset_edges >= (test_mode ? 1 : 3)) begin
      if (ack)
        model.error($sformatf("reg_ack high %0d reg_clk edges into a register domain reset", reg_reset_edges));
    end else if (reg_reset_edges == 0 || reg_rst_n) begin

      // Check the four-phase rules
      if (ack && !previous_ack && !previous_request)
        model.error("reg_ack rose without a request");
      if (!ack && previous_ack && previous_request && reg_reset_edges == 0)
        model.error("reg_ack fell while reg_req was high");
      if (ack && previous_ack && previous_request && rdata !== previous_rdata)
        model.error($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack and reg_req were high", previous_rdata, rdata));

      // Core reset seen by the register half
      if (!rst_n && core_reset_edges >= 4 && previous_request) begin
        if (ack !== previous_ack)
          model.error($sformatf("reg_ack changed to %b %0d reg_clk edges into a core reset", ack, core_reset_edges));
        if (rdata !== previous_rdata)
          model.error($sformatf("reg_rdata changed %0d reg_clk edges into a core reset", core_reset_edges));
      end
    end
    previous_ack = ack;
    previous_rdata = rdata;
  endtask

  task automatic run_requester();
    int edges;

    // Lose or keep the request in a register domain reset
    if (!reg_rst_n) begin
      if (requester_state == REQUESTER_WAIT_ACK && !reg_keep_request) begin
        reg_req = 1'b0;
        if (reg_command_write)
          model.write_lost();
        reg_command_done = 1;
        reg_command_valid = 0;
        requester_state = REQUESTER_IDLE;
        requester_idle_since = reg_edge;
      end
      requester_clean = 0;
      if (requester_state == REQUESTER_IDLE || requester_state == REQUESTER_WAIT_ACK)
        return;
    end

    case (requester_state)
      REQUESTER_IDLE: begin
        if (reg_command_valid && !reg_command_done && (reg_raise_edge < 0 || reg_edge == reg_raise_edge)) begin
          reg_req = 1'b1;
          reg_write = reg_command_write;
          reg_addr = reg_command_address[7:0];
          reg_wdata = reg_command_write ? reg_command_data : model.random.next();
          reg_command_raise_cycle = cycle;
          reg_command_raise_value = model.register_value(reg_command_address);
          reg_command_raised = 1;
          requester_raise_edge = reg_edge;
          requester_clean = reg_edge - requester_idle_since >= 5 && cycle - last_reset_cycle > 80 && !capture_clocks;
          requester_wait = 0;
          if (reg_command_write)
            model.write_begin(reg_command_address, reg_command_data);
          requester_state = REQUESTER_WAIT_ACK;
        end
      end
      REQUESTER_WAIT_ACK: begin
        if (!rst_n || !reg_rst_n || cycle - last_reset_cycle <= 80)
          requester_clean = 0;
        if (reg_ack === 1'b1) begin
          reg_command_rdata = reg_rdata;
          reg_command_ack_cycle = cycle;
          reg_command_ack_value = model.register_value(reg_command_address);
          if (reg_command_write)
            model.write_end();
          else if (reg_command_check)
            void'(model.check_read(reg_command_address, reg_rdata, reg_command_text));
          edges = int'(reg_edge - requester_raise_edge - 1);
          if (requester_clean) begin
            if (edges > ack_edges_max)
              ack_edges_max = edges;
            if (edges > ACK_EDGE_LIMIT)
              model.error($sformatf("reg_ack rose %0d reg_clk edges after the request was sampled, limit %0d", edges, ACK_EDGE_LIMIT));
          end
          requester_hold = model.random.below(4);
          if (requester_hold == 0) begin
            reg_req = 1'b0;
            requester_state = REQUESTER_WAIT_LOW;
          end else begin
            requester_state = REQUESTER_HOLD;
          end
        end else begin
          requester_wait++;
          if (requester_wait > 400) begin
            model.error($sformatf("no reg_ack for register 0x%02h after %0d reg_clk cycles", reg_command_address, requester_wait));
            reg_req = 1'b0;
                reg_command_done = 1;
            reg_command_valid = 0;
            requester_state = REQUESTER_IDLE;
          end
        end
      end
      REQUESTER_HOLD: begin
        requester_hold--;
        if (requester_hold == 0) begin
          reg_req = 1'b0;
          requester_state = REQUESTER_WAIT_LOW;
        end
      end
      REQUESTER_WAIT_LOW: begin
        if (reg_ack === 1'b0) begin
          reg_command_done = 1;
          reg_command_valid = 0;
          requester_state = REQUESTER_IDLE;
          requester_idle_since = reg_edge;
        end
      end
      default: requester_state = REQUESTER_IDLE;
    endcase
  endtask

  // Register access from the test sequence

  task automatic register_start(bit write, int address, bit [31:0] data, bit check = 0, string text = "");
    while (reg_command_valid)
      @(posedge clk);
    reg_command_check = check;
    reg_command_text = text;
    reg_command_write = write;
    reg_command_address = address;
    reg_command_data = data;
    reg_command_done = 0;
    reg_command_raised = 0;
    reg_command_valid = 1;
  endtask

  task automatic register_finish();
    while (!reg_command_done)
      @(posedge clk);
  endtask

  task automatic register_write(int address, bit [31:0] data);
    register_start(1, address, data);
    register_finish();
  endtask

  task automatic register_read(int address, output bit [31:0] value);
    register_start(0, address, 0);
    register_finish();
    value = reg_command_rdata;
  endtask

  // Reads are compared when reg_ack rises, against the registers of that moment
  task automatic register_check(int address, string text);
    register_start(0, address, 0, 1, text);
    register_finish();
  endtask

  // Compare every counter once the ports have been quiet
  task automatic check_counters(string text);
    for (int index = 0; index < 8; index++) begin
      register_check(ADDR_ROW_ACCEPTED + index, text);
      register_check(ADDR_ROW_DROPPED + index, text);
      register_check(ADDR_COL_SENT + index, text);
    end
    register_check(ADDR_CREDIT_ERRORS, text);
  endtask

  task automatic check_all_registers(string text);
    for (int address = 0; address < 8'h40; address++)
      if (model.is_mapped(address))
        register_check(address, text);
  endtask

  task automatic check_configuration(string text);
    for (int address = 0; address < ADDR_ROW_ACCEPTED; address++)
      if (model.is_mapped(address))
        register_check(address, text);
  endtask

  // Put back reset values of masks and limits that differ
  task automatic restore_configuration();
    for (int index = 0; index < 8; index++) begin
      if (model.row_mask[index] != 8'hFF)
        register_write(ADDR_ROW_MASK + index, 32'hFF);
      if (model.col_mask[index] != 8'hFF)
        register_write(ADDR_COL_MASK + index, 32'hFF);
      if (model.col_limit[index] != COL_LIMIT_RESET)
        register_write(ADDR_COL_CREDIT_LIMIT + index, COL_LIMIT_RESET);
    end
    if (model.xp_limit != XP_LIMIT_RESET)
      register_write(ADDR_XP_CREDIT_LIMIT, XP_LIMIT_RESET);
  endtask

  // Traffic set-up

  task automatic rows_idle();
    for (int row = 0; row < ROWS; row++) begin
      row_mode[row] = ROW_IDLE;
      row_budget[row] = -1;
      row_overrun[row] = 0;
      row_overrun_percent[row] = 0;
    end
  endtask

  task automatic columns_mode(int mode, int rate);
    for (int column = 0; column < COLUMNS; column++) begin
      column_mode[column] = mode;
      column_rate[column] = rate;
    end
  endtask

  task automatic row_send(int row, int column, longint count);
    row_mode[row] = ROW_FIXED;
    row_target[row] = column;
    row_budget[row] = count;
  endtask

  task automatic rows_random(int rate, int overrun_percent);
    for (int row = 0; row < ROWS; row++) begin
      row_mode[row] = ROW_RANDOM;
      row_rate[row] = rate;
      row_targets[row] = 8'hFF;
      row_budget[row] = -1;
      row_overrun[row] = 0;
      row_overrun_percent[row] = overrun_percent;
    end
  endtask

  task automatic rows_permutation(int shift);
    permutation_shift = shift;
    for (int row = 0; row < ROWS; row++) begin
      row_mode[row] = ROW_PERMUTATION;
      row_budget[row] = -1;
      row_overrun[row] = 0;
    end
  endtask

  function automatic bit rows_busy();
    for (int row = 0; row < ROWS; row++)
      if (row_mode[row] != ROW_IDLE && row_budget[row] > 0)
        return 1;
    return 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait for 16 cycles without a flit, credit or send at the ports
  task automatic wait_settled(string text);
    longint start;
    start = cycle;
    last_event_cycle = cycle;
    while (cycle - last_event_cycle < 16) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        model.error($sformatf("%s: the ports never settled", text));
        return;
      end
    end
  endtask

  // Stop sending, return every credit and check that nothing is left
  task automatic drain(string text);
    rows_idle();
    columns_mode(COLUMN_PROMPT, 100);
    wait_settled(text);
    model.check_settled(text);
    model.check_empty(text);
  endtask

  // Hold the columns and check the credit loops once all has stopped
  task automatic settle_check(string text);
    int saved_mode[ROWS];
    int saved_column_mode[COLUMNS];
    for (int index = 0; index < 8; index++) begin
      saved_mode[index] = row_mode[index];
      saved_column_mode[index] = column_mode[index];
      row_mode[index] = ROW_IDLE;
      column_mode[index] = COLUMN_HOLD;
    end
    wait_settled(text);
    model.check_settled(text);
    for (int index = 0; index < 8; index++) begin
      row_mode[index] = saved_mode[index];
      column_mode[index] = saved_column_mode[index];
    end
  endtask

  // Count flits on every column over a window and expect one per cycle
  task automatic check_full_rate(int length, string text);
    longint start_flits[COLUMNS];
    for (int column = 0; column < COLUMNS; column++)
      start_flits[column] = column_flits[column];
    wait_cycles(length);
    for (int column = 0; column < COLUMNS; column++)
      if (column_flits[column] - start_flits[column] != length)
        model.error($sformatf("%s: column %0d sent %0d flits in %0d cycles", text, column,
                              column_flits[column] - start_flits[column], length));
  endtask

  // Wait for a scheduled core reset to pass
  task automatic wait_links_up();
    while (cycle <= core_fall_at || cycle <= partners_reset_at || !links_up)
      @(posedge clk);
  endtask

  // Core reset of minimum length, starting after a delay in clk cycles
  task automatic core_reset(int delay);
    core_fall_at = cycle + delay + 1;
  endtask

  task automatic reg_reset(int delay);
    reg_fall_at = cycle + delay + 1;
  endtask

  // Runs

  task automatic run_workload();
    longint start_flits[COLUMNS];
    longint start_sends[ROWS];
    longint window;
    longint lowest;
    real start_ns;
    real end_ns;
    int shifts[4];

    // Measure latency with one flit per row and no contention
    $display("workload: zero-load latency, 8 permutations");
    measure_latency = 1;
    latency_max = 0;
    credit_latency_max = 0;
    for (int shift = 0; shift < 8; shift++) begin
      for (int row = 0; row < ROWS; row++)
        row_send(row, (row + shift) % 8, 1);
      wait_cycles(20);
    end
    wait_settled("zero-load latency");
    measure_latency = 0;
    $display("FIGURE zero_load_latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT)
      model.error($sformatf("zero-load latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
    if (latency_max == 0)
      model.error("no latency was measured");
    $display("FIGURE row_credit_latency_cycles %0d", credit_latency_max);
    if (credit_latency_max != 3)
      model.error($sformatf("a flit into an empty queue returned its row credit after %0d cycles, 3 expected", credit_latency_max));

    // Run four permutations at full rate
    shifts[0] = 0;
    shifts[1] = 3;
    shifts[2] = 6;
    shifts[3] = 1;
    window = 0;
    for (int column = 0; column < COLUMNS; column++)
      start_flits[column] = 0;
    for (int row = 0; row < ROWS; row++)
      start_sends[row] = 0;
    start_ns = $realtime;
    for (int phase = 0; phase < 4; phase++) begin
      $display("workload: permutation %0d of 4, row i to column (i + %0d) mod 8", phase + 1, shifts[phase]);
      rows_permutation(shifts[phase]);
      wait_cycles(40);
      for (int column = 0; column < COLUMNS; column++)
        start_flits[column] -= column_flits[column];
      for (int row = 0; row < ROWS; row++)
        start_sends[row] -= row_sends[row];
      wait_cycles(400);
      for (int column = 0; column < COLUMNS; column++)
        start_flits[column] += column_flits[column];
      for (int row = 0; row < ROWS; row++)
        start_sends[row] += row_sends[row];
      window += 400;
    end
    end_ns = $realtime;

    // Report the lowest link
    lowest = window;
    for (int column = 0; column < COLUMNS; column++) begin
      if (start_flits[column] < lowest)
        lowest = start_flits[column];
      if (start_flits[column] != window)
        model.error($sformatf("column %0d sent %0d flits in %0d cycles", column, start_flits[column], window));
    end
    for (int row = 0; row < ROWS; row++) begin
      if (start_sends[row] < lowest)
        lowest = start_sends[row];
      if (start_sends[row] != window)
        model.error($sformatf("row %0d sent %0d flits in %0d cycles", row, start_sends[row], window));
    end
    $display("workload: lowest link %0d flits in %0d cycles", lowest, window);
    $display("FIGURE throughput_pct %0.1f", 100.0 * lowest / window);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    drain("workload");
  endtask

  task automatic run_random();
    bit [31:0] value;

    // Draw limits for this seed
    $display("random: limits drawn from seed %0d", seed);
    if (model.random.chance(60)) begin
      value = model.random.chance(50) ? model.random.between(1, 8) : model.random.between(1, 128);
      register_write(ADDR_XP_CREDIT_LIMIT, value);
    end
    for (int column = 0; column < COLUMNS; column++)
      if (model.random.chance(40))
        register_write(ADDR_COL_CREDIT_LIMIT + column, model.random.between(1, 64));
    $display("random: XP_CREDIT_LIMIT %0d", model.xp_limit);

    // Random traffic, credits and stalls
    rows_random(model.random.between(40, 100), 2);
    for (int row = 0; row < ROWS; row++)
      row_targets[row] = model.random.chance(30) ? model.random.between(1, 255) : 8'hFF;
    columns_mode(COLUMN_RANDOM, 0);
    for (int column = 0; column < COLUMNS; column++)
      column_rate[column] = model.random.between(20, 100);
    column_stall_percent = 2;
    column_stall_max = 40;
    for (int part = 0; part < 3; part++) begin
      $display("random: traffic part %0d of 3", part + 1);
      wait_cycles(800);
      settle_check("random");
    end
    drain("random");
    restore_configuration();
  endtask

  task automatic run_masks_limits();
    int choice;
    int index;
    bit [31:0] value;
    int flits;

    // Write masks and limits during random traffic
    rows_random(80, 0);
    columns_mode(COLUMN_RANDOM, 70);
    column_stall_percent = 1;
    column_stall_max = 20;
    for (int round = 0; round < 12; round++) begin
      choice = model.random.below(4);
      index = model.random.below(8);
      case (choice)
        0: register_write(ADDR_ROW_MASK + index, model.random.next());
        1: register_write(ADDR_COL_MASK + index, model.random.next());
        2: register_write(ADDR_XP_CREDIT_LIMIT, model.random.chance(50) ? model.random.between(1, 10) : model.random.between(1, 128));
        default: register_write(ADDR_COL_CREDIT_LIMIT + index, model.random.between(1, 64));
      endcase
      $display("masks_limits: round %0d wrote register 0x%02h", round, reg_command_address);
      wait_cycles(60);
      if (round % 4 == 3)
        settle_check("masks_limits");
    end
    rows_idle();
    restore_configuration();
    drain("masks_limits restored");

    // Raise a column limit while the column is held
    $display("masks_limits: column limit raised from 4 to 9 while held");
    register_write(ADDR_COL_CREDIT_LIMIT + 3, 4);
    column_mode[3] = COLUMN_HOLD;
    row_send(2, 3, 30);
    wait_settled("column limit 4");
    model.check_settled("column limit 4");
    if (model.col_outstanding[3] != 4)
      model.error($sformatf("column 3 sent %0d flits with limit 4 and no credit", model.col_outstanding[3]));
    arm_flit[3] = 1;
    first_flit_cycle[3] = -1;
    register_write(ADDR_COL_CREDIT_LIMIT + 3, 9);
    wait_settled("column limit 9");
    arm_flit[3] = 0;
    model.check_settled("column limit 9");
    if (model.col_outstanding[3] != 9)
      model.error($sformatf("column 3 sent %0d flits with limit 9 and no credit", model.col_outstanding[3]));
    check_first(first_flit_cycle[3], reg_command_ack_cycle + 2, "first flit after COL_CREDIT_LIMIT3 rose");
    column_mode[3] = COLUMN_PROMPT;
    drain("column limit");

    // Raise the crosspoint limit while the crosspoint is full
    $display("masks_limits: crosspoint limit raised from 2 to 5 while full");
    register_write(ADDR_XP_CREDIT_LIMIT, 2);
    register_write(ADDR_COL_CREDIT_LIMIT + 6, 1);
    column_mode[6] = COLUMN_HOLD;
    row_send(4, 6, 20);
    wait_settled("crosspoint limit 2");
    model.check_settled("crosspoint limit 2");
    if (model.xp_count[4][6] != 2)
      model.error($sformatf("crosspoint (4, 6) holds %0d flits with limit 2", model.xp_count[4][6]));
    arm_credit[4] = 1;
    first_credit_cycle[4] = -1;
    register_write(ADDR_XP_CREDIT_LIMIT, 5);
    wait_settled("crosspoint limit 5");
    arm_credit[4] = 0;
    model.check_settled("crosspoint limit 5");
    if (model.xp_count[4][6] != 5)
      model.error($sformatf("crosspoint (4, 6) holds %0d flits with limit 5", model.xp_count[4][6]));
    check_first(first_credit_cycle[4], reg_command_ack_cycle + 1, "first row credit after XP_CREDIT_LIMIT rose");
    column_mode[6] = COLUMN_PROMPT;
    drain("crosspoint limit");
    restore_configuration();

    // Set a row mask bit again
    $display("masks_limits: row mask bit set again");
    register_write(ADDR_ROW_MASK + 5, 8'hFD);
    row_send(5, 1, 5);
    wait_settled("row mask clear");
    model.check_settled("row mask clear");
    arm_credit[5] = 1;
    first_credit_cycle[5] = -1;
    register_write(ADDR_ROW_MASK + 5, 8'hFF);
    wait_settled("row mask set");
    arm_credit[5] = 0;
    check_first(first_credit_cycle[5], reg_command_ack_cycle + 1, "first row credit after ROW_MASK5 bit 1 was set");
    drain("row mask");

    // Set a column mask bit again
    $display("masks_limits: column mask bit set again");
    register_write(ADDR_COL_MASK + 0, 8'h7F);
    row_send(7, 0, 5);
    wait_settled("column mask clear");
    model.check_settled("column mask clear");
    arm_flit[0] = 1;
    first_flit_cycle[0] = -1;
    register_write(ADDR_COL_MASK + 0, 8'hFF);
    wait_settled("column mask set");
    arm_flit[0] = 0;
    check_first(first_flit_cycle[0], reg_command_ack_cycle + 2, "first flit after COL_MASK0 bit 7 was set");
    drain("column mask");

    // Lower a column limit under its count during traffic
    $display("masks_limits: column limit lowered from 16 to 2 during traffic");
    column_mode[5] = COLUMN_RANDOM;
    column_rate[5] = 25;
    column_stall_percent = 0;
    row_send(1, 5, 200);
    wait_cycles(60);
    register_write(ADDR_COL_CREDIT_LIMIT + 5, 2);
    wait_cycles(100);
    settle_check("column limit 2");
    register_write(ADDR_COL_CREDIT_LIMIT + 5, 16);
    drain("column limit lowered");

    // Exact cycle of effect
    check_effect_alignment();
  endtask

  // Masks and limits written at one phase of both clocks are performed at the
  // same cycle offset, and each applies from the next pick or grant on. A row
  // credit follows its pick by 1 cycle and a column flit its grant by 2, so
  // with a pick and a grant in every cycle before, the write cycle is
  // (first cycle without a row credit - 2) or (first without a flit - 3).
  task automatic check_effect_alignment();
    longint period_edges;
    longint base_edge;
    longint offsets[4];
    int addresses[4];
    bit [31:0] values[4];
    bit [31:0] restore_values[4];
    longint last;

    period_edges = phase_period_edges();
    if (period_edges > 1000) begin
      model.error($sformatf("masks and limits: the clocks repeat their phase only every %0d reg_clk edges", period_edges));
      return;
    end
    addresses[0] = ADDR_ROW_MASK + 2;
    values[0] = 8'hFB;
    restore_values[0] = 8'hFF;
    addresses[1] = ADDR_XP_CREDIT_LIMIT;
    values[1] = 1;
    restore_values[1] = XP_LIMIT_RESET;
    addresses[2] = ADDR_COL_MASK + 2;
    values[2] = 8'hFB;
    restore_values[2] = 8'hFF;
    addresses[3] = ADDR_COL_CREDIT_LIMIT + 2;
    values[3] = 1;
    restore_values[3] = COL_LIMIT_RESET;
    base_edge = reg_edge + 40;
    for (int trial = 0; trial < 4; trial++) begin
      $display("masks_limits: register 0x%02h written during a full-rate stream at a fixed clock phase", addresses[trial]);
      while (reg_edge < base_edge + trial * period_edges - 15)
        @(posedge clk);
      row_send(2, 2, -1);
      reg_raise_edge = base_edge + trial * period_edges;
      register_start(1, addresses[trial], values[trial]);
      while (!reg_command_raised)
        @(posedge clk);
      gap_cycle = -1;
      gap_from = reg_command_raise_cycle;
      gap_watch = trial < 2 ? 1 : 2;
      register_finish();
      reg_raise_edge = -1;
      wait_cycles(20);
      gap_watch = 0;
      if (gap_cycle < 0)
        model.error($sformatf("register 0x%02h written 0x%02h: the stream of row 2 to column 2 never paused", addresses[trial], values[trial]));
      if (trial < 2)
        last = gap_cycle - 2;
      else
        last = gap_cycle - 3;
      offsets[trial] = last - reg_command_raise_cycle;
      row_mode[2] = ROW_IDLE;
      register_write(addresses[trial], restore_values[trial]);
      drain("effect alignment");
    end
    $display("masks_limits: ROW_MASK2, XP_CREDIT_LIMIT, COL_MASK2 and COL_CREDIT_LIMIT2 written %0d, %0d, %0d and %0d cycles after the request",
             offsets[0], offsets[1], offsets[2], offsets[3]);
    for (int trial = 1; trial < 4; trial++)
      if (offsets[trial] != offsets[0])
        model.error($sformatf("register 0x%02h took effect %0d cycles after ROW_MASK2 written at the same phase; both apply from the next pick or grant after the write",
                              addresses[trial], offsets[trial] - offsets[0]));
  endtask

  task automatic check_first(longint seen, longint bound, string text);
    if (seen < 0)
      model.error($sformatf("%s: nothing moved", text));
    else if (seen > bound)
      model.error($sformatf("%s: cycle %0d, later than cycle %0d (acknowledge in cycle %0d)", text, seen, bound, reg_command_ack_cycle));
    else
      $display("masks_limits: %s in cycle %0d, acknowledge seen in cycle %0d", text, seen, reg_command_ack_cycle);
  endtask

  task automatic run_slot_reuse();
    longint flits;

    // Stream one row to one column with one crosspoint slot.
    // The grant is 2 cycles before the flit is on the column port and the
    // pick 1 cycle before its row credit is on the row port, so the reuse
    // time from grant to pick is (row credit cycle) - (column flit cycle) + 1.
    // The pipeline gives 3 cycles against a limit of 4.
    // Send bursts of two and three flits through an empty tile
    // Each flit takes the zero-load latency, so a burst leaves in consecutive cycles.
    measure_latency = 1;
    for (int length = 2; length <= 3; length++) begin
      $display("slot_reuse: bursts of %0d flits through an empty tile", length);
      for (int row = 0; row < ROWS; row++)
        row_send(row, (row + length + 3) % 8, length);
      wait_cycles(24);
    end
    wait_settled("bursts through an empty tile");
    measure_latency = 0;

    $display("slot_reuse: XP_CREDIT_LIMIT 1, row 0 to column 0");
    register_write(ADDR_XP_CREDIT_LIMIT, 1);
    measure_reuse = 1;
    reuse_max = 0;
    reuse_samples = 0;
    row_send(0, 0, 40);
    wait_settled("slot_reuse single");
    $display("slot_reuse: 40 flits, slot reused within %0d cycles", reuse_max);

    // Every row to its own column
    $display("slot_reuse: every row, XP_CREDIT_LIMIT 1");
    for (int row = 0; row < ROWS; row++)
      row_send(row, (row + 5) % 8, 40);
    wait_settled("slot_reuse permutation");
    measure_reuse = 0;
    $display("FIGURE slot_reuse_cycles %0d", reuse_max);
    if (reuse_samples < 300)
      model.error($sformatf("slot reuse measured only %0d times", reuse_samples));
    if (reuse_max > SLOT_REUSE_LIMIT)
      model.error($sformatf("a freed crosspoint slot was picked %0d cycles after its grant, limit %0d", reuse_max, SLOT_REUSE_LIMIT));

    // Random traffic where every slot is reused
    $display("slot_reuse: random traffic, XP_CREDIT_LIMIT 1");
    rows_random(70, 0);
    columns_mode(COLUMN_RANDOM, 80);
    column_stall_percent = 1;
    column_stall_max = 10;
    wait_cycles(700);
    settle_check("slot_reuse random");
    drain("slot_reuse random");

    // Nine slots carry one row to one column at full rate
    // The row bus takes two cycles, and at read-ahead depth 1 a lone stream passes through the RAM, which adds a
    // cycle more to the credit loop.
    $display("slot_reuse: XP_CREDIT_LIMIT 9, row 3 to column 6 at full rate");
    register_write(ADDR_XP_CREDIT_LIMIT, 9);
    row_send(3, 6, -1);
    wait_cycles(40);
    flits = column_flits[6];
    wait_cycles(200);
    flits = column_flits[6] - flits;
    $display("slot_reuse: column 6 sent %0d flits in 200 cycles", flits);
    if (flits != 200)
      model.error($sformatf("row 3 to column 6 with XP_CREDIT_LIMIT 9 sent %0d flits in 200 cycles", flits));
    drain("slot_reuse limit 9");
    restore_configuration();
  endtask

  task automatic run_full_queue();
    longint drops[ROWS];

    // Fill one masked queue and overrun it
    $display("full_queue: row 2 queue 3 filled with 16 flits, 3 more dropped");
    register_write(ADDR_ROW_MASK + 2, 8'hF7);
    row_send(2, 3, 16);
    row_send(5, 3, 40);
    wait_settled("queue (2, 3) full");
    if (model.queue_count[2][3] != 16)
      model.error($sformatf("queue (2, 3) holds %0d flits, 16 expected", model.queue_count[2][3]));
    row_send(2, 3, 3);
    row_overrun[2] = 1;
    wait_cycles(6);
    row_overrun[2] = 0;
    row_send(2, 4, 24);
    wait_settled("queue (2, 4) beside a full queue");
    model.check_settled("full queue");
    check_counters("full queue");
    if (model.row_dropped[2] != 3)
      model.error("model expected 3 drops on row 2");
    register_write(ADDR_ROW_MASK + 2, 8'hFF);
    drain("full queue released");

    // Fill every queue of one row
    $display("full_queue: all 8 queues of row 6 filled, one more flit each");
    register_write(ADDR_ROW_MASK + 6, 8'h00);
    row_mode[6] = ROW_RANDOM;
    row_rate[6] = 100;
    row_targets[6] = 8'hFF;
    row_budget[6] = 128;
    while (row_budget[6] != 0)
      wait_cycles(8);
    wait_settled("row 6 full");
    for (int column = 0; column < COLUMNS; column++) begin
      if (model.queue_count[6][column] != 16)
        model.error($sformatf("queue (6, %0d) holds %0d flits", column, model.queue_count[6][column]));
      row_send(6, column, 1);
      row_overrun[6] = 1;
      wait_cycles(2);
    end
    row_overrun[6] = 0;
    wait_settled("row 6 overrun");
    check_counters("row 6 full");
    register_write(ADDR_ROW_MASK + 6, 8'hFF);
    drain("row 6 released");

    // Overrun one queue of every row
    $display("full_queue: queue (i, i + 3) of every row i filled, one more flit each");
    for (int row = 0; row < ROWS; row++)
      register_write(ADDR_ROW_MASK + row, ~(8'h01 << ((row + 3) % 8)));
    for (int row = 0; row < ROWS; row++)
      row_send(row, (row + 3) % 8, 16);
    wait_settled("one queue of every row full");
    for (int row = 0; row < ROWS; row++) begin
      drops[row] = model.dropped_total[row];
      row_send(row, (row + 3) % 8, 1);
      row_overrun[row] = 1;
    end
    wait_cycles(2);
    for (int row = 0; row < ROWS; row++)
      row_overrun[row] = 0;
    wait_settled("every row overrun");
    check_counters("one drop on every row");
    for (int row = 0; row < ROWS; row++) begin
      if (model.dropped_total[row] - drops[row] != 1)
        model.error($sformatf("model expected one drop on row %0d, counted %0d", row, model.dropped_total[row] - drops[row]));
      register_write(ADDR_ROW_MASK + row, 8'hFF);
    end
    drain("every row released");
  endtask

  task automatic run_registers();
    bit [31:0] value;
    int unmapped[16];

    // Reset values
    $display("registers: reset values of mapped and unmapped registers");
    check_all_registers("reset value");
    unmapped[0] = 8'h11;
    unmapped[1] = 8'h14;
    unmapped[2] = 8'h17;
    unmapped[3] = 8'h39;
    unmapped[4] = 8'h3F;
    unmapped[5] = 8'h40;
    unmapped[6] = 8'h58;
    unmapped[7] = 8'h7F;
    unmapped[8] = 8'h80;
    unmapped[9] = 8'h90;
    unmapped[10] = 8'hA8;
    unmapped[11] = 8'hB8;
    unmapped[12] = 8'hC0;
    unmapped[13] = 8'hE0;
    unmapped[14] = 8'hF8;
    unmapped[15] = 8'hFF;
    for (int index = 0; index < 16; index++)
      register_check(unmapped[index], "unmapped reset value");

    // Write and read back every mapped register
    $display("registers: every register written with random data and read back");
    for (int address = 0; address < 8'h40; address++)
      if (model.is_mapped(address))
        register_write(address, model.random.next());
    check_all_registers("read-back");

    // Unmapped writes change nothing
    $display("registers: writes to unmapped addresses");
    for (int index = 0; index < 16; index++)
      register_write(unmapped[index], model.random.next());
    for (int index = 0; index < 16; index++)
      register_check(unmapped[index], "unmapped read-back");
    check_all_registers("after unmapped writes");
    restore_configuration();

    // Counters wrap
    $display("registers: counters wrap at 32 bits");
    register_write(ADDR_ROW_ACCEPTED + 3, 32'hFFFF_FFFE);
    register_write(ADDR_COL_SENT + 4, 32'hFFFF_FFFF);
    row_send(3, 4, 3);
    wait_settled("wrap");
    register_check(ADDR_ROW_ACCEPTED + 3, "ROW_ACCEPTED3 wrap");
    register_check(ADDR_COL_SENT + 4, "COL_SENT4 wrap");
    drain("wrap");

    // Several credit errors in one cycle
    $display("registers: credit errors on all columns in one cycle");
    register_write(ADDR_CREDIT_ERRORS, 32'hFFFF_FFFA);
    for (int column = 0; column < COLUMNS; column++)
      column_inject[column] = 1;
    wait_cycles(4);
    column_inject[2] = 3;
    wait_settled("credit errors");
    register_check(ADDR_CREDIT_ERRORS, "CREDIT_ERRORS after 11 dropped pulses");

    // Read a counter while it counts
    $display("registers: counter read while it counts");
    row_send(1, 1, -1);
    wait_cycles(40);
    register_read(ADDR_COL_SENT + 1, value);
    if (value + 3 < reg_command_raise_value || value > reg_command_ack_value + 3)
      model.error($sformatf("COL_SENT1 read 0x%08h during traffic, outside 0x%08h to 0x%08h",
                            value, reg_command_raise_value, reg_command_ack_value));

    // Write counters while they count
    counter_write_counting(ADDR_ROW_ACCEPTED + 1, 32'h4000_0000);
    counter_write_counting(ADDR_COL_SENT + 1, 32'h4000_0100);
    row_mode[1] = ROW_IDLE;
    wait_settled("counter writes");
    counter_write_check(ADDR_ROW_ACCEPTED + 1);
    counter_write_check(ADDR_COL_SENT + 1);

    // Credit errors in every cycle
    column_inject[7] = 400;
    wait_cycles(30);
    counter_write_counting(ADDR_CREDIT_ERRORS, 32'h1234_0000);
    column_inject[7] = 0;
    wait_settled("credit error write");
    counter_write_check(ADDR_CREDIT_ERRORS);

    // Drops in every cycle
    register_write(ADDR_ROW_MASK + 0, 8'hFE);
    row_send(0, 0, 16);
    wait_settled("queue (0, 0) full");
    row_send(0, 0, 400);
    row_overrun[0] = 1;
    wait_cycles(30);
    counter_write_counting(ADDR_ROW_DROPPED + 0, 32'h0800_0000);
    row_mode[0] = ROW_IDLE;
    row_overrun[0] = 0;
    wait_settled("drop write");
    counter_write_check(ADDR_ROW_DROPPED + 0);

    // Write and read at one phase
    check_counter_boundary(ADDR_ROW_DROPPED + 0, 32'h0900_0000);
    register_write(ADDR_ROW_MASK + 0, 8'hFF);
    drain("queue (0, 0) released");
    check_counter_boundary(ADDR_CREDIT_ERRORS, 32'h2000_0000);
    check_counter_boundary(ADDR_ROW_ACCEPTED + 2, 32'h0300_0000);
    drain("counter boundary");
    check_counter_boundary(ADDR_COL_SENT + 6, 32'h0600_0000);
    drain("registers");
  endtask

  // A write lands in some cycle between request and acknowledge and keeps
  // the increments of its own cycle, so the value read once the ports are
  // quiet lies between the written value plus the events after the
  // acknowledge and the written value plus the events after the request.
  // Three events of slack cover the counters' lag behind the ports.
  function automatic longint counter_events(int address);
    if (address >= ADDR_ROW_ACCEPTED && address < ADDR_ROW_ACCEPTED + 8)
      return model.accepted_total[address - ADDR_ROW_ACCEPTED];
    if (address >= ADDR_ROW_DROPPED && address < ADDR_ROW_DROPPED + 8)
      return model.dropped_total[address - ADDR_ROW_DROPPED];
    if (address >= ADDR_COL_SENT && address < ADDR_COL_SENT + 8)
      return model.sent_total[address - ADDR_COL_SENT];
    return model.credit_error_total;
  endfunction

  task automatic counter_write_counting(int address, bit [31:0] written);
    $display("registers: counter 0x%02h written while it counts", address);
    register_start(1, address, written);
    while (!reg_command_raised)
      @(posedge clk);
    counter_low[address] = counter_events(address);
    while (requester_state == REQUESTER_WAIT_ACK)
      @(posedge clk);
    counter_high[address] = counter_events(address);
    counter_written[address] = written;
    register_finish();
  endtask

  task automatic counter_write_check(int address);
    bit [31:0] value;
    longint events_end;
    longint low;
    longint high;
    register_read(address, value);
    events_end = counter_events(address);
    low = events_end - counter_high[address];
    high = events_end - counter_low[address] + 3;
    if (value - counter_written[address] < low || value - counter_written[address] > high)
      model.error($sformatf("counter 0x%02h read 0x%08h after 0x%08h was written while it counted, expected 0x%08h to 0x%08h",
                            address, value, counter_written[address], counter_written[address] + low,
                            counter_written[address] + high));
    else
      $display("registers: counter 0x%02h kept %0d increments around its write", address, value - counter_written[address]);
    model.register_store(address, value);
  endtask

  // Both clocks return to the same phase after a whole number of periods of
  // each (2,500 clk and 471 reg_clk periods at 0.942 ns and 5 ns), so two
  // requests raised that many reg_clk edges apart are performed at the same
  // cycle offset. The first event a read misses and the first event a write
  // keeps then lie at the same offset, because a read returns the value
  // before the increments of its cycle and a write keeps them.
  function automatic longint phase_period_edges();
    longint clk_ps;
    longint reg_ps;
    longint a;
    longint b;
    longint remainder;
    clk_ps = 2 * longint'($rtoi(clk_period_ns * 500.0 + 0.5));
    reg_ps = 5000;
    a = clk_ps;
    b = reg_ps;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    return clk_ps / a;
  endfunction

  task automatic start_probe(int address);
    probe_cycles.delete();
    probe_address = address;
  endtask

  // Offset from the request of the event with this index, or an error
  function automatic longint probe_offset(longint index, longint raise, string text);
    if (index < 0 || index >= probe_cycles.size()) begin
      model.error($sformatf("counter probe: %s falls outside the %0d events of its window", text, probe_cycles.size()));
      return -1000;
    end
    return probe_cycles[index] - raise;
  endfunction

  task automatic check_counter_boundary(int address, bit [31:0] written);
    longint period_edges;
    longint raise_edge;
    longint raise_read;
    longint raise_write;
    longint miss_offset;
    longint keep_offset;
    bit [31:0] start_value;
    bit [31:0] value;
    int row;

    period_edges = phase_period_edges();
    if (period_edges > 1000) begin
      model.error($sformatf("counter 0x%02h: the clocks repeat their phase only every %0d reg_clk edges", address, period_edges));
      return;
    end
    row = address % 8;
    wait_settled("counter boundary");
    start_value = model.register_value(address);

    // Read while the counter counts in every cycle
    raise_edge = reg_edge + 12;
    start_probe(address);
    start_events(address, row);
    reg_raise_edge = raise_edge;
    register_start(0, address, 0);
    register_finish();
    raise_read = reg_command_raise_cycle;
    value = reg_command_rdata;
    wait_cycles(16);
    stop_events(address, row);
    wait_settled("counter boundary read");
    probe_address = -1;
    miss_offset = probe_offset(value - start_value, raise_read, "the first event a read missed");

    // Write at the same phase while the counter counts in every cycle
    while (reg_edge < raise_edge + period_edges - 12)
      @(posedge clk);
    start_probe(address);
    start_events(address, row);
    reg_raise_edge = raise_edge + period_edges;
    register_start(1, address, written);
    register_finish();
    raise_write = reg_command_raise_cycle;
    reg_raise_edge = -1;
    wait_cycles(16);
    stop_events(address, row);
    wait_settled("counter boundary write");
    probe_address = -1;
    register_read(address, value);
    keep_offset = probe_offset(probe_cycles.size() - (value - written), raise_write, "the first event a write kept");
    model.register_store(address, value);

    if (keep_offset != miss_offset)
      model.error($sformatf("counter 0x%02h: a write keeps events from %0d cycles after its request, but a read at the same phase sees them up to %0d cycles after its request",
                            address, keep_offset, miss_offset - 1));
    else
      $display("registers: counter 0x%02h written and read at the same phase split its events at cycle %0d after the request",
               address, keep_offset);
  endtask

  task automatic start_events(int address, int row);
    if (address == ADDR_CREDIT_ERRORS)
      column_inject[7] = 1000000;
    else if (address >= ADDR_COL_SENT)
      row_send(row, row, -1);
    else if (address >= ADDR_ROW_DROPPED) begin
      row_send(row, row, -1);
      row_overrun[row] = 1;
    end else
      row_send(row, row, -1);
  endtask

  task automatic stop_events(int address, int row);
    column_inject[7] = 0;
    row_mode[row] = ROW_IDLE;
    row_overrun[row] = 0;
  endtask

  task automatic run_clamp();
    bit [31:0] xp_values[9];
    bit [31:0] col_values[8];

    // Read back clamped limits
    $display("clamp: XP_CREDIT_LIMIT and COL_CREDIT_LIMIT5 read back");
    xp_values[0] = 0;
    xp_values[1] = 129;
    xp_values[2] = 255;
    xp_values[3] = 32'hFFFF_FFFF;
    xp_values[4] = 32'h100;
    xp_values[5] = 32'h8000_0001;
    xp_values[6] = 1;
    xp_values[7] = 128;
    xp_values[8] = 64;
    col_values[0] = 0;
    col_values[1] = 65;
    col_values[2] = 255;
    col_values[3] = 32'hFFFF_FFFF;
    col_values[4] = 32'h80;
    col_values[5] = 64;
    col_values[6] = 1;
    col_values[7] = 17;
    for (int index = 0; index < 9; index++) begin
      register_write(ADDR_XP_CREDIT_LIMIT, xp_values[index]);
      register_check(ADDR_XP_CREDIT_LIMIT, $sformatf("XP_CREDIT_LIMIT written 0x%08h", xp_values[index]));
    end
    for (int index = 0; index < 8; index++) begin
      register_write(ADDR_COL_CREDIT_LIMIT + 5, col_values[index]);
      register_check(ADDR_COL_CREDIT_LIMIT + 5, $sformatf("COL_CREDIT_LIMIT5 written 0x%08h", col_values[index]));
    end

    // Limits written 0 act as 1
    $display("clamp: limits written 0 hold one flit each");
    register_write(ADDR_XP_CREDIT_LIMIT, 0);
    register_write(ADDR_COL_CREDIT_LIMIT + 5, 0);
    column_mode[5] = COLUMN_HOLD;
    row_send(3, 5, 40);
    wait_settled("limits 0");
    model.check_settled("limits 0");
    if (model.col_outstanding[5] != 1 || model.xp_count[3][5] != 1)
      model.error($sformatf("limits written 0: column 5 sent %0d and crosspoint (3, 5) holds %0d, 1 and 1 expected",
                            model.col_outstanding[5], model.xp_count[3][5]));
    column_mode[5] = COLUMN_PROMPT;
    drain("limits 0");

    // Limits written far out of range act as their maximum
    $display("clamp: limits written 0xFFFFFFFF and 255 hold 128 and 64");
    register_write(ADDR_XP_CREDIT_LIMIT, 32'hFFFF_FFFF);
    register_write(ADDR_COL_CREDIT_LIMIT + 5, 255);
    column_mode[5] = COLUMN_HOLD;
    row_send(3, 5, 64 + 128 + 16 + 4);
    wait_settled("limits maximum");
    model.check_settled("limits maximum");
    if (model.col_outstanding[5] != 64 || model.xp_count[3][5] != 128 || model.queue_count[3][5] != 16)
      model.error($sformatf("limits at maximum: column 5 sent %0d, crosspoint (3, 5) holds %0d, queue %0d; 64, 128 and 16 expected",
                            model.col_outstanding[5], model.xp_count[3][5], model.queue_count[3][5]));
    column_mode[5] = COLUMN_PROMPT;
    drain("limits maximum");

    // Limits written 129 and 65
    $display("clamp: limits written 129 and 65");
    register_write(ADDR_XP_CREDIT_LIMIT, 129);
    register_write(ADDR_COL_CREDIT_LIMIT + 5, 65);
    column_mode[5] = COLUMN_HOLD;
    row_send(2, 5, 64 + 128 + 16);
    wait_settled("limits 129 and 65");
    model.check_settled("limits 129 and 65");
    if (model.col_outstanding[5] != 64 || model.xp_count[2][5] != 128)
      model.error($sformatf("limits 129 and 65: column 5 sent %0d, crosspoint (2, 5) holds %0d; 64 and 128 expected",
                            model.col_outstanding[5], model.xp_count[2][5]));
    column_mode[5] = COLUMN_PROMPT;
    drain("limits 129 and 65");

    // Fill every crosspoint and column to its maximum
    for (int column = 0; column < COLUMNS; column++)
      register_write(ADDR_COL_CREDIT_LIMIT + column, 32'hFFFF_FFFF);
    for (int shift = 0; shift < 8; shift++) begin
      $display("clamp: every row to column (row + %0d) mod 8 with 64 and 128 flits held", shift);
      columns_mode(COLUMN_HOLD, 0);
      for (int row = 0; row < ROWS; row++)
        row_send(row, (row + shift) % 8, 64 + 128 + 16);
      wait_settled("every crosspoint full");
      model.check_settled("every crosspoint full");
      for (int row = 0; row < ROWS; row++)
        if (model.col_outstanding[(row + shift) % 8] != 64 || model.xp_count[row][(row + shift) % 8] != 128)
          model.error($sformatf("column %0d sent %0d and crosspoint (%0d, %0d) holds %0d; 64 and 128 expected",
                                (row + shift) % 8, model.col_outstanding[(row + shift) % 8], row, (row + shift) % 8,
                                model.xp_count[row][(row + shift) % 8]));
      drain("every crosspoint full");
    end
    restore_configuration();
  endtask

  // Shares of rows j and j - 1 on every column j over a window
  task automatic check_fair_shares(int length, bit full_rate, string text);
    longint start_columns[COLUMNS];
    longint start_own[COLUMNS];
    longint start_left[COLUMNS];
    longint flits;
    longint own;
    longint left;
    for (int column = 0; column < COLUMNS; column++) begin
      start_columns[column] = column_flits[column];
      start_own[column] = model.delivered[column][column];
      start_left[column] = model.delivered[(column + 7) % 8][column];
    end
    wait_cycles(length);
    for (int column = 0; column < COLUMNS; column++) begin
      flits = column_flits[column] - start_columns[column];
      own = model.delivered[column][column] - start_own[column];
      left = model.delivered[(column + 7) % 8][column] - start_left[column];
      $display("contention: %s, column %0d sent %0d flits in %0d cycles, row %0d %0d, row %0d %0d",
               text, column, flits, length, column, own, (column + 7) % 8, left);
      if (full_rate && flits != length)
        model.error($sformatf("%s: column %0d sent %0d flits in %0d cycles with two rows backlogged", text, column, flits, length));
      if (flits < length / 8)
        model.error($sformatf("%s: column %0d sent only %0d flits in %0d cycles", text, column, flits, length));
      if (own - left > 1 || left - own > 1)
        model.error($sformatf("%s: column %0d gave rows %0d and %0d %0d and %0d of %0d flits, a difference of at most 1 expected",
                              text, column, column, (column + 7) % 8, own, left, flits));
    end
  endtask

  task automatic run_contention();
    longint start_flits;
    longint start_rows[ROWS];
    longint flits;
    longint share[ROWS];

    // Two rows share one column
    $display("contention: rows 1 and 6 to column 4 at full rate");
    row_send(1, 4, -1);
    row_send(6, 4, -1);
    wait_cycles(60);
    start_flits = column_flits[4];
    for (int row = 0; row < ROWS; row++)
      start_rows[row] = model.delivered[row][4];
    wait_cycles(400);
    flits = column_flits[4] - start_flits;
    share[1] = model.delivered[1][4] - start_rows[1];
    share[6] = model.delivered[6][4] - start_rows[6];
    $display("contention: column 4 sent %0d flits in 400 cycles, row 1 %0d, row 6 %0d", flits, share[1], share[6]);
    $display("FIGURE contention_throughput_pct %0.1f", 100.0 * flits / 400);
    if (flits != 400)
      model.error($sformatf("column 4 sent %0d flits in 400 cycles with two rows", flits));
    if (share[1] < 199 || share[6] < 199)
      model.error($sformatf("rows 1 and 6 got %0d and %0d of 400 flits", share[1], share[6]));
    drain("two rows");

    // Every row to one column
    $display("contention: all 8 rows to column 2");
    for (int row = 0; row < ROWS; row++)
      row_send(row, 2, -1);
    wait_cycles(60);
    start_flits = column_flits[2];
    for (int row = 0; row < ROWS; row++)
      start_rows[row] = model.delivered[row][2];
    wait_cycles(400);
    flits = column_flits[2] - start_flits;
    if (flits != 400)
      model.error($sformatf("column 2 sent %0d flits in 400 cycles with eight rows", flits));
    for (int row = 0; row < ROWS; row++)
      if (model.delivered[row][2] - start_rows[row] < 49 || model.delivered[row][2] - start_rows[row] > 51)
        model.error($sformatf("row %0d got %0d of 400 flits on column 2", row, model.delivered[row][2] - start_rows[row]));
    drain("eight rows");

    // Two backlogged rows on every column
    // Release column j with 96 flits of row j - 1 and about 80 of row j waiting, because both crosspoints must
    // stay eligible through both windows. Each row then gets half of a window within one flit.
    $display("contention: rows j and j - 1 backlogged on every column j");
    columns_mode(COLUMN_HOLD, 0);
    for (int row = 0; row < ROWS; row++)
      row_send(row, row, 96);
    while (rows_busy())
      @(posedge clk);
    for (int row = 0; row < ROWS; row++)
      row_send(row, (row + 1) % 8, 96);
    wait_settled("two rows backlogged");
    columns_mode(COLUMN_PROMPT, 100);
    wait_cycles(8);
    check_fair_shares(64, 1, "full rate");

    // Credits at a quarter of the rate leave idle cycles between grants
    columns_mode(COLUMN_RANDOM, 25);
    column_stall_percent = 0;
    wait_cycles(20);
    check_fair_shares(160, 0, "slow credits");
    drain("two rows on every column");

    // Backlog in the crosspoint RAM, released at both read phases
    for (int stall = 30; stall < 32; stall++) begin
      $display("contention: row 3 to column 5 with a %0d-cycle column stall", stall);
      row_send(3, 5, -1);
      column_mode[5] = COLUMN_HOLD;
      wait_cycles(stall + 16);
      column_mode[5] = COLUMN_PROMPT;
      wait_cycles(20);
      start_flits = column_flits[5];
      wait_cycles(100);
      if (column_flits[5] - start_flits != 100)
        model.error($sformatf("column 5 sent %0d flits in 100 cycles after a stall", column_flits[5] - start_flits));
      drain("backlog");
    end

    // Backlog in every crosspoint
    for (int shift = 0; shift < 8; shift++) begin
      $display("contention: backlog in crosspoints (row, (row + %0d) mod 8)", shift);
      rows_permutation(shift);
      columns_mode(COLUMN_HOLD, 0);
      wait_cycles(46 + shift % 2);
      columns_mode(COLUMN_PROMPT, 100);
      wait_cycles(20);
      check_full_rate(64, "backlog in every crosspoint");
      drain("backlog in every crosspoint");
    end

    // Odd bursts with column stalls
    $display("contention: odd-length bursts with column stalls");
    burst_max = 15;
    gap_max = 6;
    for (int row = 0; row < ROWS; row++) begin
      row_mode[row] = ROW_BURST;
      row_targets[row] = model.random.chance(50) ? 8'h0F : 8'hFF;
      row_budget[row] = -1;
      burst_left[row] = 0;
      burst_gap[row] = row;
    end
    columns_mode(COLUMN_RANDOM, 90);
    column_stall_percent = 3;
    column_stall_max = 30;
    wait_cycles(1200);
    settle_check("bursts");
    drain("bursts");
  endtask

  // Reset sweeps

  // Register of the access under a reset, chosen so that traffic keeps its rate
  task automatic sweep_access(int step, output bit write, output int address, output bit [31:0] data);
    case (step % 4)
      0: begin
        write = 1;
        address = ADDR_COL_CREDIT_LIMIT + step % 8;
        data = 17 + (step * 7) % 48;
      end
      1: begin
        write = 0;
        address = ADDR_XP_CREDIT_LIMIT;
        data = 0;
      end
      2: begin
        write = 1;
        address = ADDR_CREDIT_ERRORS;
        data = 32'h5A5A_0000 + step;
      end
      default: begin
        write = 0;
        address = ADDR_COL_CREDIT_LIMIT + (step + 5) % 8;
        data = 0;
      end
    endcase
  endtask

  task automatic run_reset_core();
    bit write;
    int address;
    bit [31:0] data;
    string text;
    int last_offset;

    last_offset = 48;
    if ($test$plusargs("short"))
      last_offset = 6;
    check_entry_rate = 1;
    rows_permutation(2);
    columns_mode(COLUMN_PROMPT, 100);
    wait_cycles(30);
    for (int offset = 1; offset <= last_offset; offset++) begin
      text = $sformatf("core reset %0d cycles after reg_req", offset);
      $display("reset_core: %s", text);
      rows_permutation(offset % 8);
      wait_cycles(24);

      // Start an access, then the reset
      sweep_access(offset, write, address, data);
      register_start(write, address, data, !write, text);
      while (!reg_command_raised)
        @(posedge clk);
      core_reset(offset - 1);
      wait_links_up();

      // Access pending over the reset, then a fresh one
      register_finish();
      register_check(ADDR_CREDIT_ERRORS, $sformatf("CREDIT_ERRORS after %s", text));
      if (write)
        register_check(address, $sformatf("written register after %s", text));
      check_full_rate(32, text);
    end

    // Requests raised while the core is in reset
    for (int delay = 10; delay <= 50; delay += 40) begin
      text = $sformatf("request raised %0d cycles into a core reset", delay);
      $display("reset_core: %s", text);
      core_reset(0);
      wait_cycles(delay);
      register_start(1, ADDR_COL_CREDIT_LIMIT + 1, 40 + delay);
      wait_links_up();
      register_finish();
      register_check(ADDR_COL_CREDIT_LIMIT + 1, text);
      check_full_rate(32, text);
    end

    // Credit accounting after the last reset
    settle_check("after core resets");
    drain("reset_core");
    restore_configuration();

    // In test_mode the pins reset at once
    $display("reset_core: reset pins in test_mode");
    test_mode = 1'b1;
    check_entry_rate = 0;
    register_write(ADDR_COL_CREDIT_LIMIT + 4, 50);
    rows_permutation(6);
    wait_cycles(16);
    check_full_rate(32, "test_mode traffic before the core reset");
    core_reset(0);
    wait_links_up();
    check_configuration("test_mode core reset");
    check_full_rate(32, "test_mode core reset");
    register_start(1, ADDR_COL_CREDIT_LIMIT + 4, 45);
    reg_reset(0);
    wait_cycles(reg_reset_cycles + 2);
    register_finish();
    register_check(ADDR_COL_CREDIT_LIMIT + 4, "test_mode register reset");

    // Hold a request through a register reset in test_mode
    $display("reset_core: request held through a register reset in test_mode");
    reg_keep_request = 1;
    register_start(1, ADDR_COL_CREDIT_LIMIT + 4, 44);
    while (!reg_command_raised)
      @(posedge clk);
    reg_reset(0);
    wait_cycles(reg_reset_cycles + 2);
    register_finish();
    reg_keep_request = 0;
    register_check(ADDR_COL_CREDIT_LIMIT + 4, "request held through a test_mode register reset");
    register_write(ADDR_COL_CREDIT_LIMIT + 4, COL_LIMIT_RESET);
    drain("test_mode");
    test_mode = 1'b0;
  endtask

  task automatic run_reset_reg();
    bit write;
    int address;
    bit [31:0] data;
    string text;
    longint start_flits[COLUMNS];
    longint start;
    int last_offset;
    real func_period;

    last_offset = 48;
    if ($test$plusargs("short"))
      last_offset = 6;
    rows_permutation(5);
    columns_mode(COLUMN_PROMPT, 100);
    wait_cycles(30);
    for (int offset = 1; offset <= last_offset; offset++) begin
      reg_keep_request = offset % 2;
      text = $sformatf("register reset %0d cycles after reg_req, request %s", offset, reg_keep_request ? "held" : "dropped");
      $display("reset_reg: %s", text);
      start = cycle;
      for (int column = 0; column < COLUMNS; column++)
        start_flits[column] = column_flits[column];

      // Start an access, then the reset
      sweep_access(offset, write, address, data);
      register_start(write, address, data, !write, text);
      while (!reg_command_raised)
        @(posedge clk);
      reg_reset(offset - 1);
      wait_cycles(offset + 1);
      while (!reg_rst_n)
        @(posedge clk);
      register_finish();
      reg_keep_request = 0;

      // Access in the first cycle after the reset
      register_write(ADDR_COL_CREDIT_LIMIT + (offset + 3) % 8, 20 + offset);
      register_check(ADDR_COL_CREDIT_LIMIT + (offset + 3) % 8, text);
      if (write)
        register_check(address, $sformatf("written register after %s", text));

      // Traffic went on at full rate
      for (int column = 0; column < COLUMNS; column++)
        if (column_flits[column] - start_flits[column] != cycle - start)
          model.error($sformatf("%s: column %0d sent %0d flits in %0d cycles", text, column,
                                column_flits[column] - start_flits[column], cycle - start));
    end
    settle_check("after register resets");

    // Run both clocks at 10 ns in capture mode
    // The register half leaves a reset of 4 periods while the core may still be completing the access that the
    // reset interrupted, so the first access after the reset must still be performed.
    $display("reset_reg: capture mode, both clocks at 10 ns");
    func_period = clk_period_ns;
    @(posedge clk);
    clk_period_ns = 10.0;
    @(posedge reg_clk);
    reg_clk_period_ns = 10.0;
    capture_clocks = 1;
    test_mode = 1'b1;
    reg_reset_cycles = 4;
    wait_cycles(8);
    for (int offset = 1; offset <= 8; offset++) begin
      reg_keep_request = 0;
      text = $sformatf("capture mode, register reset %0d cycles after reg_req, request dropped", offset);
      $display("reset_reg: %s", text);

      // Start a write, then the reset
      register_start(1, ADDR_COL_CREDIT_LIMIT + offset % 8, 30 + offset);
      while (!reg_command_raised)
        @(posedge clk);
      reg_reset(offset - 1);
      wait_cycles(offset + 1);
      while (!reg_rst_n)
        @(posedge clk);
      register_finish();

      // Write in the first cycle after the reset, then read it back
      register_write(ADDR_COL_CREDIT_LIMIT + (offset + 3) % 8, 40 + offset);
      register_check(ADDR_COL_CREDIT_LIMIT + (offset + 3) % 8, text);
      register_check(ADDR_COL_CREDIT_LIMIT + offset % 8, $sformatf("interrupted write, %s", text));
    end

    // Return to the func clocks
    test_mode = 1'b0;
    capture_clocks = 0;
    @(posedge clk);
    clk_period_ns = func_period;
    @(posedge reg_clk);
    reg_clk_period_ns = REG_CLK_PERIOD_NS;
    reg_reset_cycles = int'($ceil(4.0 * REG_CLK_PERIOD_NS / func_period));
    wait_cycles(8);
    drain("reset_reg");
    restore_configuration();
  endtask

  task automatic run_reset_both();
    bit write;
    int address;
    bit [31:0] data;
    string text;
    int late;
    int last_offset;

    last_offset = 48;
    if ($test$plusargs("short"))
      last_offset = 6;
    check_entry_rate = 1;
    rows_permutation(1);
    columns_mode(COLUMN_PROMPT, 100);
    wait_cycles(30);
    for (int offset = 1; offset <= last_offset; offset++) begin
      reg_keep_request = (offset / 2) % 2;
      late = (offset % 2) ? 50 : 0;
      text = $sformatf("both resets %0d cycles after reg_req, register reset %0d cycles later, request %s",
                       offset, late, reg_keep_request ? "held" : "dropped");
      $display("reset_both: %s", text);
      rows_permutation(offset % 8);
      wait_cycles(24);

      // Start an access, then both resets
      sweep_access(offset, write, address, data);
      register_start(write, address, data, !write, text);
      while (!reg_command_raised)
        @(posedge clk);
      core_reset(offset - 1);
      reg_reset(offset - 1 + late);
      wait_cycles(offset + late + 1);
      while (!reg_rst_n)
        @(posedge clk);
      register_finish();
      reg_keep_request = 0;

      // Access in the first cycle after the register reset
      register_write(ADDR_COL_CREDIT_LIMIT + (offset + 3) % 8, 20 + offset);
      wait_links_up();
      register_check(ADDR_COL_CREDIT_LIMIT + (offset + 3) % 8, text);
      register_check(ADDR_CREDIT_ERRORS, $sformatf("CREDIT_ERRORS after %s", text));
      if (write)
        register_check(address, $sformatf("written register after %s", text));
      check_full_rate(32, text);
    end
    settle_check("after both resets");
    drain("reset_both");
    restore_configuration();
  endtask

  task automatic run_reset_random_start();

    // Core and register file out of reset from the random start
    $display("reset_random_start: register domain reset alone, then core reset alone");
    wait_cycles(10);
    if (reg_ack !== 1'b0)
      model.error($sformatf("reg_ack = %b after a register domain reset from a random start", reg_ack));
    core_reset(0);
    wait_links_up();
    check_all_registers("reset value after a random start");
    rows_random(70, 0);
    columns_mode(COLUMN_RANDOM, 80);
    column_stall_percent = 1;
    column_stall_max = 10;
    wait_cycles(300);
    settle_check("random start");
    drain("random start");
    check_counters("random start");

    // Both resets together in mid-traffic
    $display("reset_random_start: both resets together in mid-traffic");
    rows_permutation(4);
    columns_mode(COLUMN_PROMPT, 100);
    check_entry_rate = 1;
    wait_cycles(40);
    register_start(1, ADDR_COL_CREDIT_LIMIT + 2, 33);
    core_reset(5);
    reg_reset(5);
    wait_links_up();
    register_finish();
    register_check(ADDR_COL_CREDIT_LIMIT + 2, "after both resets");
    check_full_rate(32, "after both resets");

    // Core reset alone, register reset during it
    $display("reset_random_start: register domain reset inside a core reset");
    core_reset(3);
    reg_reset(30);
    wait_links_up();
    check_configuration("reset value after a core reset");
    check_full_rate(32, "after a register reset inside a core reset");
    drain("reset_random_start");
  endtask

  // Start, run and verdict

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d errors, %0d flits delivered", test_name, cycle, model.errors,
             column_flits[0] + column_flits[1] + column_flits[2] + column_flits[3] +
             column_flits[4] + column_flits[5] + column_flits[6] + column_flits[7]);
    if (ack_edges_max > 0)
      $display("register port: reg_ack at most %0d reg_clk edges after the request was sampled", ack_edges_max);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", model.errors, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  initial begin : sequence_block
    real period;

    // Inputs at rest, both resets asserted from time 0
    started = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    row_data = '0;
    row_valid = '0;
    col_credit = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // Options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period = 0.94118;
    void'($value$plusargs("period_ns=%f", period));
    core_reset_cycles = 64;
    if ($ceil(4.0 * REG_CLK_PERIOD_NS / period) > core_reset_cycles)
      core_reset_cycles = int'($ceil(4.0 * REG_CLK_PERIOD_NS / period));
    reg_reset_cycles = int'($ceil(4.0 * REG_CLK_PERIOD_NS / period));
    $display("run %s, seed %0d, clk period %0.5f ns, core reset %0d cycles, register reset %0d cycles",
             test_name, seed, period, core_reset_cycles, reg_reset_cycles);

    // Bench state
    model = new(seed);
    cycle = 0;
    reg_edge = 0;
    core_fall_at = -1;
    core_rise_at = -1;
    core_fall_cycle = 0;
    core_fall_time = 0;
    reg_fall_at = -1;
    reg_rise_at = reg_reset_cycles;
    reg_fall_time = 0;
    links_up_at = -1;
    partners_reset_at = -1;
    check_entry_rate = 0;
    links_up = 0;
    core_reset_seen = 1;
    core_reset_edges = 0;
    reg_reset_edges = 0;
    last_reset_cycle = 0;
    burst_max = 15;
    gap_max = 6;
    permutation_shift = 0;
    column_stall_percent = 0;
    column_stall_max = 1;
    measure_latency = 0;
    latency_max = 0;
    credit_latency_max = 0;
    measure_reuse = 0;
    reuse_max = 0;
    reuse_samples = 0;
    last_event_cycle = 0;
    reg_command_valid = 0;
    reg_command_done = 1;
    reg_command_raised = 0;
    reg_command_check = 0;
    reg_command_raise_cycle = 0;
    reg_command_ack_cycle = 0;
    reg_keep_request = 0;
    reg_raise_edge = -1;
    gap_watch = 0;
    gap_from = 0;
    gap_cycle = -1;
    probe_address = -1;
    probe_cycles.delete();
    requester_state = REQUESTER_IDLE;
    requester_raise_edge = 0;
    requester_idle_since = 0;
    requester_clean = 0;
    requester_wait = 0;
    requester_hold = 0;
    reg_judge = 0;
    capture_clocks = 0;
    previous_ack = 0;
    previous_request = 0;
    previous_rdata = 0;
    ack_edges_max = 0;
    for (int index = 0; index < 8; index++) begin
      row_mode[index] = ROW_IDLE;
      row_target[index] = 0;
      row_targets[index] = 8'hFF;
      row_rate[index] = 0;
      row_budget[index] = -1;
      row_overrun[index] = 0;
      row_overrun_percent[index] = 0;
      burst_left[index] = 0;
      burst_column[index] = 0;
      burst_gap[index] = 0;
      column_mode[index] = COLUMN_PROMPT;
      column_rate[index] = 100;
      column_stall[index] = 0;
      column_inject[index] = 0;
      column_flits[index] = 0;
      row_sends[index] = 0;
      arm_flit[index] = 0;
      first_flit_cycle[index] = -1;
      arm_credit[index] = 0;
      first_credit_cycle[index] = -1;
      for (int other = 0; other < 8; other++) begin
        last_flit_cycle[index][other] = -1;
        last_credit_cycle[index][other] = -1;
        waiting_at_flit[index][other] = 0;
      end
    end

    // Power-on reset: both together, or the register domain alone from a random start
    if (test_name == "reset_random_start") begin
      rst_n = 1'b1;
      core_reset_seen = 0;
    end else begin
      core_rise_at = core_reset_cycles;
    end
    started = 1;
    if (test_name != "reset_random_start")
      wait_links_up();
    else
      while (!reg_rst_n)
        @(posedge clk);
    $display("run %s: out of reset in cycle %0d", test_name, cycle);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "masks_limits": run_masks_limits();
      "slot_reuse": run_slot_reuse();
      "full_queue": run_full_queue();
      "registers": run_registers();
      "clamp": run_clamp();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "reset_random_start": run_reset_random_start();
      "contention": run_contention();
      default: model.error($sformatf("unknown run %s", test_name));
    endcase

    // Final drain and counters
    drain($sformatf("end of %s", test_name));
    check_counters($sformatf("end of %s", test_name));
    finish_run();
  end

endmodule
