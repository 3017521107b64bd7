-- Messages between the ports, the barrier scoreboard, the banks and the layout-switch controller.
-- Each render write, compute access and switch step is one atomic message; cycle timing is in pipeline.m.
-- Size: rows 0 and 1 form region 0 (slot 0, rendered and computed), row 2 forms region 1 (slot 1, rendered
-- and switched to planar). Ids count port acceptances, so a lower id was accepted earlier.

const
  BANK_COUNT: 2;
  WRITE_COUNT: 3;
  ACCESS_COUNT: 2;
  OP_COUNT: 5;              -- WRITE_COUNT + ACCESS_COUNT
  QUEUE_DEPTH: 3;           -- render writes a bank may hold
  CHANNEL_DEPTH: 4;
  RESPONSE_DEPTH: 2;
  SWITCH_COUNT: 1;          -- 0 leaves the layout switch out
  SLIP: 2;                  -- render writes accepted after a waiting access before rnd_ready falls

type
  bank_t: 0..BANK_COUNT-1;
  row_t: 0..2;
  region_t: 0..1;
  op_t: 1..OP_COUNT;
  value_t: 0..OP_COUNT;     -- 0 is the contents before the first write
  count_t: 0..OP_COUNT;
  shape_t: 0..2;            -- one lane; two banks, one pass; two rows of bank 0, two passes

  kind_t: enum {render, load, store};
  place_t: enum {unused, in_top, issued, in_queue, retiring, finished};
  lanes_t: array[bank_t] of array[row_t] of boolean;

  op_rec: record
    kind: kind_t;
    place: place_t;
    lanes: lanes_t;
    partial: boolean;
    window_base: count_t;   -- last acceptance when the covering barrier wait began
    outstanding: 0..BANK_COUNT * 2;
  end;

  message_t: record
    op: op_t;
    rows: array[row_t] of boolean;
  end;

  channel_t: record
    entries: array[0..CHANNEL_DEPTH-1] of message_t;
    count: 0..CHANNEL_DEPTH;
  end;

  op_queue_t: record
    entries: array[0..QUEUE_DEPTH-1] of op_t;
    count: 0..QUEUE_DEPTH;
  end;

  pending_t: record
    valid: boolean;
    row: row_t;
    value: value_t;
  end;

  switch_state_t: enum {switch_off, switch_hold, switch_flush, switch_transpose, switch_done};
  bank_mode_t: enum {mode_normal, mode_flushing, mode_flushed};
  command_t: enum {no_command, flush_command, start_command};
  reply_t: enum {no_reply, idle_reply, done_reply};

var
  ops: array[op_t] of op_rec;
  last_op: count_t;
  writes_offered: 0..WRITE_COUNT;
  accesses_offered: 0..ACCESS_COUNT;

  -- top
  render_pipe: op_queue_t;
  compute_in: op_t;
  compute_rm: op_t;
  rm_lanes: lanes_t;
  rm_waiting: boolean;
  expected: array[bank_t] of op_queue_t;
  region_count: array[region_t] of count_t;
  slot1_planar: boolean;
  switch_state: switch_state_t;
  replied: array[bank_t] of boolean;

  -- banks
  channel: array[bank_t] of channel_t;
  render_queue: array[bank_t] of op_queue_t;
  pending: array[bank_t] of pending_t;
  sram: array[bank_t] of array[row_t] of value_t;
  bank_mode: array[bank_t] of bank_mode_t;
  command: array[bank_t] of command_t;
  reply: array[bank_t] of reply_t;
  retire: array[bank_t] of op_queue_t;
  response: array[bank_t] of op_queue_t;

  -- reference
  committed: array[bank_t] of array[row_t] of array[op_t] of boolean;
  newest: array[bank_t] of array[row_t] of value_t;

-- HELPERS

function region_of(row: row_t): region_t;
begin
  if row = 2 then return 1; else return 0; end;
end;

function render_row(id: op_t): row_t;
var result: row_t;
begin
  for b: bank_t do for r: row_t do
    if ops[id].lanes[b][r] then result := r; end;
  end; end;
  return result;
end;

function render_bank(id: op_t): bank_t;
var result: bank_t;
begin
  for b: bank_t do for r: row_t do
    if ops[id].lanes[b][r] then result := b; end;
  end; end;
  return result;
end;

procedure push(var queue: op_queue_t; id: op_t);
begin
  assert queue.count < QUEUE_DEPTH "op queue overflow";
  queue.entries[queue.count] := id;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: op_queue_t);
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < queue.count then
      queue.entries[i] := queue.entries[i + 1];
    else
      undefine queue.entries[i];
    end;
  end;
  queue.count := queue.count - 1;
end;

procedure pop_channel(b: bank_t);
begin
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i + 1 < channel[b].count then
      channel[b].entries[i] := channel[b].entries[i + 1];
    else
      undefine channel[b].entries[i];
    end;
  end;
  channel[b].count := channel[b].count - 1;
end;

function renders_between(first: op_t; last: op_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: op_t do
    if i > first & i <= last & ops[i].kind = render then n := n + 1; end;
  end;
  return n;
end;

-- rnd_ready falls SLIP writes after a barrier wait begins, not after the access was accepted. Writes
-- accepted after an access and before that fall may land on either side of it, and so may they for
-- every access queued behind the waiting one.
function free_order(access: op_t; later: op_t): boolean;
begin
  return ops[access].kind != render & ops[later].kind = render & !isundefined(ops[access].window_base)
       & later > access & renders_between(ops[access].window_base, later) <= SLIP;
end;

function rnd_ready(): boolean;
begin
  if switch_state != switch_off & switch_state != switch_done then return false; end;
  if render_pipe.count = QUEUE_DEPTH then return false; end;
  if !isundefined(compute_rm) & rm_waiting
     & renders_between(ops[compute_rm].window_base, last_op) >= SLIP then
    return false;
  end;
  return true;
end;

function cmp_ready(): boolean;
begin
  return (switch_state = switch_off | switch_state = switch_done) & isundefined(compute_in);
end;

function visible(b: bank_t; r: row_t): value_t;
begin
  if pending[b].valid & pending[b].row = r then return pending[b].value; end;
  return sram[b][r];
end;

-- Commit order per row must follow acceptance order, except inside a free-order window.
procedure commit(b: bank_t; r: row_t; id: op_t);
begin
  for later: op_t do
    if later > id & committed[b][r][later] then
      assert free_order(id, later) "write lands after a newer write to its row";
    end;
  end;
  committed[b][r][id] := true;
  newest[b][r] := id;
end;

procedure check_load(b: bank_t; r: row_t; id: op_t);
var seen: value_t;
begin
  seen := visible(b, r);
  for older: op_t do
    if older < id & ops[older].kind != load & ops[older].lanes[b][r] then
      assert committed[b][r][older] "load misses a write accepted before it";
    end;
  end;
  if seen > id then
    assert free_order(id, seen) "load sees a write accepted after it";
  end;
end;

procedure retire_render(b: bank_t; id: op_t);
begin
  pop(render_queue[b]);
  push(retire[b], id);
  ops[id].place := retiring;
end;

function in_flight(g: region_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: op_t do
    if ops[i].place != unused & ops[i].place != finished & ops[i].kind = render then
      if region_of(render_row(i)) = g then n := n + 1; end;
    end;
  end;
  return n;
end;

function drained(): boolean;
begin
  return isundefined(compute_in) & isundefined(compute_rm) & render_pipe.count = 0
       & (forall r: region_t do region_count[r] = 0 end)
       & (forall i: op_t do ops[i].place = unused | ops[i].place = finished end)
       & (forall b: bank_t do channel[b].count = 0 & response[b].count = 0 end);
end;

function quiet(): boolean;
begin
  return drained() & (switch_state = switch_off | switch_state = switch_done);
end;

-- RENDER PORT

-- Region 0 takes rows 0 and 1 of bank 0 and row 0 of bank 1, region 1 takes row 2 of the last bank.
ruleset b: bank_t; r: row_t; partial: boolean do
  rule "render accept"
    writes_offered < WRITE_COUNT & rnd_ready()
    & (b = 0 & r != 2 | b = 1 & r = 0 | b = BANK_COUNT - 1 & r = 2)
  ==>
  begin
    last_op := last_op + 1;
    writes_offered := writes_offered + 1;
    ops[last_op].kind := render;
    ops[last_op].place := in_top;
    for bb: bank_t do for rr: row_t do
      ops[last_op].lanes[bb][rr] := (bb = b & rr = r);
    end; end;
    ops[last_op].partial := partial;
    push(render_pipe, last_op);

    -- The count lands the edge after acceptance, before any later access reaches RM.
    region_count[region_of(r)] := region_count[region_of(r)] + 1;
  end;
end;

rule "render drop at top"
  render_pipe.count > 0 & render_row(render_pipe.entries[0]) = 2 & slot1_planar
==>
var id: op_t;
begin
  id := render_pipe.entries[0];
  pop(render_pipe);
  assert region_count[1] > 0 "dropped write was never counted";
  region_count[1] := region_count[1] - 1;
  ops[id].place := finished;
end;

-- A write may pass an earlier access only while RM waits at the barrier. Passes of a conflicting access
-- that a later write overtakes by cycle timing are covered in pipeline.m.
ruleset b: bank_t do
  rule "render issue"
    render_pipe.count > 0 & render_bank(render_pipe.entries[0]) = b
    & !(render_row(render_pipe.entries[0]) = 2 & slot1_planar)
    & render_queue[b].count < QUEUE_DEPTH
    & (isundefined(compute_in) | rm_waiting | compute_in > render_pipe.entries[0])
    & (isundefined(compute_rm) | rm_waiting | compute_rm > render_pipe.entries[0])
  ==>
  var id: op_t;
  begin
    id := render_pipe.entries[0];
    pop(render_pipe);
    if bank_mode[b] != mode_normal then error "render write reaches a flushing bank"; end;
    push(render_queue[b], id);
    ops[id].place := in_queue;
  end;
end;

ruleset b: bank_t do
  rule "retire at top"
    retire[b].count > 0
  ==>
  var id: op_t;
  begin
    id := retire[b].entries[0];
    pop(retire[b]);
    assert ops[id].place = retiring "retire of a write the bank does not own";
    assert region_count[region_of(render_row(id))] > 0 "retire with region count zero";
    region_count[region_of(render_row(id))] := region_count[region_of(render_row(id))] - 1;
    ops[id].place := finished;
  end;
end;

-- COMPUTE PORT

ruleset store_access: boolean; shape: shape_t do
  rule "compute accept"
    accesses_offered < ACCESS_COUNT & cmp_ready() & (shape != 1 | BANK_COUNT = 2)
  ==>
  begin
    last_op := last_op + 1;
    accesses_offered := accesses_offered + 1;
    if store_access then ops[last_op].kind := store; else ops[last_op].kind := load; end;
    ops[last_op].place := in_top;
    for b: bank_t do for r: row_t do
      ops[last_op].lanes[b][r] := (b = 0 & r = 0) | (shape = 1 & b = 1 & r = 0)
                                | (shape = 2 & b = 0 & r = 1);
    end; end;
    ops[last_op].partial := false;
    undefine ops[last_op].window_base;
    if !isundefined(compute_rm) & rm_waiting then
      ops[last_op].window_base := ops[compute_rm].window_base;
    end;
    ops[last_op].outstanding := 0;
    compute_in := last_op;
  end;
end;

rule "compute remap"
  !isundefined(compute_in) & isundefined(compute_rm)
==>
begin
  compute_rm := compute_in;
  undefine compute_in;
  rm_lanes := ops[compute_rm].lanes;
  rm_waiting := false;
end;

rule "compute barrier wait"
  !isundefined(compute_rm) & !rm_waiting
  & exists b: bank_t do exists r: row_t do rm_lanes[b][r] & region_count[region_of(r)] > 0 end end
==>
begin
  rm_waiting := true;
  ops[compute_rm].window_base := last_op;
  if !isundefined(compute_in) then ops[compute_in].window_base := last_op; end;
end;

-- Each bank takes its lowest pending row; the pass is the union over banks.
rule "compute issue"
  !isundefined(compute_rm)
  & !(exists b: bank_t do exists r: row_t do rm_lanes[b][r] & region_count[region_of(r)] > 0 end end)
  & forall b: bank_t do channel[b].count < CHANNEL_DEPTH & expected[b].count < RESPONSE_DEPTH end
==>
var id: op_t; taken: boolean;
begin
  id := compute_rm;
  rm_waiting := false;
  for b: bank_t do
    taken := false;
    for r: row_t do
      if rm_lanes[b][r] & !taken then
        taken := true;
        rm_lanes[b][r] := false;
        channel[b].entries[channel[b].count].op := id;
        for rr: row_t do
          channel[b].entries[channel[b].count].rows[rr] := (rr = r);
        end;
        channel[b].count := channel[b].count + 1;
        ops[id].outstanding := ops[id].outstanding + 1;
        if ops[id].kind = load then push(expected[b], id); end;
      end;
    end;
  end;
  ops[id].place := issued;
  if forall b: bank_t do forall r: row_t do !rm_lanes[b][r] end end then
    undefine compute_rm;
    undefine rm_lanes;
    rm_waiting := false;
  end;
end;

-- Beats must return in issue order, one access a beat.
ruleset b: bank_t do
  rule "load data return"
    response[b].count > 0
  ==>
  var id: op_t;
  begin
    id := response[b].entries[0];
    pop(response[b]);
    if expected[b].count = 0 then error "beat with no pass in flight"; end;
    assert expected[b].entries[0] = id "beat carries another access's tag";
    pop(expected[b]);
    ops[id].outstanding := ops[id].outstanding - 1;
    if ops[id].outstanding = 0 & !(!isundefined(compute_rm) & compute_rm = id) then
      ops[id].place := finished;
    end;
  end;
end;

-- BANK

ruleset b: bank_t do
  -- An issued pass is never delayed in the bank.
  rule "bank compute pass"
    channel[b].count > 0
  ==>
  var id: op_t;
  begin
    id := channel[b].entries[0].op;
    if bank_mode[b] != mode_normal then error "compute pass reaches a flushing bank"; end;
    for r: row_t do
      if channel[b].entries[0].rows[r] then
        if ops[id].kind = load then
          check_load(b, r, id);
        else
          sram[b][r] := id;
          if pending[b].valid & pending[b].row = r then pending[b].value := id; end;
          commit(b, r, id);
        end;
      end;
    end;
    pop_channel(b);
    if ops[id].kind = load then
      assert response[b].count < RESPONSE_DEPTH "response overflow";
      push(response[b], id);
    else
      ops[id].outstanding := ops[id].outstanding - 1;
      if ops[id].outstanding = 0 & !(!isundefined(compute_rm) & compute_rm = id) then
        ops[id].place := finished;
      end;
    end;
  end;

  -- Render work runs only when no pass waits at the bank.
  rule "render merge into pending row"
    bank_mode[b] = mode_normal & channel[b].count = 0
    & render_queue[b].count > 0 & pending[b].valid
    & pending[b].row = render_row(render_queue[b].entries[0])
  ==>
  var id: op_t;
  begin
    id := render_queue[b].entries[0];
    pending[b].value := id;
    commit(b, pending[b].row, id);
    retire_render(b, id);
  end;

  rule "render full-quarter write"
    bank_mode[b] = mode_normal & channel[b].count = 0
    & render_queue[b].count > 0 & !ops[render_queue[b].entries[0]].partial
    & !(pending[b].valid & pending[b].row = render_row(render_queue[b].entries[0]))
  ==>
  var id: op_t;
  begin
    id := render_queue[b].entries[0];
    sram[b][render_row(id)] := id;
    commit(b, render_row(id), id);
    retire_render(b, id);
  end;

  rule "render read into pending row"
    bank_mode[b] = mode_normal & channel[b].count = 0
    & render_queue[b].count > 0 & ops[render_queue[b].entries[0]].partial & !pending[b].valid
  ==>
  var id: op_t;
  begin
    id := render_queue[b].entries[0];
    pending[b].valid := true;
    pending[b].row := render_row(id);
    pending[b].value := id;
    commit(b, render_row(id), id);
    retire_render(b, id);
  end;

  rule "pending row write-back"
    bank_mode[b] != mode_flushed & channel[b].count = 0
    & pending[b].valid
    & (bank_mode[b] = mode_flushing | render_queue[b].count = 0
       | pending[b].row != render_row(render_queue[b].entries[0]))
  ==>
  begin
    sram[b][pending[b].row] := pending[b].value;
    pending[b].valid := false;
    undefine pending[b].row;
    undefine pending[b].value;
  end;

  rule "bank switch command"
    command[b] != no_command
  ==>
  begin
    switch command[b]
    case flush_command:
      if bank_mode[b] != mode_normal then error "flush in a bank that is not running"; end;
      bank_mode[b] := mode_flushing;
    case start_command:
      if bank_mode[b] != mode_flushed then error "transpose start before the bank is idle"; end;
      assert !(pending[b].valid & region_of(pending[b].row) = 1) "transposer moves a stale row";
      assert render_queue[b].count = 0 "transposer starts over queued render writes";
      bank_mode[b] := mode_normal;
      reply[b] := done_reply;
    end;
    command[b] := no_command;
  end;

  rule "bank reports idle"
    bank_mode[b] = mode_flushing & !pending[b].valid & render_queue[b].count = 0
    & channel[b].count = 0 & reply[b] = no_reply
  ==>
  begin
    bank_mode[b] := mode_flushed;
    reply[b] := idle_reply;
  end;
end;

-- LAYOUT SWITCH

rule "switch request"
  switch_state = switch_off & SWITCH_COUNT > 0
==>
begin
  switch_state := switch_hold;
end;

rule "switch flush"
  switch_state = switch_hold & drained()
==>
begin
  switch_state := switch_flush;
  for b: bank_t do command[b] := flush_command; end;
end;

ruleset b: bank_t do
  rule "switch takes reply"
    reply[b] != no_reply
  ==>
  begin
    switch reply[b]
    case idle_reply:
      if switch_state != switch_flush | replied[b] then error "idle reply the controller did not ask for"; end;
    case done_reply:
      if switch_state != switch_transpose | replied[b] then error "done reply the controller did not ask for"; end;
    end;
    replied[b] := true;
    reply[b] := no_reply;
  end;
end;

rule "switch start"
  switch_state = switch_flush & forall b: bank_t do replied[b] end
==>
begin
  switch_state := switch_transpose;
  for b: bank_t do
    replied[b] := false;
    command[b] := start_command;
  end;
end;

rule "switch release"
  switch_state = switch_transpose & forall b: bank_t do replied[b] end
==>
begin
  switch_state := switch_done;
  slot1_planar := true;
  for b: bank_t do replied[b] := false; end;
end;

rule "quiet"
  quiet() & writes_offered = WRITE_COUNT & accesses_offered = ACCESS_COUNT
==>
begin
end;

-- START

startstate
begin
  undefine ops;
  for i: op_t do ops[i].place := unused; end;
  last_op := 0;
  writes_offered := 0;
  accesses_offered := 0;
  render_pipe.count := 0;
  undefine render_pipe.entries;
  undefine compute_in;
  undefine compute_rm;
  undefine rm_lanes;
  rm_waiting := false;
  for r: region_t do region_count[r] := 0; end;
  slot1_planar := false;
  switch_state := switch_off;
  for b: bank_t do
    expected[b].count := 0;
    undefine expected[b].entries;
    replied[b] := false;
    channel[b].count := 0;
    undefine channel[b].entries;
    render_queue[b].count := 0;
    undefine render_queue[b].entries;
    pending[b].valid := false;
    undefine pending[b].row;
    undefine pending[b].value;
    bank_mode[b] := mode_normal;
    command[b] := no_command;
    reply[b] := no_reply;
    retire[b].count := 0;
    undefine retire[b].entries;
    response[b].count := 0;
    undefine response[b].entries;
    for r: row_t do
      sram[b][r] := 0;
      newest[b][r] := 0;
      for i: op_t do committed[b][r][i] := false; end;
    end;
  end;
end;

-- PROPERTIES

invariant "one owner of each counted write"
  forall i: op_t do
    ops[i].place = unused | ops[i].place = finished | ops[i].kind != render
    | (ops[i].place = in_top) = (exists k: 0..QUEUE_DEPTH-1 do
                                   k < render_pipe.count & render_pipe.entries[k] = i end)
    & (ops[i].place = in_queue) = (exists b: bank_t do exists k: 0..QUEUE_DEPTH-1 do
                                     k < render_queue[b].count & render_queue[b].entries[k] = i end end)
    & (ops[i].place = retiring) = (exists b: bank_t do exists k: 0..QUEUE_DEPTH-1 do
                                     k < retire[b].count & retire[b].entries[k] = i end end)
  end;

invariant "region count equals writes in flight"
  forall g: region_t do
    region_count[g] = in_flight(g)
  end;

invariant "every row shows its newest committed write"
  forall b: bank_t do forall r: row_t do visible(b, r) = newest[b][r] end end;

invariant "bank holds at most three render writes"
  forall b: bank_t do render_queue[b].count <= QUEUE_DEPTH end;

liveness "switch and every accepted access finish"
  quiet();
