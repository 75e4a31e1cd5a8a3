-- one bank's state pipeline; each firing of "clock" is one core cycle

const
  LINES: 4;
  BUFFER: 3;
  RESERVED: 1;
  VERSIONS: 2;
  -- sequence numbers are not followed, because a range of 2 runs past the time limit
  SEQS: 1;
  RECORDS: 1;
  STREAM_PERIOD: 5;
  STALL_LIMIT: 4;
  -- cycles that a lookup with the first claim may still wait, for the streamer's read and the drain
  FIRST_WAIT_LIMIT: 3;

  -- mechanisms; each broken variant clears one of them
  DRAIN_PRIORITY: true;
  RESERVE_FOR_STREAMER: true;
  RETIRE_KEEPS_RESERVE: true;
  COUNT_PENDING_WRITEBACKS: true;
  LOOKUP_WAITS_FOR_WRITE: true;
  BYPASS: true;
  COMPARE_WRITEBACKS_ONLY: true;
  DIRTY_CLEARED_IN_R: true;
  LOOKUP_FIRST: true;

type
  line_t: scalarset(LINES);
  version_t: 0..VERSIONS-1;
  seq_t: 0..SEQS-1;
  buffer_index_t: 0..BUFFER-1;
  kind_t: enum {STREAM, HOST, RETIRE, LOOKUP};
  source_t: enum {MACRO, BUFFER_ENTRY};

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
  -- cycles in a row that an offered lookup waited with the first claim or for the streamer's read and the drain
  first_wait: 0..FIRST_WAIT_LIMIT;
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

function m_writes(): boolean;
begin
  return m_valid & m_stage.kind != LOOKUP;
end;

-- the write-back in M needs a new entry
function m_allocates(): boolean;
begin
  return m_writes() & buffer_slot(m_stage.line) = BUFFER;
end;

-- the bank drains the oldest entry that M is not writing
function drain_candidate(): 0..BUFFER;
begin
  for i: buffer_index_t do
    if i < buffer_count then
      if !(m_writes() & buffer[i].line = m_stage.line) then
        return i;
      end;
    end;
  end;
  return BUFFER;
end;

function room_for_writeback(used: 0..BUFFER + 1; keep_reserve: boolean): boolean;
begin
  if keep_reserve & RESERVE_FOR_STREAMER then
    return used + RESERVED < BUFFER;
  else
    return used < BUFFER;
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

-- R stage: macro read, address compare, entry choice, reference update
procedure issue(var next_m: stage_t; kind: kind_t; l: line_t; retire_version: version_t; taken: 0..BUFFER + 1);
var
  hit: boolean;
begin
  next_m.kind := kind;
  next_m.line := l;
  next_m.read_data := macro[l];
  next_m.retire_version := retire_version;

  -- the write-back's entry is chosen here, so a full buffer loses it
  hit := (m_writes() & m_stage.line = l) | buffer_slot(l) < BUFFER;
  if kind = STREAM then
    assert hit | taken < BUFFER "streamer write-back finds the buffer full";
  elsif kind != LOOKUP then
    assert hit | taken < BUFFER "write-back finds the buffer full";
  end;

  if BYPASS & ((m_valid & m_stage.line = l & (COMPARE_WRITEBACKS_ONLY -> m_stage.kind != LOOKUP))
               | buffer_slot(l) < BUFFER) then
    next_m.source := BUFFER_ENTRY;
    undefine next_m.read_data;
  else
    next_m.source := MACRO;
  end;

  next_m.expected := update(kind, reference[l], retire_version, reference_seq);
  if kind = HOST then
    reference_seq := (reference_seq + 1) % SEQS;
  end;
  if kind != LOOKUP then
    reference[l] := next_m.expected;
    undefine macro[l];
  end;
end;

procedure issue_lookup(var next_m: stage_t; taken: 0..BUFFER + 1);
begin
  assert !lookup_covers_write "lookup issued ahead of a write that its descriptor covers";
  issue(next_m, LOOKUP, lookup_line, 0, taken);
  lookup_valid := false;
  undefine lookup_line;
  lookup_covers_write := false;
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

procedure drain(index: buffer_index_t);
begin
  macro[buffer[index].line] := buffer[index].state;
  for i: buffer_index_t do
    if i >= index & i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

procedure write_back(l: line_t; s: state_t);
var
  slot: 0..BUFFER;
begin
  slot := buffer_slot(l);
  if slot < BUFFER then
    buffer[slot].state := s;
  else
    buffer[buffer_count].line := l;
    buffer[buffer_count].state := s;
    buffer_count := buffer_count + 1;
  end;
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
  first_wait := 0;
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
  !calm & acked_count < record_count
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
-- whether an offered lookup has the first claim is chosen in every cycle, which covers every age at which the
-- design gives it. the claim ahead of retires alone orders nothing that the first claim does not, because a
-- retire and a lookup meet only where no clean write takes the slot. the claim is only chosen where a request
-- that it passes may be waiting.

ruleset first: boolean do
  rule "clock"
    first -> (lookup_valid & (LOOKUP_WAITS_FOR_WRITE -> !lookup_covers_write)
              & (acked_count > 0 | (calm & record_count > 0) | (host_valid & host_at_bank & !dirty_ff[host_line])))
  ==>
  var
    next_m: stage_t;
    next_m_valid: boolean;
    state_port_busy: boolean;
    data_port_busy: boolean;
    taken: 0..BUFFER + 1;
    used: 0..BUFFER + 1;
    offered: boolean;
    passed: boolean;
    drain_index: 0..BUFFER;
    slot: 0..BUFFER;
    source: state_t;
    result: state_t;
    stream_issued: boolean;
    data_write: boolean;
    pending: boolean;
  begin
    if calm then
      acked_count := record_count;
    end;
    pending := host_valid | lookup_valid | dirty_count > 0 | record_count > 0 | buffer_count > 0 | m_valid;

    -- occupancy seen by R
    taken := buffer_count;
    if m_allocates() then
      taken := taken + 1;
    end;
    if COUNT_PENDING_WRITEBACKS then
      used := taken;
    else
      used := buffer_count;
    end;

    -- R: arbiter, in priority order
    undefine next_m;
    next_m_valid := false;
    state_port_busy := false;
    data_port_busy := false;
    drain_index := BUFFER;
    stream_issued := false;
    data_write := false;

    if dirty_count > 0 & stream_wait = 0 then
      issue(next_m, STREAM, dirty_queue[0], 0, taken);
      next_m_valid := true;
      if DIRTY_CLEARED_IN_R then
        dirty_ff[dirty_queue[0]] := false;
      end;
      pop_dirty_queue();
      state_port_busy := true;
      data_port_busy := true;
      stream_issued := true;
    end;

    -- retires and lookups wait while no more than the reserved entry is free
    if DRAIN_PRIORITY & !state_port_busy & used + RESERVED >= BUFFER then
      drain_index := drain_candidate();
      state_port_busy := true;
    end;

    -- a lookup with the first claim goes ahead of host writes and retires
    offered := lookup_valid & (LOOKUP_WAITS_FOR_WRITE -> !lookup_covers_write);
    passed := false;
    if LOOKUP_FIRST & first & offered & !state_port_busy then
      issue_lookup(next_m, taken);
      next_m_valid := true;
      state_port_busy := true;
    end;

    if host_valid & host_at_bank & !data_port_busy then
      if dirty_ff[host_line] then
        assert reference[host_line].dirty "write skipped the state update of a clean line";
        lookup_covers_write := lookup_covers_write & lookup_line != host_line;
        host_valid := false;
        undefine host_line;
        host_at_bank := false;
        data_port_busy := true;
        data_write := true;
      elsif !state_port_busy & room_for_writeback(used, true) then
        passed := lookup_valid;
        issue(next_m, HOST, host_line, 0, taken);
        next_m_valid := true;
        dirty_ff[host_line] := true;
        lookup_covers_write := lookup_covers_write & lookup_line != host_line;
        host_valid := false;
        undefine host_line;
        host_at_bank := false;
        state_port_busy := true;
        data_port_busy := true;
      end;
    end;

    if !state_port_busy & acked_count > 0 & room_for_writeback(used, RETIRE_KEEPS_RESERVE) then
      passed := lookup_valid;
      issue(next_m, RETIRE, records[0].line, records[0].version, taken);
      next_m_valid := true;
      pop_record();
      state_port_busy := true;
    end;

    if !state_port_busy & offered & lookup_valid then
      issue_lookup(next_m, taken);
      next_m_valid := true;
      state_port_busy := true;
    end;

    -- a lookup with the first claim waits only for the streamer's read and the drain, and no offered lookup may
    -- be held by those alone for longer than that
    if offered & lookup_valid & (first | !passed) then
      assert first_wait < FIRST_WAIT_LIMIT "lookup waits past its bound";
      first_wait := first_wait + 1;
    else
      first_wait := 0;
    end;

    if !state_port_busy then
      drain_index := drain_candidate();
    end;

    -- M: select and merge
    if m_valid then
      switch m_stage.source
      case MACRO:
        source := m_stage.read_data;
      case BUFFER_ENTRY:
        slot := buffer_slot(m_stage.line);
        assert slot < BUFFER "bypass from a missing buffer entry";
        source := buffer[slot].state;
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

    -- edge: drain, and the merge result into its entry
    if drain_index < BUFFER then
      drain(drain_index);
    end;
    if m_writes() then
      write_back(m_stage.line, result);
    end;
    m_stage := next_m;
    m_valid := next_m_valid;

    if stream_issued then
      stream_wait := STREAM_PERIOD - 1;
    elsif stream_wait > 0 then
      stream_wait := stream_wait - 1;
    end;

    -- a calm bank with work must issue something at least every few cycles
    if calm & pending & !next_m_valid & drain_index = BUFFER & !data_write & stream_wait = 0 then
      assert stall_cycles + 1 < STALL_LIMIT "calm bank makes no progress";
      stall_cycles := stall_cycles + 1;
    else
      stall_cycles := 0;
    end;
  end;
end;

-- the newest copy of every line outside M
function agrees(l: line_t): boolean;
var
  slot: 0..BUFFER;
begin
  if m_writes() & m_stage.line = l then
    return true;
  end;
  slot := buffer_slot(l);
  if slot < BUFFER then
    return buffer[slot].state = reference[l];
  end;
  return macro[l] = reference[l];
end;

invariant "line state agrees with the reference"
  forall l: line_t do
    agrees(l)
  end;
