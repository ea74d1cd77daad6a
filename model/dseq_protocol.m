-- sizes
const
  TAGS: 2;
  SLOTS: 1;
  COMMANDS: 3;
  WINDOW: 2;
  READ_PDUS: 3;
  WRITE_PDUS: 2;
  BURST_PDUS: 2;
  ABORTS: 1;
  LOSSES: 1;
  EARLY_RECOVERIES: 1;
  HEADER_DEPTH: 2;
  RANGE_DEPTH: 2;
  SNACK_DEPTH: 2;
  RESEND_DEPTH: 4;

-- rule set
--   0  as specified
--   1  read bitmap bound to the open sequence, Response asks only for its gaps
--   2  recovery R2T accepted only for marked PDUs
--   3  queued work dropped only on abort or at the tag's next command (generation)
--   4  headers matched by tag alone
--   5  Response asks only for the first gap run of the window
  VARIANT: 0;

  BURSTS: WRITE_PDUS / BURST_PDUS;
  PDUS: (READ_PDUS > WRITE_PDUS ? READ_PDUS : WRITE_PDUS);

type
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  command_t: 0..COMMANDS-1;
  command_count_t: 0..COMMANDS;
  pdu_t: 0..PDUS-1;
  pdu_count_t: 0..PDUS;
  limit_t: 0..PDUS+WINDOW;
  bit_t: 0..WINDOW-1;
  burst_t: 0..BURSTS-1;
  burst_count_t: 0..BURSTS;
  op_t: enum { READ, WRITE };
  code_t: enum { GOOD, BUSY, ABORTED, REFUSED, PROTOCOL };
  header_kind_t: enum { R2T, DATA_IN, RESPONSE };

  task_t: record
    active: boolean;
    itt: command_t;
    op: op_t;
    slot: slot_t;
    bits: array [bit_t] of boolean;
    base: pdu_count_t;
    next: pdu_count_t;
    held: boolean;
    held_exp: pdu_count_t;
    burst_open: boolean;
    burst_first: pdu_t;
    burst_count: pdu_count_t;
  end;

  -- first is the R2T offset or the DataSN, count the R2T length or ExpDataSN
  header_t: record
    kind: header_kind_t;
    tag: tag_t;
    itt: command_t;
    recovery: boolean;
    ttt: burst_t;
    first: pdu_t;
    count: pdu_count_t;
  end;

  range_t: record
    tag: tag_t;
    itt: command_t;
    ttt: burst_t;
    first: pdu_t;
    count: pdu_count_t;
  end;

  snack_t: record
    tag: tag_t;
    itt: command_t;
    first: pdu_t;
    count: pdu_count_t;
  end;

  descriptor_t: record
    valid: boolean;
    snack: boolean;
    tag: tag_t;
    itt: command_t;
    ttt: burst_t;
    first: pdu_t;
    count: pdu_count_t;
  end;

  completion_t: record
    filled: boolean;
    code: code_t;
    tag: tag_t;
    itt: command_t;
  end;

  host_command_t: record
    tag: tag_t;
    op: op_t;
    will_abort: boolean;
    abort_sent: boolean;
    done: boolean;
  end;

  resend_t: record
    first: pdu_t;
    count: pdu_count_t;
  end;

  target_state_t: enum { T_IDLE, T_RUN, T_DONE };

  target_task_t: record
    state: target_state_t;
    sent: pdu_count_t;
    resend: array [0..RESEND_DEPTH-1] of resend_t;
    resends: 0..RESEND_DEPTH;
    bursts_sent: burst_count_t;
    got: array [pdu_t] of boolean;
    lost: boolean;
    lost_pdu: pdu_t;
  end;

var
  -- sequencer
  task: array [tag_t] of task_t;
  slot_free: array [slot_t] of boolean;
  headers: array [0..HEADER_DEPTH-1] of header_t;
  header_count: 0..HEADER_DEPTH;
  ranges: array [0..RANGE_DEPTH-1] of range_t;
  range_count: 0..RANGE_DEPTH;
  snacks: array [0..SNACK_DEPTH-1] of snack_t;
  snack_count: 0..SNACK_DEPTH;
  desc: descriptor_t;
  completions: array [command_t] of completion_t;
  posted: command_count_t;

  -- host
  host: array [command_t] of host_command_t;
  issued: command_count_t;
  aborts_left: 0..ABORTS;

  -- target
  target: array [command_t] of target_task_t;
  losses_left: 0..LOSSES;
  early_left: 0..EARLY_RECOVERIES;

  -- data check
  accepted: array [command_t] of array [pdu_t] of boolean;
  foreign: array [command_t] of boolean;

function min(a: pdu_count_t; b: limit_t): pdu_count_t;
begin
  if a < b then return a; else return b; endif;
end;

function max(a: pdu_count_t; b: pdu_count_t): pdu_count_t;
begin
  if a > b then return a; else return b; endif;
end;

function tag_busy(t: tag_t): boolean;
begin
  for c: command_t do
    if c < issued & host[c].tag = t & !host[c].done then
      return true;
    endif;
  endfor;
  return false;
end;

-- queues
procedure push_header(kind: header_kind_t; c: command_t; recovery: boolean; ttt: burst_t; first: pdu_t; count: pdu_count_t);
begin
  assert header_count < HEADER_DEPTH "header queue overflow";
  headers[header_count].kind := kind;
  headers[header_count].tag := host[c].tag;
  headers[header_count].itt := c;
  headers[header_count].recovery := recovery;
  if kind = R2T then
    headers[header_count].ttt := ttt;
  endif;
  if kind != RESPONSE then
    headers[header_count].first := first;
  endif;
  if kind != DATA_IN then
    headers[header_count].count := count;
  endif;
  header_count := header_count + 1;
end;

procedure pop_header();
begin
  for i: 0..HEADER_DEPTH-2 do
    headers[i] := headers[i+1];
  endfor;
  undefine headers[HEADER_DEPTH-1];
  header_count := header_count - 1;
end;

procedure push_range(t: tag_t; ttt: burst_t; first: pdu_t; count: pdu_count_t);
begin
  assert range_count < RANGE_DEPTH "R2T queue overflow";
  ranges[range_count].tag := t;
  ranges[range_count].itt := task[t].itt;
  ranges[range_count].ttt := ttt;
  ranges[range_count].first := first;
  ranges[range_count].count := count;
  range_count := range_count + 1;
end;

procedure pop_range();
begin
  for i: 0..RANGE_DEPTH-2 do
    ranges[i] := ranges[i+1];
  endfor;
  undefine ranges[RANGE_DEPTH-1];
  range_count := range_count - 1;
end;

procedure push_snack(t: tag_t; first: pdu_t; count: pdu_count_t);
begin
  assert snack_count < SNACK_DEPTH "SNACK queue overflow";
  assert count >= 1 "empty SNACK";
  snacks[snack_count].tag := t;
  snacks[snack_count].itt := task[t].itt;
  snacks[snack_count].first := first;
  snacks[snack_count].count := count;
  snack_count := snack_count + 1;
end;

procedure pop_snack();
begin
  for i: 0..SNACK_DEPTH-2 do
    snacks[i] := snacks[i+1];
  endfor;
  undefine snacks[SNACK_DEPTH-1];
  snack_count := snack_count - 1;
end;

procedure kill_queued(t: tag_t);
var
  kept: 0..RANGE_DEPTH;
  kept_snacks: 0..SNACK_DEPTH;
begin
  kept := 0;
  for i: 0..RANGE_DEPTH-1 do
    if i < range_count then
      if ranges[i].tag != t then
        ranges[kept] := ranges[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i: 0..RANGE_DEPTH-1 do
    if i >= kept then
      undefine ranges[i];
    endif;
  endfor;
  range_count := kept;

  kept_snacks := 0;
  for i: 0..SNACK_DEPTH-1 do
    if i < snack_count then
      if snacks[i].tag != t then
        snacks[kept_snacks] := snacks[i];
        kept_snacks := kept_snacks + 1;
      endif;
    endif;
  endfor;
  for i: 0..SNACK_DEPTH-1 do
    if i >= kept_snacks then
      undefine snacks[i];
    endif;
  endfor;
  snack_count := kept_snacks;
end;

-- completions
procedure complete(c: command_t; t: tag_t; code: code_t);
begin
  assert !completions[c].filled "second completion for one command";
  completions[c].filled := true;
  completions[c].code := code;
  completions[c].tag := t;
  completions[c].itt := c;
end;

procedure finish(t: tag_t; code: code_t);
begin
  complete(task[t].itt, t, code);
  slot_free[task[t].slot] := true;
  if VARIANT != 3 | code = ABORTED then
    kill_queued(t);
  endif;
  undefine task[t];
  task[t].active := false;
end;

-- header outcomes
procedure take_r2t(t: tag_t; h: header_t);
var
  inside: boolean;
begin
  if !h.recovery then
    task[t].burst_open := true;
    task[t].burst_first := h.first;
    task[t].burst_count := h.count;
    for b: bit_t do
      task[t].bits[b] := b < h.count;
    endfor;
    push_range(t, h.ttt, h.first, h.count);
  else
    inside := task[t].burst_open & h.count >= 1 & h.first >= task[t].burst_first
              & h.first + h.count <= task[t].burst_first + task[t].burst_count;
    if inside & VARIANT = 2 then
      for b: bit_t do
        if b >= h.first - task[t].burst_first & b < h.first - task[t].burst_first + h.count then
          if !task[t].bits[b] then
            inside := false;
          endif;
        endif;
      endfor;
    endif;
    if inside then
      for b: bit_t do
        if b >= h.first - task[t].burst_first & b < h.first - task[t].burst_first + h.count then
          task[t].bits[b] := false;
        endif;
      endfor;
      push_range(t, h.ttt, h.first, h.count);
    endif;
  endif;
end;

procedure take_data_in(t: tag_t; h: header_t);
var
  sn: pdu_t;
  limit: limit_t;
begin
  sn := h.first;
  if VARIANT = 1 then
    limit := (task[t].base / WINDOW) * WINDOW + WINDOW;
  else
    limit := task[t].base + WINDOW;
  endif;

  if sn < task[t].base | task[t].bits[sn % WINDOW] then
    return;
  endif;
  if sn >= limit then
    return;
  endif;

  if sn > task[t].next then
    push_snack(t, task[t].next, sn - task[t].next);
  endif;
  task[t].next := max(task[t].next, sn + 1);
  task[t].bits[sn % WINDOW] := true;

  assert !accepted[task[t].itt][sn] "Data-In accepted twice";
  accepted[task[t].itt][sn] := true;
  if h.itt != task[t].itt then
    foreign[task[t].itt] := true;
  endif;

  while task[t].base < READ_PDUS & task[t].bits[task[t].base % WINDOW] do
    task[t].bits[task[t].base % WINDOW] := false;
    task[t].base := task[t].base + 1;
  endwhile;

  if task[t].held & task[t].base >= task[t].held_exp then
    finish(t, GOOD);
  endif;
end;

procedure take_response(t: tag_t; h: header_t);
var
  last: pdu_count_t;
  run: pdu_count_t;
begin
  if task[t].op = WRITE then
    finish(t, GOOD);
  elsif task[t].held then
    return;
  elsif h.count <= task[t].base then
    finish(t, GOOD);
  else
    if VARIANT = 1 then
      last := min(h.count, (task[t].base / WINDOW) * WINDOW + WINDOW);
      push_snack(t, task[t].base, last - task[t].base);
    elsif VARIANT = 5 then
      last := min(h.count, task[t].base + WINDOW);
      run := 0;
      while task[t].base + run < last & !task[t].bits[(task[t].base + run) % WINDOW] do
        run := run + 1;
      endwhile;
      push_snack(t, task[t].base, run);
    else
      push_snack(t, task[t].base, h.count - task[t].base);
    endif;
    task[t].held := true;
    task[t].held_exp := h.count;
    task[t].next := max(task[t].next, h.count);
  endif;
end;

-- host
ruleset t: tag_t; op: op_t; abort: boolean do
  rule "host issues a command"
    issued < COMMANDS & !tag_busy(t) & (!abort | aborts_left > 0)
  ==>
  var
    c: command_t;
    free: boolean;
    s: slot_t;
  begin
    c := issued;
    issued := issued + 1;
    host[c].tag := t;
    host[c].op := op;
    host[c].will_abort := abort;
    if abort then
      aborts_left := aborts_left - 1;
    endif;
    host[c].abort_sent := false;
    host[c].done := false;
    for p: pdu_t do
      accepted[c][p] := false;
    endfor;
    foreign[c] := false;

    if VARIANT = 3 then
      kill_queued(t);
    endif;

    if task[t].active then
      complete(c, t, REFUSED);
      return;
    endif;

    free := false;
    for i: slot_t do
      if !free & slot_free[i] then
        free := true;
        s := i;
      endif;
    endfor;
    if !free then
      complete(c, t, BUSY);
      return;
    endif;

    task[t].active := true;
    task[t].itt := c;
    task[t].op := op;
    task[t].slot := s;
    slot_free[s] := false;
    if op = READ then
      for b: bit_t do
        task[t].bits[b] := false;
      endfor;
      task[t].base := 0;
      task[t].next := 0;
      task[t].held := false;
    endif;
    if op = WRITE then
      task[t].burst_open := false;
    endif;

    -- the command PDU leaves for the target once the task is active
    target[c].state := T_RUN;
    if op = READ then
      target[c].sent := 0;
      target[c].resends := 0;
    endif;
    if op = WRITE then
      target[c].bursts_sent := 0;
      for p: pdu_t do
        target[c].got[p] := false;
      endfor;
      target[c].lost := false;
    endif;
  end;
end;

ruleset c: command_t do
  rule "host aborts"
    c < issued & host[c].will_abort & !host[c].abort_sent & !host[c].done
  ==>
  var
    t: tag_t;
  begin
    host[c].abort_sent := true;
    t := host[c].tag;
    if task[t].active then
      if task[t].itt = c then
        finish(t, ABORTED);
      endif;
    endif;
  end;
end;

rule "host takes a completion"
  posted < COMMANDS & completions[posted].filled
==>
var
  c: command_t;
begin
  c := posted;
  assert completions[c].tag = host[c].tag "completion carries another tag";
  if completions[c].code = GOOD then
    if host[c].op = READ then
      for p: pdu_t do
        if p < READ_PDUS then
          assert accepted[c][p] "read completed without all its PDUs";
        endif;
      endfor;
      assert !foreign[c] "read completed with a PDU of another task";
    endif;
    if host[c].op = WRITE then
      for p: pdu_t do
        if p < WRITE_PDUS then
          assert target[c].got[p] "write completed without all its PDUs";
        endif;
      endfor;
    endif;
  endif;
  if completions[c].code != GOOD then
    assert completions[c].code = BUSY | completions[c].code = ABORTED "unexpected completion code";
  endif;
  host[c].done := true;
  undefine accepted[c];
  undefine foreign[c];
  undefine completions[c];
  completions[c].filled := false;
  posted := posted + 1;
end;

rule "all commands completed"
  posted = COMMANDS
==>
begin
end;

-- sequencer
rule "sequencer takes a header"
  header_count > 0 & range_count < RANGE_DEPTH & snack_count < SNACK_DEPTH
==>
var
  h: header_t;
  t: tag_t;
begin
  h := headers[0];
  pop_header();
  t := h.tag;
  if !task[t].active then
    return;
  endif;
  if VARIANT != 4 & task[t].itt != h.itt then
    return;
  endif;
  if (h.kind = R2T & task[t].op != WRITE) | (h.kind = DATA_IN & task[t].op != READ) then
    finish(t, PROTOCOL);
    return;
  endif;
  switch h.kind
  case R2T:
    take_r2t(t, h);
  case DATA_IN:
    take_data_in(t, h);
  case RESPONSE:
    take_response(t, h);
  endswitch;
end;

rule "transmit arbiter loads desc_data"
  !desc.valid & (snack_count > 0 | range_count > 0)
==>
begin
  if snack_count > 0 then
    assert task[snacks[0].tag].active & task[snacks[0].tag].itt = snacks[0].itt "SNACK of an ended task";
    desc.valid := true;
    desc.snack := true;
    desc.tag := snacks[0].tag;
    desc.itt := snacks[0].itt;
    desc.first := snacks[0].first;
    desc.count := snacks[0].count;
    pop_snack();
  else
    assert task[ranges[0].tag].active & task[ranges[0].tag].itt = ranges[0].itt "Data-Out of an ended task";
    desc.valid := true;
    desc.snack := false;
    desc.tag := ranges[0].tag;
    desc.itt := ranges[0].itt;
    desc.ttt := ranges[0].ttt;
    desc.first := ranges[0].first;
    if ranges[0].count = 1 then
      pop_range();
    else
      ranges[0].first := ranges[0].first + 1;
      ranges[0].count := ranges[0].count - 1;
    endif;
  endif;
end;

-- target
procedure target_takes_data_out(lose: boolean);
var
  c: command_t;
  p: pdu_t;
begin
  c := desc.itt;
  p := desc.first;
  assert host[c].op = WRITE & target[c].state != T_IDLE "Data-Out for a task the target never started";
  assert desc.ttt < target[c].bursts_sent "Data-Out for a burst never requested";
  assert p >= desc.ttt * BURST_PDUS & p < desc.ttt * BURST_PDUS + BURST_PDUS "Data-Out outside its burst";
  if target[c].state = T_RUN & desc.ttt = target[c].bursts_sent - 1 then
    if lose then
      target[c].lost := true;
      target[c].lost_pdu := p;
    else
      target[c].got[p] := true;
    endif;
  endif;
end;

procedure target_takes_snack();
var
  c: command_t;
begin
  c := desc.itt;
  assert host[c].op = READ & target[c].state != T_IDLE "SNACK for a task the target never started";
  assert desc.count >= 1 & desc.first + desc.count <= target[c].sent "SNACK for Data-In never sent";
  assert target[c].resends < RESEND_DEPTH "target resend list overflow";
  target[c].resend[target[c].resends].first := desc.first;
  target[c].resend[target[c].resends].count := desc.count;
  target[c].resends := target[c].resends + 1;
end;

rule "transmit engine takes desc_data"
  desc.valid
==>
begin
  if desc.snack then
    target_takes_snack();
  else
    target_takes_data_out(false);
  endif;
  undefine desc;
  desc.valid := false;
end;

rule "Data-Out lost on the link"
  desc.valid & !desc.snack & losses_left > 0
  & target[desc.itt].state = T_RUN & desc.ttt = target[desc.itt].bursts_sent - 1
  & !target[desc.itt].got[desc.first] & !target[desc.itt].lost
==>
begin
  losses_left := losses_left - 1;
  target_takes_data_out(true);
  undefine desc;
  desc.valid := false;
end;

ruleset c: command_t; lose: boolean do
  rule "target sends Data-In"
    c < issued & host[c].op = READ & target[c].state = T_RUN & target[c].sent < READ_PDUS
    & header_count < HEADER_DEPTH & (!lose | losses_left > 0)
  ==>
  begin
    if lose then
      losses_left := losses_left - 1;
    else
      push_header(DATA_IN, c, false, 0, target[c].sent, 0);
    endif;
    target[c].sent := target[c].sent + 1;
  end;

  rule "target resends Data-In"
    c < issued & host[c].op = READ & target[c].state != T_IDLE & target[c].resends > 0
    & header_count < HEADER_DEPTH & (!lose | losses_left > 0)
  ==>
  begin
    if lose then
      losses_left := losses_left - 1;
    else
      push_header(DATA_IN, c, false, 0, target[c].resend[0].first, 0);
    endif;
    if target[c].resend[0].count = 1 then
      for i: 0..RESEND_DEPTH-2 do
        target[c].resend[i] := target[c].resend[i+1];
      endfor;
      undefine target[c].resend[RESEND_DEPTH-1];
      target[c].resends := target[c].resends - 1;
    else
      target[c].resend[0].first := target[c].resend[0].first + 1;
      target[c].resend[0].count := target[c].resend[0].count - 1;
    endif;
  end;
end;

ruleset c: command_t do
  rule "target sends the read Response"
    c < issued & host[c].op = READ & target[c].state = T_RUN & target[c].sent = READ_PDUS
    & header_count < HEADER_DEPTH
  ==>
  begin
    push_header(RESPONSE, c, false, 0, 0, READ_PDUS);
    target[c].state := T_DONE;
  end;

  rule "target sends an R2T or the write Response"
    c < issued & host[c].op = WRITE & target[c].state = T_RUN & header_count < HEADER_DEPTH
    & !target[c].lost
    & forall p: pdu_t do p >= target[c].bursts_sent * BURST_PDUS | target[c].got[p] endforall
  ==>
  var
    b: burst_t;
  begin
    if target[c].bursts_sent < BURSTS then
      b := target[c].bursts_sent;
      push_header(R2T, c, false, b, b * BURST_PDUS, BURST_PDUS);
      target[c].bursts_sent := target[c].bursts_sent + 1;
    else
      push_header(RESPONSE, c, false, 0, 0, 0);
      target[c].state := T_DONE;
    endif;
  end;
end;

ruleset c: command_t; first: pdu_t; last: pdu_t do
  rule "target asks again for a lost Data-Out"
    c < issued & host[c].op = WRITE & target[c].state = T_RUN & target[c].lost
    & first = target[c].lost_pdu & last >= first
    & last < target[c].bursts_sent * BURST_PDUS & header_count < HEADER_DEPTH
  ==>
  begin
    push_header(R2T, c, true, target[c].bursts_sent - 1, first, last - first + 1);
    target[c].lost := false;
  end;

  rule "target times out and asks again"
    c < issued & host[c].op = WRITE & target[c].state = T_RUN & early_left > 0
    & target[c].bursts_sent > 0 & !target[c].got[first]
    & first >= (target[c].bursts_sent - 1) * BURST_PDUS & last >= first
    & last < target[c].bursts_sent * BURST_PDUS & header_count < HEADER_DEPTH
  ==>
  begin
    early_left := early_left - 1;
    push_header(R2T, c, true, target[c].bursts_sent - 1, first, last - first + 1);
  end;
end;

startstate "reset"
begin
  for t: tag_t do
    undefine task[t];
    task[t].active := false;
  endfor;
  for s: slot_t do
    slot_free[s] := true;
  endfor;
  undefine headers;
  header_count := 0;
  undefine ranges;
  range_count := 0;
  undefine snacks;
  snack_count := 0;
  undefine desc;
  desc.valid := false;
  for c: command_t do
    undefine completions[c];
    completions[c].filled := false;
    undefine target[c];
    target[c].state := T_IDLE;
  endfor;
  posted := 0;
  undefine host;
  issued := 0;
  aborts_left := ABORTS;
  losses_left := LOSSES;
  early_left := EARLY_RECOVERIES;
  undefine accepted;
  undefine foreign;
end;

-- ownership
invariant "one task per tag"
  forall t: tag_t do
    task[t].active ->
      (host[task[t].itt].tag = t & !host[task[t].itt].done & !completions[task[t].itt].filled)
  endforall;

invariant "a slot owned by one task"
  forall s: slot_t do
    slot_free[s] =
      !(exists t: tag_t do task[t].active & task[t].slot = s endexists)
  endforall
  & forall t1: tag_t do forall t2: tag_t do
      (t1 != t2 & task[t1].active & task[t2].active)
        -> task[t1].slot != task[t2].slot
    endforall endforall;

-- order and deadlock
liveness "every command completes"
  posted = COMMANDS;

cover "a completion waits behind an earlier command"
  posted < COMMANDS & !completions[posted].filled
  & exists c: command_t do c > posted & completions[c].filled endexists;

cover "a header of an ended task arrives after its tag is reused"
  header_count > 0 & task[headers[0].tag].active & task[headers[0].tag].itt != headers[0].itt;

cover "a read Response is held"
  exists t: tag_t do task[t].active & task[t].op = READ & task[t].held endexists;

cover "the target resends after its Response"
  exists c: command_t do c < issued & host[c].op = READ & target[c].state = T_DONE
    & target[c].resends > 0 endexists;
