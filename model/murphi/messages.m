-- replication messages between the block and the mirror

const
  LINES: 2;
  LOG: 2;
  SEQS: 10;
  EPOCHS: 6;
  LINK_RECORDS: 2;
  LINK_ACKS: 1;
  DESCS: 1;
  CORE_RESETS: 2;
  LINK_RESETS: 1;
  EPOCH_TIMEOUTS: 1;
  MIRROR_RESTARTS: 1;
  EPOCH_RETURNS: 1;
  CALM_RESENDS: 2;

  -- mechanisms; each broken variant clears one or two of them
  EPOCH_CHECK: true;
  ACK_CRC: true;
  RESEND_TIMEOUT: true;
  START_GATE: true;
  RESUME_ON_NAK_ZERO: true;
  RESUME_BIT: true;
  RESUME_AFTER_START_ACK: true;
  SEND_FOLLOWS_ACK: true;
  WAIT_FLAG_SCAN: true;
  WALK_FREES_ENTRY: true;
  WALK_VERSION_CHECK: true;
  FILLER_CLOSE: true;
  MIRROR_START_BY_EPOCH: true;
  START_SENT_ONCE: true;

  -- every sequence number is held relative to the acknowledged one, and every
  -- epoch relative to the block's own
  ACKED: SEQS - 1;
  EPOCH: 0;

type
  line_t: scalarset(LINES);
  seq_t: 0..SEQS-1;
  epoch_t: 0..EPOCHS-1;
  log_index_t: 0..LOG-1;

  -- NAK_ZERO is a NAK whose sequence field is 0 on the wire
  kind_t: enum {ACK, NAK, NAK_ZERO};

  line_state_t: record
    seq: seq_t;
    dirty: boolean;
    in_flight: boolean;
  end;

  -- same_version stands for the retire walk's version compare
  log_entry_t: record
    line: line_t;
    same_version: boolean;
  end;

  -- newest is not on the wire: the record carries the newest data of its line
  record_t: record
    seq: seq_t;
    line: line_t;
    epoch: epoch_t;
    start: boolean;
    resume: boolean;
    damaged: boolean;
    newest: boolean;
  end;

  -- fresh is not on the wire: sent by a mirror whose sequence began at the
  -- start record of the block's present epoch
  ack_t: record
    kind: kind_t;
    seq: seq_t;
    epoch: epoch_t;
    start: boolean;
    fresh: boolean;
  end;

  desc_t: record
    line: line_t;
    wait: boolean;
    tag: seq_t;
    owed: boolean;
    owed_seq: seq_t;
  end;

var
  lines: array [line_t] of line_state_t;
  queue: array [0..LINES-1] of line_t;
  queue_count: 0..LINES;
  log: array [log_index_t] of log_entry_t;
  next_seq: seq_t;
  retired: seq_t;
  send: seq_t;
  sent: seq_t;
  start_acked: boolean;
  start_sent: boolean;
  resume: boolean;
  reset_acked: boolean;
  descs: array [0..DESCS-1] of desc_t;
  desc_count: 0..DESCS;

  records: array [0..LINK_RECORDS-1] of record_t;
  record_count: 0..LINK_RECORDS;
  acks: array [0..LINK_ACKS-1] of ack_t;
  ack_count: 0..LINK_ACKS;

  mirror_synced: boolean;
  mirror_epoch: epoch_t;
  mirror_expected: seq_t;
  mirror_naked: boolean;
  mirror_current: boolean;

  -- every record since the core reset up to this one has been applied by the mirror
  applied: seq_t;

  -- reference: has the newest data of each line been acknowledged, is it on the mirror
  written: array [line_t] of boolean;
  newest_acked: array [line_t] of boolean;
  mirror_newest: array [line_t] of boolean;
  mirror_clear: array [line_t] of boolean;

  core_resets_left: 0..CORE_RESETS;
  link_resets_left: 0..LINK_RESETS;
  epoch_timeouts_left: 0..EPOCH_TIMEOUTS;
  mirror_restarts_left: 0..MIRROR_RESTARTS;
  epoch_returns_left: 0..EPOCH_RETURNS;

  -- no more faults, resets or traffic; used to check that replication then completes
  calm: boolean;
  resends: 0..CALM_RESENDS;

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQS - first) % SEQS;
end;

function offset(seq: seq_t): seq_t;
begin
  return distance(ACKED, seq);
end;

function later(a: seq_t; b: seq_t): boolean;
begin
  return distance(b, a) > 0 & distance(b, a) < SEQS / 2;
end;

function built(): seq_t;
begin
  return (next_seq + SEQS - queue_count) % SEQS;
end;

function can_build(): boolean;
begin
  return queue_count > 0
         & (WALK_FREES_ENTRY -> distance(retired, built()) < LOG)
         & (!WALK_FREES_ENTRY -> offset(built()) <= LOG);
end;

-- a lone record closes its frame when no further record can start at once
function can_close_alone(): boolean;
begin
  return FILLER_CLOSE & distance(send, built()) = 1 & !can_build();
end;

function can_send(): boolean;
begin
  return distance(send, built()) >= 2 | can_close_alone();
end;

function quiescent(): boolean;
begin
  return queue_count = 0 & next_seq = 0 & retired = 0 & desc_count = 0;
end;

procedure shift(var seq: seq_t; amount: seq_t);
begin
  if !isundefined(seq) then
    seq := (seq + SEQS - amount) % SEQS;
  end;
end;

-- a uniform shift changes nothing that the protocol compares
procedure shift_sequences(amount: seq_t);
var
  old_log: array [log_index_t] of log_entry_t;
begin
  for l: line_t do
    shift(lines[l].seq, amount);
  end;
  shift(next_seq, amount);
  shift(retired, amount);
  shift(send, amount);
  shift(sent, amount);
  for i := 0 to DESCS - 1 do
    shift(descs[i].tag, amount);
    shift(descs[i].owed_seq, amount);
  end;
  for i := 0 to LINK_RECORDS - 1 do
    shift(records[i].seq, amount);
  end;
  for i := 0 to LINK_ACKS - 1 do
    shift(acks[i].seq, amount);
  end;
  shift(mirror_expected, amount);
  shift(applied, amount);

  old_log := log;
  for i: log_index_t do
    log[i] := old_log[(i + amount) % LOG];
  end;
end;

procedure shift_epoch(var value: epoch_t; amount: epoch_t);
begin
  if !isundefined(value) then
    value := (value + EPOCHS - amount) % EPOCHS;
  end;
end;

-- the block's epoch moves on; what is on the link belongs to an earlier one
procedure move_epoch(amount: epoch_t);
begin
  -- the model's epoch range must outlast every message on the link
  for i := 0 to LINK_RECORDS - 1 do
    if i < record_count then
      if !isundefined(records[i].epoch) then
        assert (records[i].epoch + EPOCHS - amount) % EPOCHS != EPOCH "record on the link outlived the epoch range";
      end;
    end;
  end;
  for i := 0 to LINK_ACKS - 1 do
    if i < ack_count then
      assert (acks[i].epoch + EPOCHS - amount) % EPOCHS != EPOCH "acknowledgment on the link outlived the epoch range";
    end;
  end;

  for i := 0 to LINK_RECORDS - 1 do
    shift_epoch(records[i].epoch, amount);
  end;
  for i := 0 to LINK_ACKS - 1 do
    shift_epoch(acks[i].epoch, amount);
    if i < ack_count then
      acks[i].fresh := false;
      -- the block reads nothing more of another epoch's acknowledgment
      if EPOCH_CHECK & acks[i].epoch != EPOCH then
        undefine acks[i].kind;
        undefine acks[i].seq;
        undefine acks[i].start;
        undefine acks[i].fresh;
      end;
    end;
  end;
  shift_epoch(mirror_epoch, amount);
  mirror_current := false;
end;

procedure send_ack(kind: kind_t; seq: seq_t; ack_epoch: epoch_t; start: boolean);
begin
  -- a full return link loses the message, as a damaged one would be lost
  if ack_count < LINK_ACKS then
    acks[ack_count].epoch := ack_epoch;
    if !EPOCH_CHECK | ack_epoch = EPOCH then
      acks[ack_count].kind := kind;
      acks[ack_count].start := start;
      acks[ack_count].fresh := mirror_current;
      if kind != NAK_ZERO then
        acks[ack_count].seq := seq;
      end;
    end;
    ack_count := ack_count + 1;
  end;
end;

procedure pop_ack();
begin
  for i := 0 to LINK_ACKS - 1 do
    if i + 1 < ack_count then
      acks[i] := acks[i + 1];
    end;
  end;
  ack_count := ack_count - 1;
  undefine acks[ack_count];
end;

procedure drop_acks();
begin
  undefine acks;
  ack_count := 0;
end;

-- epoch, start and resume are written as the record is sent
procedure push_record(seq: seq_t);
begin
  assert !isundefined(log[seq % LOG].line) "record sent from a freed log entry";
  records[record_count].seq := seq;
  records[record_count].line := log[seq % LOG].line;
  records[record_count].epoch := EPOCH;
  records[record_count].start := !start_acked & seq = 0;
  records[record_count].resume := !start_acked & seq = 0 & resume;
  records[record_count].damaged := false;
  records[record_count].newest := log[seq % LOG].same_version;
  record_count := record_count + 1;
  if START_SENT_ONCE & !start_acked & seq = 0 then
    assert !start_sent "start record sent twice in one epoch";
    start_sent := true;
  end;
  if offset(seq) > offset(sent) then
    sent := seq;
  end;
end;

procedure pop_record();
begin
  for i := 0 to LINK_RECORDS - 1 do
    if i + 1 < record_count then
      records[i] := records[i + 1];
    end;
  end;
  record_count := record_count - 1;
  undefine records[record_count];
end;

-- the oldest records stay on the link
procedure keep_records(kept: 0..LINK_RECORDS);
begin
  for i := 0 to LINK_RECORDS - 1 do
    if i >= kept then
      undefine records[i];
    end;
  end;
  record_count := kept;
end;

procedure mirror_apply(r: record_t; start: boolean);
begin
  mirror_expected := (r.seq + 1) % SEQS;
  mirror_naked := false;
  -- the line of a record from before a core reset is not followed
  if !isundefined(r.line) then
    if r.seq = (applied + 1) % SEQS then
      applied := r.seq;
    end;
    mirror_newest[r.line] := r.newest;
    mirror_clear[r.line] := false;
  end;
  send_ack(ACK, r.seq, mirror_epoch, start);
end;

-- Once faults stop, the acknowledged sequence must move within a few resends.
-- Sending stops between resends, so any endless run without progress resends
-- endlessly.
procedure resend();
begin
  send := 0;
  if calm then
    assert resends < CALM_RESENDS "no progress after repeated resends on a calm link";
    resends := resends + 1;
  end;
end;

procedure advance(upto: seq_t);
var
  count: seq_t;
begin
  assert offset(upto) <= offset(applied)
    "acknowledgment taken for a record that the mirror did not apply";
  count := offset(upto);
  reset_acked := true;
  for l: line_t do
    if written[l] & !isundefined(lines[l].seq) then
      if offset(lines[l].seq) > 0 & offset(lines[l].seq) <= count then
        newest_acked[l] := true;
      end;
    end;
  end;
  for i := 0 to DESCS - 1 do
    if i < desc_count then
      if descs[i].owed & offset(descs[i].owed_seq) > 0 & offset(descs[i].owed_seq) <= count then
        descs[i].owed := false;
      end;
      if WAIT_FLAG_SCAN & descs[i].wait then
        if !later(descs[i].tag, upto) then
          descs[i].wait := false;
          undefine descs[i].tag;
        end;
      end;
    end;
  end;
  if SEND_FOLLOWS_ACK & offset(send) <= count then
    send := (upto + 1) % SEQS;
  end;
  if count > 0 then
    resends := 0;
  end;
  shift_sequences(count);
end;

-- a new epoch without a core reset: lines and sequence numbers carry on
procedure begin_epoch();
begin
  if RESUME_BIT then
    resume := start_acked | resume | !RESUME_AFTER_START_ACK;
  end;
  start_acked := false;
  start_sent := false;
  move_epoch(1);
  resend();
end;

function steps_epoch(): boolean;
begin
  return START_SENT_ONCE & start_sent & !start_acked;
end;

-- A timeout or the end of a link reset after the start record has left
-- begins a new epoch, so that no epoch sends its start record twice.
procedure rewind();
begin
  if steps_epoch() then
    begin_epoch();
  else
    resend();
  end;
end;

procedure clear_core();
begin
  for l: line_t do
    undefine lines[l].seq;
    lines[l].dirty := false;
    lines[l].in_flight := false;
    written[l] := false;
    newest_acked[l] := false;
  end;
  undefine queue;
  queue_count := 0;
  undefine log;
  next_seq := 0;
  retired := 0;
  send := 0;
  sent := ACKED;
  applied := ACKED;
  start_acked := false;
  start_sent := false;
  resume := false;
  reset_acked := false;
  undefine descs;
  desc_count := 0;
end;

startstate "after the first core reset"
begin
  clear_core();
  undefine records;
  record_count := 0;
  undefine acks;
  ack_count := 0;
  mirror_synced := false;
  undefine mirror_epoch;
  undefine mirror_expected;
  mirror_naked := false;
  mirror_current := false;
  for l: line_t do
    mirror_newest[l] := false;
    mirror_clear[l] := false;
  end;
  core_resets_left := CORE_RESETS;
  link_resets_left := LINK_RESETS;
  epoch_timeouts_left := EPOCH_TIMEOUTS;
  mirror_restarts_left := MIRROR_RESTARTS;
  epoch_returns_left := EPOCH_RETURNS;
  calm := false;
  resends := 0;
end;

-- host and descriptors

ruleset l: line_t do
  rule "host write"
    !calm
  ==>
  begin
    if !lines[l].dirty then
      for i: log_index_t do
        if !isundefined(log[i].line) then
          if log[i].line = l then
            log[i].same_version := false;
          end;
        end;
      end;
      lines[l].dirty := true;
      lines[l].seq := next_seq;
      next_seq := (next_seq + 1) % SEQS;
      queue[queue_count] := l;
      queue_count := queue_count + 1;
    end;
    written[l] := true;
    newest_acked[l] := false;
    mirror_newest[l] := false;
    for i := 0 to LINK_RECORDS - 1 do
      if i < record_count then
        if !isundefined(records[i].line) then
          if records[i].line = l then
            records[i].newest := false;
          end;
        end;
      end;
    end;
  end;

  rule "descriptor arrives"
    !calm & desc_count < DESCS
  ==>
  begin
    descs[desc_count].line := l;
    descs[desc_count].wait := lines[l].dirty | lines[l].in_flight;
    if lines[l].dirty | lines[l].in_flight then
      descs[desc_count].tag := lines[l].seq;
    end;
    descs[desc_count].owed := written[l] & !newest_acked[l];
    if written[l] & !newest_acked[l] then
      descs[desc_count].owed_seq := lines[l].seq;
    end;
    desc_count := desc_count + 1;
  end;
end;

rule "descriptor leaves"
  desc_count > 0 & (!descs[0].wait | !later(descs[0].tag, ACKED))
==>
begin
  assert !descs[0].owed "descriptor left before its writes were acknowledged";
  for i := 0 to DESCS - 1 do
    if i + 1 < desc_count then
      descs[i] := descs[i + 1];
    end;
  end;
  desc_count := desc_count - 1;
  undefine descs[desc_count];
end;

-- streamer and log

rule "streamer builds record"
  can_build()
==>
var
  l: line_t;
  seq: seq_t;
begin
  l := queue[0];
  seq := built();
  assert lines[l].dirty "streamer popped a clean line";
  assert lines[l].seq = seq "record sequence differs from the line's";
  for i := 0 to LINES - 1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  lines[l].dirty := false;
  lines[l].in_flight := true;
  log[seq % LOG].line := l;
  log[seq % LOG].same_version := true;
end;

rule "retire walk reads header"
  retired != 0
==>
var
  entry: log_entry_t;
begin
  entry := log[retired % LOG];
  if !WALK_VERSION_CHECK | entry.same_version then
    lines[entry.line].in_flight := false;
    if !lines[entry.line].dirty & newest_acked[entry.line] then
      undefine lines[entry.line].seq;
    end;
  end;
  undefine log[retired % LOG];
  retired := (retired + 1) % SEQS;
end;

-- transmit side; a frame enters the link whole

rule "send frame of two records"
  distance(send, built()) >= 2 & record_count + 2 <= LINK_RECORDS
==>
begin
  push_record(send);
  push_record((send + 1) % SEQS);
  send := (send + 2) % SEQS;
end;

rule "send record with filler"
  can_close_alone() & record_count < LINK_RECORDS
==>
begin
  push_record(send);
  send := (send + 1) % SEQS;
end;

-- On a calm link the timeout is longer than any send and round trip. Before
-- faults stop, the timeouts that begin an epoch are counted, because each one
-- ages every message on the link and the epoch range is small.
rule "resend timeout"
  RESEND_TIMEOUT & sent != ACKED
  & (calm -> (record_count = 0 & ack_count = 0 & retired = 0 & !can_build() & !can_send()))
  & (steps_epoch() & !calm -> epoch_timeouts_left > 0)
==>
begin
  if steps_epoch() & !calm then
    epoch_timeouts_left := epoch_timeouts_left - 1;
  end;
  rewind();
end;

-- acknowledgments at the block

rule "take acknowledgment"
  ack_count > 0
==>
var
  m: ack_t;
  zero: boolean;
begin
  m := acks[0];
  pop_ack();

  if EPOCH_CHECK & m.epoch != EPOCH then
    -- stale, from an earlier epoch
  else
    -- until something is acknowledged, sequence 0 on the wire is the first unacknowledged one
    zero := m.kind = NAK_ZERO;
    if m.kind = NAK & !reset_acked then
      zero := m.seq = 0;
    end;

    if START_GATE & !start_acked then
      if m.kind = ACK & m.start & m.seq = 0 then
        assert m.fresh "acknowledgment of an earlier epoch taken";
        start_acked := true;
        start_sent := false;
        advance(m.seq);
      elsif zero & !START_SENT_ONCE then
        -- release 4.0 sends the start record again in the same epoch
        resend();
      else
        begin_epoch();
      end;
    elsif zero then
      if RESUME_ON_NAK_ZERO & start_acked then
        -- the mirror lost its epoch
        begin_epoch();
      elsif !reset_acked & offset(sent) > 0 then
        -- a NAK of the first record, while nothing is acknowledged
        resend();
      end;
    elsif offset(m.seq) > 0 & offset(m.seq) <= offset(sent) then
      assert m.fresh "acknowledgment of an earlier epoch taken";
      start_acked := true;
      start_sent := false;
      if m.kind = ACK then
        advance(m.seq);
      else
        advance((m.seq + SEQS - 1) % SEQS);
        resend();
      end;
    elsif EPOCH_CHECK & ACK_CRC & later(m.seq, ACKED)
          & !(m.kind = NAK & m.seq = (sent + 1) % SEQS) then
      error "acknowledgment of a record never sent";
    end;
  end;
end;

-- mirror

-- a calm link loses no acknowledgment
rule "mirror takes record"
  record_count > 0 & (calm -> ack_count < LINK_ACKS)
==>
var
  r: record_t;
begin
  r := records[0];
  pop_record();

  if r.damaged then
    if mirror_synced & !mirror_naked then
      send_ack(NAK, mirror_expected, mirror_epoch, false);
      mirror_naked := true;
    end;
  elsif r.start & (!mirror_synced | r.epoch != mirror_epoch | later(r.seq, mirror_expected) | !MIRROR_START_BY_EPOCH) then
    assert !(r.epoch = EPOCH & !later(r.seq, ACKED))
      "start record taken again after its acknowledgment";
    if !r.resume then
      for l: line_t do
        mirror_newest[l] := false;
        mirror_clear[l] := true;
      end;
    end;
    mirror_synced := true;
    mirror_epoch := r.epoch;
    mirror_current := r.epoch = EPOCH;
    mirror_apply(r, true);
  elsif !mirror_synced | r.epoch != mirror_epoch then
    if !mirror_naked then
      send_ack(NAK_ZERO, 0, r.epoch, false);
    end;
  elsif r.seq = mirror_expected then
    mirror_apply(r, false);
  elsif later(r.seq, mirror_expected) then
    if !mirror_naked then
      send_ack(NAK, mirror_expected, mirror_epoch, false);
      mirror_naked := true;
    end;
  else
    send_ack(ACK, (mirror_expected + SEQS - 1) % SEQS, mirror_epoch, false);
  end;
end;

-- faults and resets

rule "record damaged on the link"
  !calm & record_count > 0 & !records[0].damaged
==>
begin
  records[0].damaged := true;
  undefine records[0].seq;
  undefine records[0].line;
  undefine records[0].epoch;
  undefine records[0].start;
  undefine records[0].resume;
  undefine records[0].newest;
end;

ruleset new_seq: seq_t; new_kind: kind_t do
  rule "acknowledgment damaged on the link"
    !calm & ack_count > 0 & (ACK_CRC -> (new_seq = 0 & new_kind = ACK))
  ==>
  begin
    if ACK_CRC then
      -- dropped by its CRC
      pop_ack();
    else
      acks[0].kind := new_kind;
      if new_kind = NAK_ZERO then
        undefine acks[0].seq;
      else
        acks[0].seq := new_seq;
      end;
    end;
  end;
end;

-- a link_tx reset drops what the block has not yet put on the link
ruleset kept: 0..LINK_RECORDS do
  rule "link_tx reset"
    !calm & link_resets_left > 0 & kept <= record_count
  ==>
  begin
    link_resets_left := link_resets_left - 1;
    keep_records(kept);
    rewind();
  end;
end;

rule "link_rx reset"
  !calm & link_resets_left > 0
==>
begin
  link_resets_left := link_resets_left - 1;
  drop_acks();
  rewind();
end;

-- restarts of the mirror's link

procedure mirror_forgets_epoch();
begin
  mirror_restarts_left := mirror_restarts_left - 1;
  mirror_synced := false;
  undefine mirror_epoch;
  undefine mirror_expected;
  mirror_naked := false;
  mirror_current := false;
end;

-- the link keeps its lock and everything on it
rule "mirror link restarts"
  !calm & mirror_restarts_left > 0 & mirror_synced
==>
begin
  mirror_forgets_epoch();
end;

-- A loss of lock ends in link resets on both sides. Records that the mirror's
-- receiver already holds can outlive its restart, so any number of the oldest
-- records stay on the link.
ruleset kept: 0..LINK_RECORDS do
  rule "forward link loses lock"
    !calm & mirror_restarts_left > 0 & mirror_synced & kept <= record_count
  ==>
  begin
    mirror_forgets_epoch();
    keep_records(kept);
    rewind();
  end;

  rule "both directions lose lock"
    !calm & mirror_restarts_left > 0 & mirror_synced & kept <= record_count
  ==>
  begin
    mirror_forgets_epoch();
    keep_records(kept);
    drop_acks();
    rewind();
  end;
end;

-- flits already on the wire survive a core reset
rule "core reset"
  !calm & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  clear_core();
  move_epoch(1);
  for i := 0 to LINK_RECORDS - 1 do
    undefine records[i].line;
    undefine records[i].newest;
  end;
end;

-- The core resets that bring the 8-bit epoch round to the mirror's own, with no
-- record taken between them, are one step. They take far longer than a flight
-- on the link, so the link is empty, and the sequence that the mirror expects in
-- its epoch can lie anywhere against the block's new numbering.
ruleset expected: seq_t; naked: boolean do
  rule "core resets bring the epoch back to the mirror's"
    !calm & epoch_returns_left > 0 & mirror_synced & record_count = 0 & ack_count = 0
  ==>
  begin
    epoch_returns_left := epoch_returns_left - 1;
    clear_core();
    move_epoch(mirror_epoch);
    mirror_expected := expected;
    mirror_naked := naked;
  end;
end;

rule "faults and traffic stop"
  !calm
==>
begin
  calm := true;
end;

rule "replication complete"
  calm & quiescent()
==>
begin
end;

invariant "acknowledged data is on the mirror"
  forall l: line_t do
    (written[l] & newest_acked[l]) -> mirror_newest[l]
  end;

-- the mirror holds no line from before the core reset once the reset is acknowledged
invariant "mirror holds no stale line"
  forall l: line_t do
    (reset_acked & !written[l]) -> mirror_clear[l]
  end;
