-- Scoreboard pipeline model
--
-- One rule is one core clock cycle. The scoreboard has three entries, and
-- the reader opens passes of one or two draws on them in ring order, so that
-- a pass can take an entry that retires in the same cycle in which another
-- draw registers. Each draw writes one state group or none. The reader, the
-- descriptor store, the segment prefetchers and the cores are free inputs
-- that obey the interface: a pass opens on entries that the reader sees free,
-- draws register in ring order, a pass is parsed only when all its draws are
-- registered, and a core completes its tile-jobs in order.
--
-- The registers are those of the specification's pipeline: the completion
-- intake register, the retire bits, the ready bits, the issue queues and the
-- reader's pass_open, parse and pass_parsed flops. The only bypass is the
-- mask of retiring entries out of a new wait vector.
--
-- Every core whose head is ready may issue in the same cycle, as the
-- specification states. Left out: the tile_count check and flush. A draw has
-- at most two outstanding records.

const
  ENTRIES: 3;
  CORES: 2;
  DEPTH: 2;
  OPEN_PASSES: 2;
  MAX_RECORDS: 2;

type
  tag_t: 0..ENTRIES - 1;
  core_t: 0..CORES - 1;
  count_t: 0..MAX_RECORDS;
  draw_count_t: 1..2;
  -- One bit for each of the two cores
  issue_set_t: 0..3;

  fifo_t: record
    count: 0..DEPTH;
    tag: array [0..DEPTH - 1] of tag_t;
  end;

  entry_t: record
    free: boolean;
    registered: boolean;
    retire: boolean;
    ready: boolean;
    joined: boolean;
    writes: boolean;
    wait: array [tag_t] of boolean;
    outstanding: count_t;
    parsed: boolean;
    depends: array [tag_t] of boolean;
  end;

  pass_t: record
    base: tag_t;
    count: draw_count_t;
  end;

var
  entry: array [tag_t] of entry_t;
  registration: tag_t;
  ring: tag_t;
  passes: array [0..OPEN_PASSES - 1] of pass_t;
  pass_count: 0..OPEN_PASSES;
  open_valid: boolean;
  open_pass: pass_t;
  parse_valid: boolean;
  parse_tag: tag_t;
  parsed_valid: boolean;
  parsed_pass: pass_t;
  queue: array [core_t] of fifo_t;
  running: array [core_t] of fifo_t;
  intake_valid: boolean;
  intake_tag: tag_t;

-- Helpers

function same_pass(a: tag_t; b: tag_t): boolean;
begin
  return a = b
       | (b = (a + 1) % ENTRIES & entry[a].joined)
       | (a = (b + 1) % ENTRIES & entry[b].joined);
end;

function in_pass(t: tag_t; p: pass_t): boolean;
begin
  return t = p.base | (p.count = 2 & t = (p.base + 1) % ENTRIES);
end;

function pass_registered(p: pass_t): boolean;
begin
  return entry[p.base].registered
       & (p.count = 1 | entry[(p.base + 1) % ENTRIES].registered);
end;

function retired(t: tag_t): boolean;
begin
  return entry[t].parsed & entry[t].outstanding = 0;
end;

procedure push(var f: fifo_t; t: tag_t);
begin
  f.tag[f.count] := t;
  f.count := f.count + 1;
end;

procedure pop(var f: fifo_t);
begin
  for i := 0 to DEPTH - 2 do
    if i + 1 < f.count then
      f.tag[i] := f.tag[i + 1];
    endif;
  endfor;
  f.count := f.count - 1;
  undefine f.tag[f.count];
end;

function parse_offset(choice: 0..4): 0..1;
begin
  return (choice - 1) / 2;
end;

function parse_core(choice: 0..4): core_t;
begin
  return (choice - 1) % 2;
end;

-- Inputs that the reader, the prefetchers and the cores may give
--
-- The scoreboard takes a pass's entries in the cycle after pass_open, so
-- entry_free still shows them free then. The reader counts the entries of
-- the pass_open that it sent in the last cycle as taken.

function seen_free(t: tag_t): boolean;
begin
  return entry[t].free & !(open_valid & in_pass(t, open_pass));
end;

function can_open(count: draw_count_t): boolean;
begin
  return pass_count < OPEN_PASSES
       & seen_free(ring)
       & (count = 1 | seen_free((ring + 1) % ENTRIES));
end;

function can_register(): boolean;
begin
  return !entry[registration].free & !entry[registration].registered;
end;

function can_parse(choice: 0..4): boolean;
var t: tag_t;
    pending: 0..1;
begin
  if pass_count = 0 then return false; endif;
  if !pass_registered(passes[0]) then return false; endif;
  if parse_offset(choice) >= passes[0].count then return false; endif;
  if queue[parse_core(choice)].count = DEPTH then return false; endif;
  t := (passes[0].base + parse_offset(choice)) % ENTRIES;
  pending := (parse_valid & parse_tag = t) ? 1 : 0;
  return entry[t].outstanding + pending < MAX_RECORDS;
end;

function can_end_pass(): boolean;
begin
  return pass_count > 0 & pass_registered(passes[0]);
end;

function can_issue(c: core_t): boolean;
begin
  return queue[c].count > 0
       & running[c].count < DEPTH
       & entry[queue[c].tag[0]].ready;
end;

-- Bit c of an issue set names core c
function issues(set: issue_set_t; c: core_t): boolean;
var rest: issue_set_t;
begin
  rest := set;
  for k: core_t do
    if k = c then
      return rest % 2 = 1;
    endif;
    rest := rest / 2;
  endfor;
  return false;
end;

function can_issue_set(set: issue_set_t): boolean;
begin
  for c: core_t do
    if issues(set, c) & !can_issue(c) then
      return false;
    endif;
  endfor;
  return true;
end;

startstate
begin
  for t: tag_t do
    undefine entry[t];
    entry[t].free := true;
    entry[t].registered := false;
    entry[t].retire := false;
    entry[t].ready := false;
  endfor;
  registration := 0;
  ring := 0;
  undefine passes;
  pass_count := 0;
  open_valid := false;
  undefine open_pass;
  parse_valid := false;
  undefine parse_tag;
  parsed_valid := false;
  undefine parsed_pass;
  for c: core_t do
    undefine queue[c];
    queue[c].count := 0;
    undefine running[c];
    running[c].count := 0;
  endfor;
  intake_valid := false;
  undefine intake_tag;
end;

ruleset open_count: 0..2; register: boolean; writes: boolean; parse: 0..4;
        end_pass: boolean; issue: issue_set_t; complete: 0..CORES do
  rule "clock"
    (open_count = 0 | can_open(open_count))
    & (register ? can_register() : !writes)
    & (parse = 0 | can_parse(parse))
    & (!end_pass | can_end_pass())
    & can_issue_set(issue)
    & (complete = 0 | running[complete - 1].count > 0)
  ==>
  var next: array [tag_t] of entry_t;
      count: array [tag_t] of 0..MAX_RECORDS + 1;
      parsed: array [tag_t] of boolean;
      t: tag_t;
  begin
    next := entry;

    -- Count parsed records and completions
    for e: tag_t do
      count[e] := entry[e].registered ? entry[e].outstanding : 0;
      parsed[e] := entry[e].registered & entry[e].parsed;
    endfor;
    if parse_valid then
      if !entry[parse_tag].registered then
        error "record parsed for an entry that is not registered";
      endif;
      count[parse_tag] := count[parse_tag] + 1;
    endif;
    if intake_valid then
      if !entry[intake_tag].registered then
        error "completion for an entry that holds no registered draw";
      endif;
      if count[intake_tag] = 0 then
        error "completion for a draw with no outstanding record";
      endif;
      count[intake_tag] := count[intake_tag] - 1;
    endif;
    if parsed_valid then
      for e: tag_t do
        if in_pass(e, parsed_pass) then
          if !entry[e].registered then
            error "pass parsed with a draw that is not registered";
          endif;
          parsed[e] := true;
        endif;
      endfor;
    endif;
    for e: tag_t do
      if entry[e].registered then
        if count[e] > MAX_RECORDS then
          error "more outstanding records than the model bounds";
        endif;
        next[e].outstanding := count[e];
        next[e].parsed := parsed[e];
      endif;
    endfor;

    -- Register the retire bit of a parsed entry with no outstanding record
    for e: tag_t do
      next[e].retire := entry[e].registered & parsed[e] & count[e] = 0 & !entry[e].retire;
    endfor;

    -- Compute the ready bits for the next cycle
    for e: tag_t do
      next[e].ready := entry[e].registered & !entry[e].retire
                     & (forall k: tag_t do !(entry[e].wait[k] & !entry[k].retire) end);
    endfor;

    -- Clear the retiring columns and free the retiring entries
    for e: tag_t do
      if entry[e].retire then
        for j: tag_t do
          if entry[j].registered then
            next[j].wait[e] := false;
            next[j].depends[e] := false;
          endif;
        endfor;
      endif;
    endfor;
    for e: tag_t do
      if entry[e].retire then
        undefine next[e];
        next[e].free := true;
        next[e].registered := false;
        next[e].retire := false;
        next[e].ready := false;
      endif;
    endfor;

    -- Register the next draw, masking the retiring entries out
    if register then
      t := registration;
      next[t].registered := true;
      next[t].writes := writes;
      next[t].outstanding := 0;
      next[t].parsed := false;
      for k: tag_t do
        next[t].wait[k] := false;
        next[t].depends[k] := false;
        if entry[k].registered & k != t then
          if !same_pass(t, k) & entry[k].writes & writes then
            next[t].wait[k] := !entry[k].retire;
            next[t].depends[k] := !retired(k);
          endif;
        endif;
      endfor;
      registration := (registration + 1) % ENTRIES;
    endif;

    -- Allocate the entries of an opened pass
    if open_valid then
      for k := 0 to 1 do
        if k < open_pass.count then
          t := (open_pass.base + k) % ENTRIES;
          if !entry[t].free then
            error "pass opened on an entry that is not free";
          endif;
          next[t].free := false;
          next[t].joined := k + 1 < open_pass.count;
        endif;
      endfor;
    endif;

    -- Issue every chosen ready head tile-job
    for c: core_t do
      if issues(issue, c) then
        t := queue[c].tag[0];
        if !entry[t].registered then
          error "tile-job issued for an entry that is not registered";
        endif;
        for k: tag_t do
          if entry[t].depends[k] then
            if !retired(k) then
              error "tile-job issued before a draw that it depends on retired";
            endif;
          endif;
        endfor;
        pop(queue[c]);
        push(running[c], t);
      endif;
    endfor;

    -- Take a completion into the intake register
    if complete > 0 then
      intake_valid := true;
      intake_tag := running[complete - 1].tag[0];
      pop(running[complete - 1]);
    else
      intake_valid := false;
      undefine intake_tag;
    endif;

    -- Parse a record into a core's queue
    if parse > 0 then
      parse_valid := true;
      parse_tag := (passes[0].base + parse_offset(parse)) % ENTRIES;
      push(queue[parse_core(parse)], parse_tag);
    else
      parse_valid := false;
      undefine parse_tag;
    endif;

    -- End the parse of the oldest pass
    if end_pass then
      parsed_valid := true;
      parsed_pass := passes[0];
      passes[0] := passes[1];
      pass_count := pass_count - 1;
      undefine passes[pass_count];
    else
      parsed_valid := false;
      undefine parsed_pass;
    endif;

    -- Open a pass on the entries that the reader sees free
    if open_count > 0 then
      open_valid := true;
      open_pass.base := ring;
      open_pass.count := open_count;
      passes[pass_count] := open_pass;
      pass_count := pass_count + 1;
      ring := (ring + open_count) % ENTRIES;
    else
      open_valid := false;
      undefine open_pass;
    endif;

    entry := next;
  end;
end;

invariant "no wait bit on an entry that holds no registered draw"
  forall j: tag_t do
    !entry[j].registered
    | (forall k: tag_t do !entry[j].wait[k] | entry[k].registered end)
  end;

invariant "no ready bit while a dependency is unretired"
  forall j: tag_t do
    !entry[j].ready
    | (entry[j].registered
       & (forall k: tag_t do !entry[j].depends[k] | retired(k) end))
  end;
