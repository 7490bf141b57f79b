-- lookup pipeline of the seam bandwidth balancer, one firing of "clock" per
-- edge
--
-- Range r starts in frame r and frames below NEAR_COUNT are near. Ranges 0
-- and 1 share remap row 0 and range 2 is alone in row 1. Every request is in
-- the window. Both remap replicas always hold the same words, so one copy
-- stands for both. The controller and copy engine follow the swap steps
-- with their timing left free (drain time-out, command accept, late done,
-- and the release of the slot request from the cycle of the last row write).
--
-- WRITE_LATENCY counts the edges from a row access leaving the controller to
-- its bank: 1 in the 4 GB block, 2 behind the derivative's crossing register.
-- SLOT_STAGES is the number of registers on slot_request to each port and on
-- each grant back. It must equal WRITE_LATENCY - 1.

const
  HOLD_DEPTH: 2;
  INFLIGHT_STOP: 1;
  SWAPS: 2;
  RANGES: 3;
  FRAMES: 3;
  NEAR_COUNT: 1;
  COUNT_BOUND: INFLIGHT_STOP + HOLD_DEPTH + 2;
  ENTRIES: HOLD_DEPTH + 5;
  WRITE_LATENCY: 1;
  SLOT_STAGES: 0;
  ROW_WAIT: 2 * (WRITE_LATENCY - 1);

type
  port_t: 0..1;
  range_t: 0..RANGES - 1;
  frame_t: 0..FRAMES - 1;
  row_t: 0..(RANGES - 1) / 2;
  gen_t: 0..1;
  count_t: 0..COUNT_BOUND;
  seq_t: 0..ENTRIES - 1;
  depth_t: 0..HOLD_DEPTH;
  request_t: 0..RANGES;
  choice_t: 0..2;

  held_request_t: record
    addr: range_t;
    seq: seq_t;
  end;

  input_stage_t: record
    valid: boolean;
    addr: range_t;
    seq: seq_t;
    waited: boolean;
  end;

  decide_stage_t: record
    valid: boolean;
    addr: range_t;
    gen: gen_t;
  end;

  bank_stage_t: record
    valid: boolean;
    gen: gen_t;
  end;

  port_state_t: record
    ready: boolean;
    slot_grant: boolean;
    s0: input_stage_t;
    s1: decide_stage_t;
    s2: bank_stage_t;
    s3: bank_stage_t;
    s4: bank_stage_t;
    queue: array [0..HOLD_DEPTH - 1] of held_request_t;
    held: depth_t;
    inflight: array [gen_t] of count_t;
  end;

  -- touched: frames named by accesses of the generation that are not yet
  -- completed
  fabric_t: record
    owed: array [gen_t] of count_t;
    touched: array [gen_t] of array [frame_t] of boolean;
  end;

  controller_t: enum {
    IDLE, DRAIN, COMMAND, COPY, GRANT_WAIT,
    READ_HOT, READ_COLD, READ_WAIT, WRITE_HOT, WRITE_COLD, RELEASE
  };

  remap_row_t: array [range_t] of frame_t;

  bank_op_t: enum { NO_ACCESS, READ_HOT_ROW, READ_COLD_ROW, WRITE_ROW };

  -- row access between the controller and the banks
  access_t: record
    op: bank_op_t;
    addr: range_t;
    word: remap_row_t;
  end;

var
  port: array [port_t] of port_state_t;
  fabric: array [port_t] of fabric_t;
  quiet: boolean;

  controller: controller_t;
  swaps: 0..SWAPS;
  cur_gen: gen_t;
  drain_active: boolean;
  drain_range: array [0..1] of range_t;
  hot_frame: frame_t;
  cold_frame: frame_t;
  slot_request: boolean;
  hot_row: remap_row_t;
  cold_row: remap_row_t;
  forward: remap_row_t;
  copying: boolean;
  row_wait: 0..ROW_WAIT;
  crossing: access_t;
  slot_seen: array [port_t] of boolean;
  grant_seen: array [port_t] of boolean;

  remap: array [range_t] of frame_t;
  data: array [frame_t] of range_t;

function is_near(f: frame_t): boolean;
begin
  return f < NEAR_COUNT;
end;

function row(r: range_t): row_t;
begin
  return r / 2;
end;

function draining(r: range_t): boolean;
begin
  return drain_active & (drain_range[0] = r | drain_range[1] = r);
end;

function moving(f: frame_t): boolean;
begin
  return copying & (f = hot_frame | f = cold_frame);
end;

function in_pipe(p: port_t; g: gen_t): count_t;
var
  n: count_t;
begin
  n := 0;
  if port[p].s1.valid & port[p].s1.gen = g then n := n + 1; end;
  if port[p].s2.valid & port[p].s2.gen = g then n := n + 1; end;
  if port[p].s3.valid & port[p].s3.gen = g then n := n + 1; end;
  if port[p].s4.valid & port[p].s4.gen = g then n := n + 1; end;
  return n;
end;

function entries(p: port_t): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := port[p].held;
  if port[p].s0.valid then n := n + 1; end;
  if port[p].s1.valid then n := n + 1; end;
  if port[p].s2.valid then n := n + 1; end;
  if port[p].s3.valid then n := n + 1; end;
  if port[p].s4.valid then n := n + 1; end;
  return n;
end;

function issuing(): boolean;
begin
  return controller = READ_HOT | controller = READ_COLD
       | controller = WRITE_HOT | controller = WRITE_COLD;
end;

-- a row access reaches the banks at this edge
function at_bank(): boolean;
begin
  if WRITE_LATENCY = 1 then
    return issuing();
  else
    return crossing.op != NO_ACCESS;
  end;
end;

-- slot request and grant as the other side sees them
function request_at(p: port_t): boolean;
begin
  if SLOT_STAGES = 0 then
    return slot_request;
  else
    return slot_seen[p];
  end;
end;

function grant_at(p: port_t): boolean;
begin
  if SLOT_STAGES = 0 then
    return port[p].slot_grant;
  else
    return grant_seen[p];
  end;
end;

procedure empty_input(var s: input_stage_t);
begin
  s.valid := false;
  undefine s.addr;
  undefine s.seq;
  undefine s.waited;
end;

procedure empty_decide(var s: decide_stage_t);
begin
  s.valid := false;
  undefine s.addr;
  undefine s.gen;
end;

procedure empty_bank(var s: bank_stage_t);
begin
  s.valid := false;
  undefine s.gen;
end;

procedure renumber(p: port_t);
begin
  if port[p].s0.valid then port[p].s0.seq := port[p].s0.seq - 1; end;
  for i := 0 to HOLD_DEPTH - 1 do
    if i < port[p].held then
      port[p].queue[i].seq := port[p].queue[i].seq - 1;
    end;
  end;
end;

-- decided at S1: tag, count and bank address. The bank stages shift
-- without a stall, so a request is in order if every older one has passed S1.
procedure enter_s1(p: port_t; a: range_t; s: seq_t);
var
  older: seq_t;
begin
  older := 0;
  if port[p].s2.valid then older := older + 1; end;
  if port[p].s3.valid then older := older + 1; end;
  if port[p].s4.valid then older := older + 1; end;
  assert s = older "requests pass S1 out of order";
  assert port[p].inflight[cur_gen] < COUNT_BOUND "in-flight count passes its bound";
  port[p].s1.valid := true;
  port[p].s1.addr := a;
  port[p].s1.gen := cur_gen;
  port[p].inflight[cur_gen] := port[p].inflight[cur_gen] + 1;
end;

procedure pop(p: port_t);
begin
  for i := 1 to HOLD_DEPTH - 1 do
    if i < port[p].held then
      port[p].queue[i - 1] := port[p].queue[i];
    end;
  end;
  port[p].held := port[p].held - 1;
  undefine port[p].queue[port[p].held];
end;

procedure step_port(p: port_t; request: request_t);
var
  due: boolean;
  replay: boolean;
  stop: boolean;
  to_queue: boolean;
  drained: boolean;
  f: frame_t;
  g: gen_t;
begin
  -- ready conditions of this cycle, registered at the edge
  due := port[p].held > 0 & !draining(port[p].queue[0].addr);
  replay := due & !request_at(p);
  stop := due | request_at(p)
        | port[p].inflight[0] >= INFLIGHT_STOP
        | port[p].inflight[1] >= INFLIGHT_STOP;

  -- response register
  if port[p].s4.valid then
    g := port[p].s4.gen;
    fabric[p].owed[g] := fabric[p].owed[g] + 1;
    renumber(p);
  end;

  -- bank stages; the access is in flight from its lookup on
  port[p].s4 := port[p].s3;
  port[p].s3 := port[p].s2;
  if port[p].s1.valid then
    port[p].s2.valid := true;
    port[p].s2.gen := port[p].s1.gen;
    f := remap[port[p].s1.addr];
    assert data[f] = port[p].s1.addr "lookup names a frame that does not hold the range";
    assert !moving(f) "lookup names a frame that the copy is moving";
    fabric[p].touched[port[p].s1.gen][f] := true;
  else
    empty_bank(port[p].s2);
  end;

  -- S1 and the hold queue
  to_queue := port[p].s0.valid & (port[p].held > 0 | draining(port[p].s0.addr));
  drained := !port[p].s0.valid | to_queue;
  if replay then
    enter_s1(p, port[p].queue[0].addr, port[p].queue[0].seq);
    pop(p);
  elsif port[p].s0.valid & !to_queue then
    assert !port[p].s0.waited "an accepted lookup is delayed";
    enter_s1(p, port[p].s0.addr, port[p].s0.seq);
    empty_input(port[p].s0);
  else
    empty_decide(port[p].s1);
  end;
  if to_queue then
    if port[p].held < HOLD_DEPTH then
      cover "push and pop in one edge" replay;
      cover "a waiting request enters the queue as the head replays" port[p].s0.waited;
      port[p].queue[port[p].held].addr := port[p].s0.addr;
      port[p].queue[port[p].held].seq := port[p].s0.seq;
      port[p].held := port[p].held + 1;
      empty_input(port[p].s0);
    else
      cover "a request waits in S0 behind a full queue" true;
      port[p].s0.waited := true;
    end;
  end;

  -- input register
  if request != 0 then
    assert !port[p].s0.valid "a request overwrites S0";
    port[p].s0.seq := entries(p);
    port[p].s0.valid := true;
    port[p].s0.addr := request - 1;
    port[p].s0.waited := false;
  end;

  -- a request bound for the hold queue never reaches the bank, so it does
  -- not hold back the grant; a full queue drains only after the flip
  port[p].ready := !stop & port[p].held < HOLD_DEPTH;
  port[p].slot_grant := request_at(p) & drained & request = 0;
end;

procedure read_row(r: range_t; var buffer: remap_row_t);
begin
  for x: range_t do
    if row(x) = row(r) then
      buffer[x] := remap[x];
    else
      undefine buffer[x];
    end;
  end;
end;

procedure write_row(r: range_t; buffer: remap_row_t);
begin
  for x: range_t do
    if row(x) = row(r) then
      remap[x] := buffer[x];
    end;
  end;
end;

procedure clear_access(var a: access_t);
begin
  a.op := NO_ACCESS;
  undefine a.addr;
  undefine a.word;
end;

procedure land(a: access_t);
begin
  switch a.op
  case READ_HOT_ROW:
    read_row(a.addr, hot_row);
  case READ_COLD_ROW:
    read_row(a.addr, cold_row);
  case WRITE_ROW:
    write_row(a.addr, a.word);
  endswitch;
end;

procedure issue(a: access_t);
begin
  if WRITE_LATENCY = 1 then
    land(a);
  else
    crossing := a;
  end;
end;

procedure issue_read(op: bank_op_t; r: range_t);
var
  a: access_t;
begin
  clear_access(a);
  a.op := op;
  a.addr := r;
  issue(a);
end;

procedure issue_write(r: range_t; word: remap_row_t);
var
  a: access_t;
begin
  a.op := WRITE_ROW;
  a.addr := r;
  a.word := word;
  issue(a);
end;

procedure end_drain();
begin
  drain_active := false;
  undefine drain_range;
  undefine hot_frame;
  undefine cold_frame;
  controller := IDLE;
end;

procedure step_controller(choice: choice_t; drained: boolean; reusable: boolean;
                          granted: boolean; released: boolean);
var
  hot: range_t;
  cold: range_t;
  far: 0..RANGES;
  moved: range_t;
begin
  switch controller
  case IDLE:
    -- the scan may pick either far range; the near range is the cold one
    cover "swap skipped" choice != 0 & swaps < SWAPS & !drained;
    if choice != 0 & reusable then
      far := 0;
      for r: range_t do
        if is_near(remap[r]) then
          cold := r;
        else
          far := far + 1;
          if far = choice then hot := r; end;
        end;
      end;
      drain_range[0] := hot;
      drain_range[1] := cold;
      hot_frame := remap[hot];
      cold_frame := remap[cold];
      drain_active := true;
      cur_gen := 1 - cur_gen;
      swaps := swaps + 1;
      cover "second swap reuses generation 0" swaps = SWAPS & cur_gen = 0;
      controller := DRAIN;
    end;

  case DRAIN:
    if choice = 1 then
      cover "drain times out with the old generation in flight" !drained;
      end_drain();
    elsif drained then
      controller := COMMAND;
    end;

  case COMMAND:
    if choice = 1 then
      copying := true;
      controller := COPY;
    end;

  case COPY:
    if choice = 1 then
      cover "done arrives after a request has waited in S0" exists p: port_t do port[p].s0.valid & port[p].s0.waited end;
      moved := data[hot_frame];
      data[hot_frame] := data[cold_frame];
      data[cold_frame] := moved;
      copying := false;
      slot_request := true;
      controller := GRANT_WAIT;
    elsif choice = 2 then
      cover "done with error" true;
      copying := false;
      end_drain();
    end;

  case GRANT_WAIT:
    if granted then
      controller := READ_HOT;
    end;

  case READ_HOT:
    issue_read(READ_HOT_ROW, drain_range[0]);
    controller := READ_COLD;

  case READ_COLD:
    issue_read(READ_COLD_ROW, drain_range[1]);
    if ROW_WAIT = 0 then
      controller := WRITE_HOT;
    else
      row_wait := ROW_WAIT;
      controller := READ_WAIT;
    end;

  -- rows read back through the crossing
  case READ_WAIT:
    row_wait := row_wait - 1;
    if row_wait = 0 then
      controller := WRITE_HOT;
    end;

  -- The controller may drop the request here, so that the ports see it low
  -- in the cycle of the last row write. The grant is still high then, and
  -- this is the earliest release that the slot protocol allows.
  case WRITE_HOT:
    forward := hot_row;
    forward[drain_range[0]] := cold_frame;
    issue_write(drain_range[0], forward);
    undefine hot_row;
    if choice = 1 then
      slot_request := false;
    end;
    controller := WRITE_COLD;

  -- the cold row was read before the hot row's write, so a shared row
  -- comes from the forwarding register
  case WRITE_COLD:
    cover "flip of two ranges in one row" row(drain_range[1]) = row(drain_range[0]);
    if row(drain_range[1]) = row(drain_range[0]) then
      cold_row := forward;
    end;
    cold_row[drain_range[1]] := hot_frame;
    issue_write(drain_range[1], cold_row);
    cover "slot request falls in the cycle of the last row write" !slot_request;
    undefine cold_row;
    undefine forward;
    slot_request := false;
    controller := RELEASE;

  case RELEASE:
    if released then
      end_drain();
    end;
  endswitch;
end;

function choices(): choice_t;
begin
  switch controller
  case IDLE:
    return (swaps < SWAPS ? 2 : 0);
  case DRAIN, COMMAND, WRITE_HOT:
    return 1;
  case COPY:
    return 2;
  else
    return 0;
  endswitch;
end;

startstate "tables initialised, balancer enabled"
begin
  quiet := false;
  for p: port_t do
    port[p].ready := true;
    port[p].slot_grant := false;
    empty_input(port[p].s0);
    empty_decide(port[p].s1);
    empty_bank(port[p].s2);
    empty_bank(port[p].s3);
    empty_bank(port[p].s4);
    undefine port[p].queue;
    port[p].held := 0;
    for g: gen_t do
      port[p].inflight[g] := 0;
      fabric[p].owed[g] := 0;
      for f: frame_t do
        fabric[p].touched[g][f] := false;
      end;
    end;
  end;
  controller := IDLE;
  swaps := 0;
  cur_gen := 0;
  drain_active := false;
  undefine drain_range;
  undefine hot_frame;
  undefine cold_frame;
  slot_request := false;
  undefine hot_row;
  undefine cold_row;
  undefine forward;
  copying := false;
  row_wait := 0;
  clear_access(crossing);
  for p: port_t do
    slot_seen[p] := false;
    grant_seen[p] := false;
  end;
  for r: range_t do
    remap[r] := r;
    data[r] := r;
  end;
end;

ruleset request0: request_t; request1: request_t; choice: choice_t do
  rule "clock"
    (request0 = 0 | port[0].ready & !quiet) & (request1 = 0 | port[1].ready & !quiet)
    & choice <= choices()
  ==>
  var
    drained: boolean;
    reusable: boolean;
    granted: boolean;
    released: boolean;
    grants: array [port_t] of boolean;
  begin
    drained := forall p: port_t do port[p].inflight[1 - cur_gen] = 0 end;
    reusable := drained & swaps < SWAPS;
    granted := forall p: port_t do grant_at(p) end;
    released := forall p: port_t do !grant_at(p) end;
    for p: port_t do
      grants[p] := port[p].slot_grant;
    end;

    -- each port's grant hands its replica to the row access
    if at_bank() then
      assert forall p: port_t do !port[p].s1.valid end "lookup and row maintenance meet at a bank";
      assert forall p: port_t do port[p].slot_grant end "a row access reaches a bank that its port no longer grants";
      cover "a row access reaches the banks as the ports see the request fall" forall p: port_t do !request_at(p) end;
    end;

    step_port(0, request0);
    step_port(1, request1);

    if WRITE_LATENCY > 1 then
      land(crossing);
      clear_access(crossing);
    end;
    if SLOT_STAGES > 0 then
      for p: port_t do
        slot_seen[p] := slot_request;
        grant_seen[p] := grants[p];
      end;
    end;

    step_controller(choice, drained, reusable, granted, released);
  end;
end;

-- the fabric completes an access that it has performed at memory
ruleset p: port_t; g: gen_t do
  rule "completion"
    fabric[p].owed[g] > 0
  ==>
  begin
    assert port[p].inflight[g] > 0 "completion of a generation with nothing in flight";
    port[p].inflight[g] := port[p].inflight[g] - 1;
    fabric[p].owed[g] := fabric[p].owed[g] - 1;
    if fabric[p].owed[g] + in_pipe(p, g) = 0 then
      for f: frame_t do
        fabric[p].touched[g][f] := false;
      end;
    end;
  end;
end;

invariant "each range's data lives in exactly one frame"
  forall r: range_t do
    exists f: frame_t do data[f] = r end
  end;

invariant "the remap table names the frame of every range that is not draining"
  forall r: range_t do
    draining(r) | data[remap[r]] = r
  end;

invariant "no access reaches a frame that the copy is moving"
  forall p: port_t do forall g: gen_t do forall f: frame_t do
    fabric[p].touched[g][f] -> !moving(f)
  end end end;

invariant "in-flight counts match the requests past S1"
  forall p: port_t do forall g: gen_t do
    port[p].inflight[g] = fabric[p].owed[g] + in_pipe(p, g)
  end end;

invariant "a request waits in S0 only behind a full queue with ready low"
  forall p: port_t do
    port[p].s0.valid & port[p].s0.waited -> port[p].held = HOLD_DEPTH & !port[p].ready
  end;

-- deadlock
--
-- The fabric may stop sending at any edge and start again only once the
-- balancer is idle with nothing owed. A state that cannot reach idle without
-- new requests then has no transition that changes it, which rumur reports
-- as a deadlock, even where the other port alone could still make progress.
function idle(): boolean;
begin
  return controller = IDLE
       & forall p: port_t do
           entries(p) = 0 & fabric[p].owed[0] = 0 & fabric[p].owed[1] = 0
         end;
end;

rule "fabric stops sending"
  !quiet
==>
begin
  quiet := true;
end;

rule "fabric sends again"
  quiet & idle()
==>
begin
  quiet := false;
end;
