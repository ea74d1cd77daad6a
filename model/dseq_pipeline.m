-- sizes
const
  WINDOW: 2;
  PDUS: 4;
  BURST_PDUS: 2;
  SLOTS: 2;

-- rule set
--   0  as planned
--   1  base found by the E3 gap search, so E3 forwards the bitmap before base moves
--   2  no capture at E0, so an event three cycles behind uses the macro's read-during-write data
  VARIANT: 0;

type
  slot_t: 0..SLOTS-1;
  bit_t: 0..WINDOW-1;
  sn_t: 0..PDUS-1;
  sn_count_t: 0..PDUS;
  burst_t: 0..BURST_PDUS;
  op_t: enum { READ, WRITE };
  kind_t: enum { COMMAND, ABORT, DATA_IN, RESPONSE, R2T, RECOVERY };

  -- first is the DataSN, the ExpDataSN or the recovery offset in PDUs
  event_t: record
    kind: kind_t;
    op: op_t;
    has_slot: boolean;
    slot: slot_t;
    first: sn_count_t;
    count: burst_t;
  end;

  state_t: record
    op: op_t;
    slot: slot_t;
    base: sn_count_t;
    next: sn_count_t;
    held: boolean;
    held_exp: sn_count_t;
    burst_open: boolean;
    burst_count: burst_t;
  end;

  bitmap_t: array [bit_t] of boolean;

  view_t: record
    valid: boolean;
    state: state_t;
    bits: bitmap_t;
  end;

  front_stage_t: record
    valid: boolean;
    event: event_t;
    state_data: state_t;
    bitmap_data: bitmap_t;
    forward_valid: boolean;
    forward: view_t;
  end;

  back_stage_t: record
    valid: boolean;
    event: event_t;
    view: view_t;
    written: view_t;
    write_state: boolean;
    write_bitmap: boolean;
    free_valid: boolean;
    free_slot: slot_t;
    filled: boolean;
  end;

var
  -- pipeline registers
  e0: front_stage_t;
  e1: front_stage_t;
  e2: front_stage_t;
  e3: back_stage_t;
  e4_free_valid: boolean;
  e4_free_slot: slot_t;

  -- tables
  task_state: state_t;
  bitmap: array [slot_t] of bitmap_t;
  task_valid: boolean;
  slot_free: array [slot_t] of boolean;

  -- one event at a time
  reference: view_t;
  front: view_t;

-- merge
procedure slide(var v: view_t; var filled: boolean);
var
  start: sn_count_t;
begin
  start := v.state.base;
  while v.state.base < PDUS & v.bits[v.state.base % WINDOW] do
    v.bits[v.state.base % WINDOW] := false;
    v.state.base := v.state.base + 1;
  endwhile;
  filled := v.state.base = start + WINDOW;
  if v.state.held & v.state.base >= v.state.held_exp then
    v.valid := false;
  endif;
end;

-- moves base only when move is set, and returns whether the task ended
function merge(var v: view_t; e: event_t; move: boolean; var filled: boolean; var freed: boolean; var free_slot: slot_t): boolean;
var
  sn: sn_t;
  inside: boolean;
begin
  filled := false;
  freed := false;
  switch e.kind
  case COMMAND:
    if v.valid then
      if e.has_slot then
        freed := true;
        free_slot := e.slot;
      endif;
    elsif e.has_slot then
      v.valid := true;
      v.state.op := e.op;
      v.state.slot := e.slot;
      v.state.base := 0;
      v.state.next := 0;
      v.state.held := false;
      v.state.held_exp := 0;
      v.state.burst_open := false;
      v.state.burst_count := 0;
      for b: bit_t do
        v.bits[b] := false;
      endfor;
    endif;
    return false;

  case ABORT:
    if v.valid then
      v.valid := false;
    endif;

  case DATA_IN:
    if v.valid & v.state.op = READ then
      sn := e.first;
      if sn >= v.state.base & !v.bits[sn % WINDOW] & sn < v.state.base + WINDOW then
        if sn + 1 > v.state.next then
          v.state.next := sn + 1;
        endif;
        v.bits[sn % WINDOW] := true;
        if move then
          slide(v, filled);
        endif;
      endif;
    elsif v.valid then
      v.valid := false;
    endif;

  case RESPONSE:
    if v.valid & v.state.op = READ then
      if !v.state.held then
        if e.first <= v.state.base then
          v.valid := false;
        else
          v.state.held := true;
          v.state.held_exp := e.first;
          if e.first > v.state.next then
            v.state.next := e.first;
          endif;
        endif;
      endif;
    elsif v.valid then
      v.valid := false;
    endif;

  case R2T:
    if v.valid & v.state.op = WRITE then
      v.state.burst_open := true;
      v.state.burst_count := e.count;
      for b: bit_t do
        v.bits[b] := b < e.count;
      endfor;
    elsif v.valid then
      v.valid := false;
    endif;

  case RECOVERY:
    if v.valid & v.state.op = WRITE then
      inside := v.state.burst_open & e.first + e.count <= v.state.burst_count;
      if inside then
        for b: bit_t do
          if b >= e.first & b < e.first + e.count then
            v.bits[b] := false;
          endif;
        endfor;
      endif;
    elsif v.valid then
      v.valid := false;
    endif;
  endswitch;

  if !v.valid then
    freed := true;
    free_slot := v.state.slot;
    undefine v.state;
    undefine v.bits;
    return true;
  endif;
  return false;
end;

procedure apply(var v: view_t; e: event_t);
var
  filled: boolean;
  freed: boolean;
  free_slot: slot_t;
  ended: boolean;
begin
  if v.valid | e.kind = COMMAND then
    ended := merge(v, e, true, filled, freed, free_slot);
  endif;
end;

function same_view(a: view_t; b: view_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.state = b.state & a.bits = b.bits;
end;

-- one core clock
procedure clock(incoming: boolean; e: event_t);
var
  seen: view_t;
  result: view_t;
  filled: boolean;
  freed: boolean;
  free_slot: slot_t;
  ended: boolean;
  next_e1: front_stage_t;
  next_e2: front_stage_t;
  next_e3: back_stage_t;
  s: slot_t;
  collide_state: boolean;
  collide_bitmap: boolean;
begin
  -- E2 select, check and merge
  undefine next_e3;
  next_e3.valid := false;
  if e2.valid then
    seen.valid := task_valid;
    if e3.valid then
      seen.state := e3.view.state;
      seen.bits := e3.view.bits;
    elsif e2.forward_valid then
      seen.state := e2.forward.state;
      seen.bits := e2.forward.bits;
    else
      if seen.valid then
        assert !isundefined(e2.state_data.op) "E2 uses the state macro's read-during-write data";
        assert !isundefined(e2.bitmap_data[0]) "E2 uses the bitmap macro's read-during-write data";
      endif;
      seen.state := e2.state_data;
      seen.bits := e2.bitmap_data;
    endif;
    if !seen.valid & e2.event.kind != COMMAND then
      undefine seen.state;
      undefine seen.bits;
    endif;

    assert same_view(seen, reference) "E2 sees other state than one event at a time";

    result := seen;
    if seen.valid | e2.event.kind = COMMAND then
      ended := merge(result, e2.event, VARIANT != 1, filled, freed, free_slot);
    else
      filled := false;
      freed := false;
    endif;
    apply(reference, e2.event);

    next_e3.valid := true;
    next_e3.event := e2.event;
    next_e3.view := result;
    next_e3.written := result;
    next_e3.write_state := seen.valid | result.valid;
    next_e3.write_bitmap := result.valid;
    next_e3.filled := filled;
    next_e3.free_valid := freed;
    if freed then
      next_e3.free_slot := free_slot;
    endif;
    if VARIANT = 1 & result.valid & e2.event.kind = DATA_IN & result.state.op = READ then
      slide(next_e3.written, next_e3.filled);
      if !next_e3.written.valid then
        next_e3.free_valid := true;
        next_e3.free_slot := next_e3.written.state.slot;
        next_e3.write_bitmap := false;
        undefine next_e3.written.state;
        undefine next_e3.written.bits;
      endif;
    endif;
  endif;

  -- E1 bitmap read and capture from E3
  undefine next_e2;
  next_e2.valid := false;
  if e1.valid then
    next_e2 := e1;
    if e3.valid then
      next_e2.forward_valid := true;
      next_e2.forward := e3.view;
    endif;
    if isundefined(e1.state_data.slot) then
      undefine next_e2.bitmap_data;
    else
      s := e1.state_data.slot;
      collide_bitmap := e3.valid & e3.write_bitmap & e3.written.state.slot = s;
      if collide_bitmap then
        undefine next_e2.bitmap_data;
      else
        next_e2.bitmap_data := bitmap[s];
      endif;
    endif;
  endif;

  -- E0 state read and capture from E3
  undefine next_e1;
  next_e1.valid := false;
  if e0.valid then
    next_e1 := e0;
    collide_state := e3.valid & e3.write_state;
    if collide_state then
      undefine next_e1.state_data;
    else
      next_e1.state_data := task_state;
    endif;
    if e3.valid & VARIANT != 2 then
      next_e1.forward_valid := true;
      next_e1.forward := e3.view;
    else
      next_e1.forward_valid := false;
      undefine next_e1.forward;
    endif;
  endif;

  -- E3 write-back
  if e3.valid & e3.write_state then
    task_state := e3.written.state;
  endif;
  if e3.valid & e3.write_bitmap then
    bitmap[e3.written.state.slot] := e3.written.bits;
  endif;
  if e2.valid then
    task_valid := next_e3.view.valid;
    if VARIANT = 1 then
      task_valid := next_e3.written.valid;
    endif;
  endif;

  -- E4 returns the slot
  -- a freed slot holds nothing that may be read, so its contents are dropped
  if e4_free_valid then
    slot_free[e4_free_slot] := true;
    undefine bitmap[e4_free_slot];
  endif;

  e4_free_valid := e3.valid & e3.free_valid;
  undefine e4_free_slot;
  if e4_free_valid then
    e4_free_slot := e3.free_slot;
  endif;
  e3 := next_e3;
  e2 := next_e2;
  e1 := next_e1;

  -- distributor
  undefine e0;
  e0.valid := false;
  if incoming then
    e0.valid := true;
    e0.event := e;
    e0.forward_valid := false;
    if e.kind = COMMAND then
      e0.event.has_slot := false;
      for i: slot_t do
        if !e0.event.has_slot & slot_free[i] then
          e0.event.has_slot := true;
          e0.event.slot := i;
          slot_free[i] := false;
        endif;
      endfor;
    endif;
    apply(front, e0.event);
  endif;
end;

-- events
ruleset op: op_t do
  rule "command"
    true
  ==>
  var
    e: event_t;
  begin
    undefine e;
    e.kind := COMMAND;
    e.op := op;
    clock(true, e);
  end;
end;

rule "abort"
  front.valid
==>
var
  e: event_t;
begin
  undefine e;
  e.kind := ABORT;
  clock(true, e);
end;

ruleset sn: sn_t do
  rule "Data-In"
    (front.valid & front.state.op = READ & sn + 1 >= front.state.base & sn <= front.state.base + WINDOW)
    | (!front.valid & sn = 0)
  ==>
  var
    e: event_t;
  begin
    undefine e;
    e.kind := DATA_IN;
    e.first := sn;
    clock(true, e);
  end;
end;

ruleset exp: sn_count_t do
  rule "SCSI Response"
    (front.valid & front.state.op = READ & exp >= front.state.base & exp <= front.state.base + WINDOW)
    | (front.valid & front.state.op = WRITE & exp = 0)
    | (!front.valid & exp = 0)
  ==>
  var
    e: event_t;
  begin
    undefine e;
    e.kind := RESPONSE;
    e.first := exp;
    clock(true, e);
  end;
end;

ruleset count: 1..BURST_PDUS do
  rule "R2T"
    front.valid & front.state.op = WRITE
  ==>
  var
    e: event_t;
  begin
    undefine e;
    e.kind := R2T;
    e.count := count;
    clock(true, e);
  end;
end;

ruleset first: 0..BURST_PDUS-1; count: 1..BURST_PDUS do
  rule "recovery R2T"
    front.valid & front.state.op = WRITE & first + count <= BURST_PDUS
  ==>
  var
    e: event_t;
  begin
    undefine e;
    e.kind := RECOVERY;
    e.first := first;
    e.count := count;
    clock(true, e);
  end;
end;

rule "bubble"
  true
==>
var
  e: event_t;
begin
  undefine e;
  clock(false, e);
end;

startstate "reset"
begin
  undefine e0;
  e0.valid := false;
  undefine e1;
  e1.valid := false;
  undefine e2;
  e2.valid := false;
  undefine e3;
  e3.valid := false;
  e4_free_valid := false;
  undefine e4_free_slot;
  undefine task_state;
  undefine bitmap;
  task_valid := false;
  for s: slot_t do
    slot_free[s] := true;
  endfor;
  undefine reference;
  reference.valid := false;
  undefine front;
  front.valid := false;
end;

invariant "tables hold the reference state when the pipeline is empty"
  (!e0.valid & !e1.valid & !e2.valid & !e3.valid)
  -> (task_valid = reference.valid
      & (reference.valid -> (task_state = reference.state & bitmap[reference.state.slot] = reference.bits)));

invariant "a slot owned by one task"
  (!e0.valid & !e1.valid & !e2.valid & !e3.valid & !e4_free_valid)
  -> forall s: slot_t do
       slot_free[s] = !(reference.valid & reference.state.slot = s)
     endforall;

cover "Data-In in the cycle after the one that fills the window"
  e2.valid & e2.event.kind = DATA_IN & e3.valid & e3.filled;

cover "state captured at E0 is used"
  e2.valid & !e3.valid & e2.forward_valid & isundefined(e2.state_data.op) & task_valid;

cover "state captured at E1 is used"
  e2.valid & !e3.valid & e2.forward_valid & isundefined(e2.bitmap_data[0]) & task_valid;
