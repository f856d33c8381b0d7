-- Credit protocol of the tile

const
  ROWS: 2;
  COLUMNS: 2;
  QUEUE_DEPTH: 2;
  CROSSPOINT_DEPTH: 2;
  COLUMN_ROOM: 2;
  BUS_DEPTH: 2;
  MAX_ERRORS: 1;
  MAX_FLITS: QUEUE_DEPTH + CROSSPOINT_DEPTH + COLUMN_ROOM;

type
  row_t: scalarset(ROWS);
  column_t: scalarset(COLUMNS);
  seq_t: 0..MAX_FLITS;
  queue_count_t: 0..QUEUE_DEPTH;
  crosspoint_count_t: 0..CROSSPOINT_DEPTH;
  crosspoint_limit_t: 1..CROSSPOINT_DEPTH;
  column_count_t: 0..COLUMN_ROOM;
  column_limit_t: 1..COLUMN_ROOM;
  bus_count_t: 0..BUS_DEPTH;
  error_count_t: 0..MAX_ERRORS;
  row_flit_t: record
    column: column_t;
    seq: seq_t;
  end;
  column_flit_t: record
    row: row_t;
    seq: seq_t;
  end;
  queue_t: record
    flits: array [0..QUEUE_DEPTH - 1] of seq_t;
    count: queue_count_t;
  end;
  crosspoint_t: record
    flits: array [0..CROSSPOINT_DEPTH - 1] of seq_t;
    count: crosspoint_count_t;
  end;
  bus_t: record
    flits: array [0..BUS_DEPTH - 1] of row_flit_t;
    count: bus_count_t;
  end;
  partner_t: record
    flits: array [0..COLUMN_ROOM - 1] of column_flit_t;
    count: column_count_t;
  end;

-- Flits carry their place in the stream of their row and column. When the
-- column partner takes a flit, every number of that pair drops by one, so the
-- next flit due there is always 0.
var
  upstream_credit: array [row_t] of array [column_t] of queue_count_t;
  upstream_next: array [row_t] of array [column_t] of seq_t;
  queue: array [row_t] of array [column_t] of queue_t;
  row_credit: array [row_t] of array [column_t] of queue_count_t;
  bus: array [row_t] of bus_t;
  crosspoint: array [row_t] of array [column_t] of crosspoint_t;
  in_flight: array [row_t] of array [column_t] of crosspoint_count_t;
  crosspoint_credit: array [row_t] of array [column_t] of crosspoint_count_t;
  crosspoint_limit: crosspoint_limit_t;
  column_count: array [column_t] of column_count_t;
  column_limit: array [column_t] of column_limit_t;
  partner: array [column_t] of partner_t;
  column_credit: array [column_t] of column_count_t;
  column_error: array [column_t] of error_count_t;
  credit_errors: error_count_t;
  bad_credits: error_count_t;

function pick_allowed(row: row_t; column: column_t): boolean;
begin
  return queue[row][column].count > 0
       & in_flight[row][column] < crosspoint_limit
       & bus[row].count < BUS_DEPTH;
end;

function grant_allowed(row: row_t; column: column_t): boolean;
begin
  return crosspoint[row][column].count > 0
       & column_count[column] < column_limit[column];
end;

-- Move the head of a queue onto the row bus and return its row credit
procedure pick(row: row_t; column: column_t);
var
  flit: seq_t;
begin
  alias q: queue[row][column] do
    flit := q.flits[0];
    for index: 0..QUEUE_DEPTH - 1 do
      if index + 1 < q.count then
        q.flits[index] := q.flits[index + 1];
      end;
    end;
    q.count := q.count - 1;
    undefine q.flits[q.count];
  end;
  bus[row].flits[bus[row].count].column := column;
  bus[row].flits[bus[row].count].seq := flit;
  bus[row].count := bus[row].count + 1;
  in_flight[row][column] := in_flight[row][column] + 1;
  row_credit[row][column] := row_credit[row][column] + 1;
end;

-- Send the head of a crosspoint on its column and free its slot
procedure grant(row: row_t; column: column_t);
var
  flit: seq_t;
begin
  alias x: crosspoint[row][column] do
    flit := x.flits[0];
    for index: 0..CROSSPOINT_DEPTH - 1 do
      if index + 1 < x.count then
        x.flits[index] := x.flits[index + 1];
      end;
    end;
    x.count := x.count - 1;
    undefine x.flits[x.count];
  end;
  if partner[column].count = COLUMN_ROOM then
    error "column partner overrun";
  end;
  partner[column].flits[partner[column].count].row := row;
  partner[column].flits[partner[column].count].seq := flit;
  partner[column].count := partner[column].count + 1;
  column_count[column] := column_count[column] + 1;
  crosspoint_credit[row][column] := crosspoint_credit[row][column] + 1;
end;

-- Renumber the flits of one pair after the partner took its head
procedure renumber(row: row_t; column: column_t);
begin
  for index: 0..QUEUE_DEPTH - 1 do
    if index < queue[row][column].count then
      queue[row][column].flits[index] := queue[row][column].flits[index] - 1;
    end;
  end;
  for index: 0..BUS_DEPTH - 1 do
    if index < bus[row].count then
      if bus[row].flits[index].column = column then
        bus[row].flits[index].seq := bus[row].flits[index].seq - 1;
      end;
    end;
  end;
  for index: 0..CROSSPOINT_DEPTH - 1 do
    if index < crosspoint[row][column].count then
      crosspoint[row][column].flits[index] := crosspoint[row][column].flits[index] - 1;
    end;
  end;
  for index: 0..COLUMN_ROOM - 1 do
    if index < partner[column].count then
      if partner[column].flits[index].row = row then
        partner[column].flits[index].seq := partner[column].flits[index].seq - 1;
      end;
    end;
  end;
  upstream_next[row][column] := upstream_next[row][column] - 1;
end;

-- Walk one pair from the column partner back to the upstream partner
function pair_in_order(row: row_t; column: column_t): boolean;
var
  expected: seq_t;
begin
  expected := 0;
  for index: 0..COLUMN_ROOM - 1 do
    if index < partner[column].count then
      if partner[column].flits[index].row = row then
        if partner[column].flits[index].seq != expected then
          return false;
        end;
        expected := expected + 1;
      end;
    end;
  end;
  for index: 0..CROSSPOINT_DEPTH - 1 do
    if index < crosspoint[row][column].count then
      if crosspoint[row][column].flits[index] != expected then
        return false;
      end;
      expected := expected + 1;
    end;
  end;
  for index: 0..BUS_DEPTH - 1 do
    if index < bus[row].count then
      if bus[row].flits[index].column = column then
        if bus[row].flits[index].seq != expected then
          return false;
        end;
        expected := expected + 1;
      end;
    end;
  end;
  for index: 0..QUEUE_DEPTH - 1 do
    if index < queue[row][column].count then
      if queue[row][column].flits[index] != expected then
        return false;
      end;
      expected := expected + 1;
    end;
  end;
  return expected = upstream_next[row][column];
end;

function bus_flits(row: row_t; column: column_t): crosspoint_count_t;
var
  total: crosspoint_count_t;
begin
  total := 0;
  for index: 0..BUS_DEPTH - 1 do
    if index < bus[row].count then
      if bus[row].flits[index].column = column then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function all_drained(): boolean;
begin
  for row: row_t do
    if bus[row].count > 0 then
      return false;
    end;
    for column: column_t do
      if queue[row][column].count > 0 | crosspoint[row][column].count > 0
       | row_credit[row][column] > 0 | crosspoint_credit[row][column] > 0 then
        return false;
      end;
    end;
  end;
  for column: column_t do
    if partner[column].count > 0 | column_credit[column] > 0 | column_error[column] > 0 then
      return false;
    end;
  end;
  return true;
end;

startstate "after reset"
begin
  for row: row_t do
    for column: column_t do
      upstream_credit[row][column] := QUEUE_DEPTH;
      upstream_next[row][column] := 0;
      undefine queue[row][column].flits;
      queue[row][column].count := 0;
      row_credit[row][column] := 0;
      undefine crosspoint[row][column].flits;
      crosspoint[row][column].count := 0;
      in_flight[row][column] := 0;
      crosspoint_credit[row][column] := 0;
    end;
    undefine bus[row].flits;
    bus[row].count := 0;
  end;
  crosspoint_limit := CROSSPOINT_DEPTH;
  for column: column_t do
    column_count[column] := 0;
    column_limit[column] := COLUMN_ROOM;
    undefine partner[column].flits;
    partner[column].count := 0;
    column_credit[column] := 0;
    column_error[column] := 0;
  end;
  credit_errors := 0;
  bad_credits := 0;
end;

-- Upstream partner and row buffer

ruleset row: row_t; column: column_t do
  rule "upstream sends a flit"
    upstream_credit[row][column] > 0
  ==>
  begin
    alias q: queue[row][column] do
      if q.count = QUEUE_DEPTH then
        error "flit for a full queue";
      end;
      q.flits[q.count] := upstream_next[row][column];
      q.count := q.count + 1;
    end;
    upstream_next[row][column] := upstream_next[row][column] + 1;
    upstream_credit[row][column] := upstream_credit[row][column] - 1;
  end;

  rule "upstream takes a row credit"
    row_credit[row][column] > 0
  ==>
  begin
    if upstream_credit[row][column] = QUEUE_DEPTH then
      error "row credit for a queue with every slot free";
    end;
    row_credit[row][column] := row_credit[row][column] - 1;
    upstream_credit[row][column] := upstream_credit[row][column] + 1;
  end;
end;

-- Input scheduler

ruleset row: row_t; column: column_t do
  rule "input scheduler picks"
    pick_allowed(row, column)
  ==>
  begin
    pick(row, column);
  end;

  rule "crosspoint credit reaches the input scheduler"
    crosspoint_credit[row][column] > 0
  ==>
  begin
    if in_flight[row][column] = 0 then
      error "crosspoint credit at zero";
    end;
    crosspoint_credit[row][column] := crosspoint_credit[row][column] - 1;
    in_flight[row][column] := in_flight[row][column] - 1;
  end;

  -- The pick is judged on the count before the credit of the same cycle.
  rule "pick and crosspoint credit in one cycle"
    pick_allowed(row, column) & crosspoint_credit[row][column] > 0
  ==>
  begin
    if in_flight[row][column] = 0 then
      error "crosspoint credit at zero";
    end;
    crosspoint_credit[row][column] := crosspoint_credit[row][column] - 1;
    in_flight[row][column] := in_flight[row][column] - 1;
    pick(row, column);
  end;
end;

-- Row bus into the partition

ruleset row: row_t do
  rule "row bus delivers to the crosspoint"
    bus[row].count > 0
  ==>
  var
    column: column_t;
  begin
    column := bus[row].flits[0].column;
    alias x: crosspoint[row][column] do
      if x.count = CROSSPOINT_DEPTH then
        error "flit for a full crosspoint";
      end;
      x.flits[x.count] := bus[row].flits[0].seq;
      x.count := x.count + 1;
    end;
    for index: 0..BUS_DEPTH - 1 do
      if index + 1 < bus[row].count then
        bus[row].flits[index] := bus[row].flits[index + 1];
      end;
    end;
    bus[row].count := bus[row].count - 1;
    undefine bus[row].flits[bus[row].count];
  end;
end;

-- Output scheduler and column partner

ruleset row: row_t; column: column_t do
  rule "output scheduler grants"
    grant_allowed(row, column)
  ==>
  begin
    grant(row, column);
  end;

  rule "grant and column credit in one cycle"
    grant_allowed(row, column) & column_credit[column] > 0
  ==>
  begin
    if column_count[column] = 0 then
      error "column credit at zero";
    end;
    column_credit[column] := column_credit[column] - 1;
    column_count[column] := column_count[column] - 1;
    grant(row, column);
  end;

  -- A bad pulse in the cycle of a grant is judged on the count before it.
  rule "grant and a bad column credit at zero in one cycle"
    grant_allowed(row, column) & column_count[column] = 0 & bad_credits < MAX_ERRORS
  ==>
  begin
    bad_credits := bad_credits + 1;
    column_error[column] := column_error[column] + 1;
    grant(row, column);
  end;
end;

ruleset column: column_t do
  rule "column partner takes a flit"
    partner[column].count > 0
  ==>
  var
    row: row_t;
  begin
    row := partner[column].flits[0].row;
    if partner[column].flits[0].seq != 0 then
      error "flit lost, duplicated or out of order";
    end;
    for index: 0..COLUMN_ROOM - 1 do
      if index + 1 < partner[column].count then
        partner[column].flits[index] := partner[column].flits[index + 1];
      end;
    end;
    partner[column].count := partner[column].count - 1;
    undefine partner[column].flits[partner[column].count];
    renumber(row, column);
    column_credit[column] := column_credit[column] + 1;
  end;

  rule "column credit reaches the output scheduler"
    column_credit[column] > 0
  ==>
  begin
    if column_count[column] = 0 then
      error "column credit at zero";
    end;
    column_credit[column] := column_credit[column] - 1;
    column_count[column] := column_count[column] - 1;
  end;

  rule "bad column credit at zero"
    column_count[column] = 0 & bad_credits < MAX_ERRORS
  ==>
  begin
    bad_credits := bad_credits + 1;
    column_error[column] := column_error[column] + 1;
  end;

  rule "top counts a column credit error"
    column_error[column] > 0
  ==>
  begin
    column_error[column] := column_error[column] - 1;
    credit_errors := credit_errors + 1;
  end;
end;

-- Limit writes during traffic

ruleset limit: crosspoint_limit_t do
  rule "write the crosspoint limit"
    crosspoint_limit != limit
  ==>
  begin
    crosspoint_limit := limit;
  end;
end;

ruleset column: column_t; limit: column_limit_t do
  rule "write a column limit"
    column_limit[column] != limit
  ==>
  begin
    column_limit[column] := limit;
  end;
end;

-- Ownership of every slot

invariant "row queue slots owned once"
  forall row: row_t do forall column: column_t do
    upstream_credit[row][column]
      + queue[row][column].count + row_credit[row][column] = QUEUE_DEPTH
  end end;

invariant "crosspoint slots owned once"
  forall row: row_t do forall column: column_t do
    in_flight[row][column] = bus_flits(row, column)
      + crosspoint[row][column].count + crosspoint_credit[row][column]
  end end;

invariant "column slots owned once"
  forall column: column_t do
    column_count[column] = partner[column].count + column_credit[column]
  end;

function errors_on_the_way(): error_count_t;
var
  total: error_count_t;
begin
  total := 0;
  for column: column_t do
    total := total + column_error[column];
  end;
  return total;
end;

invariant "every bad credit counted once"
  credit_errors + errors_on_the_way() = bad_credits;

invariant "flits in order, none lost or duplicated"
  forall row: row_t do forall column: column_t do
    pair_in_order(row, column)
  end end;

liveness "tile can drain"
  all_drained();
