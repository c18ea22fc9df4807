-- Replay message model
--
-- The reader, the scoreboard, two cores and the reorderer exchange tile-jobs
-- and completions over an endless list of passes of one or two draws on two
-- tiles, with three scoreboard entries and a window of four sequence numbers.
-- The reader holds two passes that are open and not yet parsed. A pass may
-- take two of the three entries, more than the E/2 limit, so that it wraps
-- the ring onto the entries of the pass before it. Each draw writes one state
-- group or none, so two draws conflict when both write it.
--
-- Left out: parking, abort, replay errors, segment fetch, read masks, and the
-- timing of the scoreboard pipeline, which the pipeline model covers. A core
-- holds two unfinished bins here, not eight, and a completion reaches the
-- reorderer, the scoreboard and the distributor in one step.

const
  CORES: 2;
  ENTRIES: 3;
  WINDOW: 4;
  POSITIONS: 8;
  OPEN_PASSES: 2;
  DEPTH: 2;
  UNFINISHED_BINS: 2;

type
  core_t: 0..CORES - 1;
  core_choice_t: 0..CORES;
  tag_t: 0..ENTRIES - 1;
  position_t: 0..POSITIONS - 1;
  slot_t: 0..WINDOW - 1;
  pass_slot_t: 0..OPEN_PASSES - 1;
  tile_t: scalarset(2);
  bin_index_t: 0..1;
  draw_set_t: 1..3;
  record_count_t: 0..2;

  job_t: record
    position: position_t;
    tag: tag_t;
    tile: tile_t;
  end;

  fifo_t: record
    count: 0..DEPTH;
    job: array [0..DEPTH - 1] of job_t;
  end;

  entry_state_t: enum { FREE, ALLOCATED, REGISTERED };

  entry_t: record
    state: entry_state_t;
    joined: boolean;
    writes: boolean;
    wait: array [tag_t] of boolean;
    outstanding: record_count_t;
    parsed: boolean;
  end;

  bin_t: record
    tile: tile_t;
    draws: draw_set_t;
    core: core_t;
    first: position_t;
    parsed: record_count_t;
  end;

  pass_t: record
    tag_base: tag_t;
    draw_count: 1..2;
    bin_count: 1..2;
    assigned: 0..2;
    bin: array [bin_index_t] of bin_t;
  end;

  unfinished_t: record
    tile: tile_t;
    remaining: 1..2;
  end;

  holding_t: record
    count: 0..UNFINISHED_BINS;
    bin: array [0..UNFINISHED_BINS - 1] of unfinished_t;
  end;

  reorder_slot_t: record
    valid: boolean;
    position: position_t;
  end;

var
  passes: array [pass_slot_t] of pass_t;
  pass_count: 0..OPEN_PASSES;
  ring: tag_t;
  registration: tag_t;
  next_position: position_t;
  allocated: 0..POSITIONS - 1;
  entry: array [tag_t] of entry_t;
  holding: array [core_t] of holding_t;
  queue: array [core_t] of fifo_t;
  running: array [core_t] of fifo_t;
  slot: array [slot_t] of reorder_slot_t;

-- List shape

function records_in(draws: draw_set_t): record_count_t;
begin
  return draws = 3 ? 2 : 1;
end;

function draw_of(draws: draw_set_t; k: record_count_t): 0..1;
begin
  if draws = 1 then return 0; endif;
  if draws = 2 then return 1; endif;
  return k;
end;

function conflict(later: tag_t; earlier: tag_t): boolean;
begin
  return entry[later].writes & entry[earlier].writes;
end;

function same_pass(a: tag_t; b: tag_t): boolean;
begin
  return a = b
       | (b = (a + 1) % ENTRIES & entry[a].joined)
       | (a = (b + 1) % ENTRIES & entry[b].joined);
end;

-- Order in the window
--
-- Positions count from the head of the completion stream, so the head is
-- always position 0 and the whole state shifts down when the head leaves.
-- The reorderer's slot is still the position modulo the window.

function before(a: position_t; b: position_t): boolean;
begin
  return a < b;
end;

-- Entries are taken in ring order, so their age follows from the ring pointer

function earlier_draw(a: tag_t; b: tag_t): boolean;
begin
  return !same_pass(a, b)
       & (a + ENTRIES - ring) % ENTRIES < (b + ENTRIES - ring) % ENTRIES;
end;

-- FIFOs

procedure push(var f: fifo_t; j: job_t);
begin
  f.job[f.count] := j;
  f.count := f.count + 1;
end;

procedure pop(var f: fifo_t);
begin
  for i := 0 to DEPTH - 2 do
    if i + 1 < f.count then
      f.job[i] := f.job[i + 1];
    endif;
  endfor;
  f.count := f.count - 1;
  undefine f.job[f.count];
end;

function fifo_holds_tag(f: fifo_t; t: tag_t): boolean;
begin
  for i := 0 to DEPTH - 1 do
    if i < f.count then
      if f.job[i].tag = t then return true; endif;
    endif;
  endfor;
  return false;
end;

function count_tag(f: fifo_t; t: tag_t): 0..DEPTH;
var total: 0..DEPTH;
begin
  total := 0;
  for i := 0 to DEPTH - 1 do
    if i < f.count then
      if f.job[i].tag = t then total := total + 1; endif;
    endif;
  endfor;
  return total;
end;

function jobs_of_tag(t: tag_t): 0..2 * CORES * DEPTH;
var total: 0..2 * CORES * DEPTH;
begin
  total := 0;
  for c: core_t do
    total := total + count_tag(queue[c], t) + count_tag(running[c], t);
  endfor;
  return total;
end;

function tag_in_use(t: tag_t): boolean;
begin
  for c: core_t do
    if fifo_holds_tag(queue[c], t) | fifo_holds_tag(running[c], t) then
      return true;
    endif;
  endfor;
  return false;
end;

-- Distributor

function holder(tile: tile_t): core_choice_t;
begin
  for c: core_t do
    for i := 0 to UNFINISHED_BINS - 1 do
      if i < holding[c].count then
        if holding[c].bin[i].tile = tile then return c; endif;
      endif;
    endfor;
  endfor;
  return CORES;
end;

function load(c: core_t): 0..4;
var total: 0..4;
begin
  total := 0;
  for i := 0 to UNFINISHED_BINS - 1 do
    if i < holding[c].count then
      total := total + holding[c].bin[i].remaining;
    endif;
  endfor;
  return total;
end;

function choose_core(tile: tile_t): core_choice_t;
var owner: core_choice_t;
    best: core_choice_t;
begin
  owner := holder(tile);
  if owner != CORES then
    return holding[owner].count < UNFINISHED_BINS ? owner : CORES;
  endif;
  best := CORES;
  for c: core_t do
    if holding[c].count < UNFINISHED_BINS then
      if best = CORES then
        best := c;
      elsif load(c) < load(best) then
        best := c;
      endif;
    endif;
  endfor;
  return best;
end;

-- Reader

function pass_registered(p: pass_slot_t): boolean;
begin
  for k := 0 to 1 do
    if k < passes[p].draw_count then
      if entry[(passes[p].tag_base + k) % ENTRIES].state != REGISTERED then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function next_bin_pass(): pass_slot_t;
begin
  if pass_count = 2 & passes[0].assigned = passes[0].bin_count then
    return 1;
  endif;
  return 0;
end;

function pass_done(p: pass_slot_t): boolean;
begin
  if passes[p].assigned < passes[p].bin_count then return false; endif;
  for b: bin_index_t do
    if b < passes[p].bin_count then
      if passes[p].bin[b].parsed < records_in(passes[p].bin[b].draws) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Checks at issue

procedure check_release(j: job_t);
var d: tag_t;
begin
  d := j.tag;
  for k: tag_t do
    if k != d & entry[k].state != FREE then
      if earlier_draw(k, d) & conflict(d, k) then
        if !entry[k].parsed | jobs_of_tag(k) > 0 then
          error "tile-job issued before a draw that it depends on retired";
        endif;
      endif;
    endif;
  endfor;
end;

procedure check_tile_order(c: core_t; j: job_t);
begin
  for other: core_t do
    for i := 0 to DEPTH - 1 do
      if i < queue[other].count then
        if queue[other].job[i].tile = j.tile & before(queue[other].job[i].position, j.position) then
          error "tile-job issued ahead of an earlier tile-job of its tile";
        endif;
      endif;
      if other != c & i < running[other].count then
        if running[other].job[i].tile = j.tile & before(running[other].job[i].position, j.position) then
          error "tile-job issued while an earlier tile-job of its tile runs on another core";
        endif;
      endif;
    endfor;
  endfor;
  for p := 0 to OPEN_PASSES - 1 do
    if p < pass_count then
      for b: bin_index_t do
        if b < passes[p].bin_count then
          if b < passes[p].assigned & passes[p].bin[b].tile = j.tile then
            if passes[p].bin[b].parsed < records_in(passes[p].bin[b].draws)
               & before((passes[p].bin[b].first + passes[p].bin[b].parsed) % POSITIONS, j.position) then
              error "tile-job issued ahead of an unparsed record of its tile";
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

startstate
begin
  undefine passes;
  pass_count := 0;
  ring := 0;
  registration := 0;
  next_position := 0;
  allocated := 0;
  for t: tag_t do
    undefine entry[t];
    entry[t].state := FREE;
  endfor;
  for c: core_t do
    undefine holding[c];
    holding[c].count := 0;
    undefine queue[c];
    queue[c].count := 0;
    undefine running[c];
    running[c].count := 0;
  endfor;
  for s: slot_t do
    undefine slot[s];
    slot[s].valid := false;
  endfor;
end;

-- Open the next pass of the list on free entries

ruleset draw_count: 1..2; writes0: boolean; writes1: boolean; bin_count: 1..2 do
  rule "open a pass"
    pass_count < OPEN_PASSES
    & entry[ring].state = FREE
    & (draw_count = 1 | entry[(ring + 1) % ENTRIES].state = FREE)
    & (draw_count = 2 | !writes1)
  ==>
  var t: tag_t;
  begin
    for k := 0 to 1 do
      if k < draw_count then
        t := (ring + k) % ENTRIES;
        if tag_in_use(t) then
          error "entry reused while a tile-job of its draw is outstanding";
        endif;
        entry[t].state := ALLOCATED;
        entry[t].joined := k + 1 < draw_count;
        entry[t].writes := k = 0 ? writes0 : writes1;
        entry[t].outstanding := 0;
        entry[t].parsed := false;
      endif;
    endfor;

    passes[pass_count].tag_base := ring;
    passes[pass_count].draw_count := draw_count;
    passes[pass_count].bin_count := bin_count;
    passes[pass_count].assigned := 0;
    pass_count := pass_count + 1;
    ring := (ring + draw_count) % ENTRIES;
  end;
end;

-- Register the oldest allocated draw against earlier passes

rule "register a draw"
  entry[registration].state = ALLOCATED
==>
var j: tag_t;
begin
  j := registration;
  for k: tag_t do
    entry[j].wait[k] := false;
    if k != j & entry[k].state = REGISTERED then
      if !same_pass(j, k) & conflict(j, k) then
        entry[j].wait[k] := true;
      endif;
    endif;
  endfor;
  entry[j].state := REGISTERED;
  registration := (registration + 1) % ENTRIES;
end;

-- Assign the next bin to a core and allocate its sequence numbers
--
-- The bin's tile and draws are chosen here. The second bin of a pass takes
-- the other tile, since a pass has one bin per tile.

ruleset tile: tile_t; draws: draw_set_t do
  rule "assign a bin"
    pass_count > 0
    & passes[next_bin_pass()].assigned < passes[next_bin_pass()].bin_count
    & (passes[next_bin_pass()].draw_count = 2 | draws = 1)
    & (passes[next_bin_pass()].assigned = 0 | tile != passes[next_bin_pass()].bin[0].tile)
    & allocated + records_in(draws) <= WINDOW
    & choose_core(tile) != CORES
  ==>
  var c: core_t;
      p: pass_slot_t;
      b: bin_index_t;
  begin
    c := choose_core(tile);
    p := next_bin_pass();
    b := passes[p].assigned;
    passes[p].bin[b].tile := tile;
    passes[p].bin[b].draws := draws;
    passes[p].bin[b].core := c;
    passes[p].bin[b].first := next_position;
    passes[p].bin[b].parsed := 0;
    passes[p].assigned := b + 1;
    next_position := (next_position + records_in(draws)) % POSITIONS;
    allocated := allocated + records_in(draws);
    holding[c].bin[holding[c].count].tile := tile;
    holding[c].bin[holding[c].count].remaining := records_in(draws);
    holding[c].count := holding[c].count + 1;
  end;
end;

-- Parse a record of the oldest pass into its core's queue

ruleset b: bin_index_t do
  rule "parse a record"
    pass_count > 0
    & b < passes[0].assigned
    & passes[0].bin[b].parsed < records_in(passes[0].bin[b].draws)
    & pass_registered(0)
    & queue[passes[0].bin[b].core].count < DEPTH
  ==>
  var j: job_t;
  begin
    j.position := (passes[0].bin[b].first + passes[0].bin[b].parsed) % POSITIONS;
    j.tag := (passes[0].tag_base + draw_of(passes[0].bin[b].draws, passes[0].bin[b].parsed)) % ENTRIES;
    j.tile := passes[0].bin[b].tile;
    if entry[j.tag].state != REGISTERED then
      error "record parsed for an entry that is not registered";
    endif;
    entry[j.tag].outstanding := entry[j.tag].outstanding + 1;
    passes[0].bin[b].parsed := passes[0].bin[b].parsed + 1;
    push(queue[passes[0].bin[b].core], j);
  end;
end;

-- Mark every draw of the oldest pass parsed

rule "end the pass"
  pass_count > 0 & pass_registered(0) & pass_done(0)
==>
begin
  for k := 0 to 1 do
    if k < passes[0].draw_count then
      entry[(passes[0].tag_base + k) % ENTRIES].parsed := true;
    endif;
  endfor;
  for p := 0 to OPEN_PASSES - 2 do
    if p + 1 < pass_count then
      passes[p] := passes[p + 1];
    endif;
  endfor;
  pass_count := pass_count - 1;
  undefine passes[pass_count];
end;

-- Issue a core's head tile-job once its draw is ready

ruleset c: core_t do
  rule "issue a tile-job"
    queue[c].count > 0
    & running[c].count < DEPTH
    & entry[queue[c].job[0].tag].state = REGISTERED
    & (forall k: tag_t do !entry[queue[c].job[0].tag].wait[k] end)
  ==>
  var j: job_t;
  begin
    j := queue[c].job[0];
    pop(queue[c]);
    check_release(j);
    check_tile_order(c, j);
    push(running[c], j);
  end;
end;

-- Complete a core's oldest tile-job into the reorderer, the scoreboard and
-- the distributor

ruleset c: core_t do
  rule "complete a tile-job"
    running[c].count > 0
  ==>
  var j: job_t;
  begin
    j := running[c].job[0];
    pop(running[c]);
    if entry[j.tag].state != REGISTERED then
      error "completion for an entry that holds no registered draw";
    endif;
    if entry[j.tag].outstanding = 0 then
      error "completion for a draw with no outstanding record";
    endif;
    if slot[j.position % WINDOW].valid then
      error "completion overwrites a record that has not been returned";
    endif;
    if holding[c].count = 0 then
      error "completion from a core with no unfinished bin";
    endif;
    if holding[c].bin[0].tile != j.tile then
      error "completion does not belong to the core's oldest bin";
    endif;
    slot[j.position % WINDOW].valid := true;
    slot[j.position % WINDOW].position := j.position;
    entry[j.tag].outstanding := entry[j.tag].outstanding - 1;
    if holding[c].bin[0].remaining = 1 then
      for i := 0 to UNFINISHED_BINS - 2 do
        if i + 1 < holding[c].count then
          holding[c].bin[i] := holding[c].bin[i + 1];
        endif;
      endfor;
      holding[c].count := holding[c].count - 1;
      undefine holding[c].bin[holding[c].count];
    else
      holding[c].bin[0].remaining := holding[c].bin[0].remaining - 1;
    endif;
  end;
end;

-- Return the head record on the completion stream

procedure shift(var f: fifo_t);
begin
  for i := 0 to DEPTH - 1 do
    if i < f.count then
      f.job[i].position := (f.job[i].position + POSITIONS - 1) % POSITIONS;
    endif;
  endfor;
end;

rule "return the head record"
  slot[0].valid
==>
begin
  if slot[0].position != 0 then
    error "completion stream leaves API order";
  endif;
  for s := 0 to WINDOW - 2 do
    slot[s] := slot[s + 1];
    if slot[s].valid then
      slot[s].position := (slot[s].position + POSITIONS - 1) % POSITIONS;
    endif;
  endfor;
  undefine slot[WINDOW - 1];
  slot[WINDOW - 1].valid := false;
  for c: core_t do
    shift(queue[c]);
    shift(running[c]);
  endfor;
  for p := 0 to OPEN_PASSES - 1 do
    if p < pass_count then
      for b: bin_index_t do
        if b < passes[p].assigned then
          passes[p].bin[b].first := (passes[p].bin[b].first + POSITIONS - 1) % POSITIONS;
        endif;
      endfor;
    endif;
  endfor;
  next_position := (next_position + POSITIONS - 1) % POSITIONS;
  allocated := allocated - 1;
end;

-- Retire a parsed draw with no outstanding records

ruleset t: tag_t do
  rule "retire a draw"
    entry[t].state = REGISTERED & entry[t].parsed & entry[t].outstanding = 0
  ==>
  begin
    if tag_in_use(t) then
      error "draw retired while one of its tile-jobs is outstanding";
    endif;
    for k: tag_t do
      if entry[k].state = REGISTERED then
        entry[k].wait[t] := false;
      endif;
    endfor;
    undefine entry[t];
    entry[t].state := FREE;
  end;
end;

invariant "window matches the allocated sequence numbers"
  next_position = allocated;

invariant "outstanding counts match the tile-jobs in flight"
  forall t: tag_t do
    entry[t].state != REGISTERED
    | entry[t].outstanding = jobs_of_tag(t)
  end;

liveness "the replay can drain"
  pass_count = 0 & allocated = 0 & (forall t: tag_t do entry[t].state = FREE end);
