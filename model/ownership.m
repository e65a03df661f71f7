-- Cell ownership and link credits of the replication buffer, as messages.
-- Every unit reacts to one message at a time in any order, and asserts that
-- the message is one it expects in its present state.

const
  VCS: 2;
  BRANCHES: 2;
  CELLS: 3;
  MAX_LEN: 2;
  QUEUE_LIMIT: 2;
  CREDIT_CAP: 2;
  MASKS: 4;

type
  vc_t: 0..VCS-1;
  branch_t: 0..BRANCHES-1;
  cell_t: scalarset(CELLS);
  flit_t: 0..MAX_LEN-1;
  len_t: 1..MAX_LEN;
  count_t: 0..MAX_LEN;
  slot_t: 0..QUEUE_LIMIT-1;
  queue_count_t: 0..QUEUE_LIMIT;
  mask_t: 0..MASKS-1;
  refs_t: 0..BRANCHES+1;
  pool_t: 0..CELLS;
  flit_state_t: enum { EMPTY, PENDING, RETIRED };

  descriptor_t: record
    cell: cell_t;
    len: len_t;
  end;

  cell_record_t: record
    used: boolean;
    vc: vc_t;
    len: len_t;
    refs: refs_t;
    flits: array[flit_t] of flit_state_t;
  end;

  open_packet_t: record
    open: boolean;
    cell: cell_t;
    len: len_t;
    next: count_t;
  end;

  queue_t: record
    count: queue_count_t;
    entries: array[slot_t] of descriptor_t;
  end;

  current_t: record
    active: boolean;
    vc: vc_t;
    cell: cell_t;
    len: len_t;
    next: count_t;
  end;

  branch_record_t: record
    queues: array[vc_t] of queue_t;
    current: current_t;
    release: array[cell_t] of boolean;
  end;

var
  cells: array[cell_t] of cell_record_t;
  upstream_credits: array[vc_t] of 0..CREDIT_CAP;
  ingress: array[vc_t] of open_packet_t;
  ingress_release: array[cell_t] of boolean;
  branches: array[branch_t] of branch_record_t;
  free_count: pool_t;
  held: array[vc_t] of pool_t;
  stalled: boolean;

-- helpers

function in_mask(m: mask_t; b: branch_t): boolean;
begin
  return (m / (1 << b)) % 2 = 1;
end;

function population(m: mask_t): refs_t;
var n: refs_t;
begin
  n := 0;
  for b: branch_t do
    if in_mask(m, b) then
      n := n + 1;
    end;
  end;
  return n;
end;

function empty_vcs_other_than(v: vc_t): pool_t;
var n: pool_t;
begin
  n := 0;
  for u: vc_t do
    if u != v & held[u] = 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

function retired_prefix(c: cell_t): count_t;
var n: count_t;
var stop: boolean;
begin
  n := 0;
  stop := false;
  for f: flit_t do
    if !stop & f < cells[c].len & cells[c].flits[f] = RETIRED then
      n := n + 1;
    else
      stop := true;
    end;
  end;
  return n;
end;

function ingress_holds(c: cell_t): boolean;
begin
  if ingress_release[c] then
    return true;
  end;
  for v: vc_t do
    if ingress[v].open & ingress[v].cell = c then
      return true;
    end;
  end;
  return cells[c].used & retired_prefix(c) < cells[c].len;
end;

function branch_references(c: cell_t): refs_t;
var n: 0..BRANCHES*(VCS*QUEUE_LIMIT+2);
begin
  n := 0;
  for b: branch_t do
    for v: vc_t do
      for s: slot_t do
        if s < branches[b].queues[v].count & branches[b].queues[v].entries[s].cell = c then
          n := n + 1;
        end;
      end;
    end;
    if branches[b].current.active & branches[b].current.cell = c then
      n := n + 1;
    end;
    if branches[b].release[c] then
      n := n + 1;
    end;
  end;
  assert n <= BRANCHES "a branch holds a cell twice";
  return n;
end;

procedure clear_cell(c: cell_t);
begin
  cells[c].used := false;
  undefine cells[c].vc;
  undefine cells[c].len;
  undefine cells[c].refs;
  undefine cells[c].flits;
end;

procedure release(c: cell_t);
begin
  assert cells[c].used "release of a free cell";
  assert cells[c].refs > 0 "release of a cell at count zero";
  cells[c].refs := cells[c].refs - 1;
end;

function used_cells(): pool_t;
var n: pool_t;
begin
  n := 0;
  for c: cell_t do
    if cells[c].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function cells_of(v: vc_t): pool_t;
var n: pool_t;
begin
  n := 0;
  for c: cell_t do
    if cells[c].used & cells[c].vc = v then
      n := n + 1;
    end;
  end;
  return n;
end;

function credits_out(): 0..VCS*CREDIT_CAP;
var n: 0..VCS*CREDIT_CAP;
begin
  n := 0;
  for v: vc_t do
    n := n + upstream_credits[v];
  end;
  return n;
end;

function empty_vcs(): pool_t;
var n: pool_t;
begin
  n := 0;
  for v: vc_t do
    if held[v] = 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

-- admission: credit grant to the upstream

ruleset v: vc_t do
  rule "credit grant"
    upstream_credits[v] < CREDIT_CAP
    & free_count >= 1 + empty_vcs_other_than(v)
    & forall b: branch_t do
        branches[b].queues[v].count + upstream_credits[v] < QUEUE_LIMIT
      end
  ==>
  begin
    upstream_credits[v] := upstream_credits[v] + 1;
    free_count := free_count - 1;
    held[v] := held[v] + 1;
  end;
end;

-- ingress: head arrival takes a cell and queues the descriptors

ruleset v: vc_t; l: len_t; m: mask_t do
  rule "head arrival"
    upstream_credits[v] > 0 & !ingress[v].open
  ==>
  var taken: boolean;
  var c: cell_t;
  begin
    upstream_credits[v] := upstream_credits[v] - 1;

    taken := false;
    for d: cell_t do
      if !taken & !cells[d].used then
        c := d;
        taken := true;
      end;
    end;
    assert taken "head arrival finds no free cell";

    cells[c].used := true;
    cells[c].vc := v;
    cells[c].len := l;
    cells[c].refs := population(m) + 1;
    for f: flit_t do
      cells[c].flits[f] := EMPTY;
    end;
    cells[c].flits[0] := PENDING;

    for b: branch_t do
      if in_mask(m, b) then
        alias q: branches[b].queues[v] do
          assert q.count < QUEUE_LIMIT "descriptor queue overflow";
          q.entries[q.count].cell := c;
          q.entries[q.count].len := l;
          q.count := q.count + 1;
        end;
      end;
    end;

    if l > 1 then
      ingress[v].open := true;
      ingress[v].cell := c;
      ingress[v].len := l;
      ingress[v].next := 1;
    end;
  end;
end;

-- ingress: body flit arrival, write request

ruleset v: vc_t do
  rule "flit arrival"
    ingress[v].open
  ==>
  begin
    alias p: ingress[v]; f: ingress[v].next do
      assert cells[p.cell].used & cells[p.cell].vc = v "flit write into a cell that is not the packet's";
      assert cells[p.cell].flits[f] = EMPTY "flit written twice";
      cells[p.cell].flits[f] := PENDING;
      if f + 1 = p.len then
        p.open := false;
        undefine p.cell;
        undefine p.len;
        undefine p.next;
      else
        p.next := f + 1;
      end;
    end;
  end;
end;

-- bank: write retirement, in any order

ruleset c: cell_t; f: flit_t do
  rule "write retirement"
    cells[c].used & cells[c].flits[f] = PENDING
  ==>
  begin
    cells[c].flits[f] := RETIRED;
    if retired_prefix(c) = cells[c].len then
      assert !ingress_release[c] "ingress released twice";
      ingress_release[c] := true;
    end;
  end;
end;

-- reclaimer: ingress release

ruleset c: cell_t do
  rule "ingress release"
    ingress_release[c]
  ==>
  begin
    release(c);
    ingress_release[c] := false;
  end;
end;

-- branch: start a packet with credits for all of it

ruleset b: branch_t; v: vc_t do
  rule "packet start"
    !branches[b].current.active
    & branches[b].queues[v].count > 0
    & (v = 0 | !stalled)
  ==>
  begin
    alias br: branches[b]; q: branches[b].queues[v] do
      br.current.active := true;
      br.current.vc := v;
      br.current.cell := q.entries[0].cell;
      br.current.len := q.entries[0].len;
      br.current.next := 0;
      for s: slot_t do
        if s + 1 < q.count then
          q.entries[s] := q.entries[s + 1];
        end;
      end;
      q.count := q.count - 1;
      undefine q.entries[q.count];
    end;
  end;
end;

-- branch: read of one flit, then release after the last one

ruleset b: branch_t do
  rule "flit read"
    branches[b].current.active
    & branches[b].current.next < retired_prefix(branches[b].current.cell)
  ==>
  begin
    alias r: branches[b].current; c: branches[b].current.cell do
      assert cells[c].used "read of a free cell";
      assert cells[c].vc = r.vc & cells[c].len = r.len "read of another packet's cell";
      assert cells[c].flits[r.next] = RETIRED "read of a flit whose write has not retired";
      if r.next + 1 = r.len then
        assert !branches[b].release[c] "branch released a cell twice";
        branches[b].release[c] := true;
        r.active := false;
        undefine r.vc;
        undefine r.cell;
        undefine r.len;
        undefine r.next;
      else
        r.next := r.next + 1;
      end;
    end;
  end;
end;

-- reclaimer: branch release

ruleset b: branch_t; c: cell_t do
  rule "branch release"
    branches[b].release[c]
  ==>
  begin
    release(c);
    branches[b].release[c] := false;
  end;
end;

-- reclaimer: free at count zero

ruleset c: cell_t do
  rule "cell free"
    cells[c].used & cells[c].refs = 0
  ==>
  begin
    assert !ingress_holds(c) "cell freed before its last write";
    assert branch_references(c) = 0 "cell freed while a branch refers to it";
    held[cells[c].vc] := held[cells[c].vc] - 1;
    free_count := free_count + 1;
    clear_cell(c);
  end;
end;

-- reset, with VC 1 stalled at every branch or at none

ruleset s: boolean do
  startstate "reset"
  begin
    for c: cell_t do
      clear_cell(c);
      ingress_release[c] := false;
    end;
    for v: vc_t do
      upstream_credits[v] := 0;
      ingress[v].open := false;
      undefine ingress[v].cell;
      undefine ingress[v].len;
      undefine ingress[v].next;
      held[v] := 0;
    end;
    for b: branch_t do
      for v: vc_t do
        branches[b].queues[v].count := 0;
        undefine branches[b].queues[v].entries;
      end;
      branches[b].current.active := false;
      undefine branches[b].current.vc;
      undefine branches[b].current.cell;
      undefine branches[b].current.len;
      undefine branches[b].current.next;
      for c: cell_t do
        branches[b].release[c] := false;
      end;
    end;
    free_count := CELLS;
    stalled := s;
  end;
end;

-- ownership

invariant "reference count matches the references"
  forall c: cell_t do
    cells[c].used ->
      cells[c].refs = branch_references(c) + (ingress_holds(c) ? 1 : 0)
  end;

invariant "free cells are referenced by nobody"
  forall c: cell_t do
    !cells[c].used -> (branch_references(c) = 0 & !ingress_holds(c))
  end;

invariant "free count is the free cells less the credits out"
  free_count + credits_out() = CELLS - used_cells();

invariant "each VC holds its credits and its cells"
  forall v: vc_t do
    held[v] = upstream_credits[v] + cells_of(v)
  end;

invariant "every VC that holds nothing finds a cell"
  free_count >= empty_vcs();

-- deadlock freedom

liveness "the escape VC keeps moving"
  exists b: branch_t do
    branches[b].current.active & branches[b].current.vc = 0
  end;

liveness "the pool drains when no branch is stalled"
  stalled | (forall c: cell_t do !cells[c].used end);

cover "VC 1 stalled everywhere with the pool at its reserve"
  stalled & held[1] = CELLS - 1 & free_count = 1 & held[0] = 0;
