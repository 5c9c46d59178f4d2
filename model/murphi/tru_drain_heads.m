-- Cobaltite-TRU drain head-buffer model

const
  SLOTS: 4;
  WARPS: 2;
  BANKS: 2;
  MAX_UNITS: 2;
  KINDS: 2;
  FIRST_BANK: 0;
  GRANT_STAGES: 3;

type
  slot_t: 0..SLOTS-1;
  warp_t: scalarset(WARPS);
  bank_t: 0..BANKS-1;
  unit_count_t: 0..MAX_UNITS;
  kind_t: 0..KINDS-1;
  entry_index_t: 0..1;
  occupancy_t: 0..2;
  order_count_t: 0..SLOTS;
  order_position_t: 0..SLOTS+1;
  stage_t: 1..GRANT_STAGES;

  -- environment choices for one cycle, 0 for none
  alloc_choice_t: 0..KINDS;
  quad_choice_t: 0..SLOTS;

  tracker_t: record
    allocated: boolean;
    expected: boolean;
    arrived: boolean;
    complete: boolean;
  end;

  new_register_t: record
    valid: boolean;
    slot: slot_t;
    warp: warp_t;
    kind: kind_t;
  end;

  slot_register_t: record
    valid: boolean;
    slot: slot_t;
  end;

  link_t: record
    valid: boolean;
    slot: slot_t;
    next: slot_t;
  end;

  fill_t: record
    valid: boolean;
    late: boolean;
    warp: warp_t;
    slot: slot_t;
    kind: kind_t;
  end;

  -- A head-buffer entry keeps the units still to pick and the bank of its
  -- register field, which steps with every pick of the slot.
  entry_t: record
    slot: slot_t;
    units: unit_count_t;
    bank: bank_t;
    complete: boolean;
  end;

  warp_state_t: record
    list_empty: boolean;
    list_head: slot_t;
    list_tail: slot_t;
    count: occupancy_t;
    head: entry_index_t;
    entry: array [entry_index_t] of entry_t;
    front_ready: boolean;
    front_write: boolean;
    front_last: boolean;
    front_bank: bank_t;
    picked_head: entry_index_t;
  end;

  grant_t: record
    valid: boolean;
    warp: warp_t;
    slot: slot_t;
    last: boolean;
  end;

  unit_t: record
    free: array [slot_t] of boolean;
    ready: boolean;
    offer: slot_t;
    new: new_register_t;
    allocated: slot_register_t;
    tracker: array [slot_t] of tracker_t;
    done: slot_register_t;
    metadata: array [slot_t] of kind_t;
    next_slot: array [slot_t] of slot_t;
    link: link_t;
    warps: array [warp_t] of warp_state_t;
    fill: fill_t;
    pick_pointer: warp_t;
    grants: array [stage_t] of grant_t;
  end;

  order_t: record
    entries: array [0..SLOTS-1] of slot_t;
    count: order_count_t;
  end;

var
  -- drain registers, tables and metadata memory
  unit: unit_t;

  -- filter pipeline and issue-stage view
  owner_kind: array [slot_t] of kind_t;
  picked: array [slot_t] of unit_count_t;
  owed: array [slot_t] of boolean;
  order: array [warp_t] of order_t;

-- Instruction kinds
--   0: one quad expected, two units, first register on FIRST_BANK
--   1: no lane enabled, complete at allocation and nothing to write
function KindExpects(kind: kind_t): boolean;
begin
  return kind = 0;
end;

function KindUnits(kind: kind_t): unit_count_t;
begin
  if kind = 0 then
    return 2;
  end;
  return 0;
end;

-- The other of the two warps, next in round-robin order
function Other(w: warp_t): warp_t;
var
  result: warp_t;
begin
  for v: warp_t do
    if v != w then
      result := v;
    end;
  end;
  return result;
end;

-- The qa register holds a quad three cycles after its port cycle, and the port
-- takes it from the allocation cycle t on, so the check is in t+3 or later.
function QuadCheckable(s: slot_t): boolean;
begin
  return owed[s] & !(unit.new.valid & unit.new.slot = s) & !(unit.allocated.valid & unit.allocated.slot = s);
end;

function NothingOwed(): boolean;
begin
  return forall s: slot_t do !owed[s] end;
end;

function AllFree(): boolean;
begin
  return forall s: slot_t do unit.free[s] end;
end;

-- Pick arbiter outcome under the bank filter
function Ready(w: warp_t): boolean;
begin
  return unit.warps[w].front_ready;
end;

function NeedsBank(w: warp_t): boolean;
begin
  return unit.warps[w].front_ready & unit.warps[w].front_write;
end;

-- With every bank free the arbiter grants the first ready warp from its pointer.
function FreeBankPickValid(): boolean;
begin
  return exists w: warp_t do Ready(w) end;
end;

function FreeBankPickWarp(): warp_t;
begin
  if Ready(unit.pick_pointer) then
    return unit.pick_pointer;
  end;
  return Other(unit.pick_pointer);
end;

-- Whether some rf_busy value makes the arbiter grant this warp, or none. The
-- bank input is folded into the choice, so each distinct grant is explored once.
function PickPossible(valid: boolean; chosen: warp_t): boolean;
var
  ahead: warp_t;
begin
  if !valid then
    return forall w: warp_t do !Ready(w) | NeedsBank(w) end;
  end;
  if !Ready(chosen) then
    return false;
  end;
  if chosen = unit.pick_pointer then
    return true;
  end;
  ahead := unit.pick_pointer;
  if Ready(ahead) then
    if !NeedsBank(ahead) then
      return false;
    end;
    if NeedsBank(chosen) & unit.warps[ahead].front_bank = unit.warps[chosen].front_bank then
      return false;
    end;
  end;
  return true;
end;

function EntryValid(warp: warp_state_t; i: entry_index_t): boolean;
begin
  return warp.count = 2 | (warp.count = 1 & warp.head = i);
end;

function GrantPending(s: slot_t): boolean;
begin
  return exists k: stage_t do unit.grants[k].valid & unit.grants[k].slot = s end;
end;

-- Next queued slot, with the link register forwarded ahead of the table
function NextQueued(s: slot_t): slot_t;
begin
  if unit.link.valid & unit.link.slot = s then
    return unit.link.next;
  end;
  return unit.next_slot[s];
end;

function FillRefill(w: warp_t): boolean;
begin
  return unit.fill.valid & !unit.fill.late & unit.fill.warp = w;
end;

function FillHeld(w: warp_t): occupancy_t;
begin
  if unit.fill.valid & unit.fill.warp = w then
    return 1;
  end;
  return 0;
end;

-- The head register lags by one refill while the warp's own refill is in the
-- fill stage, and the list then starts at the next slot of the fill.
function QueueHead(w: warp_t): slot_t;
begin
  if FillRefill(w) then
    return NextQueued(unit.fill.slot);
  end;
  return unit.warps[w].list_head;
end;

-- The warp's slots, front entry first, then the fill in flight, the queued
-- list and the allocation register, must be exactly its allocation order.
function OrderHeld(w: warp_t): boolean;
var
  position: order_position_t;
  index: entry_index_t;
  s: slot_t;
  steps: order_position_t;
  reached: boolean;
begin
  position := 0;
  for k: 0..1 do
    if k < unit.warps[w].count then
      index := (unit.warps[w].head + k) % 2;
      if position >= order[w].count then
        return false;
      end;
      if order[w].entries[position] != unit.warps[w].entry[index].slot then
        return false;
      end;
      position := position + 1;
    end;
  end;
  if unit.fill.valid & unit.fill.warp = w then
    if position >= order[w].count then
      return false;
    end;
    if order[w].entries[position] != unit.fill.slot then
      return false;
    end;
    position := position + 1;
  end;
  if !unit.warps[w].list_empty then
    s := QueueHead(w);
    reached := false;
    steps := 0;
    while !reached do
      if position >= order[w].count | steps >= SLOTS then
        return false;
      end;
      if order[w].entries[position] != s then
        return false;
      end;
      position := position + 1;
      steps := steps + 1;
      if s = unit.warps[w].list_tail then
        reached := true;
      else
        s := NextQueued(s);
      end;
    end;
  end;
  if unit.new.valid & unit.new.warp = w then
    if position >= order[w].count then
      return false;
    end;
    if order[w].entries[position] != unit.new.slot then
      return false;
    end;
    position := position + 1;
  end;
  return position = order[w].count;
end;

-- The oldest slot of the warp is complete as the pick sees it, one cycle after
-- the tracker. A slot in the allocation register has no tracker state yet.
function OldestCompleteSeen(w: warp_t): boolean;
var
  s: slot_t;
begin
  if order[w].count = 0 then
    return false;
  end;
  s := order[w].entries[0];
  if unit.new.valid & unit.new.slot = s then
    return false;
  end;
  return unit.tracker[s].complete & !(unit.done.valid & unit.done.slot = s);
end;

function OldestAtReadyFront(w: warp_t): boolean;
begin
  return unit.warps[w].count > 0 & unit.warps[w].front_ready &
         unit.warps[w].entry[unit.warps[w].head].slot = order[w].entries[0];
end;

procedure ClearEntry(var entry: entry_t);
begin
  undefine entry.slot;
  undefine entry.units;
  undefine entry.bank;
  undefine entry.complete;
end;

procedure LoadEntry(var entry: entry_t; s: slot_t; kind: kind_t; complete: boolean);
begin
  entry.slot := s;
  entry.units := KindUnits(kind);
  if KindUnits(kind) > 0 then
    entry.bank := FIRST_BANK;
  else
    undefine entry.bank;
  end;
  entry.complete := complete;
end;

procedure ClearTracker(var tracker: tracker_t);
begin
  tracker.allocated := false;
  undefine tracker.expected;
  undefine tracker.arrived;
  undefine tracker.complete;
end;

procedure ClearGrant(var grant: grant_t);
begin
  grant.valid := false;
  undefine grant.warp;
  undefine grant.slot;
  undefine grant.last;
end;

procedure ClearFill(var fill: fill_t);
begin
  fill.valid := false;
  undefine fill.late;
  undefine fill.warp;
  undefine fill.slot;
  undefine fill.kind;
end;

startstate "reset"
begin
  undefine unit;
  for s: slot_t do
    unit.free[s] := true;
    ClearTracker(unit.tracker[s]);
    undefine owner_kind[s];
    undefine picked[s];
    owed[s] := false;
  end;
  unit.ready := true;
  unit.offer := 0;
  unit.new.valid := false;
  unit.allocated.valid := false;
  unit.done.valid := false;
  unit.link.valid := false;
  for w: warp_t do
    unit.warps[w].list_empty := true;
    unit.warps[w].count := 0;
    unit.warps[w].head := 0;
    unit.warps[w].front_ready := false;
    order[w].count := 0;
    undefine order[w].entries;
    unit.pick_pointer := w;
  end;
  ClearFill(unit.fill);
  for k: stage_t do
    ClearGrant(unit.grants[k]);
  end;
end;

-- One clock cycle. Every register reads the copy taken at the start of the
-- cycle, as the flops of tru_drain, tru_drain_warp and tru_drain_arbiter do.
-- A choice of none takes the warp at the pick pointer, so that it is made once.
ruleset alloc_warp: warp_t; alloc_choice: alloc_choice_t; quad_choice: quad_choice_t;
        pick_warp: warp_t; pick_valid: boolean do
  rule "cycle"
    (alloc_choice = 0 -> alloc_warp = unit.pick_pointer) &
    (alloc_choice = 0 | unit.ready) &
    (quad_choice = 0 | QuadCheckable(quad_choice - 1)) &
    (pick_valid | pick_warp = unit.pick_pointer) &
    PickPossible(pick_valid, pick_warp)
  ==>
  var
    old: unit_t;
    quiet: boolean;
    take: boolean;
    taken: slot_t;
    alloc_kind: kind_t;
    check: slot_register_t;
    quad_accept: boolean;
    slot_done: boolean;
    new_empty: boolean;
    front_valid: array [warp_t] of boolean;
    back_valid: array [warp_t] of boolean;
    alloc_hit: array [warp_t] of boolean;
    fill_push: array [warp_t] of boolean;
    fill_refill: array [warp_t] of boolean;
    grant: array [warp_t] of boolean;
    pop: array [warp_t] of boolean;
    advance: array [warp_t] of boolean;
    refill_take: array [warp_t] of boolean;
    bypass: array [warp_t] of boolean;
    late_bypass: array [warp_t] of boolean;
    append: array [warp_t] of boolean;
    link_write: array [warp_t] of boolean;
    push: array [warp_t] of boolean;
    push_slot: array [warp_t] of slot_t;
    push_kind: array [warp_t] of kind_t;
    push_complete: array [warp_t] of boolean;
    head_now: array [warp_t] of slot_t;
    single: array [warp_t] of boolean;
    hit: array [warp_t] of array [entry_index_t] of boolean;
    late_any: boolean;
    refill_any: boolean;
    refill_slot: slot_t;
    pick_slot: slot_t;
    pick_read: boolean;
    pick_last: boolean;
    front: entry_index_t;
    back: entry_index_t;
    write_index: entry_index_t;
    held_slot: slot_t;
    release: grant_t;
    read: grant_t;
    old_free: array [slot_t] of boolean;
  begin
    old := unit;

    -- A cycle with no allocation, no quad and every bank free, once nothing is
    -- owed, must change the state or find every slot free.
    quiet := alloc_choice = 0 & quad_choice = 0 & NothingOwed() & pick_valid = FreeBankPickValid() &
             (!pick_valid | pick_warp = FreeBankPickWarp());

    -- decode environment inputs
    take := alloc_choice > 0;
    if take then
      alloc_kind := alloc_choice - 1;
      taken := old.offer;
    end;
    check.valid := quad_choice > 0;
    if check.valid then
      check.slot := quad_choice - 1;
    else
      undefine check.slot;
    end;

    -- check the quad from the qa register, the only quad of its slot
    quad_accept := false;
    if check.valid then
      quad_accept := old.tracker[check.slot].allocated &
                     old.tracker[check.slot].expected &
                     !old.tracker[check.slot].arrived;
      assert quad_accept "owed quad dropped by the quad check";
    end;
    slot_done := quad_accept;
    if old.new.valid then
      new_empty := !KindExpects(old.new.kind);
    end;

    -- evaluate each warp's order list and head buffer
    for w: warp_t do
      front_valid[w] := old.warps[w].count > 0;
      back_valid[w] := old.warps[w].count = 2;
      alloc_hit[w] := old.new.valid & old.new.warp = w;
      fill_push[w] := old.fill.valid & old.fill.warp = w;
      fill_refill[w] := fill_push[w] & !old.fill.late;
      grant[w] := pick_valid & pick_warp = w;
      pop[w] := grant[w] & old.warps[w].front_last;
      advance[w] := grant[w] & !old.warps[w].front_last;
      refill_take[w] := pop[w] & !old.warps[w].list_empty;
      bypass[w] := alloc_hit[w] & old.warps[w].list_empty & !back_valid[w] & !fill_push[w];
      late_bypass[w] := alloc_hit[w] & old.warps[w].list_empty & !bypass[w] & pop[w];
      append[w] := alloc_hit[w] & !bypass[w] & !late_bypass[w];
      link_write[w] := append[w] & !old.warps[w].list_empty;
      push[w] := bypass[w] | fill_push[w];

      -- The fill stage takes the completion from the tracker, which already
      -- holds every completion that is in the completion register.
      if fill_push[w] then
        push_slot[w] := old.fill.slot;
        push_kind[w] := old.fill.kind;
        push_complete[w] := old.tracker[old.fill.slot].complete;
      elsif bypass[w] then
        push_slot[w] := old.new.slot;
        push_kind[w] := old.new.kind;
        push_complete[w] := new_empty;
      end;

      -- take the list head, or the next slot of the warp's own refill in the fill stage
      single[w] := false;
      if !old.warps[w].list_empty then
        if fill_refill[w] then
          if !(old.link.valid & old.link.slot = old.fill.slot) then
            assert !isundefined(old.next_slot[old.fill.slot]) "fill follows a link that is not written";
          end;
          head_now[w] := NextQueued(old.fill.slot);
        else
          head_now[w] := old.warps[w].list_head;
        end;
        single[w] := head_now[w] = old.warps[w].list_tail;
      end;

      for i: entry_index_t do
        hit[w][i] := old.done.valid & EntryValid(old.warps[w], i) & old.done.slot = old.warps[w].entry[i].slot;
      end;
      assert !push[w] | !back_valid[w] "push into a full head buffer";
    end;

    -- pick one warp head and check it against the issue order
    if pick_valid then
      front := old.warps[pick_warp].head;
      assert front_valid[pick_warp] "pick of an empty head buffer";
      pick_slot := old.warps[pick_warp].entry[front].slot;
      assert order[pick_warp].count > 0 & order[pick_warp].entries[0] = pick_slot "slot picked out of warp order";
      assert !old.free[pick_slot] & !isundefined(owner_kind[pick_slot]) &
             (old.tracker[pick_slot].allocated | (old.allocated.valid & old.allocated.slot = pick_slot))
        "pick of a slot that is not held";
      assert old.tracker[pick_slot].complete "pick of a slot whose last quad is not yet checked";
      assert !(old.done.valid & old.done.slot = pick_slot)
        "pick in the cycle that the completion reaches the head buffer";
      assert old.warps[pick_warp].front_write = (old.warps[pick_warp].entry[front].units > 0) &
             old.warps[pick_warp].front_last = (old.warps[pick_warp].entry[front].units <= 1)
        "head-buffer front flags disagree with the front entry";
      pick_read := old.warps[pick_warp].front_write;
      pick_last := old.warps[pick_warp].front_last;
      if pick_read then
        assert picked[pick_slot] < KindUnits(owner_kind[pick_slot]) "register picked twice";
        assert old.warps[pick_warp].front_bank = (FIRST_BANK + picked[pick_slot]) % BANKS
          "bank filter tests the wrong register";
        assert pick_last = (picked[pick_slot] + 1 = KindUnits(owner_kind[pick_slot])) "last register of a slot misjudged";
      else
        assert KindUnits(owner_kind[pick_slot]) = 0 & pick_last "slot with registers picked as having none";
      end;
    end;

    -- Issue the refill read of the warp that the pick pops, from its list head.
    -- The late bypass needs the fill stage in the next cycle, and the pick that
    -- allows it pops a warp with nothing queued.
    refill_any := pick_valid & refill_take[pick_warp];
    late_any := exists w: warp_t do late_bypass[w] end;
    assert !(refill_any & late_any) "refill and late bypass meet in the fill stage";
    if refill_any then
      refill_slot := head_now[pick_warp];
      assert !isundefined(old.metadata[refill_slot]) "refill read of metadata that is not written";
      assert old.metadata[refill_slot] = owner_kind[refill_slot] "refill read of another allocation's metadata";
    end;

    -- record the collisions that the checks must reach
    cover "refill issued in two consecutive cycles by one warp"
      refill_any & fill_refill[pick_warp];
    cover "late bypass past a head buffer with two entries"
      exists w: warp_t do late_bypass[w] & back_valid[w] end;
    cover "late bypass past one entry and a fill landing in the same cycle"
      exists w: warp_t do late_bypass[w] & fill_push[w] end;
    cover "bypass in the same cycle as another warp's fill"
      exists w: warp_t do bypass[w] & old.fill.valid & old.fill.warp != w end;
    cover "allocation bypasses into the second head-buffer entry"
      exists w: warp_t do bypass[w] & front_valid[w] end;
    cover "allocation appended behind a fill landing in its own warp"
      exists w: warp_t do append[w] & old.warps[w].list_empty & fill_push[w] end;
    cover "allocation appended behind a full head buffer"
      exists w: warp_t do append[w] & old.warps[w].list_empty & back_valid[w] end;
    cover "fill takes its next slot from the link register"
      exists w: warp_t do fill_refill[w] & !old.warps[w].list_empty & old.link.valid & old.link.slot = old.fill.slot end;
    cover "allocation appended while the pick takes the last queued slot"
      exists w: warp_t do refill_take[w] & single[w] & append[w] end;
    cover "fill of a slot whose completion is in the completion register"
      old.fill.valid & old.done.valid & old.done.slot = old.fill.slot;
    cover "quad of a slot checked in the cycle of its fill"
      old.fill.valid & quad_accept & check.slot = old.fill.slot;
    cover "completion reaches the second head-buffer entry"
      exists w: warp_t do back_valid[w] & hit[w][(old.warps[w].head + 1) % 2] end;
    cover "pop and fill of one warp in one cycle"
      exists w: warp_t do pop[w] & fill_push[w] end;
    cover "pop and bypass of one warp in one cycle"
      exists w: warp_t do pop[w] & bypass[w] end;
    cover "every slot held by one warp"
      exists w: warp_t do order[w].count = SLOTS end;
    cover "completion marks the front entry ready, so it can be picked in the next cycle"
      exists w: warp_t do front_valid[w] & hit[w][old.warps[w].head] & !old.warps[w].front_ready end;
    cover "pick passes over a warp whose bank is busy"
      pick_valid & pick_warp != old.pick_pointer & Ready(old.pick_pointer) & NeedsBank(old.pick_pointer);
    cover "both warps have a slot ready"
      forall w: warp_t do Ready(w) end;
    cover "slot with nothing to write picked ahead of a queued slot of its warp"
      pick_valid & !pick_read & order[pick_warp].count >= 2;
    cover "slot picked for its second register"
      pick_valid & pick_read & picked[pick_slot] = 1;
    cover "slot with nothing to write picked before the tracker marks it allocated"
      pick_valid & !old.tracker[pick_slot].allocated;

    -- read the picked slot back from its entry, cycle g+1
    if old.grants[1].valid then
      held_slot := old.warps[old.grants[1].warp].entry[old.warps[old.grants[1].warp].picked_head].slot;
      assert held_slot = old.grants[1].slot "read request carries another slot than the pick";
    end;

    -- read edge of the grant in g+3, then release of its slot
    read := old.grants[GRANT_STAGES];
    if read.valid then
      assert !old.free[read.slot] & old.tracker[read.slot].allocated & !isundefined(owner_kind[read.slot])
        "read of a slot that is not held";
    end;
    release := read;
    if !release.valid | !release.last then
      ClearGrant(release);
    end;

    -- update free list and offer
    old_free := old.free;
    if take then
      assert old.free[taken] & isundefined(owner_kind[taken]) "slot allocated while its previous owner still holds it";
      assert !GrantPending(taken) "slot allocated while a read of it is pending";
      assert !owed[taken] "slot allocated while the quad of its previous owner is owed";
      unit.free[taken] := false;
      old_free[taken] := false;
    end;
    if release.valid then
      unit.free[release.slot] := true;
    end;
    unit.ready := false;
    undefine unit.offer;
    for s: slot_t do
      if !unit.ready & old_free[s] then
        unit.ready := true;
        unit.offer := s;
      end;
    end;

    -- register the accepted allocation
    unit.new.valid := take;
    if take then
      unit.new.slot := taken;
      unit.new.warp := alloc_warp;
      unit.new.kind := alloc_kind;
    else
      undefine unit.new.slot;
      undefine unit.new.warp;
      undefine unit.new.kind;
    end;

    -- mark a slot allocated one cycle after its allocation register
    unit.allocated.valid := old.new.valid;
    if old.new.valid then
      unit.allocated.slot := old.new.slot;
    else
      undefine unit.allocated.slot;
    end;
    if old.allocated.valid then
      unit.tracker[old.allocated.slot].allocated := true;
    end;

    -- complete and release slots
    if old.new.valid then
      unit.tracker[old.new.slot].expected := KindExpects(old.new.kind);
      unit.tracker[old.new.slot].arrived := false;
      unit.tracker[old.new.slot].complete := new_empty;
    end;
    if quad_accept then
      unit.tracker[check.slot].arrived := true;
      unit.tracker[check.slot].complete := slot_done;
    end;
    if release.valid then
      assert !(old.allocated.valid & old.allocated.slot = release.slot) "slot marked allocated in the cycle of its release";
      ClearTracker(unit.tracker[release.slot]);
    end;

    -- register the completion
    unit.done.valid := slot_done;
    if slot_done then
      unit.done.slot := check.slot;
    else
      undefine unit.done.slot;
    end;

    -- write metadata and the link registered last cycle
    if old.new.valid then
      unit.metadata[old.new.slot] := old.new.kind;
    end;
    if old.link.valid then
      unit.next_slot[old.link.slot] := old.link.next;
    end;
    unit.link.valid := exists w: warp_t do link_write[w] end;
    if unit.link.valid then
      unit.link.slot := old.warps[old.new.warp].list_tail;
      unit.link.next := old.new.slot;
    else
      undefine unit.link.slot;
      undefine unit.link.next;
    end;

    -- Load the fill stage from the metadata read, which returns the word as it
    -- was before this edge's write, or from the allocation register.
    if refill_any then
      unit.fill.valid := true;
      unit.fill.late := false;
      unit.fill.warp := pick_warp;
      unit.fill.slot := refill_slot;
      unit.fill.kind := old.metadata[refill_slot];
    elsif late_any then
      unit.fill.valid := true;
      unit.fill.late := true;
      unit.fill.warp := old.new.warp;
      unit.fill.slot := old.new.slot;
      unit.fill.kind := old.new.kind;
    else
      ClearFill(unit.fill);
    end;

    -- update each warp
    for w: warp_t do
      front := old.warps[w].head;
      back := (old.warps[w].head + 1) % 2;
      if front_valid[w] then
        write_index := back;
      else
        write_index := front;
      end;

      -- occupancy and front flags
      unit.warps[w].count := old.warps[w].count + (push[w] ? 1 : 0) - (pop[w] ? 1 : 0);
      if pop[w] then
        unit.warps[w].head := back;
      end;
      if pop[w] then
        if back_valid[w] then
          unit.warps[w].front_ready := old.warps[w].entry[back].complete | hit[w][back];
        else
          unit.warps[w].front_ready := push[w] & push_complete[w];
        end;
      elsif front_valid[w] then
        unit.warps[w].front_ready := old.warps[w].front_ready | hit[w][front];
      else
        unit.warps[w].front_ready := push[w] & push_complete[w];
      end;

      if pop[w] & back_valid[w] then
        unit.warps[w].front_write := old.warps[w].entry[back].units > 0;
        unit.warps[w].front_last := old.warps[w].entry[back].units <= 1;
        if old.warps[w].entry[back].units > 0 then
          unit.warps[w].front_bank := old.warps[w].entry[back].bank;
        else
          undefine unit.warps[w].front_bank;
        end;
      elsif advance[w] then
        unit.warps[w].front_last := old.warps[w].entry[front].units - 1 <= 1;
        unit.warps[w].front_bank := (old.warps[w].front_bank + 1) % BANKS;
      elsif (pop[w] | !front_valid[w]) & push[w] then
        unit.warps[w].front_write := KindUnits(push_kind[w]) > 0;
        unit.warps[w].front_last := KindUnits(push_kind[w]) <= 1;
        if KindUnits(push_kind[w]) > 0 then
          unit.warps[w].front_bank := FIRST_BANK;
        else
          undefine unit.warps[w].front_bank;
        end;
      elsif pop[w] | !front_valid[w] then
        undefine unit.warps[w].front_write;
        undefine unit.warps[w].front_last;
        undefine unit.warps[w].front_bank;
      end;

      -- load, step or mark each entry
      for i: entry_index_t do
        if push[w] & write_index = i then
          LoadEntry(unit.warps[w].entry[i], push_slot[w], push_kind[w], push_complete[w]);
        elsif EntryValid(old.warps[w], i) then
          if back_valid[w] & back = i then
            unit.warps[w].entry[i].complete := old.warps[w].entry[i].complete | hit[w][i];
          end;
          if advance[w] & front = i then
            unit.warps[w].entry[i].units := old.warps[w].entry[i].units - 1;
            unit.warps[w].entry[i].bank := (old.warps[w].entry[i].bank + 1) % BANKS;
          end;
        end;
      end;

      -- advance list pointers
      if refill_take[w] then
        unit.warps[w].list_empty := single[w] & !append[w];
      elsif append[w] then
        unit.warps[w].list_empty := false;
      end;
      if append[w] & (old.warps[w].list_empty | (refill_take[w] & single[w])) then
        unit.warps[w].list_head := old.new.slot;
      elsif !old.warps[w].list_empty then
        unit.warps[w].list_head := head_now[w];
      end;
      if append[w] then
        unit.warps[w].list_tail := old.new.slot;
      end;

      -- The head register is not read while the warp's own refill is in the
      -- fill stage, so it is left undefined then.
      if unit.warps[w].list_empty then
        undefine unit.warps[w].list_head;
        undefine unit.warps[w].list_tail;
      elsif unit.fill.valid & !unit.fill.late & unit.fill.warp = w then
        undefine unit.warps[w].list_head;
      end;

      if grant[w] then
        unit.warps[w].picked_head := front;
      else
        undefine unit.warps[w].picked_head;
      end;
    end;

    -- Forget entries that no longer hold a slot. A popped entry is kept for
    -- one more cycle, because the read request takes its slot in g+1. Only the
    -- second entry's complete flag is ever read, since front_ready stands in
    -- for the front entry's.
    for w: warp_t do
      for i: entry_index_t do
        if !EntryValid(unit.warps[w], i) & (isundefined(unit.warps[w].picked_head) | unit.warps[w].picked_head != i) then
          ClearEntry(unit.warps[w].entry[i]);
        elsif unit.warps[w].count < 2 | unit.warps[w].head = i then
          undefine unit.warps[w].entry[i].complete;
        end;
      end;
    end;

    -- move the pick pointer past the granted warp
    if pick_valid then
      unit.pick_pointer := Other(pick_warp);
    end;

    -- Shift the grant pipeline. A grant that is not the slot's last is dropped
    -- after g+1, because its slot stays held until three cycles after a later
    -- pick and its read needs no check.
    unit.grants[3] := old.grants[2];
    unit.grants[2] := old.grants[1];
    undefine unit.grants[2].warp;
    if !unit.grants[2].valid | !unit.grants[2].last then
      ClearGrant(unit.grants[2]);
    end;
    if pick_valid then
      unit.grants[1].valid := true;
      unit.grants[1].warp := pick_warp;
      unit.grants[1].slot := pick_slot;
      unit.grants[1].last := pick_last;
    else
      ClearGrant(unit.grants[1]);
    end;

    -- update the issue-stage view
    if take then
      owner_kind[taken] := alloc_kind;
      picked[taken] := 0;
      owed[taken] := KindExpects(alloc_kind);
      order[alloc_warp].entries[order[alloc_warp].count] := taken;
      order[alloc_warp].count := order[alloc_warp].count + 1;
    end;
    if check.valid then
      owed[check.slot] := false;
    end;
    if pick_valid then
      if pick_read then
        picked[pick_slot] := picked[pick_slot] + 1;
      end;
      if pick_last then
        for i: 0..SLOTS-2 do
          if i + 1 < order[pick_warp].count then
            order[pick_warp].entries[i] := order[pick_warp].entries[i + 1];
          end;
        end;
        order[pick_warp].count := order[pick_warp].count - 1;
        undefine order[pick_warp].entries[order[pick_warp].count];
      end;
    end;
    if release.valid then
      assert picked[release.slot] = KindUnits(owner_kind[release.slot]) "slot released before all its registers were picked";
      undefine owner_kind[release.slot];
      undefine picked[release.slot];
      undefine unit.metadata[release.slot];
      undefine unit.next_slot[release.slot];
    end;

    if quiet & unit = old then
      assert AllFree() "allocated slots can never retire";
    end;
  end;
end;

invariant "every held slot is queued once, in its warp's allocation order"
  forall w: warp_t do OrderHeld(w) end;

invariant "a warp with a queued slot holds two entries, counting a fill in flight"
  forall w: warp_t do unit.warps[w].list_empty | unit.warps[w].count + FillHeld(w) = 2 end;

invariant "a complete oldest slot is ready at its warp's front"
  forall w: warp_t do !OldestCompleteSeen(w) | OldestAtReadyFront(w) end;

invariant "the free list matches ownership"
  forall s: slot_t do unit.free[s] = isundefined(owner_kind[s]) end;

invariant "a pending read refers to a held slot"
  forall k: stage_t do
    !unit.grants[k].valid | (!unit.free[unit.grants[k].slot] & unit.tracker[unit.grants[k].slot].allocated)
  end;

invariant "a ready front needs a front entry"
  forall w: warp_t do !unit.warps[w].front_ready | unit.warps[w].count > 0 end;
