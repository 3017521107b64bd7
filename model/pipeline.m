-- One bank and the top's compute, render and scoreboard stages, one rule firing per gpu_clk edge.
-- One row of two quarters with two one-bit bytes each: render full writes all four bytes, render
-- partial writes byte 0, a full store writes quarter 1 (bytes 2 and 3), a partial store writes byte 1
-- and needs a read-modify-write. Every access is one pass, and one load is in flight at a time.

const
  QUEUE_DEPTH: 4;
  RENDER_GAP: 8;            -- at least one render cycle in any eight while render waits
  LOAD_BOUND: 7;

type
  byte_t: 0..3;
  row_t: array[byte_t] of boolean;
  mask_t: array[byte_t] of boolean;
  age_t: 0..15;
  count_t: 0..8;

  render_kind_t: enum {render_full, render_partial};
  compute_kind_t: enum {load, store_full, store_partial};
  render_offer_t: enum {no_render, offer_full, offer_partial};
  compute_offer_t: enum {no_compute, offer_load, offer_store_full, offer_store_partial};

  render_t: record
    valid: boolean;
    kind: render_kind_t;
    value: boolean;
  end;

  compute_t: record
    valid: boolean;
    kind: compute_kind_t;
    value: boolean;
    age: age_t;
    waited: boolean;
  end;

var
  -- top compute
  cmp_ready: boolean;
  c_in: compute_t;
  c_rm: compute_t;
  c_is: compute_t;
  writeback_cycle: boolean;     -- IS leaves this cycle free after an rmw pass
  since_render: 0..RENDER_GAP;

  -- top render
  rnd_ready: boolean;
  r_in: render_t;
  r_rm: render_t;
  r_is: render_t;
  region_count: count_t;
  counted_next: boolean;

  -- bank
  c_bank: compute_t;            -- edge 3
  c_latch: compute_t;           -- edge 4
  c_out: compute_t;             -- edge 5
  c_top: compute_t;             -- edge 6, load-data output register
  read_row: row_t;
  merged_row: row_t;
  r_bin: render_t;
  queue: array[0..QUEUE_DEPTH-1] of render_t;
  queue_count: 0..QUEUE_DEPTH;
  rnd_afull: boolean;
  rnd_pending: boolean;
  ret_valid: boolean;
  read_merge: render_t;         -- render read in flight, becomes the pending row next edge
  pending_valid: boolean;
  pending_row: row_t;
  sram: row_t;

  -- reference
  reference: row_t;
  unordered: mask_t;            -- bytes whose last two writers may land in either order
  expected: row_t;
  dont_care: mask_t;

-- HELPERS

function render_mask(kind: render_kind_t; b: byte_t): boolean;
begin
  return kind = render_full | b = 0;
end;

function store_mask(kind: compute_kind_t; b: byte_t): boolean;
begin
  return kind = store_full & b >= 2 | kind = store_partial & b = 1;
end;

function load_in_flight(): boolean;
begin
  return c_in.valid & c_in.kind = load | c_rm.valid & c_rm.kind = load
       | c_is.valid & c_is.kind = load | c_bank.valid & c_bank.kind = load;
end;

function store_waiting(): boolean;
begin
  return c_in.valid & c_in.kind != load | c_rm.valid & c_rm.kind != load;
end;

-- Only a load outside the barrier keeps its age, to keep the state count down.
function next_age(c: compute_t): age_t;
begin
  if c.kind = load & !c.waited & c.age < 15 then return c.age + 1; end;
  return 0;
end;

function held(): 0..QUEUE_DEPTH + 1;
begin
  return queue_count + (r_bin.valid ? 1 : 0);
end;

function visible(b: byte_t): boolean;
begin
  if pending_valid then return pending_row[b]; end;
  return sram[b];
end;

-- CLOCK EDGE

-- Render writes ones and stores write zeros over a zero row, so a lost write of either shows.
ruleset render_offer: render_offer_t; compute_offer: compute_offer_t do
rule "edge"
  (compute_offer != offer_load | !load_in_flight())
==>
var
  render_value, compute_value: boolean;
  n_c_in, n_c_rm, n_c_is, n_c_bank, n_c_latch, n_c_out, n_c_top: compute_t;
  n_r_in, n_r_rm, n_r_is, n_r_bin, n_read_merge: render_t;
  n_queue: array[0..QUEUE_DEPTH-1] of render_t;
  n_queue_count: 0..QUEUE_DEPTH;
  n_sram, n_pending_row, n_read_row, n_merged_row: row_t;
  n_pending_valid, n_ret_valid, render_cycle, issue, wb_now, head_served: boolean;
  accept_render, accept_compute, render_to_bank, is_free, rm_free, in_free: boolean;
  count: count_t;
  head: render_t;
begin
  render_value := true;
  compute_value := false;
  n_sram := sram;
  n_pending_row := pending_row;
  n_pending_valid := pending_valid;
  n_ret_valid := false;
  undefine n_read_merge;
  n_read_merge.valid := false;
  undefine n_read_row;
  undefine n_merged_row;

  -- BANK: SRAM PORT
  -- The cycle after edge 3 belongs to the compute pass, the cycle after an rmw pass to its write-back.
  wb_now := c_latch.valid & c_latch.kind = store_partial;
  render_cycle := !c_bank.valid & !wb_now;

  if wb_now then
    n_sram := merged_row;
    if pending_valid then n_pending_row := merged_row; end;
  end;

  if c_bank.valid then
    for b: byte_t do
      if c_bank.kind = store_full then
        if store_mask(c_bank.kind, b) then
          n_sram[b] := c_bank.value;
          if pending_valid then n_pending_row[b] := c_bank.value; end;
        end;
      else
        n_read_row[b] := visible(b);
        if c_bank.kind = store_partial then
          n_merged_row[b] := store_mask(c_bank.kind, b) ? c_bank.value : visible(b);
        end;
      end;
    end;
  end;

  -- Read data of a render read merges next edge whatever that cycle carries.
  if read_merge.valid then
    for b: byte_t do
      n_pending_row[b] := render_mask(read_merge.kind, b) ? read_merge.value : read_row[b];
    end;
    n_pending_valid := true;
    n_ret_valid := true;
  end;

  -- BANK: RENDER WORK
  n_queue := queue;
  n_queue_count := queue_count;
  head_served := false;
  if render_cycle & !read_merge.valid & queue_count > 0 then
    head := queue[0];
    if pending_valid then
      for b: byte_t do
        if render_mask(head.kind, b) then n_pending_row[b] := head.value; end;
      end;
      head_served := true;
    elsif head.kind = render_full then
      for b: byte_t do n_sram[b] := head.value; end;
      head_served := true;
    else
      n_read_merge := head;
      for b: byte_t do n_read_row[b] := sram[b]; end;
      head_served := true;
    end;
    if head_served then
      for i := 0 to QUEUE_DEPTH - 2 do n_queue[i] := queue[i + 1]; end;
      undefine n_queue[QUEUE_DEPTH - 1];
      n_queue[QUEUE_DEPTH - 1].valid := false;
      n_queue_count := queue_count - 1;
      if head.kind = render_full | pending_valid then n_ret_valid := true; end;
    end;
  end;

  -- BANK: INPUT REGISTER TO QUEUE
  undefine n_r_bin;
  n_r_bin.valid := false;
  if r_bin.valid then
    assert n_queue_count < QUEUE_DEPTH "render queue overflow";
    n_queue[n_queue_count] := r_bin;
    n_queue_count := n_queue_count + 1;
  end;

  -- BANK: COMPUTE STAGES
  n_c_latch := c_bank;
  n_c_out := c_latch;
  undefine n_c_top;
  n_c_top.valid := false;
  -- The bank stages keep the age of edge 3, so edge 6 is three more.
  if c_out.valid & c_out.kind = load then
    n_c_top := c_out;
    if !c_out.waited then
      assert c_out.age + 3 <= LOAD_BOUND "load takes more than seven cycles";
    end;
  end;

  -- Load data is checked as the SRAM and the pending row are read.
  if c_bank.valid & c_bank.kind = load then
    for b: byte_t do
      if !dont_care[b] then
        assert visible(b) = expected[b] "load misses the newest bytes";
      end;
    end;
  end;

  -- TOP: ISSUE STAGE
  issue := c_rm.valid & region_count = 0 & !writeback_cycle
         & !(rnd_pending & since_render >= RENDER_GAP - 1);
  undefine n_c_bank;
  n_c_bank.valid := false;
  if c_is.valid then
    n_c_bank := c_is;
    n_c_bank.age := next_age(c_is);
  end;
  undefine n_c_is;
  n_c_is.valid := false;
  if issue then
    n_c_is := c_rm;
    n_c_is.age := next_age(c_rm);
  end;
  if rnd_pending & (issue | writeback_cycle) then
    if since_render < RENDER_GAP then since_render := since_render + 1; end;
  else
    since_render := 0;
  end;
  assert since_render < RENDER_GAP "render starved for eight cycles";
  writeback_cycle := issue & c_rm.kind = store_partial;

  -- TOP: REMAP STAGE AND BARRIER
  if issue | !c_rm.valid then
    undefine n_c_rm;
    n_c_rm.valid := false;
    if c_in.valid then
      n_c_rm := c_in;
      n_c_rm.age := next_age(c_in);
    end;
    undefine n_c_in;
    n_c_in.valid := false;
  else
    n_c_rm := c_rm;
    if region_count > 0 then n_c_rm.waited := true; end;
    n_c_rm.age := next_age(n_c_rm);
    n_c_in := c_in;
    if c_in.valid then
      -- An access queued behind a barrier wait is held by it too, so it leaves the latency bound.
      if region_count > 0 then n_c_in.waited := true; end;
      n_c_in.age := next_age(n_c_in);
    end;
  end;

  -- TOP: COMPUTE INPUT REGISTER
  accept_compute := compute_offer != no_compute & cmp_ready;
  if accept_compute then
    assert !n_c_in.valid "compute accepted over a full input register";
    n_c_in.valid := true;
    n_c_in.value := compute_value;
    n_c_in.age := 0;
    n_c_in.waited := false;
    switch compute_offer
    case offer_load:
      n_c_in.kind := load;
    case offer_store_full:
      n_c_in.kind := store_full;
    case offer_store_partial:
      n_c_in.kind := store_partial;
    end;
  end;

  -- TOP: RENDER STAGES
  -- A write issues to the bank only while the afull flag seen this cycle is low.
  render_to_bank := r_is.valid & !rnd_afull;
  if render_to_bank then n_r_bin := r_is; end;
  is_free := !r_is.valid | render_to_bank;
  rm_free := !r_rm.valid | is_free;
  in_free := !r_in.valid | rm_free;
  if is_free then n_r_is := r_rm; else n_r_is := r_is; end;
  if rm_free then n_r_rm := r_in; else n_r_rm := r_rm; end;
  if in_free then
    undefine n_r_in;
    n_r_in.valid := false;
  else
    n_r_in := r_in;
  end;
  accept_render := render_offer != no_render & rnd_ready;
  if accept_render then
    assert !n_r_in.valid "render accepted over a full input register";
    n_r_in.valid := true;
    n_r_in.value := render_value;
    if render_offer = offer_full then n_r_in.kind := render_full; else n_r_in.kind := render_partial; end;
  end;

  -- REFERENCE
  -- A write accepted in the same edge lies under a store, and one accepted while an earlier store
  -- waits at the barrier may land on either side of it.
  if accept_render then
    for b: byte_t do
      if render_mask(n_r_in.kind, b) then
        if store_waiting() then
          unordered[b] := true;
        else
          unordered[b] := false;
        end;
        reference[b] := render_value;
        if load_in_flight() & (c_in.valid & c_in.kind = load | c_rm.valid & c_rm.kind = load) then
          dont_care[b] := true;
        end;
      end;
    end;
  end;

  if accept_compute & compute_offer != offer_load then
    for b: byte_t do
      if store_mask(n_c_in.kind, b) then
        reference[b] := compute_value;
        unordered[b] := false;
      end;
    end;
  end;
  -- A write accepted in the same edge as a load is seen by it.
  if accept_compute & compute_offer = offer_load then
    expected := reference;
    dont_care := unordered;
  end;

  -- SCOREBOARD
  -- The count rises the edge after acceptance.
  count := region_count;
  if counted_next then count := count + 1; end;
  if ret_valid then
    assert count > 0 "retire with region count zero";
    count := count - 1;
  end;
  region_count := count;
  counted_next := accept_render;

  -- FLAGS
  rnd_afull := held() >= 2;
  rnd_pending := held() > 0;
  rnd_ready := !n_r_in.valid & !(n_c_rm.valid & region_count > 0);
  cmp_ready := !n_c_in.valid;

  -- COMMIT
  c_in := n_c_in;
  c_rm := n_c_rm;
  c_is := n_c_is;
  c_bank := n_c_bank;
  c_latch := n_c_latch;
  c_out := n_c_out;
  c_top := n_c_top;
  read_row := n_read_row;
  merged_row := n_merged_row;
  r_in := n_r_in;
  r_rm := n_r_rm;
  r_is := n_r_is;
  r_bin := n_r_bin;
  queue := n_queue;
  queue_count := n_queue_count;
  read_merge := n_read_merge;
  pending_valid := n_pending_valid;
  pending_row := n_pending_row;
  sram := n_sram;
  ret_valid := n_ret_valid;
end;
end;

-- START

startstate
begin
  cmp_ready := true;
  undefine c_in; c_in.valid := false;
  undefine c_rm; c_rm.valid := false;
  undefine c_is; c_is.valid := false;
  writeback_cycle := false;
  since_render := 0;
  rnd_ready := true;
  undefine r_in; r_in.valid := false;
  undefine r_rm; r_rm.valid := false;
  undefine r_is; r_is.valid := false;
  region_count := 0;
  counted_next := false;
  undefine c_bank; c_bank.valid := false;
  undefine c_latch; c_latch.valid := false;
  undefine c_out; c_out.valid := false;
  undefine c_top; c_top.valid := false;
  undefine read_row;
  undefine merged_row;
  undefine r_bin; r_bin.valid := false;
  undefine queue;
  for i := 0 to QUEUE_DEPTH - 1 do queue[i].valid := false; end;
  queue_count := 0;
  rnd_afull := false;
  rnd_pending := false;
  ret_valid := false;
  undefine read_merge; read_merge.valid := false;
  pending_valid := false;
  undefine pending_row;
  for b: byte_t do
    sram[b] := false;
    reference[b] := false;
    unordered[b] := false;
    dont_care[b] := false;
  end;
  undefine expected;
end;

-- PROPERTIES

invariant "bank holds at most three render writes"
  held() <= 3;

liveness "render queue drains"
  queue_count = 0 & !r_bin.valid;

liveness "compute pipeline drains"
  !c_in.valid & !c_rm.valid & !c_is.valid & !c_bank.valid;
