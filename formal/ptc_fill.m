-- =====================================================================
-- ptc_fill.m : cache bank lookups, fills and clears
-- =====================================================================

-- The lookup and the miss request come before the index FIFO. Two sets
-- of two ways, three tags, two position bases, an index FIFO of three
-- records, two fill entries and a fill staging of two entries. A line is
-- live from its miss until a clear, and protected from the write of a
-- record that refers to it until the position read of its last-reference
-- record. A miss takes the way that is not live when only one is, else
-- the least recently used way, and waits while that way is protected, no
-- fill entry is free or the FIFO is full. The L2 returns reads in any order.
--
-- One set holds at most two unwritten fills, since an unwritten fill
-- protects its line, so the second set is what lets the fill entries run
-- out while the chosen way is free.
--
-- The "cycle" rule is one clock cycle of the position port. Its
-- parameters are the inputs of that cycle: which fill the L2 returns, if
-- any, and whether the output queue takes a record (a FIFO read). A FIFO
-- read reserves the position port two cycles later, where the record is
-- checked against the data of its own lookup. Index arrivals, clears and
-- lookups are steps between cycles, any number of them in a cycle.
--
-- Left out: soft reset; the tag port and its forwarding (a lookup is one
-- step, and a waiting lookup retries at every step); the miss queue (the
-- L2 read is issued at the miss); the output queue and the merge (the
-- read input stands for the output queue's room). Memory versions count
-- modulo two and change only with the bank idle. With two fill entries
-- the staging cannot overflow, so the staging check holds by size alone,
-- and the rule that stops FIFO reads while three fills wait never acts:
-- reads and fill returns interleave freely, which the data check covers.
--
-- FIFO addresses are relative to the oldest record whose position read
-- has not happened, so the model shifts the FIFO at each position read
-- and lowers every stored address by one. The FIFO counts a record until
-- its position read, as the design does. Fields that no later step may
-- read are undefined, and a read of one is an error of the run.

const
  READ_STOP : 3;
  SETS     : 2;
  WAYS     : 2;
  TAGS     : 3;
  BASES    : 2;
  VERSIONS : 2;
  DEPTH    : 3;
  FILLS    : 2;
  STAGING  : 2;

type
  set_t       : scalarset(SETS);
  way_t       : 0 .. WAYS - 1;
  way_find_t  : 0 .. WAYS;
  tag_t       : scalarset(TAGS);
  base_t      : scalarset(BASES);
  version_t   : 0 .. VERSIONS - 1;
  fill_t      : 0 .. FILLS - 1;
  fill_find_t : 0 .. FILLS;
  address_t   : 0 .. DEPTH - 1;
  count_t     : 0 .. DEPTH;
  stage_t     : 0 .. STAGING - 1;
  staged_t    : 0 .. STAGING;

  position_t : record
    base    : base_t;
    set     : set_t;
    tag     : tag_t;
    version : version_t;
  end;

  -- Flip-flops, tag store and position store of one line
  line_t : record
    live           : boolean;
    protected      : boolean;
    last_reference : address_t;
    tag            : tag_t;
    position       : position_t;
  end;

  fill_state_t : enum { FILL_FREE, FILL_L2, FILL_STAGED };

  -- The position field is the data that the L2 read returns.
  fill_entry_t : record
    state          : fill_state_t;
    set            : set_t;
    way            : way_t;
    record_address : address_t;
    position       : position_t;
  end;

  -- The expected field is the model's copy of the lookup's data.
  record_t : record
    hit      : boolean;
    set      : set_t;
    way      : way_t;
    expected : position_t;
  end;

  lookup_t : record
    valid : boolean;
    first : boolean;
    set   : set_t;
    tag   : tag_t;
    base  : base_t;
  end;

var
  line           : array [set_t] of array [way_t] of line_t;
  lru            : array [set_t] of way_t;
  bank_base      : base_t;
  fill           : array [fill_t] of fill_entry_t;
  staging        : array [stage_t] of fill_t;
  staged         : staged_t;
  fifo           : array [address_t] of record_t;
  count          : count_t;
  read_now       : boolean;
  read_next      : boolean;
  lookup         : lookup_t;
  memory_version : version_t;
  bin_pending    : boolean;

-- Functions

function other (w : way_t) : way_t;
begin
  return WAYS - 1 - w;
end;

function present_way (s : set_t; t : tag_t) : way_find_t;
begin
  for w : way_t do
    if line[s][w].live then
      if line[s][w].tag = t then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

-- The way that is not live when only one is, else the least recently used
function chosen_way (s : set_t) : way_t;
begin
  if line[s][0].live != line[s][1].live then
    if line[s][0].live then
      return 1;
    else
      return 0;
    end;
  end;
  return lru[s];
end;

function free_fill () : fill_find_t;
begin
  for k : fill_t do
    if fill[k].state = FILL_FREE then
      return k;
    end;
  end;
  return FILLS;
end;

function busy (k : fill_t) : boolean;
begin
  return fill[k].state != FILL_FREE;
end;

function needs_clear () : boolean;
begin
  if lookup.first then
    return true;
  end;
  if isundefined(bank_base) then
    return true;
  end;
  return lookup.base != bank_base;
end;

function is_miss () : boolean;
begin
  return present_way(lookup.set, lookup.tag) = WAYS;
end;

-- A present tag needs FIFO room only. A miss also needs its chosen way
-- unprotected and a free fill entry.
function lookup_can_finish () : boolean;
begin
  if count = DEPTH then
    return false;
  end;
  if !is_miss() then
    return true;
  end;
  return !line[lookup.set][chosen_way(lookup.set)].protected & free_fill() != FILLS;
end;

-- Records read out of the FIFO whose position read has not happened
function issued () : count_t;
var
  n : count_t;
begin
  n := 0;
  if read_now then
    n := n + 1;
  end;
  if read_next then
    n := n + 1;
  end;
  return n;
end;

function allocating (a : address_t) : boolean;
begin
  for k : fill_t do
    if busy(k) then
      if fill[k].record_address = a then
        return true;
      end;
    end;
  end;
  return false;
end;

-- FIFO read condition, taken at the start of the cycle
function can_read (r : fill_find_t) : boolean;
begin
  if count <= issued() then
    return false;
  end;
  -- reads stop while three fills wait in the staging or arrive
  if r != FILLS & staged + 1 >= READ_STOP then
    return false;
  end;
  if staged >= READ_STOP then
    return false;
  end;
  return !allocating(issued());
end;

function newest_reference (s : set_t; w : way_t) : count_t;
var
  n : count_t;
begin
  n := DEPTH;
  for a : address_t do
    if a < count then
      if fifo[a].set = s & fifo[a].way = w then
        n := a;
      end;
    end;
  end;
  return n;
end;

function fill_of (s : set_t; w : way_t) : fill_find_t;
begin
  for k : fill_t do
    if busy(k) then
      if fill[k].set = s & fill[k].way = w then
        return k;
      end;
    end;
  end;
  return FILLS;
end;

-- Idle fields

procedure forget_idle ();
begin
  for s : set_t do
    for w : way_t do
      if !line[s][w].live then
        undefine line[s][w].tag;
      end;
      if !line[s][w].protected then
        undefine line[s][w].last_reference;
      end;
      if !line[s][w].live & !line[s][w].protected then
        undefine line[s][w].position;
      end;
    end;
  end;
end;

procedure free_entry (k : fill_t);
begin
  undefine fill[k];
  fill[k].state := FILL_FREE;
end;

-- Position read of the oldest record, then the FIFO lets it go.
procedure position_read ();
var
  s : set_t;
  w : way_t;
begin
  s := fifo[0].set;
  w := fifo[0].way;
  assert !isundefined(line[s][w].position.tag) "a record reads a line whose data is not written";
  assert line[s][w].position = fifo[0].expected "a record reads data other than its lookup's";

  if line[s][w].protected then
    if line[s][w].last_reference = 0 then
      line[s][w].protected := false;
    end;
  end;

  for a : 0 .. DEPTH - 2 do
    if a + 1 < count then
      fifo[a] := fifo[a + 1];
    end;
  end;
  count := count - 1;
  undefine fifo[count];

  for u : set_t do
    for v : way_t do
      if line[u][v].protected then
        assert line[u][v].last_reference != 0 "a line stays protected by a record that has left";
        line[u][v].last_reference := line[u][v].last_reference - 1;
      end;
    end;
  end;
  for k : fill_t do
    if busy(k) then
      assert fill[k].record_address != 0 "a record is read before its fill is written";
      fill[k].record_address := fill[k].record_address - 1;
    end;
  end;
end;

-- The staging head is written to the position store, and its entry is
-- freed at that write.
procedure staging_write ();
var
  k : fill_t;
begin
  k := staging[0];
  line[fill[k].set][fill[k].way].position := fill[k].position;
  free_entry(k);

  for e : 0 .. STAGING - 2 do
    if e + 1 < staged then
      staging[e] := staging[e + 1];
    end;
  end;
  staged := staged - 1;
  undefine staging[staged];
end;

-- Clear in lookup order. It touches no protection and no fill.

procedure clear_lines ();
begin
  for s : set_t do
    for w : way_t do
      line[s][w].live := false;
    end;
  end;
  bank_base := lookup.base;
  lookup.first := false;
end;

-- Lookup and miss request

procedure look_up ();
var
  s : set_t;
  w : way_find_t;
  k : fill_find_t;
  a : address_t;
begin
  s := lookup.set;
  a := count;
  fifo[a].set := s;
  fifo[a].expected.base := lookup.base;
  fifo[a].expected.set := s;
  fifo[a].expected.tag := lookup.tag;
  fifo[a].expected.version := memory_version;

  w := present_way(s, lookup.tag);
  if w != WAYS then
    fifo[a].hit := true;
  else
    w := chosen_way(s);
    k := free_fill();
    assert k != FILLS "a miss finds no free fill entry";
    assert !line[s][w].protected "a miss takes a protected line";
    line[s][w].live := true;
    line[s][w].tag := lookup.tag;
    undefine line[s][w].position;

    fill[k].state := FILL_L2;
    fill[k].set := s;
    fill[k].way := w;
    fill[k].record_address := a;
    fill[k].position := fifo[a].expected;
    fifo[a].hit := false;
  end;

  fifo[a].way := w;
  count := count + 1;
  line[s][w].protected := true;
  line[s][w].last_reference := a;

  lru[s] := other(w);
  undefine lookup;
  lookup.valid := false;
end;

-- Index arrival with the bin-begin flag. The clear and the lookup follow
-- at once unless the lookup has to wait, and a waiting lookup is held.

ruleset s : set_t do
ruleset t : tag_t do
ruleset b : base_t do
ruleset f : boolean do
  rule "index"
    !lookup.valid & (bin_pending -> f)
  ==>
  begin
    lookup.valid := true;
    lookup.first := f;
    lookup.set := s;
    lookup.tag := t;
    lookup.base := b;
    bin_pending := false;

    if needs_clear() then
      clear_lines();
    end;
    if lookup_can_finish() then
      look_up();
    end;
    forget_idle();
  end;
end;
end;
end;
end;

rule "waiting lookup"
  lookup.valid & lookup_can_finish()
==>
begin
  look_up();
  forget_idle();
end;

-- One cycle of the position port

ruleset r : fill_find_t do
ruleset rd : boolean do
  rule "cycle"
    (r = FILLS | fill[r].state = FILL_L2) &
    (rd -> can_read(r)) &
    (rd | r != FILLS | read_now | read_next | staged != 0)
  ==>
  begin
    if read_now then
      position_read();
    elsif staged != 0 then
      staging_write();
    end;

    if r != FILLS then
      assert staged < STAGING "the fill staging overflows";
      staging[staged] := r;
      staged := staged + 1;
      fill[r].state := FILL_STAGED;
    end;

    read_now := read_next;
    read_next := rd;
    forget_idle();
  end;
end;
end;

-- Memory may change only between bins, with the bank idle.

rule "memory change"
  !lookup.valid & !bin_pending & count = 0 & forall k : fill_t do !busy(k) end
==>
begin
  memory_version := (memory_version + 1) % VERSIONS;
  bin_pending := true;
end;

-- Reset state

startstate
begin
  undefine line;
  for s : set_t do
    lru[s] := 0;
  end;
  undefine bank_base;
  undefine fill;
  undefine staging;
  undefine fifo;
  undefine lookup;

  for s : set_t do
    for w : way_t do
      line[s][w].live := false;
      line[s][w].protected := false;
    end;
  end;
  for k : fill_t do
    fill[k].state := FILL_FREE;
  end;
  staged := 0;
  count := 0;
  read_now := false;
  read_next := false;
  lookup.valid := false;
  memory_version := 0;
  bin_pending := false;
end;

-- Properties

invariant "no two live ways of a set hold one tag"
  forall s : set_t do
    !(line[s][0].live & line[s][1].live & line[s][0].tag = line[s][1].tag)
  end;

invariant "a line with an unwritten fill is protected"
  forall k : fill_t do
    busy(k) -> line[fill[k].set][fill[k].way].protected
  end;

invariant "no two unwritten fills have one line"
  forall j : fill_t do
    forall k : fill_t do
      (j != k & busy(j) & busy(k)) -> !(fill[j].set = fill[k].set & fill[j].way = fill[k].way)
    end
  end;

invariant "an unwritten fill's allocating record is a miss still in the FIFO"
  forall k : fill_t do
    busy(k) ->
      (fill[k].record_address >= issued() & fill[k].record_address < count &
       !fifo[fill[k].record_address].hit &
       fifo[fill[k].record_address].set = fill[k].set &
       fifo[fill[k].record_address].way = fill[k].way &
       fifo[fill[k].record_address].expected = fill[k].position)
  end;

invariant "a line is protected exactly while a record refers to it"
  forall s : set_t do
    forall w : way_t do
      (line[s][w].protected -> newest_reference(s, w) = line[s][w].last_reference) &
      (!line[s][w].protected -> newest_reference(s, w) = DEPTH)
    end
  end;

invariant "a live line holds or awaits its own index at the bank base"
  forall s : set_t do
    forall w : way_t do
      line[s][w].live ->
        (fill_of(s, w) != FILLS |
         (line[s][w].position.base = bank_base & line[s][w].position.set = s &
          line[s][w].position.tag = line[s][w].tag &
          -- a memory change leaves lines live until the next clear
          (line[s][w].position.version = memory_version | bin_pending)))
    end
  end;

invariant "the staging holds exactly the returned fills"
  forall k : fill_t do
    fill[k].state = FILL_STAGED ->
      exists e : stage_t do e < staged & staging[e] = k end
  end;

liveness "the bank drains"
  !lookup.valid & count = 0 & staged = 0;

-- Collisions that the run must reach

cover "a miss waits for its protected way while the other way is not live"
  lookup.valid & is_miss() &
  line[lookup.set][chosen_way(lookup.set)].protected &
  !line[lookup.set][other(chosen_way(lookup.set))].live;

cover "a miss waits for the unwritten fill of its way"
  lookup.valid & is_miss() &
  fill_of(lookup.set, chosen_way(lookup.set)) != FILLS;

cover "a miss waits for a fill entry"
  lookup.valid & is_miss() & count < DEPTH &
  !line[lookup.set][chosen_way(lookup.set)].protected & free_fill() = FILLS;

cover "a lookup waits for FIFO room"
  lookup.valid & count = DEPTH;

cover "a line whose fill is in the L2 has a second record"
  exists s : set_t do
    exists w : way_t do
      fill_of(s, w) != FILLS & line[s][w].last_reference != fill[fill_of(s, w)].record_address
    end
  end;

cover "a stale fill is in the L2"
  exists k : fill_t do
    fill[k].state = FILL_L2 & !line[fill[k].set][fill[k].way].live
  end;

cover "a record reads a line that a clear has made not live"
  read_now & !line[fifo[0].set][fifo[0].way].live;

cover "the staging holds two fills"
  staged = STAGING;

cover "a fill returns before an older one"
  exists j : fill_t do
    exists k : fill_t do
      fill[j].state = FILL_L2 & fill[k].state = FILL_STAGED &
      fill[j].record_address < fill[k].record_address
    end
  end;

cover "the FIFO head waits for its fill"
  count > issued() & allocating(issued());

cover "two records are between FIFO read and position read"
  read_now & read_next;
