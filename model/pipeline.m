-- Admission loop, ingress stages, branch queues and reclaimer, one rule per
-- clock cycle. Every register is updated from the values of the cycle before.
-- The upstream, the branch arbiters and the downstream links are free to do
-- anything legal in each cycle.

const
  VCS: 2;
  BRANCHES: 2;
  CELLS: 4;
  MAX_LEN: 1;
  QUEUE_LIMIT: 2;
  CREDIT_CAP: 2;
  MASKS: 4;

type
  vc_t: 0..VCS-1;
  vc_choice_t: 0..VCS;
  branch_t: 0..BRANCHES-1;
  cell_t: scalarset(CELLS);
  len_t: 1..MAX_LEN;
  count_t: 0..MAX_LEN;
  mask_t: 0..MASKS-1;
  refs_t: 0..BRANCHES+1;
  pool_t: 0..CELLS;
  slot_t: 0..QUEUE_LIMIT-1;
  queue_count_t: 0..QUEUE_LIMIT;

  descriptor_t: record
    valid: boolean;
    cell: cell_t;
    len: len_t;
  end;

  flit_register_t: record
    valid: boolean;
    vc: vc_t;
    head: boolean;
    tail: boolean;
    len: len_t;
    mask: mask_t;
    cell: cell_t;
  end;

  open_packet_t: record
    open: boolean;
    cell: cell_t;
    len: len_t;
    next: count_t;
  end;

  cell_record_t: record
    used: boolean;
    vc: vc_t;
    len: len_t;
    refs: refs_t;
    written: count_t;
    freeing: boolean;
    older: array[cell_t] of boolean;
  end;

  branch_queue_t: record
    head: descriptor_t;
    reading: descriptor_t;
    count: queue_count_t;
    entries: array[slot_t] of descriptor_t;
    seen: queue_count_t;
    popped: boolean;
  end;

  current_t: record
    active: boolean;
    vc: vc_t;
    cell: cell_t;
    len: len_t;
    next: count_t;
  end;

  branch_record_t: record
    queues: array[vc_t] of branch_queue_t;
    current: current_t;
    release: descriptor_t;
  end;

var
  -- admission
  free_count: pool_t;
  held: array[vc_t] of pool_t;
  outstanding: array[vc_t] of 0..CREDIT_CAP;
  credit_pulse: vc_choice_t;

  -- upstream and ingress
  upstream_credits: array[vc_t] of 0..CREDIT_CAP;
  upstream_open: array[vc_t] of count_t;
  captured: flit_register_t;
  placed: flit_register_t;
  ingress: array[vc_t] of open_packet_t;
  ingress_release: descriptor_t;

  -- cells and reclaimer
  cells: array[cell_t] of cell_record_t;

  -- branches
  branches: array[branch_t] of branch_record_t;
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

function may_grant(v: vc_t): boolean;
begin
  if outstanding[v] >= CREDIT_CAP then
    return false;
  end;
  if free_count < 1 + empty_vcs_other_than(v) then
    return false;
  end;
  for b: branch_t do
    if branches[b].queues[v].seen + outstanding[v] >= QUEUE_LIMIT then
      return false;
    end;
  end;
  return true;
end;

function useful_pick(b: branch_t; p: vc_choice_t): boolean;
begin
  if p = VCS then
    return true;
  end;
  if branches[b].current.active then
    return p = 0 & branches[b].current.next < cells[branches[b].current.cell].written;
  end;
  return branches[b].queues[p].head.valid & (p = 0 | !stalled);
end;

function descriptors(b: branch_t; v: vc_t): 0..QUEUE_LIMIT+2;
begin
  return branches[b].queues[v].count
    + (branches[b].queues[v].head.valid ? 1 : 0)
    + (branches[b].queues[v].reading.valid ? 1 : 0);
end;

function branch_references(c: cell_t): 0..BRANCHES*(VCS*(QUEUE_LIMIT+2)+2);
var n: 0..BRANCHES*(VCS*(QUEUE_LIMIT+2)+2);
begin
  n := 0;
  for b: branch_t do
    for v: vc_t do
      alias q: branches[b].queues[v] do
        if q.head.valid & q.head.cell = c then
          n := n + 1;
        end;
        if q.reading.valid & q.reading.cell = c then
          n := n + 1;
        end;
        for s: slot_t do
          if s < q.count & q.entries[s].cell = c then
            n := n + 1;
          end;
        end;
      end;
    end;
    if branches[b].current.active & branches[b].current.cell = c then
      n := n + 1;
    end;
    if branches[b].release.valid & branches[b].release.cell = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function ingress_holds(c: cell_t): boolean;
begin
  if placed.valid & placed.cell = c then
    return true;
  end;
  if ingress_release.valid & ingress_release.cell = c then
    return true;
  end;
  for v: vc_t do
    if ingress[v].open & ingress[v].cell = c then
      return true;
    end;
  end;
  return false;
end;

function pending_descriptors(c: cell_t): refs_t;
begin
  if placed.valid & placed.head & placed.cell = c then
    return population(placed.mask);
  end;
  return 0;
end;

function unused_cells(): pool_t;
var n: pool_t;
begin
  n := 0;
  for c: cell_t do
    if !cells[c].used then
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

function placed_head_of(v: vc_t): 0..1;
begin
  return (placed.valid & placed.head & placed.vc = v) ? 1 : 0;
end;

procedure clear_descriptor(var d: descriptor_t);
begin
  d.valid := false;
  undefine d.cell;
  undefine d.len;
end;

procedure clear_flit(var r: flit_register_t);
begin
  r.valid := false;
  undefine r.vc;
  undefine r.head;
  undefine r.tail;
  undefine r.len;
  undefine r.mask;
  undefine r.cell;
end;

procedure clear_cell(c: cell_t);
begin
  cells[c].used := false;
  cells[c].freeing := false;
  undefine cells[c].vc;
  undefine cells[c].len;
  undefine cells[c].refs;
  undefine cells[c].written;
  for d: cell_t do
    cells[c].older[d] := false;
    cells[d].older[c] := false;
  end;
end;

procedure clear_current(b: branch_t);
begin
  branches[b].current.active := false;
  undefine branches[b].current.vc;
  undefine branches[b].current.cell;
  undefine branches[b].current.len;
  undefine branches[b].current.next;
end;

procedure release(c: cell_t);
begin
  assert cells[c].used & !cells[c].freeing "release of a free cell";
  assert cells[c].refs > 0 "release of a cell at count zero";
  cells[c].refs := cells[c].refs - 1;
end;

-- one clock cycle
--   send: VC of the upstream flit, or VCS for an idle link
--   len, mask: of a head flit
--   grant: VC that admission grants, or VCS for none
--   pick0, pick1: per branch, VC to start or VCS to idle; an active branch
--   reads its next flit on 0 and idles on VCS

ruleset send: vc_choice_t; len: len_t; mask: mask_t; grant: vc_choice_t;
        pick0: vc_choice_t; pick1: vc_choice_t do
  rule "cycle"
    (send = VCS | upstream_open[send] > 0 | upstream_credits[send] > 0)
    & ((send != VCS & upstream_open[send] = 0) | (len = 1 & mask = 0))
    & (grant = VCS -> forall u: vc_t do !may_grant(u) end)
    & (grant != VCS -> may_grant(grant))
    & useful_pick(0, pick0)
    & useful_pick(1, pick1)
  ==>
  var frees: pool_t;
  var fresh: array[cell_t] of boolean;
  var freed: array[vc_t] of pool_t;
  var pick: vc_choice_t;
  var taken: boolean;
  var c: cell_t;
  var d: descriptor_t;
  var v: vc_t;
  begin

    -- free map and admission: this cycle's frees and grant

    frees := 0;
    for x: cell_t do
      fresh[x] := false;
    end;
    for u: vc_t do
      freed[u] := 0;
    end;
    for x: cell_t do
      if cells[x].freeing then
        assert cells[x].refs = 0 "freeing a referenced cell";
        assert branch_references(x) = 0 & !ingress_holds(x) "cell freed while referenced";
        frees := frees + 1;
        freed[cells[x].vc] := freed[cells[x].vc] + 1;
        clear_cell(x);
        fresh[x] := true;
      end;
    end;

    free_count := free_count + frees;
    for u: vc_t do
      held[u] := held[u] - freed[u];
    end;

    if grant != VCS then
      free_count := free_count - 1;
      held[grant] := held[grant] + 1;
      outstanding[grant] := outstanding[grant] + 1;
    end;

    -- upstream: credit pulse of the cycle before, then one flit

    if credit_pulse != VCS then
      upstream_credits[credit_pulse] := upstream_credits[credit_pulse] + 1;
    end;
    credit_pulse := grant;

    -- reclaimer: every release of the cycle before, several on one cell

    if ingress_release.valid then
      release(ingress_release.cell);
    end;
    for b: branch_t do
      if branches[b].release.valid then
        release(branches[b].release.cell);
      end;
    end;
    for x: cell_t do
      if cells[x].used & cells[x].refs = 0 then
        cells[x].freeing := true;
      end;
    end;
    clear_descriptor(ingress_release);
    for b: branch_t do
      clear_descriptor(branches[b].release);
    end;

    -- branches: queue pops of the cycle before reach admission

    for b: branch_t do
      for u: vc_t do
        if branches[b].queues[u].popped then
          branches[b].queues[u].seen := branches[b].queues[u].seen - 1;
          branches[b].queues[u].popped := false;
        end;
      end;
    end;

    -- branches: register read, packet start or flit read, next read

    for b: branch_t do
      pick := (b = 0) ? pick0 : pick1;
      alias br: branches[b] do

        for u: vc_t do
          alias q: br.queues[u] do
            if q.reading.valid then
              assert !q.head.valid "head register overwritten";
              q.head := q.reading;
              clear_descriptor(q.reading);
            end;
          end;
        end;

        if br.current.active then
          if pick != VCS then
            alias r: br.current do
              assert cells[r.cell].used & !cells[r.cell].freeing "read of a free cell";
              assert cells[r.cell].vc = r.vc & cells[r.cell].len = r.len "read of another packet's cell";
              if r.next < cells[r.cell].written then
                if r.next + 1 = r.len then
                  br.release.valid := true;
                  br.release.cell := r.cell;
                  undefine br.release.len;
                  clear_current(b);
                else
                  r.next := r.next + 1;
                end;
              end;
            end;
          end;
        elsif pick != VCS then
          alias q: br.queues[pick] do
            if q.head.valid & (pick = 0 | !stalled) then
              for x: cell_t do
                if q.reading.valid & q.reading.cell = x then
                  assert !cells[x].older[q.head.cell] "packets of one VC leave out of order";
                end;
                for s: slot_t do
                  if s < q.count & q.entries[s].cell = x then
                    assert !cells[x].older[q.head.cell] "packets of one VC leave out of order";
                  end;
                end;
              end;
              br.current.active := true;
              br.current.vc := pick;
              br.current.cell := q.head.cell;
              br.current.len := q.head.len;
              br.current.next := 0;
              clear_descriptor(q.head);
              q.popped := true;
            end;
          end;
        end;

        for u: vc_t do
          alias q: br.queues[u] do
            if !q.head.valid & !q.reading.valid & q.count > 0 then
              q.reading := q.entries[0];
              for s: slot_t do
                if s + 1 < q.count then
                  q.entries[s] := q.entries[s + 1];
                end;
              end;
              q.count := q.count - 1;
              clear_descriptor(q.entries[q.count]);
            end;
          end;
        end;

      end;
    end;

    -- ingress third stage: bank write, descriptors, tail release

    if placed.valid then
      v := placed.vc;
      c := placed.cell;
      assert cells[c].used & cells[c].vc = v "write into another packet's cell";
      cells[c].written := cells[c].written + 1;
      if placed.head then
        outstanding[v] := outstanding[v] - 1;
        for b: branch_t do
          if in_mask(placed.mask, b) then
            alias q: branches[b].queues[v] do
              d.valid := true;
              d.cell := c;
              d.len := placed.len;
              if !q.head.valid & !q.reading.valid & q.count = 0 then
                q.head := d;
              else
                assert q.count < QUEUE_LIMIT "descriptor queue overflow";
                q.entries[q.count] := d;
                q.count := q.count + 1;
              end;
              assert descriptors(b, v) <= QUEUE_LIMIT "descriptor queue overflow";
              assert q.seen < QUEUE_LIMIT "descriptor queue overflow";
              q.seen := q.seen + 1;
            end;
          end;
        end;
      end;
      if placed.tail then
        ingress_release.valid := true;
        ingress_release.cell := c;
        undefine ingress_release.len;
      end;
    end;
    clear_flit(placed);

    -- ingress second stage: a head takes a free cell

    if captured.valid then
      v := captured.vc;
      placed := captured;
      if captured.head then
        taken := false;
        for x: cell_t do
          if !taken & !cells[x].used & !fresh[x] then
            c := x;
            taken := true;
          end;
        end;
        assert taken "head arrival finds no free cell";
        cells[c].used := true;
        cells[c].vc := v;
        cells[c].len := captured.len;
        cells[c].refs := population(captured.mask) + 1;
        cells[c].written := 0;
        for x: cell_t do
          if cells[x].used & x != c & cells[x].vc = v then
            cells[x].older[c] := true;
          end;
        end;
        placed.cell := c;
        if !captured.tail then
          ingress[v].open := true;
          ingress[v].cell := c;
          ingress[v].len := captured.len;
          ingress[v].next := 1;
        end;
      else
        assert ingress[v].open "body flit without a head";
        placed.cell := ingress[v].cell;
        ingress[v].next := ingress[v].next + 1;
        if captured.tail then
          ingress[v].open := false;
          undefine ingress[v].cell;
          undefine ingress[v].len;
          undefine ingress[v].next;
        end;
      end;
    end;
    clear_flit(captured);

    -- ingress register: the upstream flit

    if send != VCS then
      captured.valid := true;
      captured.vc := send;
      if upstream_open[send] = 0 then
        upstream_credits[send] := upstream_credits[send] - 1;
        captured.head := true;
        captured.len := len;
        captured.mask := mask;
        upstream_open[send] := len - 1;
        captured.tail := len = 1;
      else
        captured.head := false;
        captured.tail := upstream_open[send] = 1;
        upstream_open[send] := upstream_open[send] - 1;
      end;
    end;

  end;
end;

-- reset, with VCs 1 and up stalled at every branch or at none

ruleset s: boolean do
  startstate "reset"
  begin
    free_count := CELLS;
    for v: vc_t do
      held[v] := 0;
      outstanding[v] := 0;
      upstream_credits[v] := 0;
      upstream_open[v] := 0;
      ingress[v].open := false;
      undefine ingress[v].cell;
      undefine ingress[v].len;
      undefine ingress[v].next;
    end;
    credit_pulse := VCS;
    clear_flit(captured);
    clear_flit(placed);
    clear_descriptor(ingress_release);
    for c: cell_t do
      clear_cell(c);
    end;
    for b: branch_t do
      for v: vc_t do
        alias q: branches[b].queues[v] do
          clear_descriptor(q.head);
          clear_descriptor(q.reading);
          q.count := 0;
          for t: slot_t do
            clear_descriptor(q.entries[t]);
          end;
          q.seen := 0;
          q.popped := false;
        end;
      end;
      clear_current(b);
      clear_descriptor(branches[b].release);
    end;
    stalled := s;
  end;
end;

-- ownership

invariant "reference count matches the references"
  forall c: cell_t do
    cells[c].used ->
      cells[c].refs
        = branch_references(c) + pending_descriptors(c) + (ingress_holds(c) ? 1 : 0)
  end;

invariant "free cells are referenced by nobody"
  forall c: cell_t do
    !cells[c].used -> (branch_references(c) = 0 & !ingress_holds(c))
  end;

invariant "free count is the free cells less the credits out"
  free_count + outstanding[0] + outstanding[1]
    = unused_cells() + placed_head_of(0) + placed_head_of(1);

invariant "each VC holds its credits and its cells"
  forall v: vc_t do
    held[v] + placed_head_of(v) = outstanding[v] + cells_of(v)
  end;

invariant "every VC that holds nothing finds a cell"
  free_count >= (held[0] = 0 ? 1 : 0) + (held[1] = 0 ? 1 : 0);

-- escape VC: only its own cap and queues can refuse it a credit

invariant "the pool never refuses the escape VC"
  free_count >= 1 + (held[1] = 0 ? 1 : 0) | held[0] > 0;

cover "VC 1 stalled everywhere with the pool at its reserve"
  stalled & held[1] = CELLS - 1 & free_count = 1 & held[0] = 0;
