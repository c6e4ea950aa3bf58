-- Bank macro protocol of one parity, with switch write-back and reload against cache accesses.
--
-- The macro holds one word for each of two cached beams. Switches, the
-- arbiter with its one-deep access register, the macro and the reply queue
-- talk through one-slot channels, and a message that its receiver does not
-- expect in its present state is an error. Every write stores the number of
-- its packet, so a stale word never matches a newer one. Expected data
-- follows packet order (ghost memory `ordered`): a switch takes its place at
-- the command that starts it, with its write-back ahead of its reload, and a
-- command that replaces a target starts no switch.
--
-- Left out: the other parity and rows 1 to 7 (every row repeats the
-- write-back and reload pair of row 0), lookup words (the target is chosen
-- freely), lane banks and LMS, edge timing (the switch sequencer model
-- checks it), status counters and events.

const
  BEAMS: 2;                  -- cached beams in the macro
  BEAM_COMMANDS: 3;
  CACHE_ACCESSES: 2;
  LUT_READS: 1;
  SWITCHES: 3;               -- one full and two queued switches at most
  REPLY_ENTRIES: 2;          -- reply being sent and one waiting
  PACKETS: 6;

  -- Switches and cache accesses take the macros in packet order. With false,
  -- ownership follows the windows alone: a full switch owns the macros from
  -- S + 1 to S + 30, a queued one from R to R + 14, and a waiting access runs
  -- in the first edge that no switch owns.
  IN_ORDER: true;

  -- Write-back of a row ahead of its reload read.
  WRITE_BACK_FIRST: true;

type
  beam_t: scalarset(BEAMS);
  value_t: 0..PACKETS;       -- 0 after reset, else the packet that wrote it
  seq_t: 0..PACKETS-1;
  slot_t: 0..SWITCHES-1;
  entry_t: 0..REPLY_ENTRIES-1;
  memory_t: array [beam_t] of value_t;

  kind_t: enum {full, reload_only};
  phase_t: enum {claimed, writing, reading, released};
  op_t: enum {write, read};
  party_t: enum {by_switch, by_access};
  owner_t: enum {nobody, a_switch, the_access};

  switch_r: record
    used: boolean;
    swapped: boolean;
    seq: seq_t;
    kind: kind_t;
    phase: phase_t;
    target: beam_t;
    write_back: boolean;
    wb_beam: beam_t;
    wb_value: value_t;
    expect: memory_t;        -- cache as its reload must find it
  end;

  access_r: record
    full: boolean;
    running: boolean;
    seq: seq_t;
    op: op_t;
    beam: beam_t;
    value: value_t;
  end;

  request_r: record
    valid: boolean;
    party: party_t;
    slot: slot_t;
    op: op_t;
    beam: beam_t;
    value: value_t;
  end;

  response_r: record
    valid: boolean;
    party: party_t;
    slot: slot_t;
    op: op_t;
    value: value_t;
  end;

  notice_r: record
    valid: boolean;
    slot: slot_t;
  end;

  reply_r: record
    used: boolean;
    seq: seq_t;
    filled: boolean;
    value: value_t;
    expect: value_t;
  end;

  sts_r: record
    valid: boolean;
    seq: seq_t;
    value: value_t;
    expect: value_t;
  end;

var
  -- HOST AND DECODER
  next_seq: 0..PACKETS;
  beams_sent: 0..BEAM_COMMANDS;
  accesses_sent: 0..CACHE_ACCESSES;
  lut_reads_sent: 0..LUT_READS;
  ordered: memory_t;           -- cache contents in packet order
  last_reply: seq_t;           -- undefined until the first reply

  -- SWITCHES AND ACCESS REGISTER
  switches: array [slot_t] of switch_r;
  waiting: access_r;

  -- ARBITER AND MACRO
  owner: owner_t;
  owner_slot: slot_t;
  macro: memory_t;

  -- CHANNELS
  request: request_r;
  response: response_r;
  grant: notice_r;
  release: notice_r;
  sts: sts_r;

  -- REPLY QUEUE
  replies: array [entry_t] of reply_r;

-- HELPERS

function switch_in_progress(): boolean;
begin
  return exists s: slot_t do switches[s].used & !switches[s].swapped end;
end;

function switch_busy(): boolean;
begin
  return exists s: slot_t do switches[s].used end;
end;

function newest_switch(): slot_t;
var found: slot_t;
begin
  undefine found;
  for s: slot_t do
    if switches[s].used & !switches[s].swapped then
      if isundefined(found) then
        found := s;
      elsif switches[s].seq > switches[found].seq then
        found := s;
      end;
    end;
  end;
  return found;
end;

function free_slot(): slot_t;
var found: slot_t;
begin
  undefine found;
  for s: slot_t do
    if !switches[s].used & isundefined(found) then
      found := s;
    end;
  end;
  return found;
end;

function reply_count(): 0..REPLY_ENTRIES;
var n: 0..REPLY_ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if replies[e].used then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_switch(s: slot_t);
begin
  undefine switches[s];
  switches[s].used := false;
end;

procedure clear_access();
begin
  undefine waiting;
  waiting.full := false;
end;

procedure clear_request();
begin
  undefine request;
  request.valid := false;
end;

procedure clear_response();
begin
  undefine response;
  response.valid := false;
end;

procedure add_reply(seq: seq_t; filled: boolean; value: value_t; expect: value_t);
var e: entry_t;
begin
  e := reply_count();
  replies[e].used := true;
  replies[e].seq := seq;
  replies[e].filled := filled;
  if filled then
    replies[e].value := value;
  end;
  replies[e].expect := expect;
end;

procedure send_request(party: party_t; slot: slot_t; op: op_t; beam: beam_t; value: value_t);
begin
  if request.valid then
    error "two requests to the macro in one cycle";
  end;
  request.valid := true;
  request.party := party;
  if party = by_switch then
    request.slot := slot;
  end;
  request.op := op;
  request.beam := beam;
  if op = write then
    request.value := value;
  end;
end;

procedure switch_write_back(s: slot_t);
begin
  switches[s].phase := writing;
  send_request(by_switch, s, write, switches[s].wb_beam, switches[s].wb_value);
end;

procedure switch_reload(s: slot_t);
begin
  switches[s].phase := reading;
  send_request(by_switch, s, read, switches[s].target, 0);
end;

procedure switch_release(s: slot_t);
begin
  if release.valid then
    error "two releases pending";
  end;
  switches[s].phase := released;
  release.valid := true;
  release.slot := s;
end;

procedure start_switch(kind: kind_t; target: beam_t; write_back: boolean; wb_beam: beam_t; wb_value: value_t);
var s: slot_t;
begin
  if forall o: slot_t do switches[o].used end then
    error "no switch slot free";
  end;
  s := free_slot();
  switches[s].used := true;
  switches[s].swapped := false;
  switches[s].seq := next_seq;
  switches[s].kind := kind;
  switches[s].phase := claimed;
  switches[s].target := target;
  switches[s].write_back := write_back;
  if write_back then
    switches[s].wb_beam := wb_beam;
    switches[s].wb_value := wb_value;
    ordered[wb_beam] := wb_value;
  end;
  switches[s].expect := ordered;
end;

function access_ready(): boolean;
begin
  return waiting.full & !waiting.running;
end;

-- Without packet order, an access that finds the macros free runs in the
-- edge after its packet, before a following command can claim them.
function access_runs_first(): boolean;
begin
  return IN_ORDER | !(access_ready() & (owner = nobody | release.valid));
end;

-- HOST PACKETS

-- BEAM with no switch in progress: a full switch, with a write-back when due.
ruleset target: beam_t; wb_beam: beam_t do
  rule "beam starts full switch with write-back"
    beams_sent < BEAM_COMMANDS & next_seq < PACKETS & !switch_in_progress() & access_runs_first()
  ==>
  begin
    start_switch(full, target, true, wb_beam, next_seq + 1);
    beams_sent := beams_sent + 1;
    next_seq := next_seq + 1;
  end;
end;

ruleset target: beam_t do
  rule "beam starts full switch without write-back"
    beams_sent < BEAM_COMMANDS & next_seq < PACKETS & !switch_in_progress() & access_runs_first()
  ==>
  begin
    start_switch(full, target, false, target, 0);
    beams_sent := beams_sent + 1;
    next_seq := next_seq + 1;
  end;

  -- The replace windows (S + 10, R - 6) close before the first reload read.
  rule "beam replaces target"
    beams_sent < BEAM_COMMANDS & next_seq < PACKETS & switch_in_progress() & access_runs_first()
    & (switches[newest_switch()].phase = claimed
       | (switches[newest_switch()].phase = writing & WRITE_BACK_FIRST))
  ==>
  begin
    switches[newest_switch()].target := target;
    beams_sent := beams_sent + 1;
    next_seq := next_seq + 1;
  end;

  rule "beam queues reload-only switch"
    beams_sent < BEAM_COMMANDS & next_seq < PACKETS & switch_in_progress() & access_runs_first()
  ==>
  begin
    start_switch(reload_only, target, false, target, 0);
    beams_sent := beams_sent + 1;
    next_seq := next_seq + 1;
  end;
end;

-- A cache access that finds the register full is dropped.
ruleset beam: beam_t do
  rule "coef_write"
    accesses_sent < CACHE_ACCESSES & next_seq < PACKETS
  ==>
  var value: value_t;
  begin
    value := next_seq + 1;
    if !waiting.full then
      waiting.full := true;
      waiting.running := false;
      waiting.seq := next_seq;
      waiting.op := write;
      waiting.beam := beam;
      waiting.value := value;
      ordered[beam] := value;
    end;
    accesses_sent := accesses_sent + 1;
    next_seq := next_seq + 1;
  end;
end;

-- A read that finds the reply queue full is dropped before it reaches the
-- access register.
ruleset beam: beam_t do
  rule "coef_read"
    accesses_sent < CACHE_ACCESSES & next_seq < PACKETS
  ==>
  begin
    if reply_count() < REPLY_ENTRIES & !waiting.full then
      waiting.full := true;
      waiting.running := false;
      waiting.seq := next_seq;
      waiting.op := read;
      waiting.beam := beam;
      add_reply(next_seq, false, 0, ordered[beam]);
    end;
    accesses_sent := accesses_sent + 1;
    next_seq := next_seq + 1;
  end;
end;

-- LUT_READ uses the lookup macro only and answers at once.
rule "lut_read"
  lut_reads_sent < LUT_READS & next_seq < PACKETS
==>
begin
  if reply_count() < REPLY_ENTRIES then
    add_reply(next_seq, true, 0, 0);
  end;
  lut_reads_sent := lut_reads_sent + 1;
  next_seq := next_seq + 1;
end;

-- ARBITER

function has_claim(): boolean;
begin
  return exists s: slot_t do switches[s].used & switches[s].phase = claimed end;
end;

function oldest_claim(): slot_t;
var found: slot_t;
begin
  undefine found;
  for s: slot_t do
    if switches[s].used then
      if switches[s].phase = claimed then
        if isundefined(found) then
          found := s;
        elsif switches[s].seq < switches[found].seq then
          found := s;
        end;
      end;
    end;
  end;
  return found;
end;

procedure grant_switch(s: slot_t);
begin
  if grant.valid then
    error "grant pending";
  end;
  owner := a_switch;
  owner_slot := s;
  grant.valid := true;
  grant.slot := s;
end;

procedure grant_access();
begin
  owner := the_access;
  waiting.running := true;
  send_request(by_access, 0, waiting.op, waiting.beam, waiting.value);
end;

rule "arbiter grants in packet order"
  IN_ORDER & owner = nobody & (access_ready() | has_claim())
==>
begin
  if !has_claim() then
    grant_access();
  elsif !access_ready() then
    grant_switch(oldest_claim());
  elsif waiting.seq < switches[oldest_claim()].seq then
    grant_access();
  else
    grant_switch(oldest_claim());
  end;
end;

-- A full switch owns the macros from S + 1, ahead of any waiting access.
-- A queued switch owns them from its first read R, which comes at least
-- six edges after the full switch releases them, so a waiting access runs first.
rule "arbiter grants switch"
  !IN_ORDER & owner = nobody & has_claim()
  & (switches[oldest_claim()].kind = full | !access_ready())
==>
begin
  grant_switch(oldest_claim());
end;

rule "arbiter grants access"
  !IN_ORDER & owner = nobody & access_ready()
  & !exists s: slot_t do switches[s].used & switches[s].phase = claimed & switches[s].kind = full end
==>
begin
  grant_access();
end;

rule "arbiter takes release"
  release.valid
==>
begin
  if owner != a_switch then
    error "release from a switch that does not own the macros";
  end;
  if owner_slot != release.slot then
    error "release from the wrong switch";
  end;
  if switches[release.slot].swapped then
    clear_switch(release.slot);
  end;
  owner := nobody;
  undefine owner_slot;
  undefine release;
  release.valid := false;
end;

-- MACRO

rule "macro takes request"
  request.valid & !response.valid
==>
begin
  switch request.party
  case by_switch:
    if owner != a_switch then
      error "switch request while the switch does not own the macros";
    end;
    if owner_slot != request.slot then
      error "request from a switch that does not own the macros";
    end;
  case by_access:
    if owner != the_access then
      error "access runs while a switch owns the macros";
    end;
  endswitch;

  response.valid := true;
  response.party := request.party;
  if request.party = by_switch then
    response.slot := request.slot;
  end;
  response.op := request.op;
  if request.op = write then
    macro[request.beam] := request.value;
  else
    response.value := macro[request.beam];
  end;
  clear_request();
end;

-- SWITCH

rule "switch takes grant"
  grant.valid
==>
var s: slot_t;
begin
  s := grant.slot;
  undefine grant;
  grant.valid := false;
  if !switches[s].used then
    error "grant to an idle switch";
  end;
  if switches[s].phase != claimed then
    error "grant to a switch that is not waiting";
  end;
  if switches[s].write_back & WRITE_BACK_FIRST then
    switch_write_back(s);
  else
    switch_reload(s);
  end;
end;

ruleset s: slot_t do
  -- Swaps come in command order. A queued switch swaps at R + 7, halfway
  -- through its reads, and keeps the macros until its last read.
  rule "switch swaps"
    switches[s].used & !switches[s].swapped
    & (switches[s].phase = released
       | (switches[s].kind = reload_only & switches[s].phase = reading))
    & !exists o: slot_t do
        switches[o].used & !switches[o].swapped & switches[o].seq < switches[s].seq
      end
  ==>
  begin
    switches[s].swapped := true;
    if switches[s].phase = released & !(release.valid & release.slot = s) then
      clear_switch(s);
    end;
  end;
end;

rule "switch takes response"
  response.valid & response.party = by_switch
==>
var s: slot_t;
begin
  s := response.slot;
  if !switches[s].used then
    error "response to an idle switch";
  end;
  switch switches[s].phase
  case writing:
    if response.op != write then
      error "read data while the switch writes";
    end;
    clear_response();
    if WRITE_BACK_FIRST then
      switch_reload(s);
    else
      switch_release(s);
    end;
  case reading:
    if response.op != read then
      error "write acknowledge while the switch reads";
    end;
    if response.value != switches[s].expect[switches[s].target] then
      error "reload data differs from packet order";
    end;
    clear_response();
    if switches[s].write_back & !WRITE_BACK_FIRST then
      switch_write_back(s);
    else
      switch_release(s);
    end;
  else
    error "macro response to a switch that sent no request";
  endswitch;
end;

-- ACCESS REGISTER AND REPLY QUEUE

rule "access takes response"
  response.valid & response.party = by_access
==>
var e: entry_t; found: boolean;
begin
  if !waiting.full | !waiting.running then
    error "macro response with no access running";
  end;
  if response.op != waiting.op then
    error "macro response of the wrong kind";
  end;
  if waiting.op = read then
    found := false;
    for i: entry_t do
      if replies[i].used & !found then
        if replies[i].seq = waiting.seq then
          if replies[i].filled then
            error "reply filled twice";
          end;
          replies[i].filled := true;
          replies[i].value := response.value;
          found := true;
        end;
      end;
    end;
    if !found then
      error "read data with no reply entry";
    end;
  end;
  clear_response();
  clear_access();
  owner := nobody;
end;

rule "reply queue sends head"
  replies[0].used & replies[0].filled & !sts.valid
==>
begin
  sts.valid := true;
  sts.seq := replies[0].seq;
  sts.value := replies[0].value;
  sts.expect := replies[0].expect;
  replies[0] := replies[1];
  undefine replies[1];
  replies[1].used := false;
end;

-- HOST

rule "host takes reply"
  sts.valid
==>
begin
  if !isundefined(last_reply) then
    if sts.seq <= last_reply then
      error "reply out of request order";
    end;
  end;
  if sts.value != sts.expect then
    error "read data differs from packet order";
  end;
  last_reply := sts.seq;
  undefine sts;
  sts.valid := false;
end;

-- END OF RUN

function quiet(): boolean;
begin
  return !switch_busy() & !waiting.full & owner = nobody
    & !request.valid & !response.valid & !grant.valid & !release.valid
    & !sts.valid & !replies[0].used;
end;

rule "done"
  quiet() & next_seq = PACKETS
==>
begin
end;

startstate "reset"
begin
  next_seq := 0;
  beams_sent := 0;
  accesses_sent := 0;
  lut_reads_sent := 0;
  undefine last_reply;
  for b: beam_t do
    ordered[b] := 0;
    macro[b] := 0;
  end;
  for s: slot_t do
    clear_switch(s);
  end;
  clear_access();
  owner := nobody;
  undefine owner_slot;
  clear_request();
  clear_response();
  undefine grant;
  grant.valid := false;
  undefine release;
  release.valid := false;
  undefine sts;
  sts.valid := false;
  for e: entry_t do
    undefine replies[e];
    replies[e].used := false;
  end;
end;

invariant "cache equals packet order when quiet"
  quiet() -> forall b: beam_t do macro[b] = ordered[b] end;

invariant "owner is a live switch"
  owner = a_switch -> switches[owner_slot].used;
