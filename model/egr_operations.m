-- SIZES
const
  LINKS: 2;
  PAGES: 3;
  ENTRIES: 1;
  CREDIT: 2;
  FRAME_PAGES: 2;
  SEQUENCE_TOP: 1;
  EVENT_DEPTH: LINKS + 2 * PAGES;  -- one exit event per link, one completion per copy
  COMMAND_DEPTH: 2;

type
  link_t: 0..LINKS-1;
  page_t: scalarset(PAGES);
  entry_t: scalarset(ENTRIES);
  channel_t: scalarset(2);
  mask_t: array[channel_t] of boolean;
  count_t: 0..CREDIT;
  pages_t: 0..FRAME_PAGES;
  sequence_t: 0..SEQUENCE_TOP;

  event_kind_t: enum { EV_RELEASE, EV_SAVE, EV_DONE };
  event_t: record
    kind: event_kind_t;
    link: link_t;
    pending: mask_t;
    eligible: boolean;
    first: page_t;
    pages: pages_t;
    dual: boolean;
  end;

  command_kind_t: enum { CMD_ADMIT, CMD_FREE, CMD_ADVANCE, CMD_BACKLOG };
  command_t: record
    kind: command_kind_t;
    link: link_t;
    first: page_t;
    tail: page_t;
    pages: pages_t;
    append: boolean;
    backlog: boolean;
    dual: boolean;
  end;

  owner_t: enum { OWN_FREE, OWN_FILL, OWN_FRAME };

var
  -- CONFIGURATION AND TIME
  channels: array[link_t] of mask_t;
  due: array[link_t] of boolean;

  -- STATE SRAMS
  link_state: array[link_t] of record
    sequence: sequence_t;
    head: page_t;
    tail: page_t;
    count: count_t;
    active: boolean;
    passed: boolean;
    saved_valid: boolean;
    saved_pending: mask_t;
    saved_dual: boolean;
  end;

  -- LINK SRAM AND FREE LIST
  next_page: array[page_t] of page_t;
  next_frame: array[page_t] of page_t;
  length: array[page_t] of pages_t;
  free_page: array[page_t] of boolean;
  dual_seen: array[page_t] of boolean;
  backlog: array[link_t] of boolean;

  -- INGRESS
  enqueue: record
    valid: boolean;
    link: link_t;
    first: page_t;
    last: page_t;
    pages: pages_t;
  end;

  -- OFFER AND HEAD
  offer: record
    valid: boolean;
    link: link_t;
    head: page_t;
    eligible: boolean;
    sequence: sequence_t;
    pending: mask_t;
    dual: boolean;
  end;
  head_message: array[link_t] of record
    valid: boolean;
    page: page_t;
  end;

  -- FIFOS
  events: array[0..EVENT_DEPTH-1] of event_t;
  event_count: 0..EVENT_DEPTH;
  commands: array[0..COMMAND_DEPTH-1] of command_t;
  command_count: 0..COMMAND_DEPTH;

  -- ARRAY
  entry: array[entry_t] of record
    valid: boolean;
    link: link_t;
    head: page_t;
    pages: pages_t;
    sequence: sequence_t;
    eligible: boolean;
    pending: mask_t;
    granted: mask_t;
    dual: boolean;
  end;

  -- TRANSMIT UNITS
  tx: array[channel_t] of record
    busy: boolean;
    link: link_t;
    first: page_t;
    pages: pages_t;
    dual: boolean;
  end;

  -- GHOST STATE
  owner: array[page_t] of owner_t;
  owner_first: array[page_t] of page_t;
  frame_admitted: array[page_t] of boolean;
  frame_copies: array[page_t] of mask_t;
  frame_granted: array[page_t] of mask_t;
  frame_done: array[page_t] of mask_t;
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

function pending_on_free(m: mask_t): boolean;
begin
  return exists c: channel_t do m[c] & !tx[c].busy endexists;
end;

-- link 1 has the higher priority
function ranks_above(eligible_a: boolean; pending_a: mask_t; link_a: link_t;
                     eligible_b: boolean; pending_b: mask_t; link_b: link_t): boolean;
begin
  if eligible_a != eligible_b then
    return eligible_a;
  endif;
  if pending_on_free(pending_a) != pending_on_free(pending_b) then
    return pending_on_free(pending_a);
  endif;
  return link_a > link_b;
end;

function entry_eligible(e: entry_t): boolean;
begin
  return entry[e].eligible | due[entry[e].link];
end;

function remaining(e: entry_t): mask_t;
var m: mask_t;
begin
  for c: channel_t do
    m[c] := entry[e].pending[c] & !entry[e].granted[c];
  endfor;
  return m;
end;

procedure push_event(ev: event_t);
begin
  assert event_count < EVENT_DEPTH "event FIFO overflow";
  events[event_count] := ev;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for i: 0..EVENT_DEPTH-2 do
    if i + 1 < event_count then
      events[i] := events[i + 1];
    endif;
  endfor;
  event_count := event_count - 1;
  undefine events[event_count];
end;

procedure push_command(cmd: command_t);
begin
  assert command_count < COMMAND_DEPTH "command FIFO overflow";
  commands[command_count] := cmd;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: 0..COMMAND_DEPTH-2 do
    if i + 1 < command_count then
      commands[i] := commands[i + 1];
    endif;
  endfor;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

function advancing(l: link_t): boolean;
begin
  if head_message[l].valid then
    return true;
  endif;
  for i: 0..COMMAND_DEPTH-1 do
    if i < command_count then
      if commands[i].kind = CMD_ADVANCE & commands[i].link = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function in_array(l: link_t): boolean;
begin
  return exists e: entry_t do entry[e].valid & entry[e].link = l endexists;
end;

function tx_reads(p: page_t): boolean;
begin
  return exists c: channel_t do tx[c].busy & tx[c].first = p endexists;
end;

-- START
startstate "reset"
begin
  for l: link_t do
    for c: channel_t do
      channels[l][c] := true;
    endfor;
    due[l] := true;
    link_state[l].sequence := 0;
    undefine link_state[l].head;
    undefine link_state[l].tail;
    link_state[l].count := 0;
    link_state[l].active := false;
    link_state[l].passed := false;
    link_state[l].saved_valid := false;
    undefine link_state[l].saved_pending;
    undefine link_state[l].saved_dual;
    backlog[l] := false;
    undefine head_message[l];
    head_message[l].valid := false;
    undefine queue[l];
    queue_count[l] := 0;
    expected_sequence[l] := 0;
  endfor;

  for p: page_t do
    undefine next_page[p];
    undefine next_frame[p];
    undefine length[p];
    free_page[p] := true;
    dual_seen[p] := false;
    owner[p] := OWN_FREE;
    undefine owner_first[p];
    frame_admitted[p] := false;
    undefine frame_copies[p];
    undefine frame_granted[p];
    undefine frame_done[p];
  endfor;

  undefine enqueue;
  enqueue.valid := false;
  undefine offer;
  offer.valid := false;

  undefine events;
  event_count := 0;
  undefine commands;
  command_count := 0;

  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  endfor;

  for c: channel_t do
    undefine tx[c];
    tx[c].busy := false;
  endfor;

  quiet := false;
end;

-- INGRESS
-- Ingress writes the previous page's next as it takes a page.
ruleset l: link_t; first: page_t; second: page_t; pages: 1..FRAME_PAGES do
  rule "ingress writes a frame"
    !quiet & !enqueue.valid & free_page[first]
    & ((pages = 1 & first = second) | (pages = 2 & first != second & free_page[second]))
  ==>
  begin
    free_page[first] := false;
    owner[first] := OWN_FILL;
    if pages = 2 then
      free_page[second] := false;
      owner[second] := OWN_FILL;
      next_page[first] := second;
    endif;
    enqueue.valid := true;
    enqueue.link := l;
    enqueue.first := first;
    enqueue.last := second;
    enqueue.pages := pages;
  end;
endruleset;

-- CONFIGURATION AND TIME
-- Writes to link 0 may clear both channel bits while it has frames queued.
-- Once ingress stops, writes only set bits, so that every frame can leave.
ruleset c: channel_t; mode: 0..2 do
  rule "configuration write to link 0"
    mode != 0 | !quiet
  ==>
  begin
    for d: channel_t do
      channels[0][d] := mode = 2 | (mode = 1 & d = c);
    endfor;
  end;
endruleset;

ruleset l: link_t do
  rule "time reaches next eligible"
    !due[l]
  ==>
  begin
    due[l] := true;
  end;
endruleset;

-- STATE PIPELINE
rule "policer enqueue"
  enqueue.valid & command_count < COMMAND_DEPTH
==>
var
  cmd: command_t;
  p: page_t;
  l: link_t;
begin
  l := enqueue.link;
  undefine cmd;

  p := enqueue.first;
  for i: 1..FRAME_PAGES do
    if i <= enqueue.pages then
      assert owner[p] = OWN_FILL "enqueued page not being filled";
      owner[p] := OWN_FRAME;
      owner_first[p] := enqueue.first;
      if i < enqueue.pages then
        p := next_page[p];
      endif;
    endif;
  endfor;
  assert p = enqueue.last "chain does not end at the last page";

  -- framing faults drop like a full queue
  if link_state[l].count = CREDIT | !(exists c: channel_t do channels[l][c] endexists) then
    frame_admitted[enqueue.first] := false;
    cmd.kind := CMD_FREE;
    cmd.first := enqueue.first;
    cmd.pages := enqueue.pages;
    cmd.dual := false;
  else
    frame_admitted[enqueue.first] := true;
    for c: channel_t do
      frame_granted[enqueue.first][c] := false;
      frame_done[enqueue.first][c] := false;
    endfor;
    queue[l][queue_count[l]] := enqueue.first;
    queue_count[l] := queue_count[l] + 1;

    cmd.kind := CMD_ADMIT;
    cmd.link := l;
    cmd.first := enqueue.first;
    cmd.pages := enqueue.pages;
    cmd.append := link_state[l].count != 0;
    if cmd.append then
      cmd.tail := link_state[l].tail;
    endif;
    cmd.backlog := !link_state[l].active;

    if link_state[l].count = 0 then
      link_state[l].head := enqueue.first;
    endif;
    link_state[l].tail := enqueue.first;
    link_state[l].count := link_state[l].count + 1;
    link_state[l].active := true;
  endif;
  push_command(cmd);

  undefine enqueue;
  enqueue.valid := false;
end;

-- the queue manager's load and the policer's answer are taken as one step
ruleset l: link_t do
  rule "policer answers a load"
    !offer.valid & backlog[l]
  ==>
  begin
    backlog[l] := false;
    alias s: link_state[l] do
      assert s.active & s.count > 0 "load of an empty link";
      assert !in_array(l) "load of a link in the array";
      offer.valid := true;
      offer.link := l;
      offer.head := s.head;
      offer.eligible := s.passed;
      offer.sequence := s.sequence;
      if s.saved_valid then
        offer.pending := s.saved_pending;
        offer.dual := s.saved_dual;
      else
        offer.pending := channels[l];
        offer.dual := forall c: channel_t do channels[l][c] endforall;
      endif;
    endalias;
  end;
endruleset;

rule "policer event"
  event_count > 0 & command_count < COMMAND_DEPTH
==>
var
  cmd: command_t;
  ev: event_t;
begin
  ev := events[0];
  pop_event();
  undefine cmd;

  alias s: link_state[ev.link] do
    switch ev.kind
    case EV_RELEASE:
      assert s.active & s.count > 0 "release of an empty link";
      assert queue_count[ev.link] > 0 & queue[ev.link][0] = s.head "release of a frame that is not the head";
      s.sequence := next_sequence(s.sequence);
      due[ev.link] := false;
      s.passed := false;
      s.saved_valid := false;
      undefine s.saved_pending;
      undefine s.saved_dual;
      s.count := s.count - 1;

      for i: 0..CREDIT-2 do
        if i + 1 < queue_count[ev.link] then
          queue[ev.link][i] := queue[ev.link][i + 1];
        endif;
      endfor;
      queue_count[ev.link] := queue_count[ev.link] - 1;
      undefine queue[ev.link][queue_count[ev.link]];

      if s.count > 0 then
        cmd.kind := CMD_ADVANCE;
        cmd.link := ev.link;
        cmd.first := s.head;
        push_command(cmd);
      else
        s.active := false;
        undefine s.head;
        undefine s.tail;
      endif;

    case EV_SAVE:
      assert s.active & s.count > 0 "save of an empty link";
      s.saved_pending := ev.pending;
      s.saved_dual := ev.dual;
      s.saved_valid := true;
      if ev.eligible then
        s.passed := true;
      endif;
      cmd.kind := CMD_BACKLOG;
      cmd.link := ev.link;
      push_command(cmd);

    case EV_DONE:
      cmd.kind := CMD_FREE;
      cmd.first := ev.first;
      cmd.pages := ev.pages;
      cmd.dual := ev.dual;
      push_command(cmd);
    endswitch;
  endalias;
end;

ruleset l: link_t do
  rule "policer head"
    head_message[l].valid
  ==>
  begin
    assert link_state[l].active & link_state[l].count > 0 "head for an empty link";
    link_state[l].head := head_message[l].page;
    undefine head_message[l];
    head_message[l].valid := false;
    assert !backlog[l] "link set twice in the backlog";
    backlog[l] := true;
  end;
endruleset;

-- QUEUE MANAGER
rule "queue manager command"
  command_count > 0
==>
var
  cmd: command_t;
  p: page_t;
  q: page_t;
begin
  cmd := commands[0];
  pop_command();

  switch cmd.kind
  case CMD_ADMIT:
    length[cmd.first] := cmd.pages;
    if cmd.append then
      assert owner[cmd.tail] = OWN_FRAME & owner_first[cmd.tail] = cmd.tail "append to a page that is no frame start";
      next_frame[cmd.tail] := cmd.first;
    endif;
    if cmd.backlog then
      assert !backlog[cmd.link] "link set twice in the backlog";
      backlog[cmd.link] := true;
    endif;

  case CMD_BACKLOG:
    assert !backlog[cmd.link] "link set twice in the backlog";
    backlog[cmd.link] := true;

  case CMD_ADVANCE:
    assert owner[cmd.first] = OWN_FRAME & owner_first[cmd.first] = cmd.first "advance from a freed head";
    assert !head_message[cmd.link].valid "second head in flight";
    head_message[cmd.link].valid := true;
    head_message[cmd.link].page := next_frame[cmd.first];

  case CMD_FREE:
    if cmd.dual & !dual_seen[cmd.first] then
      dual_seen[cmd.first] := true;
    else
      dual_seen[cmd.first] := false;
      assert !tx_reads(cmd.first) "pages freed while a copy is read";
      if frame_admitted[cmd.first] then
        for c: channel_t do
          assert !frame_copies[cmd.first][c] | frame_done[cmd.first][c] "pages freed before every copy completed";
        endfor;
      endif;

      p := cmd.first;
      for i: 1..FRAME_PAGES do
        if i <= cmd.pages then
          assert owner[p] = OWN_FRAME & owner_first[p] = cmd.first "freed page not in the frame";
          q := p;
          if i < cmd.pages then
            p := next_page[p];
          endif;
          owner[q] := OWN_FREE;
          undefine owner_first[q];
          free_page[q] := true;
          undefine next_page[q];
          undefine next_frame[q];
          undefine length[q];
        endif;
      endfor;
      frame_admitted[cmd.first] := false;
      undefine frame_copies[cmd.first];
      undefine frame_granted[cmd.first];
      undefine frame_done[cmd.first];
    endif;
  endswitch;
end;

-- ARRAY
procedure fill_entry(e: entry_t);
begin
  assert exists c: channel_t do offer.pending[c] endexists "offer with nothing pending";
  entry[e].valid := true;
  entry[e].link := offer.link;
  entry[e].head := offer.head;
  entry[e].pages := length[offer.head];
  entry[e].sequence := offer.sequence;
  entry[e].eligible := offer.eligible;
  entry[e].pending := offer.pending;
  for c: channel_t do
    entry[e].granted[c] := false;
  endfor;
  entry[e].dual := offer.dual;

  if exists c: channel_t do isundefined(frame_copies[offer.head][c]) endexists then
    frame_copies[offer.head] := offer.pending;
  endif;

  undefine offer;
  offer.valid := false;
end;

function offer_pending(): boolean;
begin
  return exists c: channel_t do offer.pending[c] endexists;
end;

function offer_eligible(): boolean;
begin
  return offer.eligible | due[offer.link];
end;

ruleset e: entry_t do
  rule "array takes an offer into a free entry"
    offer.valid & offer_pending() & !entry[e].valid
  ==>
  begin
    fill_entry(e);
  end;

  rule "array replaces its lowest entry"
    offer.valid & offer_pending()
    & (forall f: entry_t do entry[f].valid endforall)
    & ranks_above(offer_eligible(), offer.pending, offer.link, entry_eligible(e), remaining(e), entry[e].link)
    & (forall f: entry_t do
         f = e | !ranks_above(entry_eligible(e), remaining(e), entry[e].link,
                              entry_eligible(f), remaining(f), entry[f].link)
       endforall)
  ==>
  var ev: event_t;
  begin
    undefine ev;
    ev.kind := EV_SAVE;
    ev.link := entry[e].link;
    ev.pending := remaining(e);
    ev.dual := entry[e].dual;
    ev.eligible := entry_eligible(e);
    push_event(ev);
    fill_entry(e);
  end;
endruleset;

-- An offer with no channel pending is rejected, so a link whose channel
-- bits were both cleared keeps its frames until a bit is set again.
rule "array rejects an offer"
  offer.valid
  & (!offer_pending()
     | (forall f: entry_t do
          entry[f].valid & !ranks_above(offer_eligible(), offer.pending, offer.link, entry_eligible(f), remaining(f), entry[f].link)
        endforall))
==>
begin
  backlog[offer.link] := true;
  undefine offer;
  offer.valid := false;
end;

-- the tree may pick any qualified entry
ruleset c: channel_t; e: entry_t do
  rule "array grants"
    !tx[c].busy & entry[e].valid & entry_eligible(e)
    & entry[e].pending[c] & !entry[e].granted[c]
  ==>
  var
    ev: event_t;
    left: mask_t;
  begin
    alias en: entry[e] do
      assert queue_count[en.link] > 0 & queue[en.link][0] = en.head "grant out of enqueue order";
      assert frame_copies[en.head][c] "grant on a channel that is not the frame's";
      assert !frame_granted[en.head][c] "second grant of one copy";
      assert en.sequence = expected_sequence[en.link] "wrong sequence number";
      frame_granted[en.head][c] := true;

      tx[c].busy := true;
      tx[c].link := en.link;
      tx[c].first := en.head;
      tx[c].pages := en.pages;
      tx[c].dual := en.dual;

      en.granted[c] := true;
      left := remaining(e);
      if !(exists d: channel_t do left[d] endexists) then
        for d: channel_t do
          assert frame_granted[en.head][d] = frame_copies[en.head][d] "release before every copy was granted";
        endfor;
        expected_sequence[en.link] := next_sequence(expected_sequence[en.link]);
        undefine ev;
        ev.kind := EV_RELEASE;
        ev.link := en.link;
        push_event(ev);
        undefine en;
        en.valid := false;
      endif;
    endalias;
  end;
endruleset;

-- TRANSMIT UNITS
-- The walk reads every page of the frame at completion, and the channel
-- frees with the completion.
ruleset c: channel_t do
  rule "transmit completes"
    tx[c].busy & event_count < EVENT_DEPTH
  ==>
  var
    ev: event_t;
    p: page_t;
  begin
    p := tx[c].first;
    for i: 1..FRAME_PAGES do
      if i <= tx[c].pages then
        assert owner[p] = OWN_FRAME & owner_first[p] = tx[c].first "transmit reads a page it does not own";
        if i < tx[c].pages then
          p := next_page[p];
        endif;
      endif;
    endfor;

    frame_done[tx[c].first][c] := true;
    undefine ev;
    ev.kind := EV_DONE;
    ev.link := tx[c].link;
    ev.first := tx[c].first;
    ev.pages := tx[c].pages;
    ev.dual := tx[c].dual;
    push_event(ev);
    undefine tx[c];
    tx[c].busy := false;
  end;
endruleset;

-- DRAIN
-- Once ingress stops, every rule must keep firing until the buffer is
-- empty. A state with no enabled rule short of that is a deadlock.
function drained(): boolean;
begin
  return (forall l: link_t do link_state[l].count = 0 endforall)
    & (forall p: page_t do free_page[p] endforall)
    & event_count = 0 & command_count = 0;
end;

rule "ingress stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "drained"
  quiet & drained()
==>
begin
end;

-- PROPERTIES
function places(l: link_t): 0..8;
var n: 0..8;
begin
  n := 0;
  if backlog[l] then
    n := n + 1;
  endif;
  if offer.valid then
    if offer.link = l then
      n := n + 1;
    endif;
  endif;
  if in_array(l) then
    n := n + 1;
  endif;
  if head_message[l].valid then
    n := n + 1;
  endif;
  for i: 0..EVENT_DEPTH-1 do
    if i < event_count then
      if events[i].kind != EV_DONE & events[i].link = l then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..COMMAND_DEPTH-1 do
    if i < command_count then
      if commands[i].kind = CMD_ADVANCE | commands[i].kind = CMD_BACKLOG then
        if commands[i].link = l then
          n := n + 1;
        endif;
      elsif commands[i].kind = CMD_ADMIT then
        if commands[i].link = l & commands[i].backlog then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "a link with frames is in exactly one place"
  forall l: link_t do
    link_state[l].active = (link_state[l].count > 0)
    & places(l) = (link_state[l].active ? 1 : 0)
  endforall;

invariant "every page has one owner"
  forall p: page_t do
    (owner[p] = OWN_FREE) = free_page[p]
  endforall;

invariant "queued frames own their pages"
  forall l: link_t do
    forall i: 0..CREDIT-1 do
      i >= queue_count[l]
      | (owner[queue[l][i]] = OWN_FRAME & owner_first[queue[l][i]] = queue[l][i])
    endforall
  endforall;

invariant "state agrees with the queue"
  forall l: link_t do
    link_state[l].count = queue_count[l]
    & (queue_count[l] = 0 | link_state[l].tail = queue[l][queue_count[l] - 1])
    & (queue_count[l] = 0 | advancing(l) | link_state[l].head = queue[l][0])
    & (queue_count[l] = 0 | link_state[l].active)
  endforall;

invariant "sequence agrees"
  forall l: link_t do
    link_state[l].sequence = expected_sequence[l]
    | exists i: 0..EVENT_DEPTH-1 do
        i < event_count & events[i].kind = EV_RELEASE & events[i].link = l
      endexists
  endforall;

cover "a two-channel frame returns to the backlog with one copy left"
  exists l: link_t do
    link_state[l].saved_valid & link_state[l].saved_dual
    & (exists c: channel_t do !link_state[l].saved_pending[c] endexists)
  endexists;

cover "a link has two frames queued while its head is granted"
  exists c: channel_t do
    tx[c].busy & link_state[tx[c].link].count = CREDIT
  endexists;
