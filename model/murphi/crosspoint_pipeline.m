-- Crosspoint pipeline, cycle by cycle

const
  READ_AHEAD: 2;
  RAM_WORDS: 4;
  CREDITS: 2 * RAM_WORDS;
  MAX_FLITS: CREDITS + 3;

type
  seq_t: 0..MAX_FLITS;
  count_t: 0..MAX_FLITS;
  ahead_index_t: 0..READ_AHEAD - 1;
  ahead_count_t: 0..READ_AHEAD;
  ram_index_t: 0..RAM_WORDS - 1;
  ram_count_t: 0..RAM_WORDS;
  word_t: record
    first: seq_t;
    second: seq_t;
  end;

-- Flits carry their place in the stream of the crosspoint. After every
-- departure each number drops by one, so the next flit due out is always 0.
var
  entry: seq_t;
  place1: seq_t;
  place2: seq_t;
  ram: array [ram_index_t] of word_t;
  ram_count: ram_count_t;
  read_data: word_t;
  read_pending: boolean;
  ahead: array [ahead_index_t] of seq_t;
  ahead_count: ahead_count_t;
  granted: boolean;
  next_seq: seq_t;

function occupancy(): count_t;
var
  total: count_t;
begin
  total := ahead_count + 2 * ram_count;
  if read_pending then
    total := total + 2;
  end;
  if !isundefined(entry) then
    total := total + 1;
  end;
  if !isundefined(place1) then
    total := total + 1;
  end;
  if !isundefined(place2) then
    total := total + 1;
  end;
  return total;
end;

-- Walk the queue from head to tail and check that the numbers run 0, 1, 2 ...
function in_order(): boolean;
var
  expected: count_t;
begin
  expected := 0;
  for index: ahead_index_t do
    if index < ahead_count then
      if ahead[index] != expected then
        return false;
      end;
      expected := expected + 1;
    end;
  end;
  if read_pending then
    if read_data.first != expected | read_data.second != expected + 1 then
      return false;
    end;
    expected := expected + 2;
  end;
  for index: ram_index_t do
    if index < ram_count then
      if ram[index].first != expected | ram[index].second != expected + 1 then
        return false;
      end;
      expected := expected + 2;
    end;
  end;
  if !isundefined(place1) then
    if place1 != expected then
      return false;
    end;
    expected := expected + 1;
  end;
  if !isundefined(place2) then
    if place2 != expected then
      return false;
    end;
    expected := expected + 1;
  end;
  if !isundefined(entry) then
    if entry != expected then
      return false;
    end;
    expected := expected + 1;
  end;
  return expected = next_seq;
end;

procedure push_ahead(flit: seq_t);
begin
  if ahead_count = READ_AHEAD then
    error "read-ahead overflow";
  end;
  ahead[ahead_count] := flit;
  ahead_count := ahead_count + 1;
end;

procedure pop_ahead(var flit: seq_t);
begin
  flit := ahead[0];
  for index: ahead_index_t do
    if index + 1 < ahead_count then
      ahead[index] := ahead[index + 1];
    end;
  end;
  ahead_count := ahead_count - 1;
  undefine ahead[ahead_count];
end;

procedure write_word(first: seq_t; second: seq_t);
begin
  if ram_count = RAM_WORDS then
    error "RAM overflow";
  end;
  ram[ram_count].first := first;
  ram[ram_count].second := second;
  ram_count := ram_count + 1;
end;

procedure start_read();
begin
  read_data := ram[0];
  for index: ram_index_t do
    if index + 1 < ram_count then
      ram[index] := ram[index + 1];
    end;
  end;
  ram_count := ram_count - 1;
  undefine ram[ram_count];
  read_pending := true;
end;

-- Renumber after a departure so that the next flit due out is 0
procedure renumber();
begin
  for index: ahead_index_t do
    if index < ahead_count then
      ahead[index] := ahead[index] - 1;
    end;
  end;
  if read_pending then
    read_data.first := read_data.first - 1;
    read_data.second := read_data.second - 1;
  end;
  for index: ram_index_t do
    if index < ram_count then
      ram[index].first := ram[index].first - 1;
      ram[index].second := ram[index].second - 1;
    end;
  end;
  if !isundefined(place1) then
    place1 := place1 - 1;
  end;
  if !isundefined(place2) then
    place2 := place2 - 1;
  end;
  if !isundefined(entry) then
    entry := entry - 1;
  end;
  next_seq := next_seq - 1;
end;

startstate "empty crosspoint"
begin
  undefine entry;
  undefine place1;
  undefine place2;
  undefine ram;
  ram_count := 0;
  undefine read_data;
  read_pending := false;
  undefine ahead;
  ahead_count := 0;
  granted := false;
  next_seq := 0;
end;

-- One clock cycle. The row side may deliver a flit into the entry register
-- while the crosspoint has credit, and the output scheduler may grant the
-- crosspoint when it has a flit ready. Withholding the grant stands for
-- another row winning the column or the column running out of credit.
ruleset arrive: boolean; grant: boolean do
rule "cycle"
  !arrive | occupancy() - (granted ? 1 : 0) < CREDITS
==>
var
  departed: boolean;
  departing: seq_t;
  took_first: boolean;
  ahead_after: ahead_count_t;
  ram_at_start: ram_count_t;
  staging_empty: boolean;
  read_now: boolean;
  read_by_grant: boolean;
  port_busy: boolean;
  lone_move: boolean;
  bypassed: boolean;
  arriving: seq_t;
  ready: boolean;
  had_backlog: boolean;
begin
  ram_at_start := ram_count;
  staging_empty := isundefined(place1) & isundefined(place2);
  had_backlog := granted & occupancy() - (isundefined(entry) ? 0 : 1) >= 2;

  -- take the granted flit to the column multiplexer
  departed := false;
  took_first := false;
  if granted then
    if ahead_count > 0 then
      pop_ahead(departing);
    elsif READ_AHEAD <= 2 & read_pending then
      departing := read_data.first;
      took_first := true;
    else
      error "grant with no flit to send";
    end;
    if departing != 0 then
      error "flit lost, duplicated or out of order";
    end;
    departed := true;
  end;

  -- return read data into read-ahead ahead of any other flit
  if read_pending then
    if !took_first then
      push_ahead(read_data.first);
    end;
    push_ahead(read_data.second);
    undefine read_data;
    read_pending := false;
  end;
  ahead_after := ahead_count;

  -- decide on a read by the read-start rule
  if READ_AHEAD = 1 then
    read_by_grant := ram_at_start > 0 & ahead_after = 0;
    read_now := grant & read_by_grant;
  elsif READ_AHEAD = 2 then
    read_by_grant := false;
    read_now := ram_at_start > 0 & ahead_after = 0;
  else
    read_by_grant := false;
    read_now := ram_at_start > 0 & ahead_after <= 1;
  end;
  port_busy := read_now;

  -- finish a word that a read held back in the last cycle
  if !isundefined(place2) then
    if port_busy then
      error "write held back twice";
    end;
    write_word(place1, place2);
    undefine place1;
    undefine place2;
    port_busy := true;
  end;

  -- move a lone flit, or bypass the RAM
  lone_move := false;
  if !isundefined(place1) & ram_at_start = 0 & !read_now & ahead_count < READ_AHEAD then
    push_ahead(place1);
    undefine place1;
    lone_move := true;
  end;
  bypassed := false;
  if !isundefined(entry) then
    arriving := entry;
    undefine entry;
    if staging_empty & !lone_move & ram_at_start = 0 & ram_count = 0 & !read_now & ahead_count < READ_AHEAD then
      push_ahead(arriving);
      bypassed := true;
    elsif isundefined(place1) then
      place1 := arriving;
    elsif port_busy then
      place2 := arriving;
    else
      write_word(place1, arriving);
      undefine place1;
    end;
  end;

  if read_now then
    start_read();
  end;

  -- grant when a flit can leave in the next cycle
  -- Read-ahead counts every entry of this cycle but a flit that bypassed, which counts from the next cycle.
  if READ_AHEAD = 1 then
    ready := ahead_count > (bypassed ? 1 : 0) | read_by_grant;
  elsif READ_AHEAD = 2 then
    ready := ahead_count > (bypassed ? 1 : 0) | read_pending;
  else
    ready := ahead_count > (bypassed ? 1 : 0);
  end;
  if had_backlog & !ready then
    error "bubble behind a backlog";
  end;
  granted := grant & ready;

  -- load the entry register
  if arrive then
    entry := next_seq;
    next_seq := next_seq + 1;
  end;

  if departed then
    renumber();
  end;
end;
end;

invariant "flits in order, none lost or duplicated"
  in_order();

invariant "credit bounds the crosspoint"
  occupancy() <= CREDITS;

liveness "crosspoint can drain"
  occupancy() = 0 & !granted;
