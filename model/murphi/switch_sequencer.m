-- Beam switch sequencer at L = 6, edge by edge, with the lane banks reduced to rows 0 and 7.
--
-- One rule is one clock edge. At each edge the environment may take an rx
-- beat (16 to 22 edges after the last one), a BEAM command (three at most,
-- all within WINDOW edges of the first) and one cache access. Timing
-- assumptions, in edges after the rx beat t of a pass:
--   * slot c of lane i is fetched at t + 2 + c + i and its LMS update lands
--     at t + 5 + c + i;
--   * a fetch or a write-back at edge e sees bank writes up to edge e - 1;
--   * a reload read at edge e may use a lookup word whose command came at
--     e - 6 or earlier;
--   * a switch is in progress from its command up to the edge before its
--     swap edge T, and a command at T starts a new full switch;
--   * a cache access runs after the last macro access of every switch that
--     started before it and before the first macro access of every switch
--     that started after it, in an edge that no switch uses;
--   * the write-back is always due.
--
-- Left out: lanes 1 to 4 and rows 1 to 6 (their fetch, update, write-back
-- and reload edges lie between those of lanes 0 and 5 and rows 0 and 7, all
-- with the same slope in j), bank data and LMS values (a row holds the tag
-- of its set), overrun beats, disabled streams, invalid lookups, reset, more
-- than three commands and more than one cache access.

const
  WINDOW: 60;                -- edges after the first command that take commands
  COMMANDS: 3;
  BOUND: 36;                 -- rx beats this many edges after a command use its set

  RX_MIN: 16;
  RX_MAX: 22;
  PASS_LAST: 25;             -- last update of lane 5 slot 15

  FULL_SWAP: 34;             -- T = S + 34
  WRITE_BACK_AT: 15;         -- row j written back at S + 15 + 2j
  FULL_READ_AT: 16;          -- row j read at S + 16 + 2j
  FULL_PENDING_AT: 22;       -- row j in the pending bank at S + 22 + 2j
  REPLACE_LAST: 10;          -- full switch target replaced up to S + 10
  LOOKUP_READY: 6;

  QUEUE_AFTER_FULL: 10;      -- T = max(T_prev + 10, c + 13)

  -- Behind a queued switch T = max(T_prev + 16, c + 13). With T_prev + 10
  -- the reads of the two queued switches meet in one edge (R_prev + 10), and
  -- a cache access that waits between them needs one free edge after
  -- R_prev + 14.
  QUEUE_AFTER_QUEUED: 16;
  QUEUE_MIN: 13;
  QUEUED_READ_LEAD: 7;       -- R = T - 7
  QUEUED_PENDING_AT: 6;      -- row j in the pending bank at R + 6 + 2j

type
  tag_t: 0..COMMANDS;        -- set of command k is tag k + 1, 0 before any
  command_t: 0..COMMANDS-1;
  bank_t: 0..1;
  row_t: enum {row_0, row_7};
  lane_t: enum {lane_0, lane_5};
  edge_t: -20..60;           -- edges to the swap, negative after it
  age_t: 0..PASS_LAST+1;
  switch_slot_t: 0..COMMANDS-1;
  pass_slot_t: 0..1;

  kind_t: enum {full, reload_only};

  switch_r: record
    kind: kind_t;
    to_swap: edge_t;
    age: 0..2;               -- edges since the command that started it
    target: tag_t;
    target_age: 0..LOOKUP_READY;
    fill_bank: bank_t;
    out_bank: bank_t;        -- full switch: bank and set it writes back
    out_tag: tag_t;
    written_back: array [row_t] of boolean;
    read_tag: array [row_t] of tag_t;
    after_access: boolean;
  end;

  pass_r: record
    age: age_t;
    bank: bank_t;
    tag: tag_t;
    update: boolean;
  end;

  access_t: enum {not_sent, arriving, waiting, served};

var
  -- ENVIRONMENT
  since_rx: 0..RX_MAX;
  beats: 0..2;
  commands: 0..COMMANDS;
  since_first: 0..WINDOW;     -- undefined before the first command and after the window
  command_age: array [command_t] of 0..BOUND;
  access: access_t;
  finished: boolean;

  -- SEQUENCER
  switch_count: 0..COMMANDS;
  switches: array [switch_slot_t] of switch_r;

  -- LANE BANKS
  bank: array [bank_t] of array [row_t] of tag_t;
  active: bank_t;
  current: tag_t;
  passes_of_current: 0..2;
  current_checked: boolean;   -- a pass of the current set has completed
  pass_count: 0..2;
  passes: array [pass_slot_t] of pass_r;

-- TIMING

function row_of_slot(c: 0..15): row_t;
begin
  if c < 2 then
    return row_0;
  else
    return row_7;
  end;
end;

function lane_index(l: lane_t): 0..5;
begin
  if l = lane_0 then
    return 0;
  else
    return 5;
  end;
end;

function row_index(r: row_t): 0..7;
begin
  if r = row_0 then
    return 0;
  else
    return 7;
  end;
end;

-- Edge of the switch's step for row j, as edges to its swap.
function write_back_edge(j: 0..7): edge_t;
begin
  return FULL_SWAP - WRITE_BACK_AT - 2 * j;
end;

function read_edge(s: switch_r; j: 0..7): edge_t;
begin
  if s.kind = full then
    return FULL_SWAP - FULL_READ_AT - 2 * j;
  else
    return QUEUED_READ_LEAD - 2 * j;
  end;
end;

function pending_edge(s: switch_r; j: 0..7): edge_t;
begin
  if s.kind = full then
    return FULL_SWAP - FULL_PENDING_AT - 2 * j;
  else
    return QUEUED_READ_LEAD - QUEUED_PENDING_AT - 2 * j;
  end;
end;

function last_edge(s: switch_r): edge_t;
begin
  return pending_edge(s, 7);
end;

function uses_macros(s: switch_r): boolean;
begin
  return exists j: 0..7 do
    s.to_swap = read_edge(s, j) | (s.kind = full & s.to_swap = write_back_edge(j))
  end;
end;

-- From the edge after the command to the last reload read.
function owns_macros(s: switch_r): boolean;
begin
  return s.to_swap >= read_edge(s, 7);
end;

function in_progress(s: switch_r): boolean;
begin
  return s.to_swap > 0;
end;

function later(a: edge_t; b: edge_t): edge_t;
begin
  if a > b then
    return a;
  else
    return b;
  end;
end;

-- PROCEDURES

procedure clear_switch(i: switch_slot_t);
begin
  undefine switches[i];
end;

procedure retire_oldest_switch();
begin
  for i: switch_slot_t do
    if i < COMMANDS - 1 then
      switches[i] := switches[i + 1];
    end;
  end;
  clear_switch(COMMANDS - 1);
  switch_count := switch_count - 1;
end;

procedure retire_oldest_pass();
begin
  if current = passes[0].tag then
    current_checked := true;
  end;
  passes[0] := passes[1];
  undefine passes[1];
  pass_count := pass_count - 1;
end;

procedure start_switch(kind: kind_t; to_swap: edge_t; target: tag_t);
var i: switch_slot_t;
begin
  i := switch_count;
  switches[i].kind := kind;
  switches[i].to_swap := to_swap;
  switches[i].age := 0;
  switches[i].target := target;
  switches[i].target_age := 0;
  if switch_count = 0 then
    switches[i].fill_bank := 1 - active;
  else
    switches[i].fill_bank := 1 - switches[i - 1].fill_bank;
  end;
  if kind = full then
    switches[i].out_bank := active;
    switches[i].out_tag := current;
    for r: row_t do
      switches[i].written_back[r] := false;
    end;
  end;
  switches[i].after_access := access = waiting | access = arriving;
  switch_count := switch_count + 1;
end;

-- A BEAM command at this edge, after the ages have advanced.
procedure command(k: command_t);
var last: switch_slot_t;
begin
  command_age[k] := 0;
  if switch_count = 0 then
    start_switch(full, FULL_SWAP, k + 1);
  elsif !in_progress(switches[switch_count - 1]) then
    start_switch(full, FULL_SWAP, k + 1);
  else
    last := switch_count - 1;
    if switches[last].kind = full then
      if switches[last].to_swap >= FULL_SWAP - REPLACE_LAST then
        switches[last].target := k + 1;
        switches[last].target_age := 0;
      else
        start_switch(reload_only, later(switches[last].to_swap + QUEUE_AFTER_FULL, QUEUE_MIN), k + 1);
      end;
    else
      if switches[last].to_swap - QUEUED_READ_LEAD >= LOOKUP_READY then
        switches[last].target := k + 1;
        switches[last].target_age := 0;
      else
        start_switch(reload_only, later(switches[last].to_swap + QUEUE_AFTER_QUEUED, QUEUE_MIN), k + 1);
      end;
    end;
  end;
end;

-- A pass fetches rows from its bank, and its updates land there.
procedure check_pass_reads(p: pass_r);
var c: 0..15;
begin
  for l: lane_t do
    for slot: 0..3 do
      c := (slot < 2) ? slot : slot + 12;
      if p.age = 2 + c + lane_index(l) then
        if isundefined(bank[p.bank][row_of_slot(c)]) then
          error "fetch of a row that holds no set";
        end;
        if bank[p.bank][row_of_slot(c)] != p.tag then
          error "fetch from a row that holds another set";
        end;
      end;
      if p.update & p.age = 5 + c + lane_index(l) then
        if isundefined(bank[p.bank][row_of_slot(c)]) then
          error "update lands in a row that holds no set";
        end;
        if bank[p.bank][row_of_slot(c)] != p.tag then
          error "update lands in a row that holds another set";
        end;
      end;
    end;
  end;
end;

function update_lands_now(b: bank_t; r: row_t): boolean;
begin
  return exists q: pass_slot_t do
    q < pass_count & passes[q].update & passes[q].bank = b
    & exists l: lane_t do exists slot: 0..3 do
        row_of_slot((slot < 2) ? slot : slot + 12) = r
        & passes[q].age = 5 + ((slot < 2) ? slot : slot + 12) + lane_index(l)
      end end
  end;
end;

-- An update of row r from a pass of bank b still has to land.
function update_pending(b: bank_t; r: row_t): boolean;
begin
  return exists q: pass_slot_t do
    q < pass_count & passes[q].update & passes[q].bank = b
    & exists l: lane_t do exists slot: 0..3 do
        row_of_slot((slot < 2) ? slot : slot + 12) = r
        & passes[q].age <= 5 + ((slot < 2) ? slot : slot + 12) + lane_index(l)
      end end
  end;
end;

-- EDGE

ruleset rx: boolean; beam: boolean; cache_access: boolean do
rule "edge"
  !finished
  & (!rx | since_rx + 1 >= RX_MIN)
  & (rx | since_rx + 1 < RX_MAX)
  & (!beam | (beats = 2 & commands < COMMANDS & (commands = 0 | !isundefined(since_first))))
  & (!cache_access | (beats = 2 & access = not_sent & !beam))
==>
var port: 0..8; frozen: boolean; np: pass_r; writes: array [bank_t] of array [row_t] of boolean;
begin
  -- ages
  since_rx := since_rx + 1;
  for q: pass_slot_t do
    if q < pass_count then
      passes[q].age := passes[q].age + 1;
    end;
  end;
  if pass_count > 0 then
    if passes[0].age > PASS_LAST then
      retire_oldest_pass();
    end;
  end;
  for i: switch_slot_t do
    if i < switch_count then
      switches[i].to_swap := switches[i].to_swap - 1;
      if switches[i].age < 2 then
        switches[i].age := switches[i].age + 1;
      end;
      if switches[i].target_age < LOOKUP_READY then
        switches[i].target_age := switches[i].target_age + 1;
      end;
    end;
  end;
  for k: command_t do
    if !isundefined(command_age[k]) then
      command_age[k] := command_age[k] + 1;
    end;
  end;
  if !isundefined(since_first) then
    if since_first = WINDOW then
      undefine since_first;
    else
      since_first := since_first + 1;
    end;
  end;
  if access = arriving then
    access := waiting;
  end;

  -- swap
  for i: switch_slot_t do
    if i < switch_count then
      if switches[i].to_swap = 0 then
        if switches[i].target <= current then
          error "swap to an older set";
        end;
        active := switches[i].fill_bank;
        current := switches[i].target;
        passes_of_current := 0;
        current_checked := false;
      end;
    end;
  end;

  -- command and cache access from the host
  if beam then
    if commands = 0 then
      since_first := 0;
    end;
    command(commands);
    commands := commands + 1;
    if commands = COMMANDS then
      undefine since_first;
    end;
  end;
  if cache_access then
    access := arriving;
  end;

  -- fetches and update landings see the banks as before this edge
  for q: pass_slot_t do
    if q < pass_count then
      check_pass_reads(passes[q]);
    end;
  end;

  -- macro port
  port := 0;
  for i: switch_slot_t do
    if i < switch_count then
      if uses_macros(switches[i]) then
        port := port + 1;
        if access = waiting & switches[i].after_access then
          error "switch uses the macros ahead of an older cache access";
        end;
      end;
    end;
  end;
  if access = waiting & port = 0 then
    if !exists i: switch_slot_t do
         i < switch_count & !switches[i].after_access & owns_macros(switches[i])
       end then
      access := served;
      port := 1;
    end;
  end;
  if port > 1 then
    error "two macro accesses in one edge";
  end;

  -- write-back, reload and pending rows
  for b: bank_t do
    for r: row_t do
      writes[b][r] := false;
    end;
  end;
  for i: switch_slot_t do
    if i < switch_count then
      for r: row_t do
        if switches[i].kind = full & switches[i].to_swap = write_back_edge(row_index(r)) then
          if isundefined(bank[switches[i].out_bank][r]) then
            error "write-back of a row that holds no set";
          end;
          if bank[switches[i].out_bank][r] != switches[i].out_tag then
            error "write-back of a row that holds another set";
          end;
          if update_pending(switches[i].out_bank, r) then
            error "write-back of a row before its last update";
          end;
          switches[i].written_back[r] := true;
        end;
        if switches[i].to_swap = read_edge(switches[i], row_index(r)) then
          if switches[i].kind = full & !switches[i].written_back[r] then
            error "reload read of a row before its write-back";
          end;
          if switches[i].target_age < LOOKUP_READY then
            error "reload read before the lookup word is ready";
          end;
          switches[i].read_tag[r] := switches[i].target;
        end;
        if switches[i].to_swap = pending_edge(switches[i], row_index(r)) then
          if switches[i].fill_bank = active & switches[i].to_swap > 0 then
            error "pending row written into the active bank";
          end;
          if update_lands_now(switches[i].fill_bank, r) then
            error "pending row and an update written in one edge";
          end;
          if writes[switches[i].fill_bank][r] then
            error "two pending writes of one row in one edge";
          end;
          writes[switches[i].fill_bank][r] := true;
          bank[switches[i].fill_bank][r] := switches[i].read_tag[r];
          undefine switches[i].read_tag[r];
        end;
      end;
    end;
  end;
  if switch_count > 0 then
    if switches[0].to_swap = last_edge(switches[0]) then
      retire_oldest_switch();
    end;
  end;

  -- rx beat starts a pass
  if rx then
    since_rx := 0;
    if beats < 2 then
      beats := beats + 1;
    end;
    frozen := exists i: switch_slot_t do
      i < switch_count & switches[i].age >= 2 & switches[i].to_swap > 0
    end;
    np.age := 0;
    np.bank := active;
    np.tag := current;
    np.update := !frozen & passes_of_current = 2;
    if passes_of_current < 2 then
      passes_of_current := passes_of_current + 1;
    end;
    if pass_count = 2 then
      error "three passes in flight";
    end;
    passes[pass_count] := np;
    pass_count := pass_count + 1;
  end;

  -- set in force BOUND edges after each command
  for k: command_t do
    if !isundefined(command_age[k]) then
      if command_age[k] = BOUND then
        if current < k + 1 then
          error "rx beat BOUND edges after a command uses an older set";
        end;
        undefine command_age[k];
      end;
    end;
  end;

  -- end of the run
  if commands = COMMANDS | (commands > 0 & isundefined(since_first)) then
    if switch_count = 0 & access != waiting & access != arriving & current_checked
       & forall k: command_t do isundefined(command_age[k]) end then
      if current != commands then
        error "last command not applied";
      end;
      finished := true;
      undefine since_rx;
      undefine beats;
      undefine commands;
      undefine access;
      undefine command_age;
      undefine bank;
      undefine active;
      undefine current;
      undefine passes_of_current;
      undefine current_checked;
      undefine pass_count;
      undefine passes;
      undefine switch_count;
      undefine switches;
    end;
  end;
end;
end;

rule "finished"
  finished
==>
begin
end;

startstate "steady state"
begin
  finished := false;
  since_rx := RX_MAX - 1;
  beats := 0;
  commands := 0;
  undefine since_first;
  undefine command_age;
  access := not_sent;
  switch_count := 0;
  undefine switches;
  undefine bank;
  for r: row_t do
    bank[0][r] := 0;
  end;
  active := 0;
  current := 0;
  passes_of_current := 2;
  current_checked := false;
  pass_count := 0;
  undefine passes;
end;
