-- one bank's state pipeline; each firing of "clock" is one core cycle

const
  LINES: 3;
  BUFFER: 2;
  RESERVED: 1;
  VERSIONS: 2;
  SEQS: 2;
  RECORDS: 1;
  STREAM_PERIOD: 5;
  STALL_LIMIT: 4;

  -- mechanisms; each broken variant clears one of them
  DRAIN_PRIORITY: true;
  RESERVE_FOR_STREAMER: true;
  RETIRE_KEEPS_RESERVE: true;
  COUNT_PENDING_WRITEBACKS: true;
  LOOKUP_WAITS_FOR_WRITE: true;
  BYPASS: true;
  COMPARE_WRITEBACKS_ONLY: true;
  DIRTY_CLEARED_IN_R: true;

type
  line_t: 0..LINES-1;
  version_t: 0..VERSIONS-1;
  seq_t: 0..SEQS-1;
  buffer_index_t: 0..BUFFER-1;
  kind_t: enum {STREAM, HOST, RETIRE, LOOKUP};
  source_t: enum {MACRO, WRITE_DATA, BUFFER_ENTRY};

  state_t: record
    version: version_t;
    seq: seq_t;
    dirty: boolean;
    in_flight: boolean;
  end;

  entry_t: record
    line: line_t;
    state: state_t;
  end;

  -- expected is the reference's result, taken when the request leaves R
  stage_t: record
    kind: kind_t;
    line: line_t;
    source: source_t;
    read_data: state_t;
    retire_version: version_t;
    expected: state_t;
  end;

  record_t: record
    line: line_t;
    version: version_t;
  end;

var
  macro: array [line_t] of state_t;
  dirty_ff: array [line_t] of boolean;
  buffer: array [buffer_index_t] of entry_t;
  buffer_count: 0..BUFFER;
  write_data: entry_t;
  write_data_valid: boolean;
  write_data_stream: boolean;
  m_stage: stage_t;
  m_valid: boolean;
  next_seq: seq_t;

  reference: array [line_t] of state_t;
  reference_seq: seq_t;

  host_valid: boolean;
  host_line: line_t;
  host_at_bank: boolean;
  lookup_valid: boolean;
  lookup_line: line_t;
  lookup_covers_write: boolean;
  dirty_queue: array [0..LINES-1] of line_t;
  dirty_count: 0..LINES;
  stream_wait: 0..STREAM_PERIOD-1;
  records: array [0..RECORDS-1] of record_t;
  record_count: 0..RECORDS;
  acked_count: 0..RECORDS;

  -- no new requests; every acknowledgment arrives
  calm: boolean;
  stall_cycles: 0..STALL_LIMIT;

function buffer_slot(l: line_t): 0..BUFFER;
begin
  for i: buffer_index_t do
    if i < buffer_count then
      if buffer[i].line = l then
        return i;
      end;
    end;
  end;
  return BUFFER;
end;

-- buffer entries held, and those that write-backs already issued will take
function entries_used(): 0..BUFFER + 2;
var
  used: 0..BUFFER + 2;
begin
  used := buffer_count;
  if COUNT_PENDING_WRITEBACKS then
    if write_data_valid & buffer_slot(write_data.line) = BUFFER then
      used := used + 1;
    end;
    if m_valid & m_stage.kind != LOOKUP & buffer_slot(m_stage.line) = BUFFER
       & !(write_data_valid & write_data.line = m_stage.line) then
      used := used + 1;
    end;
  end;
  return used;
end;

function room_for_writeback(keep_reserve: boolean): boolean;
begin
  if keep_reserve & RESERVE_FOR_STREAMER then
    return entries_used() + RESERVED < BUFFER;
  else
    return entries_used() < BUFFER;
  end;
end;

function newest(l: line_t): state_t;
begin
  if write_data_valid & write_data.line = l then
    return write_data.state;
  elsif buffer_slot(l) < BUFFER then
    return buffer[buffer_slot(l)].state;
  else
    return macro[l];
  end;
end;

function update(kind: kind_t; s: state_t; retire_version: version_t; seq: seq_t): state_t;
var
  result: state_t;
begin
  result := s;
  switch kind
  case STREAM:
    result.dirty := false;
    result.in_flight := true;
  case HOST:
    result.version := (s.version + 1) % VERSIONS;
    result.dirty := true;
    result.seq := seq;
  case RETIRE:
    if s.version = retire_version then
      result.in_flight := false;
    end;
  case LOOKUP:
  end;
  return result;
end;

-- R stage: macro read, address compare, reference update
procedure issue(var next_m: stage_t; kind: kind_t; l: line_t; retire_version: version_t);
begin
  next_m.kind := kind;
  next_m.line := l;
  next_m.read_data := macro[l];
  next_m.retire_version := retire_version;

  if BYPASS & m_valid & m_stage.line = l & (COMPARE_WRITEBACKS_ONLY -> m_stage.kind != LOOKUP) then
    next_m.source := WRITE_DATA;
  elsif BYPASS & ((write_data_valid & write_data.line = l) | buffer_slot(l) < BUFFER) then
    next_m.source := BUFFER_ENTRY;
  else
    next_m.source := MACRO;
  end;
  if next_m.source != MACRO then
    undefine next_m.read_data;
  end;

  next_m.expected := update(kind, reference[l], retire_version, reference_seq);
  if kind = HOST then
    reference_seq := (reference_seq + 1) % SEQS;
  end;
  if kind != LOOKUP then
    reference[l] := next_m.expected;
  end;
end;

procedure pop_dirty_queue();
begin
  for i := 0 to LINES - 1 do
    if i + 1 < dirty_count then
      dirty_queue[i] := dirty_queue[i + 1];
    end;
  end;
  dirty_count := dirty_count - 1;
  undefine dirty_queue[dirty_count];
end;

procedure pop_record();
begin
  for i := 0 to RECORDS - 1 do
    if i + 1 < record_count then
      records[i] := records[i + 1];
    end;
  end;
  record_count := record_count - 1;
  acked_count := acked_count - 1;
  undefine records[record_count];
end;

procedure drain_oldest();
begin
  macro[buffer[0].line] := buffer[0].state;
  for i: buffer_index_t do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

startstate "after the clearing sweep"
begin
  for l: line_t do
    macro[l].version := 0;
    macro[l].seq := 0;
    macro[l].dirty := false;
    macro[l].in_flight := false;
    dirty_ff[l] := false;
    reference[l] := macro[l];
  end;
  undefine buffer;
  buffer_count := 0;
  undefine write_data;
  write_data_valid := false;
  write_data_stream := false;
  undefine m_stage;
  m_valid := false;
  next_seq := 0;
  reference_seq := 0;
  host_valid := false;
  undefine host_line;
  host_at_bank := false;
  lookup_valid := false;
  undefine lookup_line;
  lookup_covers_write := false;
  undefine dirty_queue;
  dirty_count := 0;
  stream_wait := 0;
  undefine records;
  record_count := 0;
  acked_count := 0;
  calm := false;
  stall_cycles := 0;
end;

-- requesters

ruleset l: line_t; held: boolean do
  rule "host write accepted"
    !calm & !host_valid
  ==>
  begin
    host_valid := true;
    host_line := l;
    -- a held write waits behind an access to another bank
    host_at_bank := !held;
  end;
end;

rule "held host write reaches the bank"
  host_valid & !host_at_bank
==>
begin
  host_at_bank := true;
end;

ruleset l: line_t do
  rule "descriptor accepted"
    !calm & !lookup_valid
  ==>
  begin
    lookup_valid := true;
    lookup_line := l;
    lookup_covers_write := host_valid & host_line = l;
  end;
end;

rule "acknowledgment arrives"
  acked_count < record_count
==>
begin
  acked_count := acked_count + 1;
end;

rule "requests stop"
  !calm
==>
begin
  calm := true;
  host_at_bank := host_valid;
end;

-- one core cycle

rule "clock"
  true
==>
var
  next_m: stage_t;
  next_m_valid: boolean;
  state_port_busy: boolean;
  data_port_busy: boolean;
  drain: boolean;
  source: state_t;
  result: state_t;
  issued: boolean;
  stream_issued: boolean;
  data_write: boolean;
  pending: boolean;
begin
  if calm then
    acked_count := record_count;
  end;
  pending := host_valid | lookup_valid | dirty_count > 0 | record_count > 0 | buffer_count > 0
             | m_valid | write_data_valid;

  -- R: arbiter, in priority order
  undefine next_m;
  next_m_valid := false;
  state_port_busy := false;
  data_port_busy := false;
  drain := false;
  stream_issued := false;
  data_write := false;

  if dirty_count > 0 & stream_wait = 0 then
    issue(next_m, STREAM, dirty_queue[0], 0);
    next_m_valid := true;
    if DIRTY_CLEARED_IN_R then
      dirty_ff[dirty_queue[0]] := false;
    end;
    pop_dirty_queue();
    state_port_busy := true;
    data_port_busy := true;
    stream_issued := true;
  end;

  if DRAIN_PRIORITY & !state_port_busy & buffer_count > 0 & BUFFER - buffer_count <= RESERVED then
    drain := true;
    state_port_busy := true;
  end;

  if host_valid & host_at_bank & !data_port_busy then
    if dirty_ff[host_line] then
      assert reference[host_line].dirty "write skipped the state update of a clean line";
      host_valid := false;
      data_port_busy := true;
      data_write := true;
      lookup_covers_write := lookup_covers_write & lookup_line != host_line;
    elsif !state_port_busy & room_for_writeback(true) then
      issue(next_m, HOST, host_line, 0);
      next_m_valid := true;
      dirty_ff[host_line] := true;
      host_valid := false;
      state_port_busy := true;
      data_port_busy := true;
      lookup_covers_write := lookup_covers_write & lookup_line != host_line;
    end;
  end;

  if !state_port_busy & acked_count > 0 & room_for_writeback(RETIRE_KEEPS_RESERVE) then
    issue(next_m, RETIRE, records[0].line, records[0].version);
    next_m_valid := true;
    pop_record();
    state_port_busy := true;
  end;

  if !state_port_busy & lookup_valid
     & (LOOKUP_WAITS_FOR_WRITE -> !(host_valid & host_line = lookup_line)) then
    assert !lookup_covers_write "lookup issued ahead of a write that its descriptor covers";
    issue(next_m, LOOKUP, lookup_line, 0);
    next_m_valid := true;
    lookup_valid := false;
    state_port_busy := true;
  end;

  if !state_port_busy & buffer_count > 0 then
    drain := true;
    state_port_busy := true;
  end;

  -- M: select and merge
  if m_valid then
    switch m_stage.source
    case MACRO:
      source := m_stage.read_data;
    case WRITE_DATA:
      assert write_data_valid & write_data.line = m_stage.line "bypass from an empty write-data register";
      source := write_data.state;
    case BUFFER_ENTRY:
      assert buffer_slot(m_stage.line) < BUFFER "bypass from a missing buffer entry";
      source := buffer[buffer_slot(m_stage.line)].state;
    end;
    result := update(m_stage.kind, source, m_stage.retire_version, next_seq);
    assert result = m_stage.expected "line state differs from the reference";

    if m_stage.kind = STREAM then
      if !DIRTY_CLEARED_IN_R then
        dirty_ff[m_stage.line] := false;
      end;
      -- records beyond the last one kept are never retired here
      if record_count < RECORDS then
        records[record_count].line := m_stage.line;
        records[record_count].version := source.version;
        record_count := record_count + 1;
      end;
    end;
    if m_stage.kind = HOST then
      dirty_queue[dirty_count] := m_stage.line;
      dirty_count := dirty_count + 1;
      next_seq := (next_seq + 1) % SEQS;
    end;
  end;

  -- C and drain: the drained entry is free for the write-back of the same edge
  if drain then
    drain_oldest();
  end;
  if write_data_valid then
    if buffer_slot(write_data.line) < BUFFER then
      buffer[buffer_slot(write_data.line)].state := write_data.state;
    elsif buffer_count < BUFFER then
      buffer[buffer_count] := write_data;
      buffer_count := buffer_count + 1;
    elsif write_data_stream then
      error "streamer write-back finds the buffer full";
    else
      error "write-back finds the buffer full";
    end;
  end;

  if m_valid & m_stage.kind != LOOKUP then
    write_data.line := m_stage.line;
    write_data.state := result;
    write_data_valid := true;
    write_data_stream := m_stage.kind = STREAM;
  else
    undefine write_data;
    write_data_valid := false;
    write_data_stream := false;
  end;
  issued := next_m_valid | drain | data_write;
  m_stage := next_m;
  m_valid := next_m_valid;

  if stream_issued then
    stream_wait := STREAM_PERIOD - 1;
  elsif stream_wait > 0 then
    stream_wait := stream_wait - 1;
  end;

  -- a calm bank with work must issue something at least every few cycles
  if calm & pending & !issued & stream_wait = 0 then
    assert stall_cycles + 1 < STALL_LIMIT "calm bank makes no progress";
    stall_cycles := stall_cycles + 1;
  else
    stall_cycles := 0;
  end;
end;

function agrees(l: line_t): boolean;
var
  view: state_t;
begin
  view := newest(l);
  return view = reference[l];
end;

invariant "line state agrees with the reference"
  forall l: line_t do
    (m_valid & m_stage.kind != LOOKUP & m_stage.line = l) | agrees(l)
  end;
