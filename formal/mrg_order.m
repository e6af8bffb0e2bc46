-- =====================================================================
-- mrg_order.m : draw-order merge of two slices, cycle by cycle
-- =====================================================================

-- Two slices, chunks of two primitives, two draws of one to four
-- primitives each, reorder queues of two records and a slice record path
-- of two records. One rule is one clock cycle. Its parameters are the
-- inputs of that cycle: whether each skip unit has its bitstream, whether
-- each slice's oldest record has its position (a miss holds it back) and
-- whether prim_ready is high.

const
  SLICES      : 2;
  CHUNK       : 2;
  DRAWS       : 2;
  MAX_DRAW    : 4;
  PRIMS       : DRAWS * MAX_DRAW;
  CHUNKS      : DRAWS * ((MAX_DRAW + CHUNK - 1) / CHUNK);
  QUEUE_DEPTH : 2;
  PATH_DEPTH  : 2;

type
  slice_t      : 0 .. SLICES - 1;
  draw_t       : 0 .. DRAWS - 1;
  size_t       : 1 .. MAX_DRAW;
  prim_t       : 0 .. PRIMS - 1;
  prim_end_t   : 0 .. PRIMS;
  chunk_end_t  : 0 .. CHUNKS;
  chunk_run_t  : 0 .. CHUNKS;
  visible_t    : 0 .. CHUNK;
  queue_fill_t : 0 .. QUEUE_DEPTH;
  path_fill_t  : 0 .. PATH_DEPTH;

  report_t : record
    valid   : boolean;
    chunks  : chunk_run_t;
    visible : visible_t;
  end;

  held_t : record
    valid : boolean;
    prim  : prim_t;
    first : boolean;
    last  : boolean;
  end;

  slice_state_t : record
    position  : prim_end_t;
    empty_run : chunk_run_t;
    report    : report_t;
    path      : array [0 .. PATH_DEPTH - 1] of prim_t;
    path_fill : path_fill_t;
  end;

var
  size         : array [draw_t] of size_t;
  visible      : array [prim_t] of boolean;

  slice        : array [slice_t] of slice_state_t;

  progress     : array [slice_t] of report_t;
  queue        : array [slice_t] of array [0 .. QUEUE_DEPTH - 1] of prim_t;
  queue_fill   : array [slice_t] of queue_fill_t;
  chunk        : chunk_end_t;
  taken        : visible_t;
  hold         : held_t;
  output       : held_t;
  draw_started : boolean;
  next_out     : prim_end_t;

-- Bin layout

function prims () : prim_end_t;
begin
  return size[0] + size[1];
end;

function draw_of (p : prim_t) : draw_t;
begin
  if p < size[0] then
    return 0;
  end;
  return 1;
end;

function draw_start (d : draw_t) : prim_end_t;
begin
  if d = 0 then
    return 0;
  end;
  return size[0];
end;

function draw_chunks (d : draw_t) : chunk_run_t;
begin
  return (size[d] + CHUNK - 1) / CHUNK;
end;

function first_chunk (d : draw_t) : chunk_end_t;
begin
  if d = 0 then
    return 0;
  end;
  return draw_chunks(0);
end;

function chunks () : chunk_end_t;
begin
  return draw_chunks(0) + draw_chunks(1);
end;

function chunk_of (p : prim_t) : chunk_end_t;
begin
  return first_chunk(draw_of(p)) + (p - draw_start(draw_of(p))) / CHUNK;
end;

function owner (c : chunk_end_t) : slice_t;
begin
  return c % SLICES;
end;

function draw_of_chunk (c : chunk_end_t) : draw_t;
begin
  if c < draw_chunks(0) then
    return 0;
  end;
  return 1;
end;

function ends_draw (c : chunk_end_t) : boolean;
begin
  return c + 1 = first_chunk(draw_of_chunk(c)) + draw_chunks(draw_of_chunk(c));
end;

function chunk_visible (c : chunk_end_t) : visible_t;
var
  n : visible_t;
begin
  n := 0;
  for p : prim_t do
    if p < prims() then
      if chunk_of(p) = c & visible[p] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function next_of_slice (i : slice_t; from : prim_end_t) : prim_end_t;
begin
  for p : prim_t do
    if p >= from & p < prims() then
      if owner(chunk_of(p)) = i then
        return p;
      end;
    end;
  end;
  return PRIMS;
end;

function first_in_draw (p : prim_t) : boolean;
begin
  for q : prim_t do
    if q < p & draw_of(q) = draw_of(p) & visible[q] then
      return false;
    end;
  end;
  return true;
end;

function last_in_draw (p : prim_t) : boolean;
begin
  for q : prim_t do
    if q > p & q < prims() then
      if draw_of(q) = draw_of(p) & visible[q] then
        return false;
      end;
    end;
  end;
  return true;
end;

function next_visible (from : prim_end_t) : prim_end_t;
begin
  for p : prim_t do
    if p >= from & p < prims() then
      if visible[p] then
        return p;
      end;
    end;
  end;
  return PRIMS;
end;

-- The slice's share ends at PRIMS. Positions between the last primitive
-- of the bin and PRIMS do not exist.
function at_end (i : slice_t) : boolean;
begin
  return slice[i].position = PRIMS;
end;

procedure pop_path (i : slice_t);
begin
  for s : 0 .. PATH_DEPTH - 1 do
    if s + 1 < slice[i].path_fill then
      slice[i].path[s] := slice[i].path[s + 1];
    else
      undefine slice[i].path[s];
    end;
  end;
  slice[i].path_fill := slice[i].path_fill - 1;
end;

procedure pop_queue (i : slice_t);
begin
  for s : 0 .. QUEUE_DEPTH - 1 do
    if s + 1 < queue_fill[i] then
      queue[i][s] := queue[i][s + 1];
    else
      undefine queue[i][s];
    end;
  end;
  queue_fill[i] := queue_fill[i] - 1;
end;

-- One clock cycle

ruleset run_0 : boolean; run_1 : boolean; ready_0 : boolean; ready_1 : boolean; prim_ready : boolean do
rule "cycle"
  true
==>
var
  run          : array [slice_t] of boolean;
  ready        : array [slice_t] of boolean;
  offered      : array [slice_t] of boolean;
  output_free  : boolean;
  moved        : boolean;
  stop         : boolean;
  o            : slice_t;
  p            : prim_t;
  c            : chunk_end_t;
  n            : prim_end_t;
  closing      : boolean;
  closed       : chunk_run_t;
  closed_first : boolean;
  v            : visible_t;
  step         : boolean;
  source       : 0 .. SLICES;
begin
  run[0] := run_0;
  run[1] := run_1;
  ready[0] := ready_0;
  ready[1] := ready_1;
  for i : slice_t do
    offered[i] := ready[i] & slice[i].path_fill > 0;
  end;

  -- Output port
  if output.valid & prim_ready then
    assert output.prim = next_visible(next_out) "record out of order, lost or repeated";
    assert output.first = first_in_draw(output.prim) "wrong first-in-draw flag";
    assert output.last = last_in_draw(output.prim) "wrong last-in-draw flag";
    next_out := output.prim + 1;
    undefine output;
    output.valid := false;
  end;
  output_free := !output.valid;

  -- Merge: jump over empty chunks, take at most one record
  moved := false;
  source := SLICES;
  stop := false;
  while !stop do
    if chunk = chunks() then
      if hold.valid & output_free then
        output := hold;
        output.last := true;
        undefine hold;
        hold.valid := false;
        output_free := false;
      end;
      stop := true;
    else
      o := owner(chunk);
      if !progress[o].valid then
        stop := true;
      elsif progress[o].chunks > 1 | progress[o].visible = taken then
        if ends_draw(chunk) & hold.valid then
          if output_free then
            output := hold;
            output.last := true;
            undefine hold;
            hold.valid := false;
            output_free := false;
          else
            stop := true;
          end;
        end;
        if !stop then
          if ends_draw(chunk) then
            draw_started := false;
          end;
          progress[o].chunks := progress[o].chunks - 1;
          if progress[o].chunks = 0 then
            undefine progress[o];
            progress[o].valid := false;
          end;
          chunk := chunk + 1;
          taken := 0;
        end;
      elsif moved then
        stop := true;
      else
        if queue_fill[o] > 0 then
          source := SLICES;
        elsif offered[o] then
          source := o;
        else
          stop := true;
        end;

        if hold.valid & !output_free then
          stop := true;
        end;

        if !stop then
          if source = SLICES then
            p := queue[o][0];
            pop_queue(o);
          else
            p := slice[o].path[0];
          end;
        end;

        if !stop then
          assert chunk_of(p) = chunk "record taken for the wrong chunk";
          if hold.valid then
            output := hold;
            output.last := false;
            output_free := false;
          end;
          hold.valid := true;
          hold.prim := p;
          hold.first := !draw_started;
          undefine hold.last;
          draw_started := true;
          taken := taken + 1;
          moved := true;
          if source != SLICES then
            offered[o] := false;
            pop_path(o);
          end;
        end;
      end;
    end;
  end;

  -- Records of slices that run ahead
  for i : slice_t do
    if offered[i] & queue_fill[i] < QUEUE_DEPTH then
      queue[i][queue_fill[i]] := slice[i].path[0];
      queue_fill[i] := queue_fill[i] + 1;
      pop_path(i);
    end;
  end;

  -- Progress reports
  for i : slice_t do
    if slice[i].report.valid & !progress[i].valid then
      progress[i] := slice[i].report;
      undefine slice[i].report;
      slice[i].report.valid := false;
    end;
  end;

  -- Skip units
  for i : slice_t do
    if at_end(i) then
      if slice[i].empty_run > 0 & !slice[i].report.valid then
        slice[i].report.valid := true;
        slice[i].report.chunks := slice[i].empty_run;
        slice[i].report.visible := 0;
        slice[i].empty_run := 0;
      end;
    else
      p := slice[i].position;
      c := chunk_of(p);

      -- A visible primitive is one step, a culled run is one step up to
      -- the next visible primitive of the slice or the end of its share.
      if visible[p] then
        n := next_of_slice(i, p + 1);
      else
        n := next_of_slice(i, p + 1);
        while n != PRIMS & !visible[n] do
          n := next_of_slice(i, n + 1);
        end;
      end;

      closed := 0;
      closed_first := false;
      if n = PRIMS then
        closed := 1;
        closed_first := true;
        for d : 0 .. CHUNKS - 1 do
          if d > c & d < chunks() & owner(d) = i then
            closed := closed + 1;
          end;
        end;
      elsif chunk_of(n) != c then
        closed := (chunk_of(n) - c) / SLICES;
        closed_first := true;
      end;

      v := chunk_visible(c);
      closing := closed_first & v > 0;

      step := run[i];
      if visible[p] & slice[i].path_fill = PATH_DEPTH then
        step := false;
      end;
      if closing & slice[i].report.valid then
        step := false;
      end;

      if step then
        if visible[p] then
          slice[i].path[slice[i].path_fill] := p;
          slice[i].path_fill := slice[i].path_fill + 1;
        end;
        if closing then
          slice[i].report.valid := true;
          slice[i].report.chunks := slice[i].empty_run + 1;
          slice[i].report.visible := v;
          slice[i].empty_run := closed - 1;
        else
          slice[i].empty_run := slice[i].empty_run + closed;
        end;
        slice[i].position := n;
      end;

      if slice[i].empty_run > 0 & !slice[i].report.valid then
        slice[i].report.valid := true;
        slice[i].report.chunks := slice[i].empty_run;
        slice[i].report.visible := 0;
        slice[i].empty_run := 0;
      end;
    end;
  end;
end;
end;

-- Bin choices: draw sizes and the visibility of every primitive

ruleset size_0 : size_t; size_1 : size_t; pattern_0 : 0 .. 15; pattern_1 : 0 .. 15 do
startstate
var
  bits : 0 .. 255;
begin
  undefine slice;
  undefine progress;
  undefine queue;
  undefine hold;
  undefine output;

  size[0] := size_0;
  size[1] := size_1;
  bits := pattern_1 * 16 + pattern_0;
  for p : prim_t do
    visible[p] := bits % 2 = 1 & p < size_0 + size_1;
    bits := bits / 2;
  end;

  for i : slice_t do
    slice[i].position := next_of_slice(i, 0);
    slice[i].empty_run := 0;
    slice[i].report.valid := false;
    slice[i].path_fill := 0;
    progress[i].valid := false;
    queue_fill[i] := 0;
  end;

  chunk := 0;
  taken := 0;
  hold.valid := false;
  output.valid := false;
  draw_started := false;
  next_out := 0;
end;
end;

-- Properties

liveness "the bin completes"
  chunk = chunks() & !hold.valid & !output.valid & next_visible(next_out) = PRIMS;

-- Situations that the run must reach

cover "a queue is full"
  exists i : slice_t do queue_fill[i] = QUEUE_DEPTH end;

cover "a record path is full behind a full queue"
  exists i : slice_t do queue_fill[i] = QUEUE_DEPTH & slice[i].path_fill = PATH_DEPTH end;

cover "a report of several empty chunks waits"
  exists i : slice_t do progress[i].valid & progress[i].chunks > 1 end;

cover "a skip unit holds a report that the merge has not taken"
  exists i : slice_t do slice[i].report.valid & progress[i].valid end;

cover "the last record of a draw waits for another slice's report"
  hold.valid & chunk < chunks() & !progress[owner(chunk)].valid & draw_of_chunk(chunk) = draw_of(hold.prim);
