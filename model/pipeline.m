-- w1 to w2 and r1 to r4, one rule firing per clk_es cycle

const
  TRIBS: 2;
  PAIRS: 2;
  SLOTS: 2;
  PAGES: 3;
  PREFETCH: 1;
  MAX_OCC: 2;

type
  trib_t: 0..TRIBS-1;
  input_t: 0..TRIBS;
  pair_t: 0..PAIRS-1;
  page_t: 0..PAGES-1;
  beat_t: 0..1;
  occ_t: 0..MAX_OCC;
  position_t: 0..MAX_OCC-1;

  -- link addresses: pages first, then one start link a tributary
  link_addr_t: 0..PAGES+TRIBS-1;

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

  stage_t: record
    valid: boolean;
    trib: trib_t;
    entry: entry_t;
  end;

  r3_stage_t: record
    valid: boolean;
    trib: trib_t;
    entry: entry_t;
    link_addr: link_addr_t;
    link_data: page_t;
  end;

  read_stage_t: record
    valid: boolean;
    page: page_t;
    beat: beat_t;
  end;

  held_link_t: record
    valid: boolean;
    addr: link_addr_t;
    data: page_t;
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
    pair: pair_t;
    page: page_t;
  end;

  delta_t: record
    valid: boolean;
    trib: trib_t;
    open: boolean;
    close: boolean;
    tail_beat: beat_t;
    up: boolean;
    down: boolean;
  end;

var
  table: array[trib_t] of entry_t;
  write_context: array[trib_t] of page_t;
  read_context: array[trib_t] of read_context_t;
  link: array[link_addr_t] of page_t;
  data: array[page_t] of array[beat_t] of position_t;
  owner: array[page_t] of trib_t;
  free_fifo: array[pair_t] of fifo_t;
  prefetch: array[pair_t] of prefetch_t;
  refill: refill_t;
  held_link: held_link_t;
  w1: stage_t;
  w2: stage_t;
  r1: stage_t;
  r2: stage_t;
  r3: r3_stage_t;
  r4: read_stage_t;

function quota(t: trib_t): occ_t;
begin
  return 1;
end;

function pair_of(p: page_t): pair_t;
begin
  if p < SLOTS then return 0; else return 1; end;
end;

function pair_size(r: pair_t): 1..SLOTS;
begin
  if r = 0 then return SLOTS; else return PAGES - SLOTS; end;
end;

function start_addr(t: trib_t): link_addr_t;
begin
  return PAGES + t;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.trib;
  undefine s.entry;
end;

-- one cycle's table updates applied to an entry

function apply(e: entry_t; t: trib_t; w: delta_t; r: delta_t): entry_t;
var
  n: entry_t;
begin
  n := e;
  if w.valid & w.trib = t then
    if w.up then n.occupancy := n.occupancy + 1; end;
    if w.open then n.open := true; end;
    n.tail_beat := w.tail_beat;
  end;
  if r.valid & r.trib = t then
    if r.down then n.occupancy := n.occupancy - 1; end;
    if r.close then n.open := false; n.tail_beat := 0; end;
  end;
  return n;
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
  end;
  if refill.valid & refill.page = p then n := n + 1; end;
  for t: trib_t do
    if table[t].open then
      if read_context[t].at_start then
        q := link[start_addr(t)];
      else
        q := read_context[t].head;
      end;
      steps := 0;
      done := false;
      while !done do
        assert steps < PAGES "list does not reach its tail";
        steps := steps + 1;
        if q = p then n := n + 1; end;
        if q = write_context[t] then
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
    undefine write_context[t];
    read_context[t].at_start := true;
    undefine read_context[t].head;
    undefine read_context[t].head_beat;
    read_context[t].next_valid := false;
    undefine read_context[t].next;
  end;
  undefine link;
  undefine data;
  undefine owner;
  for r: pair_t do
    free_fifo[r].count := pair_size(r) - PREFETCH;
    undefine free_fifo[r].slot;
    for i := 0 to SLOTS-PREFETCH-1 do
      if i < pair_size(r) - PREFETCH then free_fifo[r].slot[i] := r * SLOTS + PREFETCH + i; end;
    end;
    prefetch[r].count := PREFETCH;
    for i := 0 to PREFETCH-1 do
      prefetch[r].slot[i] := r * SLOTS + i;
    end;
  end;
  refill.valid := false;
  undefine refill.pair;
  undefine refill.page;
  held_link.valid := false;
  undefine held_link.addr;
  undefine held_link.data;
  clear_stage(w1);
  clear_stage(w2);
  clear_stage(r1);
  clear_stage(r2);
  r3.valid := false;
  undefine r3.trib;
  undefine r3.entry;
  undefine r3.link_addr;
  undefine r3.link_data;
  r4.valid := false;
  undefine r4.page;
  undefine r4.beat;
end;

-- wr and rq: TRIBS means none this cycle; command toggles the enable of tributary 0

ruleset wr: input_t; rq: input_t; command: boolean do
rule "clock"
  true
==>
var
  w_delta: delta_t;
  r_delta: delta_t;
  w_accept: boolean;
  w_accept_same: boolean;
  refill_pair: pair_t;
  w_starts: boolean;
  w_pair: pair_t;
  w_page: page_t;
  w_link_addr: link_addr_t;
  r_read: boolean;
  r_page: page_t;
  r_beat: beat_t;
  r_free: boolean;
  r_free_page: page_t;
  link_value: page_t;
  link_known: boolean;
  t: trib_t;
  c: read_context_t;
  e: entry_t;
  old_table: array[trib_t] of entry_t;
  old_link: array[link_addr_t] of page_t;
  new_held: held_link_t;
  new_r3: r3_stage_t;
  pick: pair_t;
  other: pair_t;
  room: boolean;
begin
  old_table := table;
  undefine old_link;
  for a: link_addr_t do
    if !isundefined(link[a]) then old_link[a] := link[a]; end;
  end;
  w_delta.valid := false;
  r_delta.valid := false;
  undefine w_delta.trib;
  undefine r_delta.trib;
  w_accept := false;
  w_accept_same := false;
  w_starts := false;
  r_read := false;
  r_free := false;
  new_held.valid := false;
  undefine new_held.addr;
  undefine new_held.data;

  -- r4: bank read

  if r4.valid then
    assert isundefined(data[r4.page][r4.beat]) "beat overwritten before its bank read";
  end;
  r4.valid := false;
  undefine r4.page;
  undefine r4.beat;

  -- w2: decision only, the writes follow r3

  if w2.valid then
    t := w2.trib;
    e := w2.entry;
    w_starts := !e.open | e.tail_beat = 1;
    if e.enable & e.occupancy + 1 <= 2 * quota(t) then
      if w_starts then
        pick := t;
        if pick = 0 then other := 1; else other := 0; end;
        if prefetch[pick].count > 0 then
          w_accept := true;
          w_pair := pick;
        elsif prefetch[other].count > 0 then
          w_accept := true;
          w_pair := other;
        end;
      else
        w_accept := true;
      end;
    end;
    if w_accept then
      w_accept_same := r3.valid & r3.trib = t;
      w_delta.valid := true;
      w_delta.trib := t;
      w_delta.up := true;
      w_delta.down := false;
      w_delta.open := w_starts;
      w_delta.close := false;
      if w_starts then w_delta.tail_beat := 0; else w_delta.tail_beat := 1; end;
    end;
  end;

  -- r3: link data or held link write, availability, free, write-back

  if r3.valid then
    t := r3.trib;
    e := r3.entry;
    c := read_context[t];
    if c.at_start then
      assert r3.link_addr = start_addr(t) "r2 read a link other than r3 expects";
    else
      assert r3.link_addr = c.head "r2 read a link other than r3 expects";
    end;
    link_known := false;
    if held_link.valid & held_link.addr = r3.link_addr then
      link_value := held_link.data;
      link_known := true;
    elsif !isundefined(r3.link_data) then
      link_value := r3.link_data;
      link_known := true;
    end;

    r_delta.valid := true;
    r_delta.trib := t;
    r_delta.up := false;
    r_delta.open := false;
    r_delta.tail_beat := 0;
    r_delta.down := e.occupancy > 0;
    r_delta.close := false;

    if e.occupancy = 0 then
      if !e.enable & e.open & !w_accept_same then
        assert !c.at_start "tail page held with the context at its start";
        assert c.head = write_context[t] "given-back page is not the tail";
        r_free := true;
        r_free_page := c.head;
        r_delta.close := true;
        c.at_start := true;
        undefine c.head;
        undefine c.head_beat;
        c.next_valid := false;
        undefine c.next;
      end;

    elsif c.at_start then
      assert link_known "start link not written";
      r_read := true;
      r_page := link_value;
      r_beat := 0;
      undefine link[start_addr(t)];
      c.at_start := false;
      c.head := link_value;
      c.head_beat := 1;

    elsif c.head_beat = 0 then
      r_read := true;
      r_page := c.head;
      r_beat := 0;
      if e.occupancy >= 3 then
        assert link_known "next page not linked";
        c.next_valid := true;
        c.next := link_value;
      end;
      c.head_beat := 1;

    elsif c.head_beat = 1 then
      r_read := true;
      r_page := c.head;
      r_beat := 1;
      if e.occupancy >= 2 then
        assert link_known "next page not linked";
        if c.next_valid then
          assert c.next = link_value "prefetched next page differs from the link";
        end;
        r_free := true;
        r_free_page := c.head;
        c.head := link_value;
        c.head_beat := 0;
        c.next_valid := false;
        undefine c.next;
      else
        c.head_beat := 2;
      end;

    else
      assert link_known "next page not linked";
      r_read := true;
      r_page := link_value;
      r_beat := 0;
      r_free := true;
      r_free_page := c.head;
      c.head := link_value;
      c.head_beat := 1;
      c.next_valid := false;
      undefine c.next;
    end;

    -- Data holds the number of older unread beats, so the beat read now must
    -- hold 0 and every other unread beat of the tributary moves up by one.
    if r_read then
      assert !isundefined(data[r_page][r_beat]) "read of a beat never written";
      assert data[r_page][r_beat] = 0 "beat out of order or corrupted";
      undefine data[r_page][r_beat];
      r4.valid := true;
      r4.page := r_page;
      r4.beat := r_beat;
    end;

    read_context[t] := c;
  end;

  if r_read then
    for p: page_t do
      for b: beat_t do
        if !isundefined(data[p][b]) then
          if owner[p] = r3.trib then data[p][b] := data[p][b] - 1; end;
        end;
      end;
    end;
  end;

  -- w2: page hand-off, link write, data and context

  if w_accept then
    t := w2.trib;
    e := w2.entry;
    if w_starts then
      w_page := prefetch[w_pair].slot[0];
      for i := 0 to PREFETCH-1 do
        if i + 1 < prefetch[w_pair].count then prefetch[w_pair].slot[i] := prefetch[w_pair].slot[i+1]; end;
      end;
      prefetch[w_pair].count := prefetch[w_pair].count - 1;
      undefine prefetch[w_pair].slot[prefetch[w_pair].count];

      if e.open then
        w_link_addr := write_context[t];
      else
        w_link_addr := start_addr(t);
      end;
      assert isundefined(link[w_link_addr]) "link written over a live link";
      link[w_link_addr] := w_page;
      new_held.valid := true;
      new_held.addr := w_link_addr;
      new_held.data := w_page;

      assert isundefined(data[w_page][0]) & isundefined(data[w_page][1]) "allocated page holds data";
      write_context[t] := w_page;
      owner[w_page] := t;
    else
      w_page := write_context[t];
    end;
    assert isundefined(data[w_page][w_delta.tail_beat]) "beat written over unread data";
    if r_read & r3.trib = t then
      data[w_page][w_delta.tail_beat] := e.occupancy - 1;
    else
      data[w_page][w_delta.tail_beat] := e.occupancy;
    end;
  end;

  -- tributary table, both sides together, then the enable command

  for i: trib_t do
    table[i] := apply(table[i], i, w_delta, r_delta);
  end;
  if command then
    table[0].enable := !table[0].enable;
  end;

  -- allocator: landing refill, then one u_free read

  if refill.valid then
    alias f: prefetch[refill.pair] do
      assert f.count < PREFETCH "refill with a full prefetch";
      f.slot[f.count] := refill.page;
      f.count := f.count + 1;
    end;
    refill.valid := false;
    undefine refill.pair;
    undefine refill.page;
  end;
  pick := 0;
  other := 1;
  room := false;
  if prefetch[pick].count < PREFETCH & free_fifo[pick].count > 0 then
    room := true;
    refill_pair := pick;
  elsif prefetch[other].count < PREFETCH & free_fifo[other].count > 0 then
    room := true;
    refill_pair := other;
  end;
  if room then
    alias f: free_fifo[refill_pair] do
      refill.valid := true;
      refill.pair := refill_pair;
      refill.page := f.slot[0];
      for i := 0 to SLOTS-1 do
        if i + 1 < f.count then f.slot[i] := f.slot[i+1]; end;
      end;
      f.count := f.count - 1;
      undefine f.slot[f.count];
    end;
  end;

  -- page free into u_free, readable from the next cycle

  if r_free then
    assert isundefined(data[r_free_page][0]) & isundefined(data[r_free_page][1]) "page freed with unread data";
    undefine link[r_free_page];
    undefine owner[r_free_page];
    assert free_fifo[pair_of(r_free_page)].count < SLOTS "free fifo overflow";
    alias f: free_fifo[pair_of(r_free_page)] do
      f.slot[f.count] := r_free_page;
      f.count := f.count + 1;
    end;
  end;

  -- r2: context with the r3 bypass, one link read of the old word

  undefine new_r3;
  new_r3.valid := false;
  if r2.valid then
    t := r2.trib;
    c := read_context[t];
    new_r3.valid := true;
    new_r3.trib := t;
    new_r3.entry := apply(r2.entry, t, w_delta, r_delta);
    if c.at_start then
      new_r3.link_addr := start_addr(t);
    else
      new_r3.link_addr := c.head;
    end;
    if !isundefined(old_link[new_r3.link_addr]) then
      new_r3.link_data := old_link[new_r3.link_addr];
    end;
  end;
  r3 := new_r3;
  held_link := new_held;

  -- r1 and w1: entry registered with this cycle's updates forwarded

  if r1.valid then
    r2.valid := true;
    r2.trib := r1.trib;
    r2.entry := apply(old_table[r1.trib], r1.trib, w_delta, r_delta);
  else
    clear_stage(r2);
  end;
  if w1.valid then
    w2.valid := true;
    w2.trib := w1.trib;
    w2.entry := apply(old_table[w1.trib], w1.trib, w_delta, r_delta);
  else
    clear_stage(w2);
  end;

  -- ports

  if rq < TRIBS then
    r1.valid := true;
    r1.trib := rq;
  else
    clear_stage(r1);
  end;
  if wr < TRIBS then
    w1.valid := true;
    w1.trib := wr;
  else
    clear_stage(w1);
  end;
end;
end;

-- properties

invariant "every page in exactly one place"
  forall p: page_t do places(p) = 1 end;

invariant "no page held with an empty list"
  forall t: trib_t do table[t].open | read_context[t].at_start end;

invariant "occupancy within quota"
  forall t: trib_t do table[t].occupancy <= 2 * quota(t) end;
