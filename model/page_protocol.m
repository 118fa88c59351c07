-- page ownership between writer, reader, allocator, link table and free fifos

const
  TRIBS: 2;
  PAIRS: 2;
  SLOTS: 2;
  PAGES: 4;
  PREFETCH: 1;
  FREE_QUEUE: PAGES;
  MAX_OCC: 4;

type
  trib_t: 0..TRIBS-1;
  pair_t: 0..PAIRS-1;
  page_t: 0..PAGES-1;
  position_t: 0..MAX_OCC-1;
  occ_t: 0..MAX_OCC;
  beat_t: 0..1;

  entry_t: record
    occupancy: occ_t;
    open: boolean;
    tail_beat: beat_t;
    enable: boolean;
  end;

  -- head_beat 2 means the head page has been read out and is kept
  read_context_t: record
    at_start: boolean;
    head: page_t;
    head_beat: 0..2;
    next_valid: boolean;
    next: page_t;
  end;

  fifo_t: record
    count: 0..SLOTS;
    slot: array[0..SLOTS-1] of page_t;
  end;

  prefetch_t: record
    count: 0..PREFETCH;
    slot: array[0..PREFETCH-1] of page_t;
  end;

  refill_t: record
    valid: boolean;
    page: page_t;
  end;

  beat_in_t: record
    valid: boolean;
    trib: trib_t;
    enable: boolean;
  end;

  command_t: record
    valid: boolean;
    trib: trib_t;
    enable: boolean;
  end;

var
  table: array[trib_t] of entry_t;
  tail: array[trib_t] of page_t;
  start_link: array[trib_t] of page_t;
  link: array[page_t] of page_t;
  data: array[page_t] of array[beat_t] of position_t;
  read_context: array[trib_t] of read_context_t;
  owner: array[page_t] of trib_t;
  free_fifo: array[pair_t] of fifo_t;
  prefetch: array[pair_t] of prefetch_t;
  refill: array[pair_t] of refill_t;
  free_queue: record
    count: 0..FREE_QUEUE;
    slot: array[0..FREE_QUEUE-1] of page_t;
  end;
  beat_in: beat_in_t;
  command: command_t;

function quota(t: trib_t): occ_t;
begin
  if t = 0 then return 2; else return 1; end;
end;

function pair_of(p: page_t): pair_t;
begin
  return p / SLOTS;
end;

-- free message from the reader to u_free

procedure send_free(p: page_t);
begin
  assert isundefined(data[p][0]) & isundefined(data[p][1]) "page freed with unread data";
  assert free_queue.count < FREE_QUEUE "free message with no room";
  free_queue.slot[free_queue.count] := p;
  free_queue.count := free_queue.count + 1;
  undefine link[p];
  undefine owner[p];
end;

-- read one beat

-- Stored data is the number of older unread beats of the tributary, so a read
-- must find 0 and then ages the rest. This keeps sequence numbers out of the state.
procedure read_beat(t: trib_t; p: page_t; b: beat_t);
begin
  assert !isundefined(data[p][b]) "read of a beat never written";
  assert data[p][b] = 0 "beat out of order or corrupted";
  undefine data[p][b];
  for q: page_t do
    for i: beat_t do
      if !isundefined(data[q][i]) & owner[q] = t then data[q][i] := data[q][i] - 1; end;
    end;
  end;
end;

-- ownership count

function places(p: page_t): 0..PAGES*4;
var
  n: 0..PAGES*4;
  q: page_t;
  steps: 0..PAGES+1;
  done: boolean;
begin
  n := 0;
  for r: pair_t do
    for i := 0 to SLOTS-1 do
      if i < free_fifo[r].count & free_fifo[r].slot[i] = p then n := n + 1; end;
    end;
    for i := 0 to PREFETCH-1 do
      if i < prefetch[r].count & prefetch[r].slot[i] = p then n := n + 1; end;
    end;
    if refill[r].valid & refill[r].page = p then n := n + 1; end;
  end;
  for i := 0 to FREE_QUEUE-1 do
    if i < free_queue.count & free_queue.slot[i] = p then n := n + 1; end;
  end;
  for t: trib_t do
    if table[t].open then
      if read_context[t].at_start then
        q := start_link[t];
      else
        q := read_context[t].head;
      end;
      steps := 0;
      done := false;
      while !done do
        assert steps < PAGES "list does not reach its tail";
        steps := steps + 1;
        if q = p then n := n + 1; end;
        if q = tail[t] then
          done := true;
        else
          q := link[q];
        end;
      end;
    end;
  end;
  return n;
end;

startstate
begin
  for t: trib_t do
    table[t].occupancy := 0;
    table[t].open := false;
    table[t].tail_beat := 0;
    table[t].enable := true;
    undefine tail[t];
    undefine start_link[t];
    read_context[t].at_start := true;
    undefine read_context[t].head;
    undefine read_context[t].head_beat;
    read_context[t].next_valid := false;
    undefine read_context[t].next;
  end;
  for p: page_t do
    undefine link[p];
    undefine data[p];
    undefine owner[p];
  end;
  for r: pair_t do
    free_fifo[r].count := SLOTS - PREFETCH;
    undefine free_fifo[r].slot;
    for i := 0 to SLOTS-PREFETCH-1 do
      free_fifo[r].slot[i] := r * SLOTS + PREFETCH + i;
    end;
    prefetch[r].count := PREFETCH;
    for i := 0 to PREFETCH-1 do
      prefetch[r].slot[i] := r * SLOTS + i;
    end;
    refill[r].valid := false;
    undefine refill[r].page;
  end;
  free_queue.count := 0;
  undefine free_queue.slot;
  beat_in.valid := false;
  undefine beat_in.trib;
  undefine beat_in.enable;
  command.valid := false;
  undefine command.trib;
  undefine command.enable;
end;

-- demapper beat captured in w1 with the enable it saw

ruleset t: trib_t do
  rule "beat arrives"
    !beat_in.valid
  ==>
  begin
    beat_in.valid := true;
    beat_in.trib := t;
    beat_in.enable := table[t].enable;
  end;
end;

-- w2 decision

function starts_page(t: trib_t): boolean;
begin
  return !table[t].open | table[t].tail_beat = 1;
end;

function fits(t: trib_t): boolean;
begin
  return beat_in.enable & table[t].occupancy + 1 <= 2 * quota(t);
end;

function pool_empty(): boolean;
begin
  for r: pair_t do
    if prefetch[r].count > 0 then return false; end;
  end;
  return true;
end;

procedure close_beat_in();
begin
  beat_in.valid := false;
  undefine beat_in.trib;
  undefine beat_in.enable;
end;

ruleset r: pair_t do
  rule "write first beat of a page"
    beat_in.valid & fits(beat_in.trib) & starts_page(beat_in.trib) & prefetch[r].count > 0
  ==>
  var
    t: trib_t;
    p: page_t;
  begin
    t := beat_in.trib;
    p := prefetch[r].slot[0];
    for i := 0 to PREFETCH-1 do
      if i + 1 < prefetch[r].count then prefetch[r].slot[i] := prefetch[r].slot[i+1]; end;
    end;
    prefetch[r].count := prefetch[r].count - 1;
    undefine prefetch[r].slot[prefetch[r].count];

    if table[t].open then
      assert isundefined(link[tail[t]]) "tail page linked twice";
      link[tail[t]] := p;
    else
      assert isundefined(start_link[t]) "start link written over a live list";
      start_link[t] := p;
    end;

    assert isundefined(data[p][0]) & isundefined(data[p][1]) "allocated page holds data";
    data[p][0] := table[t].occupancy;
    owner[p] := t;
    tail[t] := p;
    table[t].tail_beat := 0;
    table[t].open := true;
    table[t].occupancy := table[t].occupancy + 1;
    close_beat_in();
  end;
end;

rule "write second beat of a page"
  beat_in.valid & fits(beat_in.trib) & !starts_page(beat_in.trib)
==>
var
  t: trib_t;
begin
  t := beat_in.trib;
  assert isundefined(data[tail[t]][1]) "second beat written over unread data";
  data[tail[t]][1] := table[t].occupancy;
  table[t].tail_beat := 1;
  table[t].occupancy := table[t].occupancy + 1;
  close_beat_in();
end;

rule "drop beat"
  beat_in.valid & (!fits(beat_in.trib) | starts_page(beat_in.trib) & pool_empty())
==>
begin
  close_beat_in();
end;

-- mapper request, one link read and at most one free

ruleset t: trib_t do
  rule "request"
    true
  ==>
  var
    p: page_t;
    q: page_t;
  begin
    alias c: read_context[t]; e: table[t] do

    if e.occupancy = 0 then
      if !e.enable & e.open then
        assert !c.at_start "tail page held with the context at its start";
        assert c.head = tail[t] "given-back page is not the tail";
        send_free(c.head);
        e.open := false;
        undefine tail[t];
        c.at_start := true;
        undefine c.head;
        undefine c.head_beat;
        c.next_valid := false;
        undefine c.next;
      end;

    elsif c.at_start then
      p := start_link[t];
      undefine start_link[t];
      read_beat(t, p, 0);
      c.at_start := false;
      c.head := p;
      c.head_beat := 1;
      e.occupancy := e.occupancy - 1;

    elsif c.head_beat = 0 then
      read_beat(t, c.head, 0);
      if e.occupancy >= 3 then
        c.next_valid := true;
        c.next := link[c.head];
      end;
      c.head_beat := 1;
      e.occupancy := e.occupancy - 1;

    elsif c.head_beat = 1 then
      p := c.head;
      read_beat(t, p, 1);
      if e.occupancy >= 2 then
        q := link[p];
        if c.next_valid then
          assert c.next = q "prefetched next page differs from the link";
        end;
        send_free(p);
        c.head := q;
        c.head_beat := 0;
        c.next_valid := false;
        undefine c.next;
      else
        c.head_beat := 2;
      end;
      e.occupancy := e.occupancy - 1;

    else
      p := c.head;
      q := link[p];
      read_beat(t, q, 0);
      send_free(p);
      c.head := q;
      c.head_beat := 1;
      c.next_valid := false;
      undefine c.next;
      e.occupancy := e.occupancy - 1;
    end;

    end;
  end;
end;

-- u_free write and allocator refill

rule "free reaches its fifo"
  free_queue.count > 0
==>
var
  p: page_t;
  r: pair_t;
begin
  p := free_queue.slot[0];
  for i := 0 to FREE_QUEUE-1 do
    if i + 1 < free_queue.count then free_queue.slot[i] := free_queue.slot[i+1]; end;
  end;
  free_queue.count := free_queue.count - 1;
  undefine free_queue.slot[free_queue.count];

  r := pair_of(p);
  assert free_fifo[r].count < SLOTS "free fifo overflow";
  free_fifo[r].slot[free_fifo[r].count] := p;
  free_fifo[r].count := free_fifo[r].count + 1;
end;

ruleset r: pair_t do
  rule "refill read"
    !refill[r].valid & free_fifo[r].count > 0 & prefetch[r].count < PREFETCH
  ==>
  begin
    refill[r].valid := true;
    refill[r].page := free_fifo[r].slot[0];
    for i := 0 to SLOTS-1 do
      if i + 1 < free_fifo[r].count then free_fifo[r].slot[i] := free_fifo[r].slot[i+1]; end;
    end;
    free_fifo[r].count := free_fifo[r].count - 1;
    undefine free_fifo[r].slot[free_fifo[r].count];
  end;

  rule "refill lands in prefetch"
    refill[r].valid
  ==>
  begin
    assert prefetch[r].count < PREFETCH "refill with a full prefetch";
    assert pair_of(refill[r].page) = r "page refilled into another pair";
    prefetch[r].slot[prefetch[r].count] := refill[r].page;
    prefetch[r].count := prefetch[r].count + 1;
    refill[r].valid := false;
    undefine refill[r].page;
  end;
end;

-- provisioning commands

ruleset t: trib_t do
  rule "disable or enable sent"
    !command.valid
  ==>
  begin
    command.valid := true;
    command.trib := t;
    command.enable := !table[t].enable;
  end;
end;

rule "command applied"
  command.valid
==>
begin
  table[command.trib].enable := command.enable;
  command.valid := false;
  undefine command.trib;
  undefine command.enable;
end;

-- properties

invariant "every page in exactly one place"
  forall p: page_t do places(p) = 1 end;

invariant "no page held with an empty list"
  forall t: trib_t do table[t].open | read_context[t].at_start end;

invariant "occupancy within quota"
  forall t: trib_t do table[t].occupancy <= 2 * quota(t) end;

ruleset t: trib_t do
  liveness "tributary can be read empty" table[t].occupancy = 0;
end;

