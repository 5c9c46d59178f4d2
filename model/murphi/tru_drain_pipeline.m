-- Cobaltite-TRU drain pipeline model

const
  SLOTS: 3;
  WARPS: 2;
  QUADS: 2;
  BANKS: 2;
  MAX_REGS: 2;
  KINDS: 3;
  QUAD_AGES: 5;
  GRANT_STAGES: 3;
  CHECK_AGE: 3;
  COMMIT_AGE: 4;

  -- Set to true to let the filter pipeline send a wrong copy of a quad that
  -- is still expected. The unit cannot tell it from the real one.
  STRAY_ON_PENDING: false;

type
  slot_t: 0..SLOTS-1;
  port_slot_t: 0..SLOTS;
  warp_t: 0..WARPS-1;
  quad_t: 0..QUADS-1;
  bank_t: 0..BANKS-1;
  reg_count_t: 0..MAX_REGS;
  kind_t: 0..KINDS-1;
  slot_count_t: 0..SLOTS;
  buffer_index_t: 0..1;
  age_t: 1..QUAD_AGES;
  stage_t: 1..GRANT_STAGES;

  -- environment choices for one cycle
  alloc_choice_t: 0..WARPS*KINDS;
  quad_choice_t: 0..SLOTS*QUADS+1;
  busy_choice_t: 0..3;
  pick_choice_t: 0..WARPS;

  data_t: enum { EMPTY, GOOD, BAD };
  quad_mask_t: array [quad_t] of boolean;

  metadata_t: record
    registers: reg_count_t;
    first_bank: bank_t;
  end;

  tracker_t: record
    allocated: boolean;
    expected: quad_mask_t;
    arrived: quad_mask_t;
    complete: boolean;
  end;

  alloc_register_t: record
    valid: boolean;
    slot: slot_t;
    warp: warp_t;
    kind: kind_t;
  end;

  head_entry_t: record
    valid: boolean;
    slot: slot_t;
    metadata: metadata_t;
  end;

  pointer_t: record
    valid: boolean;
    slot: slot_t;
  end;

  refill_t: record
    valid: boolean;
    warp: warp_t;
    slot: slot_t;
    metadata: metadata_t;
  end;

  grant_t: record
    valid: boolean;
    slot: slot_t;
    warp: warp_t;
    register: reg_count_t;
    last: boolean;
    read: boolean;
  end;

  quad_stage_t: record
    valid: boolean;
    slot: port_slot_t;
    quad: quad_t;
    genuine: boolean;
  end;

  warp_list_t: record
    entries: array [0..SLOTS-1] of slot_t;
    count: slot_count_t;
  end;

var
  -- free list and allocation port
  free: array [slot_t] of boolean;
  alloc_ready: boolean;
  alloc_slot: slot_t;
  alloc_register: alloc_register_t;
  allocated_register: pointer_t;

  -- completion tracker, completion register and slot metadata memory
  tracker: array [slot_t] of tracker_t;
  done: pointer_t;
  metadata: array [slot_t] of metadata_t;

  -- per-warp order lists and head buffers
  next_slot: array [slot_t] of slot_t;
  tail: array [warp_t] of slot_t;
  count: array [warp_t] of slot_count_t;
  fetch: array [warp_t] of pointer_t;
  head: array [warp_t] of array [buffer_index_t] of head_entry_t;
  head_register: array [warp_t] of reg_count_t;
  refill: refill_t;

  -- pick and grant pipeline
  round_robin: warp_t;
  grants: array [stage_t] of grant_t;

  -- quad write path and commit path
  quads: array [age_t] of quad_stage_t;
  commits: array [COMMIT_AGE..QUAD_AGES] of boolean;
  cells: array [slot_t] of array [quad_t] of data_t;

  -- filter pipeline and issue-stage view
  owed: array [slot_t] of quad_mask_t;
  owned: array [slot_t] of boolean;
  picks_due: array [warp_t] of warp_list_t;
  writes_due: array [warp_t] of warp_list_t;
  written: array [slot_t] of reg_count_t;

-- Instruction kinds
--   0: quad 0 expected, two registers on banks 0 and 1
--   1: quad 1 expected, one register on bank 1
--   2: no lane enabled, complete at allocation and nothing to write
function KindLanes(kind: kind_t): quad_mask_t;
var
  lanes: quad_mask_t;
begin
  for q: quad_t do
    lanes[q] := false;
  end;
  switch kind
  case 0:
    lanes[0] := true;
  case 1:
    lanes[1] := true;
  endswitch;
  return lanes;
end;

function AnyLane(lanes: quad_mask_t): boolean;
begin
  return exists q: quad_t do lanes[q] end;
end;

function KindMetadata(kind: kind_t): metadata_t;
var
  entry: metadata_t;
begin
  switch kind
  case 0:
    entry.registers := 2;
    entry.first_bank := 0;
  case 1:
    entry.registers := 1;
    entry.first_bank := 1;
  else
    entry.registers := 0;
    entry.first_bank := 0;
  endswitch;
  return entry;
end;

function KindRegisters(kind: kind_t): reg_count_t;
var
  entry: metadata_t;
begin
  entry := KindMetadata(kind);
  return entry.registers;
end;

-- Decode of the port quad choice
function QuadValid(choice: quad_choice_t): boolean;
begin
  return choice > 0;
end;

function QuadGenuine(choice: quad_choice_t): boolean;
begin
  return choice <= SLOTS * QUADS;
end;

-- A stray quad is quad 0 of slot 0. Slot 0 is the one that the lowest-free
-- rule reuses most, and it reaches every drop rule that depends on timing.
function QuadSlot(choice: quad_choice_t): port_slot_t;
begin
  if QuadGenuine(choice) then
    return (choice - 1) / QUADS;
  end;
  return 0;
end;

function QuadIndex(choice: quad_choice_t): quad_t;
begin
  if QuadGenuine(choice) then
    return (choice - 1) % QUADS;
  end;
  return 0;
end;

function BankBusy(busy: busy_choice_t; b: bank_t): boolean;
begin
  return ((busy / (1 << b)) % 2) = 1;
end;

-- True for a quad of the slot that is being allocated in the same cycle
function OwedNow(alloc_choice: alloc_choice_t; quad_choice: quad_choice_t): boolean;
var
  lanes: quad_mask_t;
begin
  if alloc_choice = 0 | !alloc_ready | alloc_slot != QuadSlot(quad_choice) then
    return false;
  end;
  lanes := KindLanes((alloc_choice - 1) % KINDS);
  return lanes[QuadIndex(quad_choice)];
end;

function StrayInFlight(): boolean;
begin
  return exists k: age_t do quads[k].valid & !quads[k].genuine end;
end;

function BufferEntries(w: warp_t): slot_count_t;
var
  held: slot_count_t;
begin
  held := 0;
  for i: buffer_index_t do
    if head[w][i].valid then
      held := held + 1;
    end;
  end;
  return held;
end;

function FillLands(w: warp_t): boolean;
begin
  return refill.valid & refill.warp = w;
end;

-- Head-buffer entries of the warp, counting a fill that lands in this cycle
function HeldEntries(w: warp_t): slot_count_t;
begin
  if FillLands(w) then
    return BufferEntries(w) + 1;
  end;
  return BufferEntries(w);
end;

function HeadBank(w: warp_t): bank_t;
begin
  return (head[w][0].metadata.first_bank + head_register[w]) % BANKS;
end;

function HeadNeedsBank(w: warp_t): boolean;
begin
  return head[w][0].metadata.registers > 0;
end;

-- A completion from the quad check reaches the head buffers through the
-- completion register, one cycle after the tracker has it.
function CompleteSeen(s: slot_t): boolean;
begin
  return tracker[s].complete & !(done.valid & done.slot = s);
end;

-- The tracker marks a slot allocated one cycle after the allocation register.
function Allocated(s: slot_t): boolean;
begin
  return tracker[s].allocated | (allocated_register.valid & allocated_register.slot = s);
end;

function Eligible(w: warp_t; busy: busy_choice_t): boolean;
begin
  if !head[w][0].valid then
    return false;
  end;
  if !CompleteSeen(head[w][0].slot) then
    return false;
  end;
  return head[w][0].metadata.registers = 0 | !BankBusy(busy, HeadBank(w));
end;

-- Round-robin pick under one bank-busy pattern, 0 for no pick
function PickFor(busy: busy_choice_t): pick_choice_t;
var
  candidate: warp_t;
begin
  for offset: 0..WARPS-1 do
    candidate := (round_robin + offset) % WARPS;
    if Eligible(candidate, busy) then
      return candidate + 1;
    end;
  end;
  return 0;
end;

function Ready(w: warp_t): boolean;
begin
  return head[w][0].valid & CompleteSeen(head[w][0].slot);
end;

-- Whether some bank-busy pattern makes the round-robin pick give this choice
function PickPossible(choice: pick_choice_t): boolean;
var
  candidate: warp_t;
  chosen: warp_t;
begin
  if choice = 0 then
    return forall w: warp_t do !Ready(w) | HeadNeedsBank(w) end;
  end;
  chosen := choice - 1;
  if !Ready(chosen) then
    return false;
  end;
  for offset: 0..WARPS-1 do
    candidate := (round_robin + offset) % WARPS;
    if candidate = chosen then
      return true;
    end;
    if Ready(candidate) then
      if !HeadNeedsBank(candidate) then
        return false;
      end;
      if HeadNeedsBank(chosen) & HeadBank(candidate) = HeadBank(chosen) then
        return false;
      end;
    end;
  end;
  return true;
end;

function GrantPending(s: slot_t): boolean;
begin
  return exists k: stage_t do grants[k].valid & grants[k].slot = s end;
end;

function WritePending(s: slot_t): boolean;
begin
  return exists k: COMMIT_AGE..QUAD_AGES do quads[k].valid & commits[k] & quads[k].slot = s end;
end;

-- The oldest slot of the warp is complete as the pick sees it. A slot in the
-- allocation register has no tracker state yet.
function OldestCompleteSeen(w: warp_t): boolean;
var
  s: slot_t;
begin
  if picks_due[w].count = 0 then
    return false;
  end;
  s := picks_due[w].entries[0];
  if alloc_register.valid & alloc_register.slot = s then
    return false;
  end;
  return CompleteSeen(s);
end;

-- True when the pipeline holds or starts any work in this cycle
function Active(): boolean;
begin
  return alloc_register.valid | allocated_register.valid | done.valid | refill.valid | PickFor(0) > 0 |
         (exists k: stage_t do grants[k].valid end) |
         (exists k: age_t do quads[k].valid end);
end;

procedure PushBack(var list: warp_list_t; s: slot_t);
begin
  list.entries[list.count] := s;
  list.count := list.count + 1;
end;

procedure PopFront(var list: warp_list_t);
begin
  for i: 0..SLOTS-2 do
    if i + 1 < list.count then
      list.entries[i] := list.entries[i + 1];
    end;
  end;
  list.count := list.count - 1;
  undefine list.entries[list.count];
end;

procedure ClearHeadEntry(var entry: head_entry_t);
begin
  entry.valid := false;
  undefine entry.slot;
  undefine entry.metadata;
end;

procedure ClearTracker(s: slot_t);
begin
  tracker[s].allocated := false;
  undefine tracker[s].expected;
  undefine tracker[s].arrived;
  undefine tracker[s].complete;
end;

procedure ResetAll();
begin
  for s: slot_t do
    free[s] := true;
    ClearTracker(s);
    undefine metadata[s];
    undefine next_slot[s];
    undefine cells[s];
    owned[s] := false;
    undefine written[s];
    for q: quad_t do
      owed[s][q] := false;
    end;
  end;
  alloc_ready := true;
  alloc_slot := 0;
  alloc_register.valid := false;
  undefine alloc_register.slot;
  undefine alloc_register.warp;
  undefine alloc_register.kind;
  allocated_register.valid := false;
  undefine allocated_register.slot;
  done.valid := false;
  undefine done.slot;
  for w: warp_t do
    undefine tail[w];
    count[w] := 0;
    fetch[w].valid := false;
    undefine fetch[w].slot;
    for i: buffer_index_t do
      ClearHeadEntry(head[w][i]);
    end;
    head_register[w] := 0;
    picks_due[w].count := 0;
    undefine picks_due[w].entries;
    writes_due[w].count := 0;
    undefine writes_due[w].entries;
  end;
  refill.valid := false;
  undefine refill.warp;
  undefine refill.slot;
  undefine refill.metadata;
  round_robin := 0;
  for k: stage_t do
    grants[k].valid := false;
    undefine grants[k].slot;
    undefine grants[k].warp;
    undefine grants[k].register;
    undefine grants[k].last;
    undefine grants[k].read;
  end;
  for k: age_t do
    quads[k].valid := false;
    undefine quads[k].slot;
    undefine quads[k].quad;
    undefine quads[k].genuine;
  end;
  undefine commits;
end;

startstate "reset"
begin
  ResetAll();
end;

-- One clock cycle. Every register below is updated from the values it had at
-- the start of the cycle, so each step reads what it needs before any write.
-- The bank-busy input is folded into the pick choice, so each distinct pick
-- outcome is explored once.
ruleset alloc_choice: alloc_choice_t; quad_choice: quad_choice_t; pick_choice: pick_choice_t do
  rule "cycle"
    (alloc_choice = 0 | alloc_ready) &
    (!QuadValid(quad_choice) |
      (QuadGenuine(quad_choice) &
        (owed[QuadSlot(quad_choice)][QuadIndex(quad_choice)] | OwedNow(alloc_choice, quad_choice))) |
      (!QuadGenuine(quad_choice) & !StrayInFlight() &
        (QuadSlot(quad_choice) >= SLOTS | STRAY_ON_PENDING |
          (!owed[QuadSlot(quad_choice)][QuadIndex(quad_choice)] & !OwedNow(alloc_choice, quad_choice))))) &
    PickPossible(pick_choice)
  ==>
  var
    alloc_take: boolean;
    alloc_warp: warp_t;
    alloc_kind: kind_t;
    taken: slot_t;
    check: quad_stage_t;
    check_slot: slot_t;
    commit: boolean;
    pick_valid: boolean;
    pick_warp: warp_t;
    pick_slot: slot_t;
    pick_last: boolean;
    pick_grant: grant_t;
    refill_issue: boolean;
    refill_next: refill_t;
    fetch_slot: slot_t;
    landing: refill_t;
    read: grant_t;
    release: grant_t;
    write: quad_stage_t;
    bypass: boolean;
    late_bypass: boolean;
    list_empty: boolean;
    buffer_full: boolean;
    pops: boolean;
    new_slot: slot_t;
    new_warp: warp_t;
    placed: boolean;
    port: quad_stage_t;
    old_free: array [slot_t] of boolean;
  begin
    -- Check for a stuck unit. When the filter pipeline owes nothing, no bank is
    -- busy and nothing is allocated, a cycle without activity leaves the state
    -- unchanged for ever.
    if alloc_choice = 0 & quad_choice = 0 & pick_choice = PickFor(0) &
       (forall s: slot_t do !AnyLane(owed[s]) end) then
      assert (forall s: slot_t do free[s] end) | Active() "allocated slots can never retire";
    end;

    -- decode environment inputs
    alloc_take := alloc_choice > 0;
    if alloc_take then
      alloc_warp := (alloc_choice - 1) / KINDS;
      alloc_kind := (alloc_choice - 1) % KINDS;
      taken := alloc_slot;
    end;
    port.valid := QuadValid(quad_choice);
    if port.valid then
      port.slot := QuadSlot(quad_choice);
      port.quad := QuadIndex(quad_choice);
      port.genuine := QuadGenuine(quad_choice);
    else
      undefine port.slot;
      undefine port.quad;
      undefine port.genuine;
    end;

    -- check the quad three cycles after the port
    check := quads[CHECK_AGE];
    commit := false;
    if check.valid then
      if check.slot < SLOTS then
        check_slot := check.slot;
        commit := tracker[check_slot].allocated &
                  tracker[check_slot].expected[check.quad] &
                  !tracker[check_slot].arrived[check.quad];
      end;
      assert commit = check.genuine "quad commit decision differs from the filter pipeline's intent";
    end;

    -- pick one warp head, round robin from the pointer
    pick_valid := pick_choice > 0;
    if pick_valid then
      pick_warp := pick_choice - 1;
      pick_slot := head[pick_warp][0].slot;
      assert picks_due[pick_warp].count > 0 & picks_due[pick_warp].entries[0] = pick_slot "slot picked out of warp order";
      assert owned[pick_slot] & !free[pick_slot] & Allocated(pick_slot) "pick of a slot that is not held";
      pick_grant.valid := true;
      pick_grant.slot := pick_slot;
      pick_grant.warp := pick_warp;
      pick_grant.read := head[pick_warp][0].metadata.registers > 0;
      if pick_grant.read then
        pick_grant.register := head_register[pick_warp];
        pick_last := head_register[pick_warp] + 1 = head[pick_warp][0].metadata.registers;
      else
        undefine pick_grant.register;
        pick_last := true;
      end;
      pick_grant.last := pick_last;
    else
      pick_grant.valid := false;
      undefine pick_grant.slot;
      undefine pick_grant.warp;
      undefine pick_grant.register;
      undefine pick_grant.last;
      undefine pick_grant.read;
    end;

    -- The pick that pops a warp with a queued slot also issues its refill read.
    refill_issue := pick_valid & pick_last & fetch[pick_warp].valid;

    -- Place the allocation from the cycle-start state of its warp. A full
    -- buffer that pops now takes the slot one cycle late through the fill stage.
    bypass := false;
    late_bypass := false;
    if alloc_register.valid then
      new_warp := alloc_register.warp;
      list_empty := !fetch[new_warp].valid;
      buffer_full := BufferEntries(new_warp) = 2 | (BufferEntries(new_warp) = 1 & FillLands(new_warp));
      pops := pick_valid & pick_last & pick_warp = new_warp;
      bypass := list_empty & BufferEntries(new_warp) <= 1 & !FillLands(new_warp);
      late_bypass := list_empty & buffer_full & pops;
      assert !(late_bypass & refill_issue) "refill and late bypass meet in the fill stage";
    end;

    -- record the collisions that the checks must reach
    cover "pick in the first cycle in which the head buffer sees the last quad's completion"
      pick_valid & quads[COMMIT_AGE + 1].valid & commits[COMMIT_AGE + 1] & quads[COMMIT_AGE + 1].slot = pick_slot;
    cover "slot with nothing to write picked before the tracker marks it allocated"
      pick_valid & !tracker[pick_slot].allocated;
    cover "pick passes over a warp whose bank is busy"
      pick_valid & pick_warp != round_robin & Ready(round_robin) & HeadNeedsBank(round_robin);
    cover "slot with nothing to write picked ahead of a queued slot of its warp"
      pick_valid & !pick_grant.read & count[pick_warp] >= 2;
    cover "refill lands in the cycle that pops its warp head"
      refill.valid & pick_valid & pick_last & pick_warp = refill.warp;
    cover "allocation bypasses into a warp whose head is popped in the same cycle"
      bypass & pops;
    cover "late bypass through the fill stage"
      late_bypass;
    cover "allocation appended behind a full head buffer"
      alloc_register.valid & !bypass & !late_bypass & list_empty;
    cover "three slots queued in one warp"
      exists w: warp_t do count[w] = SLOTS end;
    cover "duplicate checked in the cycle after its original"
      check.valid & !check.genuine & quads[COMMIT_AGE].valid & commits[COMMIT_AGE] &
      quads[COMMIT_AGE].slot = check.slot & quads[COMMIT_AGE].quad = check.quad;
    cover "stray quad checked while its slot is being allocated"
      check.valid & !check.genuine & alloc_register.valid & alloc_register.slot = check.slot;
    cover "stray quad checked in the cycle before the tracker marks its slot allocated"
      check.valid & !check.genuine & allocated_register.valid & allocated_register.slot = check.slot;
    cover "stray quad checked while its slot is being released"
      check.valid & !check.genuine & grants[GRANT_STAGES].valid & grants[GRANT_STAGES].last &
      grants[GRANT_STAGES].slot = check.slot;

    -- read edge of the grant in its last stage
    read := grants[GRANT_STAGES];
    if read.valid then
      assert owned[read.slot] & tracker[read.slot].allocated & !free[read.slot] "read of a slot that is not held";
      if read.read then
        for q: quad_t do
          if tracker[read.slot].expected[q] then
            assert cells[read.slot][q] = GOOD "register read before its quad was written, or with a dropped quad's data";
          end;
        end;
        assert writes_due[read.warp].count > 0 & writes_due[read.warp].entries[0] = read.slot "register written out of warp order";
        assert written[read.slot] = read.register "registers of a slot written out of order";
        written[read.slot] := written[read.slot] + 1;
        if read.last then
          PopFront(writes_due[read.warp]);
        end;
      end;
    end;

    -- write edge of the quad in its last hold stage
    write := quads[QUAD_AGES];
    if write.valid & commits[QUAD_AGES] then
      assert write.genuine & !isundefined(write.slot) "dropped quad written to the return buffer";
      cells[write.slot][write.quad] := GOOD;
    end;

    -- release after the read edge of the last grant
    release := grants[GRANT_STAGES];
    if release.valid & release.last then
      assert !WritePending(release.slot) "slot released with a quad write still pending";
      ClearTracker(release.slot);
      undefine metadata[release.slot];
      undefine cells[release.slot];
      undefine next_slot[release.slot];
      undefine written[release.slot];
      owned[release.slot] := false;
    end;

    -- update the completion tracker for an accepted quad, and register a completion
    done.valid := false;
    undefine done.slot;
    if commit then
      tracker[check_slot].arrived[check.quad] := true;
      tracker[check_slot].complete := forall q: quad_t do
        !tracker[check_slot].expected[q] | tracker[check_slot].arrived[q]
      end;
      if tracker[check_slot].complete then
        done.valid := true;
        done.slot := check_slot;
      end;
    end;

    -- mark the slot of last cycle's allocation register allocated
    if allocated_register.valid then
      assert !(release.valid & release.last & release.slot = allocated_register.slot)
        "slot marked allocated in the cycle of its release";
      tracker[allocated_register.slot].allocated := true;
    end;

    -- pop the picked head and advance its register counter
    if pick_valid then
      if pick_last then
        head[pick_warp][0] := head[pick_warp][1];
        ClearHeadEntry(head[pick_warp][1]);
        head_register[pick_warp] := 0;
        count[pick_warp] := count[pick_warp] - 1;
        PopFront(picks_due[pick_warp]);
      else
        head_register[pick_warp] := head_register[pick_warp] + 1;
      end;
      round_robin := (pick_warp + 1) % WARPS;
    end;

    -- land the refill read issued last cycle
    landing := refill;
    if landing.valid then
      placed := false;
      for i: buffer_index_t do
        if !placed & !head[landing.warp][i].valid then
          head[landing.warp][i].valid := true;
          head[landing.warp][i].slot := landing.slot;
          head[landing.warp][i].metadata := landing.metadata;
          placed := true;
        end;
      end;
      assert placed "refill landed in a full head buffer";
    end;

    -- issue a refill read, which sees the memory before this cycle's write
    if refill_issue then
      fetch_slot := fetch[pick_warp].slot;
      assert !isundefined(metadata[fetch_slot].registers) "refill read of metadata that is not written";
      refill_next.valid := true;
      refill_next.warp := pick_warp;
      refill_next.slot := fetch_slot;
      refill_next.metadata := metadata[fetch_slot];
      if fetch_slot = tail[pick_warp] then
        fetch[pick_warp].valid := false;
        undefine fetch[pick_warp].slot;
      else
        fetch[pick_warp].slot := next_slot[fetch_slot];
      end;
    else
      refill_next.valid := false;
      undefine refill_next.warp;
      undefine refill_next.slot;
      undefine refill_next.metadata;
    end;
    refill := refill_next;

    -- write the allocation registered last cycle, all but its allocated bit
    allocated_register.valid := alloc_register.valid;
    if alloc_register.valid then
      new_slot := alloc_register.slot;
      new_warp := alloc_register.warp;
      allocated_register.slot := new_slot;
      tracker[new_slot].expected := KindLanes(alloc_register.kind);
      for q: quad_t do
        tracker[new_slot].arrived[q] := false;
      end;
      tracker[new_slot].complete := !AnyLane(KindLanes(alloc_register.kind));
      metadata[new_slot] := KindMetadata(alloc_register.kind);

      -- bypass into the first free entry, take the fill stage, or link behind the tail
      cover "allocation bypasses the memory into an empty warp" bypass & count[new_warp] = 0;
      if bypass then
        placed := false;
        for i: buffer_index_t do
          if !placed & !head[new_warp][i].valid then
            head[new_warp][i].valid := true;
            head[new_warp][i].slot := new_slot;
            head[new_warp][i].metadata := KindMetadata(alloc_register.kind);
            placed := true;
          end;
        end;
        assert placed "bypass into a full head buffer";
      elsif late_bypass then
        refill.valid := true;
        refill.warp := new_warp;
        refill.slot := new_slot;
        refill.metadata := KindMetadata(alloc_register.kind);
      else
        next_slot[tail[new_warp]] := new_slot;
        if !fetch[new_warp].valid then
          fetch[new_warp].valid := true;
          fetch[new_warp].slot := new_slot;
        end;
      end;
      tail[new_warp] := new_slot;
      count[new_warp] := count[new_warp] + 1;
    else
      undefine allocated_register.slot;
    end;

    -- shift the grant pipeline
    for k := GRANT_STAGES to 2 by -1 do
      grants[k] := grants[k - 1];
    end;
    grants[1] := pick_grant;

    -- shift the quad and commit paths
    for k := QUAD_AGES to COMMIT_AGE + 1 by -1 do
      if isundefined(commits[k - 1]) then
        undefine commits[k];
      else
        commits[k] := commits[k - 1];
      end;
    end;
    if quads[CHECK_AGE].valid then
      commits[COMMIT_AGE] := commit;
    else
      undefine commits[COMMIT_AGE];
    end;
    for k := QUAD_AGES to 2 by -1 do
      quads[k] := quads[k - 1];
    end;
    quads[1] := port;

    -- forget where a dropped quad was headed, since only its valid bit can
    -- still reach the macro write
    if quads[COMMIT_AGE].valid & !commits[COMMIT_AGE] then
      undefine quads[COMMIT_AGE].slot;
      undefine quads[COMMIT_AGE].quad;
    end;

    -- accept the allocation offered on the port
    old_free := free;
    if alloc_take then
      assert !owned[taken] "slot allocated while its previous owner still holds it";
      assert !GrantPending(taken) "slot allocated while a read of it is pending";
      assert !WritePending(taken) "slot allocated while a quad write to it is pending";
      assert !AnyLane(owed[taken]) "slot allocated while quads of its previous owner are owed";
      free[taken] := false;
      old_free[taken] := false;
      alloc_register.valid := true;
      alloc_register.slot := taken;
      alloc_register.warp := alloc_warp;
      alloc_register.kind := alloc_kind;
      owned[taken] := true;
      written[taken] := 0;
      owed[taken] := KindLanes(alloc_kind);
      for q: quad_t do
        cells[taken][q] := EMPTY;
      end;
      PushBack(picks_due[alloc_warp], taken);
      if KindRegisters(alloc_kind) > 0 then
        PushBack(writes_due[alloc_warp], taken);
      end;
    else
      alloc_register.valid := false;
      undefine alloc_register.slot;
      undefine alloc_register.warp;
      undefine alloc_register.kind;
    end;
    if release.valid & release.last then
      free[release.slot] := true;
    end;

    -- register the lowest free slot, without the one taken now
    alloc_ready := false;
    undefine alloc_slot;
    for s: slot_t do
      if !alloc_ready & old_free[s] then
        alloc_ready := true;
        alloc_slot := s;
      end;
    end;

    -- record what the filter pipeline still owes
    if port.valid & port.genuine then
      owed[port.slot][port.quad] := false;
    end;
  end;
end;

invariant "a pending read refers to a held slot"
  forall k: stage_t do
    !grants[k].valid | (!free[grants[k].slot] & tracker[grants[k].slot].allocated)
  end;

invariant "the free list matches ownership"
  forall s: slot_t do free[s] = !owned[s] end;

invariant "a warp with a queued slot holds two entries, counting a fill in flight"
  forall w: warp_t do !fetch[w].valid | HeldEntries(w) = 2 end;

invariant "a complete oldest slot is at its warp's head"
  forall w: warp_t do
    !OldestCompleteSeen(w) | (head[w][0].valid & head[w][0].slot = picks_due[w].entries[0])
  end;
