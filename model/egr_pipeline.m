-- SIZES
const
  LINKS: 2;
  PAGES: 4;
  CREDIT: 2;
  ENTRIES: 2;
  SEQUENCE_TOP: 2;
  WINDOW: 4;
  EVENT_DEPTH: 4;
  COMMAND_DEPTH: 4;

type
  link_t: scalarset(LINKS);
  page_t: scalarset(PAGES);
  entry_t: scalarset(ENTRIES);
  count_t: 0..CREDIT;
  sequence_t: 0..SEQUENCE_TOP;

  kind_t: enum { OP_ENQUEUE, OP_LOAD, OP_SAVE, OP_RELEASE, OP_HEAD, OP_DONE };

  op_t: record
    valid: boolean;
    kind: kind_t;
    link: link_t;
    page: page_t;
  end;

  -- state0 and state1 of one link; next_eligible is kept as passed
  state_t: record
    sequence: sequence_t;
    head: page_t;
    tail: page_t;
    count: count_t;
    active: boolean;
    passed: boolean;
    saved_pending: boolean;
    saved_valid: boolean;
  end;

  command_kind_t: enum { CMD_NONE, CMD_ADMIT, CMD_FREE, CMD_ADVANCE, CMD_BACKLOG };
  command_t: record
    kind: command_kind_t;
    link: link_t;
    page: page_t;
    tail: page_t;
    append: boolean;
    backlog: boolean;
  end;

  stage_t: record
    op: op_t;
    data: state_t;
    result: state_t;
    command: command_t;
  end;

var
  -- POLICER
  state: array[link_t] of state_t;
  stage: array[1..3] of stage_t;
  recent: array[1..WINDOW] of record
    valid: boolean;
    link: link_t;
  end;
  events: array[0..EVENT_DEPTH-1] of op_t;
  event_count: 0..EVENT_DEPTH;
  head_request: op_t;
  ingress_request: op_t;
  load_request: op_t;

  -- QUEUE MANAGER
  commands: array[0..COMMAND_DEPTH-1] of command_t;
  command_count: 0..COMMAND_DEPTH;
  work: command_t;
  backlog: array[link_t] of boolean;
  next_frame: array[page_t] of page_t;
  free_page: array[page_t] of boolean;
  offer: record
    valid: boolean;
    link: link_t;
    head: page_t;
  end;

  -- ARRAY AND TRANSMIT
  entry: array[entry_t] of record
    valid: boolean;
    link: link_t;
    head: page_t;
    granted: boolean;
  end;
  tx: record
    busy: boolean;
    link: link_t;
    page: page_t;
  end;

  -- GHOST STATE
  queue: array[link_t] of array[0..CREDIT-1] of page_t;
  queue_count: array[link_t] of count_t;
  expected_sequence: array[link_t] of sequence_t;
  quiet: boolean;

-- FUNCTIONS
function next_sequence(s: sequence_t): sequence_t;
begin
  if s = SEQUENCE_TOP then
    return 1;
  else
    return s + 1;
  endif;
end;

function has_command(kind: kind_t): boolean;
begin
  return kind != OP_HEAD & kind != OP_LOAD;
end;

function holds_link(kind: kind_t): boolean;
begin
  return kind != OP_DONE;
end;

function commands_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  for i: 1..3 do
    if stage[i].op.valid then
      if has_command(stage[i].op.kind) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function recently_issued(l: link_t): boolean;
begin
  return exists i: 1..WINDOW do recent[i].valid & recent[i].link = l endexists;
end;

-- Completions touch no state word, so the window does not hold them.
function can_issue(op: op_t): boolean;
begin
  return op.valid
    & (!holds_link(op.kind) | !recently_issued(op.link))
    & (!has_command(op.kind) | command_count + commands_in_flight() < COMMAND_DEPTH);
end;

function writes(kind: kind_t): boolean;
begin
  return kind = OP_ENQUEUE | kind = OP_SAVE | kind = OP_RELEASE | kind = OP_HEAD;
end;

function in_stage(l: link_t): boolean;
begin
  return exists i: 1..3 do
    stage[i].op.valid & holds_link(stage[i].op.kind) & stage[i].op.link = l
  endexists;
end;

procedure idle_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure idle_command(var c: command_t);
begin
  undefine c;
  c.kind := CMD_NONE;
end;

procedure push_event(kind: kind_t; l: link_t; p: page_t);
begin
  assert event_count < EVENT_DEPTH "event FIFO overflow";
  events[event_count].valid := true;
  events[event_count].kind := kind;
  events[event_count].link := l;
  if kind = OP_DONE then
    events[event_count].page := p;
  endif;
  event_count := event_count + 1;
end;

-- OPERATIONS
-- New state and command from the captured data, in the third cycle.
procedure compute(var s: stage_t);
var
  r: state_t;
  c: command_t;
begin
  r := s.data;
  idle_command(c);

  switch s.op.kind
  case OP_LOAD:

  case OP_ENQUEUE:
    if r.count = CREDIT then
      c.kind := CMD_FREE;
      c.page := s.op.page;
    else
      c.kind := CMD_ADMIT;
      c.link := s.op.link;
      c.page := s.op.page;
      c.append := r.count != 0;
      if c.append then
        c.tail := r.tail;
      endif;
      c.backlog := !r.active;
      if r.count = 0 then
        r.head := s.op.page;
      endif;
      r.tail := s.op.page;
      r.count := r.count + 1;
      r.active := true;
    endif;

  case OP_SAVE:
    r.saved_pending := true;
    r.saved_valid := true;
    r.passed := true;
    c.kind := CMD_BACKLOG;
    c.link := s.op.link;

  case OP_RELEASE:
    assert r.active & r.count > 0 "release of an empty link";
    r.sequence := next_sequence(r.sequence);
    r.passed := false;
    r.saved_valid := false;
    undefine r.saved_pending;
    r.count := r.count - 1;
    if r.count > 0 then
      c.kind := CMD_ADVANCE;
      c.link := s.op.link;
      c.page := r.head;
    else
      r.active := false;
      undefine r.head;
      undefine r.tail;
    endif;

  case OP_HEAD:
    assert r.active & r.count > 0 "head for an empty link";
    r.head := s.op.page;

  case OP_DONE:
    c.kind := CMD_FREE;
    c.page := s.op.page;
  endswitch;

  s.result := r;
  s.command := c;
end;

-- Ghost queue and the load answer follow the write.
procedure commit(s: stage_t);
var l: link_t;
begin
  l := s.op.link;
  switch s.op.kind
  case OP_ENQUEUE:
    if s.command.kind = CMD_ADMIT then
      queue[l][queue_count[l]] := s.op.page;
      queue_count[l] := queue_count[l] + 1;
    endif;

  case OP_RELEASE:
    assert queue_count[l] > 0 & queue[l][0] = s.data.head "release of a frame that is not the head";
    for i: 0..CREDIT-2 do
      if i + 1 < queue_count[l] then
        queue[l][i] := queue[l][i + 1];
      endif;
    endfor;
    queue_count[l] := queue_count[l] - 1;
    undefine queue[l][queue_count[l]];
    expected_sequence[l] := next_sequence(expected_sequence[l]);
    assert s.result.sequence = expected_sequence[l] "sequence number lost";

  case OP_LOAD:
    assert !offer.valid "second load answer";
    assert s.data.active & s.data.count > 0 "load of an empty link";
    offer.valid := true;
    offer.link := l;
    offer.head := s.data.head;
  else
  endswitch;
end;

-- QUEUE MANAGER WORK
procedure carry_out();
begin
  switch work.kind
  case CMD_ADMIT:
    if work.append then
      next_frame[work.tail] := work.page;
    endif;
    if work.backlog then
      assert !backlog[work.link] "link set twice in the backlog";
      backlog[work.link] := true;
    endif;

  case CMD_BACKLOG:
    assert !backlog[work.link] "link set twice in the backlog";
    backlog[work.link] := true;

  case CMD_ADVANCE:
    head_request.valid := true;
    head_request.kind := OP_HEAD;
    head_request.link := work.link;
    head_request.page := next_frame[work.page];

  case CMD_FREE:
    assert !(tx.busy & tx.page = work.page) "page freed while it is read";
    assert !(exists l: link_t do exists i: 0..CREDIT-1 do
               i < queue_count[l] & queue[l][i] = work.page
             endexists endexists) "queued page freed";
    free_page[work.page] := true;
    undefine next_frame[work.page];
  endswitch;
  idle_command(work);
end;

-- START
startstate "reset"
begin
  for l: link_t do
    undefine state[l];
    state[l].sequence := 0;
    state[l].count := 0;
    state[l].active := false;
    state[l].passed := false;
    state[l].saved_valid := false;
    backlog[l] := false;
    undefine queue[l];
    queue_count[l] := 0;
    expected_sequence[l] := 0;
  endfor;

  for i: 1..3 do
    undefine stage[i];
    stage[i].op.valid := false;
  endfor;
  for i: 1..WINDOW do
    undefine recent[i];
    recent[i].valid := false;
  endfor;
  undefine events;
  event_count := 0;
  idle_op(head_request);
  idle_op(ingress_request);
  idle_op(load_request);

  undefine commands;
  command_count := 0;
  idle_command(work);
  for p: page_t do
    undefine next_frame[p];
    free_page[p] := true;
  endfor;
  undefine offer;
  offer.valid := false;

  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  endfor;
  undefine tx;
  tx.busy := false;

  quiet := false;
end;

-- CLOCK EDGE
-- The parameters are the choices that the units around the pipeline make
-- in one cycle: which backlogged link to load, which entry is filled,
-- replaced or granted, whether a full array replaces or rejects, whether
-- the frame on the wire completes, and whether the queue manager loses the
-- cycle to another user of the link SRAM.
ruleset
  load_link: link_t;
  pick: entry_t;
  replace: boolean;
  finish: boolean;
  queue_wait: boolean
do
  rule "core clock edge"
    (replace -> (offer.valid & (forall e: entry_t do entry[e].valid endforall) & !entry[pick].granted))
    & (finish -> tx.busy)
    & (queue_wait -> (command_count > 0 | work.kind != CMD_NONE))
  ==>
  var
    issued: op_t;
    sampled: stage_t;
    s: stage_t;
    queued: 0..EVENT_DEPTH;
  begin
    queued := event_count;

    -- POLICER ISSUE, HIGHEST PRIORITY FIRST
    idle_op(issued);
    if event_count > 0 & can_issue(events[0]) then
      issued := events[0];
      for i: 0..EVENT_DEPTH-2 do
        if i + 1 < event_count then
          events[i] := events[i + 1];
        endif;
      endfor;
      event_count := event_count - 1;
      idle_op(events[event_count]);
    elsif can_issue(head_request) then
      issued := head_request;
      assert !backlog[head_request.link] "link set twice in the backlog";
      backlog[head_request.link] := true;
      idle_op(head_request);
    elsif can_issue(ingress_request) then
      issued := ingress_request;
      idle_op(ingress_request);
    elsif can_issue(load_request) then
      issued := load_request;
      idle_op(load_request);
    endif;

    -- READ PORT, SAMPLED BEFORE THE WRITE
    undefine sampled;
    sampled.op := issued;
    if issued.valid & holds_link(issued.kind) then
      assert !(exists i: 1..2 do
                 stage[i].op.valid & holds_link(stage[i].op.kind) & stage[i].op.link = issued.link
               endexists) "read of a link with a write in flight";
      assert !(stage[3].op.valid & writes(stage[3].op.kind) & stage[3].op.link = issued.link)
        "read meets a write of the same link";
      sampled.data := state[issued.link];
    endif;

    -- WRITE PORT AND COMMAND
    if stage[3].op.valid then
      if writes(stage[3].op.kind) then
        state[stage[3].op.link] := stage[3].result;
      endif;
      commit(stage[3]);
      if stage[3].command.kind != CMD_NONE then
        assert command_count < COMMAND_DEPTH "command FIFO overflow";
        commands[command_count] := stage[3].command;
        command_count := command_count + 1;
      endif;
    endif;

    -- STAGES
    s := stage[2];
    if s.op.valid then
      compute(s);
    endif;
    stage[3] := s;
    stage[2] := stage[1];
    stage[1] := sampled;
    for i := WINDOW to 2 by -1 do
      recent[i] := recent[i - 1];
    endfor;
    undefine recent[1];
    recent[1].valid := issued.valid & holds_link(issued.kind);
    if recent[1].valid then
      recent[1].link := issued.link;
    endif;

    -- QUEUE MANAGER, ONE COMMAND A CYCLE
    -- An advance waits in the work register for the head register.
    if !queue_wait then
      if work.kind = CMD_NONE & command_count > 0 then
        work := commands[0];
        for i: 0..COMMAND_DEPTH-2 do
          if i + 1 < command_count then
            commands[i] := commands[i + 1];
          endif;
        endfor;
        command_count := command_count - 1;
        idle_command(commands[command_count]);
      endif;
      if work.kind != CMD_NONE & (work.kind != CMD_ADVANCE | !head_request.valid) then
        carry_out();
      endif;
    endif;

    if !load_request.valid & !offer.valid & backlog[load_link]
       & !(exists i: 1..3 do stage[i].op.valid & stage[i].op.kind = OP_LOAD endexists) then
      backlog[load_link] := false;
      load_request.valid := true;
      load_request.kind := OP_LOAD;
      load_request.link := load_link;
    endif;

    -- ARRAY AND TRANSMIT
    -- Releases and saves have no ready. A completion enters only while at
    -- most one event was queued at the start of the cycle, after any array
    -- event of the same cycle.
    for e: entry_t do
      if entry[e].valid & entry[e].granted then
        push_event(OP_RELEASE, entry[e].link, entry[e].head);
        undefine entry[e];
        entry[e].valid := false;
      endif;
    endfor;

    if offer.valid & (exists e: entry_t do !entry[e].valid endexists) then
      if !entry[pick].valid then
        entry[pick].valid := true;
        entry[pick].link := offer.link;
        entry[pick].head := offer.head;
        entry[pick].granted := false;
        undefine offer;
        offer.valid := false;
      endif;
    elsif replace then
      push_event(OP_SAVE, entry[pick].link, entry[pick].head);
      entry[pick].link := offer.link;
      entry[pick].head := offer.head;
      undefine offer;
      offer.valid := false;
    elsif offer.valid & !replace then
      backlog[offer.link] := true;
      undefine offer;
      offer.valid := false;
    endif;

    if finish & queued <= 1 then
      push_event(OP_DONE, tx.link, tx.page);
      undefine tx;
      tx.busy := false;
    elsif !tx.busy & entry[pick].valid & !entry[pick].granted then
      tx.busy := true;
      tx.link := entry[pick].link;
      tx.page := entry[pick].head;
      entry[pick].granted := true;
    endif;
  end;
endruleset;

-- INGRESS
ruleset l: link_t; p: page_t do
  rule "ingress presents a frame"
    !quiet & !ingress_request.valid & free_page[p]
  ==>
  begin
    free_page[p] := false;
    ingress_request.valid := true;
    ingress_request.kind := OP_ENQUEUE;
    ingress_request.link := l;
    ingress_request.page := p;
  end;
endruleset;

-- DRAIN
-- Once ingress stops, the edges must lead back to an empty system. A state
-- whose every edge leaves it unchanged short of that is a deadlock.
rule "ingress stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "drained"
  quiet
  & (forall l: link_t do state[l].count = 0 endforall)
  & (forall p: page_t do free_page[p] endforall)
==>
begin
  quiet := false;
end;

-- PROPERTIES
function advancing(l: link_t): boolean;
begin
  return (work.kind = CMD_ADVANCE & work.link = l)
    | (head_request.valid & head_request.link = l)
    | (exists i: 0..COMMAND_DEPTH-1 do
         i < command_count & commands[i].kind = CMD_ADVANCE & commands[i].link = l
       endexists);
end;

invariant "state agrees with the queue"
  forall l: link_t do
    in_stage(l)
    | (state[l].count = queue_count[l]
       & state[l].active = (state[l].count > 0)
       & (queue_count[l] = 0 | state[l].tail = queue[l][queue_count[l] - 1])
       & (queue_count[l] = 0 | advancing(l) | state[l].head = queue[l][0]))
  endforall;

invariant "sequence agrees"
  forall l: link_t do
    in_stage(l) | state[l].sequence = expected_sequence[l]
  endforall;

cover "an operation waits out the window of its link"
  (ingress_request.valid & recently_issued(ingress_request.link))
  | (event_count > 0 & recently_issued(events[0].link));

cover "three events are queued"
  event_count = 3;

cover "the command FIFO holds back the pipeline"
  command_count + commands_in_flight() = COMMAND_DEPTH & (ingress_request.valid | event_count > 0);

cover "an advance waits for the head register"
  work.kind = CMD_ADVANCE & head_request.valid;
