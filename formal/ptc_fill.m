-- =====================================================================
-- ptc_fill.m : cache bank lookups, fills and clears
-- =====================================================================

-- One set of two ways, three tags, two position bases, a fill buffer of
-- two entries and three output-queue entries. A fill-buffer entry is the
-- bank's L2 tag entry. It is reserved at the miss, and a miss waits while
-- no entry is free. The entry is freed when its fill has written both the
-- tag store and the position store, or, for a stale fill, when its L2
-- read has returned. The L2 returns outstanding fills in any order. Tag
-- writes and position writes take any free step, and a tag write may come
-- before or after the return. The tag and position stores of a way are
-- made undefined at its miss and at a clear, and so is a stale fill's
-- copy of the other way's tag. The design never uses these values, and a
-- read of an undefined value is an error of the run. Memory versions
-- count modulo two, so a position from two bins back is not told apart.

const
  WAYS     : 2;
  TAGS     : 3;
  BASES    : 2;
  VERSIONS : 2;
  FILLS    : 2;
  OQ_DEPTH : 3;

type
  way_t     : 0 .. WAYS - 1;
  tag_t     : scalarset(TAGS);
  base_t    : scalarset(BASES);
  version_t : 0 .. VERSIONS - 1;
  fill_t    : 0 .. FILLS - 1;
  slot_t    : 0 .. OQ_DEPTH - 1;
  count_t   : 0 .. OQ_DEPTH;

  position_t : record
    base    : base_t;
    tag     : tag_t;
    version : version_t;
  end;

  -- The valid and pending bits are the design's flip-flops. The fill of a
  -- pending line is kept by the model only. The design finds it by set
  -- and way among the fill-buffer entries that are not stale.
  line_t : record
    valid   : boolean;
    pending : boolean;
    fill    : fill_t;
  end;

  fill_state_t : enum { FILL_FREE, FILL_OUTSTANDING, FILL_RETURNED };

  -- The position record holds the fill's tag and the data that its L2
  -- read returns. The other field is the tag of the other way as the tag
  -- store holds it, since a tag write rewrites both ways of the set.
  fill_entry_t : record
    state    : fill_state_t;
    stale    : boolean;
    tag_done : boolean;
    pos_done : boolean;
    way      : way_t;
    other    : tag_t;
    position : position_t;
  end;

  entry_state_t : enum { ENTRY_FREE, ENTRY_LOOKUP, ENTRY_WAITING, ENTRY_DONE };

  entry_t : record
    state    : entry_state_t;
    fill     : fill_t;
    expected : position_t;
  end;

  lookup_t : record
    valid : boolean;
    first : boolean;
    tag   : tag_t;
    base  : base_t;
    slot  : slot_t;
  end;

  lines_t     : array [way_t] of line_t;
  tags_t      : array [way_t] of tag_t;
  positions_t : array [way_t] of position_t;

var
  line           : lines_t;
  lru            : way_t;
  bank_base      : base_t;
  tag_store      : tags_t;
  position_store : positions_t;
  fill           : array [fill_t] of fill_entry_t;
  queue          : array [slot_t] of entry_t;
  count          : count_t;
  lookup         : lookup_t;
  draw_base      : base_t;
  memory_version : version_t;
  bin_first      : boolean;

-- Functions

function other (w : way_t) : way_t;
begin
  return WAYS - 1 - w;
end;

-- A fill is live from its miss until it finishes, unless it is stale.
function live (k : fill_t) : boolean;
begin
  return fill[k].state != FILL_FREE & !fill[k].stale;
end;

-- The lookup compares its tag with the fills that are not stale and with
-- the tag store of the valid ways, as the design does.
function matching_fill (t : tag_t) : 0 .. FILLS;
begin
  for k : fill_t do
    if live(k) then
      if fill[k].position.tag = t then
        return k;
      end;
    end;
  end;
  return FILLS;
end;

function valid_way (t : tag_t) : 0 .. WAYS;
begin
  for w : way_t do
    if line[w].valid then
      if tag_store[w] = t then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

function present (t : tag_t) : boolean;
begin
  return matching_fill(t) != FILLS | valid_way(t) != WAYS;
end;

-- A way holds tag t when it is valid with t in the tag store, or when a
-- live fill of the way has tag t.
function holds (w : way_t; t : tag_t) : boolean;
begin
  if line[w].valid then
    if tag_store[w] = t then
      return true;
    end;
  end;
  for k : fill_t do
    if live(k) & fill[k].way = w then
      if fill[k].position.tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function victim_way () : way_t;
begin
  for w : way_t do
    if !line[w].valid & !line[w].pending then
      return w;
    end;
  end;
  return lru;
end;

function free_fill () : 0 .. FILLS;
begin
  for k : fill_t do
    if fill[k].state = FILL_FREE then
      return k;
    end;
  end;
  return FILLS;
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

-- A miss waits while no fill-buffer entry is free. It never waits for the
-- fill of the way that it takes.
function lookup_can_finish () : boolean;
begin
  if present(lookup.tag) then
    return true;
  end;
  return free_fill() != FILLS;
end;

procedure complete (s : slot_t; p : position_t);
begin
  assert queue[s].state = ENTRY_LOOKUP | queue[s].state = ENTRY_WAITING "entry completed twice";
  assert queue[s].expected = p "record carries a wrong position";
  queue[s].state := ENTRY_DONE;
  undefine queue[s].fill;
  undefine queue[s].expected;
end;

procedure free_entry (k : fill_t);
begin
  undefine fill[k];
  fill[k].state := FILL_FREE;
end;

-- A fill finishes when it has returned and written both stores. Its line
-- becomes valid, and its entry is freed.
procedure finish (k : fill_t);
var
  w : way_t;
begin
  w := fill[k].way;
  assert line[w].pending & line[w].fill = k "a fill finishes a line that does not wait for it";
  line[w].valid := true;
  line[w].pending := false;
  undefine line[w].fill;
  free_entry(k);
end;

-- Every step of a fill compares the bank after the step with a copy taken
-- before it. A stale fill may complete output-queue entries and free its
-- entry, and nothing else.
procedure check_stale_step (was_stale     : boolean;
                            old_line      : lines_t;
                            old_tags      : tags_t;
                            old_positions : positions_t);
begin
  if was_stale then
    assert old_positions = position_store "a stale fill writes the position store";
    assert old_tags = tag_store "a stale fill writes the tag store";
    for w : way_t do
      assert old_line[w].valid = line[w].valid & old_line[w].pending = line[w].pending
        "a stale fill changes a valid or pending bit";
    end;
  end;
end;

-- Index FIFO read with output-queue allocation

ruleset t : tag_t do
  rule "index read"
    !lookup.valid & count < OQ_DEPTH
  ==>
  var
    s : slot_t;
  begin
    s := count;
    queue[s].state := ENTRY_LOOKUP;
    queue[s].expected.base := draw_base;
    queue[s].expected.tag := t;
    queue[s].expected.version := memory_version;
    count := count + 1;

    lookup.valid := true;
    lookup.first := bin_first;
    lookup.tag := t;
    lookup.base := draw_base;
    lookup.slot := s;
    bin_first := false;
  end;
end;

-- Clear in lookup order

rule "clear"
  lookup.valid & needs_clear()
==>
begin
  for w : way_t do
    line[w].valid := false;
    line[w].pending := false;
    undefine line[w].fill;
    undefine tag_store[w];
    undefine position_store[w];
  end;

  for k : fill_t do
    if fill[k].state != FILL_FREE then
      fill[k].stale := true;
      undefine fill[k].other;
    end;
  end;

  bank_base := lookup.base;
  lookup.first := false;
end;

-- Lookup

rule "lookup"
  lookup.valid & !needs_clear() & lookup_can_finish()
==>
var
  w : 0 .. WAYS;
  k : 0 .. FILLS;
  s : slot_t;
begin
  s := lookup.slot;
  k := matching_fill(lookup.tag);

  if k != FILLS then
    -- The line is pending. A returned fill gives its position from the
    -- fill buffer, and an outstanding one completes the entry on return.
    w := fill[k].way;
    if fill[k].state = FILL_RETURNED then
      complete(s, fill[k].position);
    else
      queue[s].state := ENTRY_WAITING;
      queue[s].fill := k;
    end;
  else
    w := valid_way(lookup.tag);
    if w != WAYS then
      complete(s, position_store[w]);
    else
      -- Miss. The fill that the way still waits for becomes stale, and
      -- the miss takes the way at once.
      w := victim_way();
      k := free_fill();
      for j : fill_t do
        if live(j) & fill[j].way = w then
          fill[j].stale := true;
          undefine fill[j].other;
        end;
      end;

      line[w].valid := false;
      line[w].pending := true;
      line[w].fill := k;
      undefine tag_store[w];
      undefine position_store[w];

      fill[k].state := FILL_OUTSTANDING;
      fill[k].stale := false;
      fill[k].tag_done := false;
      fill[k].pos_done := false;
      fill[k].way := w;
      if isundefined(tag_store[other(w)]) then
        undefine fill[k].other;
      else
        fill[k].other := tag_store[other(w)];
      end;
      fill[k].position.base := lookup.base;
      fill[k].position.tag := lookup.tag;
      fill[k].position.version := memory_version;
      queue[s].state := ENTRY_WAITING;
      queue[s].fill := k;
    end;
  end;

  lru := other(w);
  undefine lookup;
  lookup.valid := false;
end;

-- L2 return, in any order. Every fill completes its waiting entries.

ruleset k : fill_t do
  rule "l2 return"
    fill[k].state = FILL_OUTSTANDING
  ==>
  var
    was_stale     : boolean;
    old_line      : lines_t;
    old_tags      : tags_t;
    old_positions : positions_t;
  begin
    was_stale := fill[k].stale;
    old_line := line;
    old_tags := tag_store;
    old_positions := position_store;

    for s : slot_t do
      if queue[s].state = ENTRY_WAITING then
        if queue[s].fill = k then
          complete(s, fill[k].position);
        end;
      end;
    end;
    fill[k].state := FILL_RETURNED;

    check_stale_step(was_stale, old_line, old_tags, old_positions);
  end;
end;

-- A stale fill frees its entry once its read has returned.

ruleset k : fill_t do
  rule "stale fill release"
    fill[k].state = FILL_RETURNED & fill[k].stale
  ==>
  var
    was_stale     : boolean;
    old_line      : lines_t;
    old_tags      : tags_t;
    old_positions : positions_t;
  begin
    was_stale := fill[k].stale;
    old_line := line;
    old_tags := tag_store;
    old_positions := position_store;

    free_entry(k);

    check_stale_step(was_stale, old_line, old_tags, old_positions);
  end;
end;

-- Tag write, in a cycle without a lookup tag read. It rewrites both ways
-- of the set, and every live entry of the other way takes the new tag as
-- its copy of the other way's tag.

ruleset k : fill_t do
  rule "tag write"
    fill[k].state != FILL_FREE & !fill[k].stale & !fill[k].tag_done
  ==>
  var
    w             : way_t;
    was_stale     : boolean;
    old_line      : lines_t;
    old_tags      : tags_t;
    old_positions : positions_t;
  begin
    was_stale := fill[k].stale;
    old_line := line;
    old_tags := tag_store;
    old_positions := position_store;

    w := fill[k].way;
    tag_store[w] := fill[k].position.tag;
    if isundefined(fill[k].other) then
      undefine tag_store[other(w)];
    else
      tag_store[other(w)] := fill[k].other;
    end;
    for j : fill_t do
      if live(j) then
        if fill[j].way != w then
          fill[j].other := fill[k].position.tag;
        end;
      end;
    end;

    fill[k].tag_done := true;
    if fill[k].state = FILL_RETURNED & fill[k].pos_done then
      finish(k);
    end;

    check_stale_step(was_stale, old_line, old_tags, old_positions);
  end;
end;

-- Position write, in a cycle without a lookup position read

ruleset k : fill_t do
  rule "position write"
    fill[k].state = FILL_RETURNED & !fill[k].stale & !fill[k].pos_done
  ==>
  var
    w             : way_t;
    was_stale     : boolean;
    old_line      : lines_t;
    old_tags      : tags_t;
    old_positions : positions_t;
  begin
    was_stale := fill[k].stale;
    old_line := line;
    old_tags := tag_store;
    old_positions := position_store;

    w := fill[k].way;
    position_store[w] := fill[k].position;
    fill[k].pos_done := true;
    if fill[k].tag_done then
      finish(k);
    end;

    check_stale_step(was_stale, old_line, old_tags, old_positions);
  end;
end;

-- Output-queue drain

-- The queue is kept shifted to slot 0, which spares the model a head
-- pointer that the hardware has.
rule "drain"
  count > 0 & queue[0].state = ENTRY_DONE
==>
begin
  for s : 0 .. OQ_DEPTH - 2 do
    queue[s] := queue[s + 1];
  end;
  undefine queue[OQ_DEPTH - 1];
  queue[OQ_DEPTH - 1].state := ENTRY_FREE;
  count := count - 1;

  if lookup.valid then
    lookup.slot := lookup.slot - 1;
  end;
end;

-- Draw stream

ruleset b : base_t do
  rule "draw with another position base"
    draw_base != b
  ==>
  begin
    draw_base := b;
  end;
end;

rule "bin begin"
  !bin_first
==>
begin
  bin_first := true;
end;

-- Memory may change only between bins, after every record of the bin has
-- left and every read has returned.
rule "bin begin after a memory change"
  !bin_first & count = 0 & !lookup.valid & forall k : fill_t do fill[k].state != FILL_OUTSTANDING end
==>
begin
  bin_first := true;
  memory_version := (memory_version + 1) % VERSIONS;
end;

-- Reset state

ruleset b : base_t do
startstate
begin
  undefine line;
  undefine fill;
  undefine queue;
  undefine lookup;
  undefine tag_store;
  undefine position_store;
  undefine bank_base;

  for w : way_t do
    line[w].valid := false;
    line[w].pending := false;
  end;
  for k : fill_t do
    fill[k].state := FILL_FREE;
  end;
  for s : slot_t do
    queue[s].state := ENTRY_FREE;
  end;

  lru := 0;
  count := 0;
  lookup.valid := false;
  draw_base := b;
  memory_version := 0;
  bin_first := true;
end;
end;

-- Properties

invariant "no set holds one tag twice"
  forall t : tag_t do
    !(holds(0, t) & holds(1, t))
  end;

invariant "every waiting entry has its fill outstanding"
  forall s : slot_t do
    queue[s].state = ENTRY_WAITING -> fill[queue[s].fill].state = FILL_OUTSTANDING
  end;

invariant "every live fill belongs to its line"
  forall k : fill_t do
    live(k) ->
      (line[fill[k].way].pending & !line[fill[k].way].valid & line[fill[k].way].fill = k)
  end;

invariant "every pending line has its live fill"
  forall w : way_t do
    line[w].pending -> (!line[w].valid & live(line[w].fill) & fill[line[w].fill].way = w)
  end;

invariant "every valid line holds its tag and a position of the bank base"
  forall w : way_t do
    line[w].valid ->
      (!isundefined(tag_store[w]) & position_store[w].tag = tag_store[w] & position_store[w].base = bank_base)
  end;

liveness "the output queue drains"
  count = 0 & !lookup.valid;

-- Collisions that the run must reach

cover "a miss takes a way whose fill is outstanding"
  lookup.valid & !needs_clear() & !present(lookup.tag) & free_fill() != FILLS &
  line[victim_way()].pending & fill[line[victim_way()].fill].state = FILL_OUTSTANDING;

cover "a miss takes a way whose fill waits in the fill buffer"
  lookup.valid & !needs_clear() & !present(lookup.tag) & free_fill() != FILLS &
  line[victim_way()].pending & fill[line[victim_way()].fill].state = FILL_RETURNED;

cover "a miss waits for a fill buffer entry"
  lookup.valid & !needs_clear() & !present(lookup.tag) & free_fill() = FILLS;

cover "a lookup takes its position from the fill buffer"
  lookup.valid & !needs_clear() & matching_fill(lookup.tag) != FILLS &
  fill[matching_fill(lookup.tag)].state = FILL_RETURNED;

cover "two entries wait for one fill"
  exists s : 0 .. OQ_DEPTH - 2 do
    queue[s].state = ENTRY_WAITING & queue[s + 1].state = ENTRY_WAITING & queue[s].fill = queue[s + 1].fill
  end;

cover "an entry waits for a stale fill"
  exists s : slot_t do
    queue[s].state = ENTRY_WAITING & fill[queue[s].fill].stale
  end;

cover "a stale fill is outstanding while its way is pending again"
  exists k : fill_t do
    fill[k].state = FILL_OUTSTANDING & fill[k].stale & line[fill[k].way].pending
  end;

cover "a stale fill waits in the buffer while its way is valid again"
  exists k : fill_t do
    fill[k].state = FILL_RETURNED & fill[k].stale & line[fill[k].way].valid
  end;

cover "a fill writes its tag before it returns"
  exists k : fill_t do
    live(k) & fill[k].state = FILL_OUTSTANDING & fill[k].tag_done
  end;

cover "a fill writes its position before its tag"
  exists k : fill_t do
    live(k) & fill[k].pos_done & !fill[k].tag_done
  end;

cover "a stale fill has written its tag"
  exists k : fill_t do
    fill[k].state != FILL_FREE & fill[k].stale & fill[k].tag_done
  end;
