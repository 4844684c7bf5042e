-- Tile pipeline, issue to write-back

const
  -- sizes
  TILES : 2;
  POSITIONS : 2;
  ENTRIES : 2;
  EXPAND_CYCLES : 2;
  FILL_CYCLES : 2;
  REPLAY_DEPTH : 4;
  SEQ_LIMIT : 10;

  -- schedule for issue interval I, as in zrop_pkg
  ISSUE_INTERVAL : 3;
  SAME_TILE_GAP : (ISSUE_INTERVAL < 3) ? 4 : ISSUE_INTERVAL;
  HISTORY : (4 + ISSUE_INTERVAL) / ISSUE_INTERVAL;
  MERGED_LINES : 2;
  BASE_COPIES : 1;

  -- No issue exactly this many cycles after the last issue on the same tile, 0 for no such rule
  BLOCKED_TILE_GAP : 0;

  -- stage cycles after issue
  TAG_AT : 1;
  RD_AT : 2;
  COPY_AT : 2 + ISSUE_INTERVAL;
  S2_AT : 5;
  S3_AT : 6;
  BASE_AT : 5 + ISSUE_INTERVAL;
  MG1_AT : 6 + ISSUE_INTERVAL;
  MG2_AT : 7 + ISSUE_INTERVAL;
  WB_AT : (7 % ISSUE_INTERVAL = 0) ? 9 + ISSUE_INTERVAL : 8 + ISSUE_INTERVAL;

  -- variants
  WRITE_SLOT_BLOCKED : true;
  MERGED_CLEAR_AT_WB : false;
  DISCARD_KEEPS_RESULTS : false;
  REPLAY_AT_HEAD : true;

  -- Issued tiles are kept only as long as a rule reads them
  LOG_DEPTH : WB_AT - 1;
  GAP_LOG : (SAME_TILE_GAP > ISSUE_INTERVAL) ? SAME_TILE_GAP - 1 : 0;
  TILE_LOG : (BLOCKED_TILE_GAP > GAP_LOG) ? BLOCKED_TILE_GAP : GAP_LOG;

type
  Tile : scalarset(TILES);
  Pos : scalarset(POSITIONS);
  Entry : 0..ENTRIES-1;
  Age : 1..WB_AT;
  LogAge : 1..LOG_DEPTH;
  Seq : 0..SEQ_LIMIT-1;
  CopyIndex : 0..BASE_COPIES-1;
  MergedIndex : 0..MERGED_LINES-1;
  ResultIndex : 0..HISTORY-1;
  Format : enum { COMPRESSED, RAW };
  Memory : enum { NO_MEMORY, STRIPES, RAW_BUFFERS };
  Kind : enum { REUSE, ALLOC };
  Job : enum { NO_JOB, DRAIN, FILL, EXPAND };
  EntrySet : array [Entry] of boolean;

  -- Data of one quad position, against the reference: CURRENT is what every quad
  -- that has passed MG2 left, AHEAD and AHEAD_TWO are lane results one or two quads
  -- beyond that, and WRONG is a value that no order of the quads gives.
  Freshness : enum { WRONG, STALE, CURRENT, AHEAD, AHEAD_TWO };

  -- A raw line holds one row, so only data[pos] is defined.
  Line : record
    fmt : Format;
    data : array [Pos] of Freshness;
    use : array [Pos] of EntrySet;
  end;

  Quad : record
    tile : Tile;
    pos : Pos;
    seq : Seq;
    copy : CopyIndex;
    fmt : Format;
    line : Line;
    seen : Freshness;
  end;

  MergedEntry : record
    full : boolean;
    tile : Tile;
    pos : Pos;
    owner : Seq;
    line : Line;
  end;

  ResultEntry : record
    full : boolean;
    tile : Tile;
    pos : Pos;
    data : Freshness;
  end;

  CopyEntry : record
    full : boolean;
    tile : Tile;
    line : Line;
  end;

var
  -- pipeline, indexed by cycles since issue
  busy : array [Age] of boolean;
  stage : array [Age] of Quad;
  next_seq : 0..SEQ_LIMIT;

  -- issue history, indexed by cycles since the issue
  issued : array [LogAge] of boolean;
  issued_tile : array [LogAge] of Tile;
  next_copy : CopyIndex;

  -- forwarding and base copies, youngest first
  merged : array [MergedIndex] of MergedEntry;
  results : array [ResultIndex] of ResultEntry;
  copies : array [CopyIndex] of CopyEntry;

  -- cache state and memories
  resident : array [Tile] of boolean;
  tag_fmt : array [Tile] of Format;
  stripes : array [Tile] of Line;
  rows : array [Tile] of array [Pos] of Freshness;

  -- miss and expansion sequencer, replay queue
  job : Job;
  job_left : 0..FILL_CYCLES + EXPAND_CYCLES;
  job_expand : boolean;
  job_tile : Tile;
  expand_pos : Pos;
  discard_pending : boolean;
  replay : array [0..REPLAY_DEPTH-1] of Quad;
  replay_count : 0..REPLAY_DEPTH;

  -- reference format and entries in use after every quad that has passed MG2
  golden : array [Tile] of Line;

function pipeline_empty() : boolean;
begin
  return forall a : Age do !busy[a] end;
end;

function memory_of(fmt : Format) : Memory;
begin
  if fmt = RAW then
    return RAW_BUFFERS;
  end;
  return STRIPES;
end;

function older(v : Freshness) : Freshness;
begin
  switch v
  case AHEAD_TWO:
    return AHEAD;
  case AHEAD:
    return CURRENT;
  case CURRENT:
    return STALE;
  else
    return v;
  end;
end;

-- A lane result is one quad beyond the value that the lanes used.
function newer(v : Freshness) : Freshness;
begin
  switch v
  case CURRENT:
    return AHEAD;
  case AHEAD:
    return AHEAD_TWO;
  else
    return WRONG;
  end;
end;

-- Youngest merged line that may stand in for the line register, or -1
function read_match(tile : Tile; fmt : Format; pos : Pos) : -1..MERGED_LINES-1;
begin
  for i : MergedIndex do
    if merged[i].full then
      if merged[i].tile = tile & merged[i].line.fmt = fmt
         & (fmt = COMPRESSED | merged[i].pos = pos) then
        return i;
      end;
    end;
  end;
  return -1;
end;

-- Youngest compressed merged line of the tile, or -1
function base_match(tile : Tile) : -1..MERGED_LINES-1;
begin
  for i : MergedIndex do
    if merged[i].full then
      if merged[i].tile = tile & merged[i].line.fmt = COMPRESSED then
        return i;
      end;
    end;
  end;
  return -1;
end;

-- Every half of a quad sees the same older results at its S2, so one view stands for all of them.
function lane_view(q : Quad) : Freshness;
begin
  for i : ResultIndex do
    if results[i].full then
      if results[i].tile = q.tile & results[i].pos = q.pos then
        return results[i].data;
      end;
    end;
  end;
  return q.line.data[q.pos];
end;

-- A correct view at S2 is as far beyond the reference as there are older quads of the
-- same tile and position that have not passed MG2.
function expected_view(q : Quad) : Freshness;
var
  count : 0..WB_AT;
begin
  count := 0;
  for a : Age do
    if busy[a] & a > S2_AT & a <= MG2_AT then
      if stage[a].tile = q.tile & stage[a].pos = q.pos then
        count := count + 1;
      end;
    end;
  end;
  switch count
  case 0:
    return CURRENT;
  case 1:
    return AHEAD;
  else
    return AHEAD_TWO;
  end;
end;

function same_entries(a : Line; b : Line) : boolean;
begin
  return forall p : Pos do
           forall e : Entry do a.use[p][e] = b.use[p][e] end
         end;
end;

function wrong_line() : Line;
var
  l : Line;
begin
  undefine l;
  l.fmt := COMPRESSED;
  for p : Pos do
    l.data[p] := WRONG;
    for e : Entry do
      l.use[p][e] := false;
    end;
  end;
  return l;
end;

-- Entries in use after a changed quad. A reuse takes the lowest entry in use, and
-- an allocation with no free entry expands the tile.
procedure apply(var l : Line; p : Pos; k : Kind);
var
  used : EntrySet;
  found : boolean;
  pick : Entry;
begin
  if l.fmt = RAW then
    return;
  end;

  for e : Entry do
    used[e] := exists q : Pos do l.use[q][e] end;
  end;

  found := false;
  for e : Entry do
    if !found & (used[e] = (k = REUSE)) then
      pick := e;
      found := true;
    end;
  end;

  if k = REUSE then
    for e : Entry do
      l.use[p][e] := (e = pick);
    end;
  elsif found then
    l.use[p][pick] := true;
  else
    l.fmt := RAW;
    undefine l.use;
  end;
end;

procedure age_line(var l : Line; tile : Tile; line_pos : Pos; t : Tile; p : Pos);
begin
  if !isundefined(l.fmt) & tile = t then
    if (l.fmt = COMPRESSED | line_pos = p) & !isundefined(l.data[p]) then
      l.data[p] := older(l.data[p]);
    end;
  end;
end;

-- A quad at MG2 moves the reference of its position on, so every copy of the old data is stale.
procedure age_copies(t : Tile; p : Pos);
begin
  if !isundefined(stripes[t].fmt) then
    stripes[t].data[p] := older(stripes[t].data[p]);
  end;
  if !isundefined(rows[t][p]) then
    rows[t][p] := older(rows[t][p]);
  end;
  for a : Age do
    if busy[a] then
      age_line(stage[a].line, stage[a].tile, stage[a].pos, t, p);
      if !isundefined(stage[a].seen) & stage[a].tile = t & stage[a].pos = p then
        stage[a].seen := older(stage[a].seen);
      end;
    end;
  end;
  for i : MergedIndex do
    if merged[i].full then
      if merged[i].line.fmt = RAW then
        age_line(merged[i].line, merged[i].tile, merged[i].pos, t, p);
      else
        age_line(merged[i].line, merged[i].tile, p, t, p);
      end;
    end;
  end;
  for i : ResultIndex do
    if results[i].full then
      if results[i].tile = t & results[i].pos = p then
        results[i].data := older(results[i].data);
      end;
    end;
  end;
  for c : CopyIndex do
    if copies[c].full then
      age_line(copies[c].line, copies[c].tile, p, t, p);
    end;
  end;
end;

procedure keep_row(var l : Line; p : Pos);
begin
  for q : Pos do
    if q != p then
      undefine l.data[q];
    end;
  end;
  undefine l.use;
end;

-- An expanding quad shifts the list like any other, but its own entry is not valid.
procedure push_merged(q : Quad; valid : boolean);
begin
  for j : MergedIndex do
    if MERGED_LINES - 1 - j > 0 then
      merged[MERGED_LINES - 1 - j] := merged[MERGED_LINES - 2 - j];
    end;
  end;
  undefine merged[0];
  merged[0].full := valid;
  if valid then
    merged[0].tile := q.tile;
    merged[0].line := q.line;
    if q.line.fmt = RAW then
      merged[0].pos := q.pos;
    end;
    if MERGED_CLEAR_AT_WB then
      merged[0].owner := q.seq;
    end;
  end;
end;

procedure push_result(q : Quad);
begin
  for j : ResultIndex do
    if HISTORY - 1 - j > 0 then
      results[HISTORY - 1 - j] := results[HISTORY - 2 - j];
    end;
  end;
  results[0].full := true;
  results[0].tile := q.tile;
  results[0].pos := q.pos;
  results[0].data := newer(q.seen);
end;

procedure clear_merged(i : MergedIndex);
begin
  undefine merged[i];
  merged[i].full := false;
end;

procedure clear_result(i : ResultIndex);
begin
  undefine results[i];
  results[i].full := false;
end;

-- Clear the forwarding tags once the pipeline has drained. The variant clears only the
-- expanding tile's, and nothing for a miss.
procedure clear_history();
begin
  for i : MergedIndex do
    if merged[i].full then
      if !DISCARD_KEEPS_RESULTS | (job_expand & merged[i].tile = job_tile) then
        clear_merged(i);
      end;
    end;
  end;
  for i : ResultIndex do
    if results[i].full then
      if !DISCARD_KEEPS_RESULTS | (job_expand & results[i].tile = job_tile) then
        clear_result(i);
      end;
    end;
  end;
end;

-- Sequence numbers count from the oldest quad not yet written back.
procedure retire_sequence();
begin
  for a : Age do
    if busy[a] then
      stage[a].seq := stage[a].seq - 1;
    end;
  end;
  for i : 0..REPLAY_DEPTH-1 do
    if i < replay_count then
      replay[i].seq := replay[i].seq - 1;
    end;
  end;
  for i : MergedIndex do
    if merged[i].full & !isundefined(merged[i].owner) then
      if merged[i].owner = 0 then
        undefine merged[i].owner;
      else
        merged[i].owner := merged[i].owner - 1;
      end;
    end;
  end;
  next_seq := next_seq - 1;
end;

-- Put a quad back for replay. A discarded quad is older than every quad that still
-- waits, so it goes in at the head, in order of acceptance.
procedure requeue(q : Quad);
var
  slot : 0..REPLAY_DEPTH;
  r : Quad;
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  undefine r;
  r.tile := q.tile;
  r.pos := q.pos;
  r.seq := q.seq;

  slot := replay_count;
  if REPLAY_AT_HEAD then
    for j := REPLAY_DEPTH - 1 to 1 by -1 do
      if j <= replay_count & replay[j - 1].seq > r.seq then
        replay[j] := replay[j - 1];
        slot := j - 1;
      end;
    end;
  end;
  replay[slot] := r;
  replay_count := replay_count + 1;
end;

function may_issue(t : Tile) : boolean;
var
  last : 0..LOG_DEPTH;
begin
  if job != NO_JOB then
    return false;
  end;

  for a : LogAge do
    if issued[a] & a < ISSUE_INTERVAL then
      return false;
    end;
    if issued[a] & a < SAME_TILE_GAP then
      if issued_tile[a] = t then
        return false;
      end;
    end;
  end;

  if WRITE_SLOT_BLOCKED & issued[WB_AT - 1] then
    return false;
  end;

  if BLOCKED_TILE_GAP > 0 then
    last := 0;
    for a := LOG_DEPTH to 1 by -1 do
      if a <= TILE_LOG & issued[a] then
        if issued_tile[a] = t then
          last := a;
        end;
      end;
    end;
    if last = BLOCKED_TILE_GAP then
      return false;
    end;
  end;

  return true;
end;

procedure cycle(issue : boolean; t : Tile; p : Pos; k : Kind);
var
  read_memory : Memory;
  write_memory : Memory;
  discarding : boolean;
  i : -1..MERGED_LINES-1;
  q : Quad;
  base : Line;
  reference : Line;
  result : Freshness;
  copy_write : boolean;
  copy_value : CopyEntry;
  copy_index : CopyIndex;
begin
  -- An expansion found at MG2 in the last cycle discards every younger quad at the end of this one.
  discarding := discard_pending;
  discard_pending := false;

  -- sequencer: drain, then fill or expand
  switch job
  case DRAIN:
    if pipeline_empty() then
      clear_history();
      if job_expand then
        job := EXPAND;
        job_left := EXPAND_CYCLES;
      else
        job := FILL;
        job_left := FILL_CYCLES;
      end;
    end;
  case FILL:
    if job_left > 1 then
      job_left := job_left - 1;
    else
      resident[job_tile] := true;
      job := NO_JOB;
      undefine job_left;
      undefine job_tile;
    end;
  case EXPAND:
    if job_left > 1 then
      job_left := job_left - 1;
    else
      -- The sequencer's quads read the other positions from the stripes, which every
      -- older quad has written by now.
      for r : Pos do
        if r != expand_pos then
          rows[job_tile][r] := stripes[job_tile].data[r];
        end;
      end;
      tag_fmt[job_tile] := RAW;
      undefine stripes[job_tile];
      job := NO_JOB;
      undefine job_left;
      undefine job_tile;
      undefine expand_pos;
    end;
  end;

  -- memory ports in this cycle
  read_memory := NO_MEMORY;
  write_memory := NO_MEMORY;
  if busy[TAG_AT] & !discarding then
    if resident[stage[TAG_AT].tile] then
      read_memory := memory_of(tag_fmt[stage[TAG_AT].tile]);
    end;
  end;
  if busy[WB_AT] then
    write_memory := memory_of(stage[WB_AT].line.fmt);
  end;
  assert read_memory = NO_MEMORY | read_memory != write_memory
    "read meets write on a single-port memory";

  -- TAG: a miss leaves for replay and stops issue until the fill
  if busy[TAG_AT] & !discarding then
    q := stage[TAG_AT];
    if !resident[q.tile] then
      requeue(q);
      busy[TAG_AT] := false;
      undefine stage[TAG_AT];
      job := DRAIN;
      job_expand := false;
      job_tile := q.tile;
    else
      stage[TAG_AT].fmt := tag_fmt[q.tile];
      if tag_fmt[q.tile] = COMPRESSED then
        stage[TAG_AT].line := stripes[q.tile];
      else
        stage[TAG_AT].line.fmt := RAW;
        stage[TAG_AT].line.data[q.pos] := rows[q.tile][q.pos];
      end;
    end;
  end;

  -- RD: line register from a merged line or the SRAM data
  if busy[RD_AT] then
    q := stage[RD_AT];
    i := read_match(q.tile, q.fmt, q.pos);
    if i >= 0 then
      stage[RD_AT].line := merged[i].line;
    end;
  end;

  -- S2: stored value or forwarded lane result
  if busy[S2_AT] then
    if lane_view(stage[S2_AT]) = expected_view(stage[S2_AT]) then
      stage[S2_AT].seen := lane_view(stage[S2_AT]);
    else
      stage[S2_AT].seen := WRONG;
    end;
  end;

  -- Base: newest compressed merged line of the tile, else the quad's own copy
  if busy[BASE_AT] then
    q := stage[BASE_AT];
    if q.fmt = COMPRESSED then
      i := base_match(q.tile);
      if i >= 0 then
        base := merged[i].line;
      elsif copies[q.copy].full & copies[q.copy].tile = q.tile then
        base := copies[q.copy].line;
      else
        base := wrong_line();
      end;
      stage[BASE_AT].line := base;
    end;
  end;

  -- copy of the line register, written after this cycle's base is taken
  copy_write := false;
  if busy[COPY_AT] then
    q := stage[COPY_AT];
    if q.fmt = COMPRESSED then
      copy_write := true;
      copy_index := q.copy;
      copy_value.full := true;
      copy_value.tile := q.tile;
      copy_value.line := q.line;
    end;
  end;

  -- MG1: format, lane view and merge base, checked against the reference
  if busy[MG1_AT] then
    q := stage[MG1_AT];
    reference := golden[q.tile];
    assert q.fmt = reference.fmt "quad sees the wrong tile format";
    assert q.seen = CURRENT "lanes test against stale data";
    if q.fmt = COMPRESSED then
      assert forall r : Pos do q.line.data[r] = CURRENT end
        "merge base is not the newest line";
      assert same_entries(q.line, reference) "merge base has the wrong entries in use";
    end;
  end;

  -- WB: write-back in acceptance order
  if busy[WB_AT] then
    q := stage[WB_AT];
    assert q.seq = 0 "quads finish out of order";
    if q.line.fmt = COMPRESSED then
      stripes[q.tile] := q.line;
    else
      rows[q.tile][q.pos] := q.line.data[q.pos];
    end;
    if MERGED_CLEAR_AT_WB then
      for j : MergedIndex do
        if merged[j].full & !isundefined(merged[j].owner) then
          if merged[j].owner = q.seq then
            clear_merged(j);
          end;
        end;
      end;
    end;
    busy[WB_AT] := false;
    undefine stage[WB_AT];
    retire_sequence();
  end;

  -- MG2: merge, move the reference on, expand on a fifth entry
  if busy[MG2_AT] then
    q := stage[MG2_AT];
    if q.seen = CURRENT & (q.fmt = RAW | q.line.data[q.pos] = CURRENT) then
      result := CURRENT;
    else
      result := WRONG;
    end;
    reference := golden[q.tile];
    apply(reference, q.pos, k);
    golden[q.tile] := reference;
    if q.fmt = RAW then
      undefine stage[MG2_AT].line;
      stage[MG2_AT].line.fmt := RAW;
    else
      apply(stage[MG2_AT].line, q.pos, k);
    end;
    age_copies(q.tile, q.pos);

    -- The expanding quad writes its own row, and the sequencer the other positions.
    if q.fmt = COMPRESSED & stage[MG2_AT].line.fmt = RAW then
      keep_row(stage[MG2_AT].line, q.pos);
      stage[MG2_AT].line.data[q.pos] := result;
      push_merged(stage[MG2_AT], false);
      job := DRAIN;
      job_expand := true;
      job_tile := q.tile;
      expand_pos := q.pos;
      discard_pending := true;
    else
      stage[MG2_AT].line.data[q.pos] := result;
      push_merged(stage[MG2_AT], true);
    end;
  end;

  -- S3: lane results registered
  if busy[S3_AT] then
    push_result(stage[S3_AT]);
  end;

  if copy_write then
    copies[copy_index] := copy_value;
  end;

  -- discard the younger quads of an expansion, oldest first
  if discarding then
    for a := MG2_AT to 1 by -1 do
      if busy[a] then
        requeue(stage[a]);
        busy[a] := false;
        undefine stage[a];
      end;
    end;
  end;

  -- advance every stage by one cycle
  for a := WB_AT to 2 by -1 do
    busy[a] := busy[a - 1];
    stage[a] := stage[a - 1];
  end;
  busy[1] := false;
  undefine stage[1];
  for a := LOG_DEPTH to 2 by -1 do
    issued[a] := issued[a - 1];
    if a <= TILE_LOG & issued[a] then
      issued_tile[a] := issued_tile[a - 1];
    else
      undefine issued_tile[a];
    end;
  end;
  issued[1] := false;
  undefine issued_tile[1];

  -- IN: the replay queue goes ahead of new quads
  if issue then
    busy[1] := true;
    if replay_count > 0 then
      stage[1] := replay[0];
      for j := 1 to REPLAY_DEPTH - 1 do
        replay[j - 1] := replay[j];
      end;
      undefine replay[REPLAY_DEPTH - 1];
      replay_count := replay_count - 1;
    else
      stage[1].tile := t;
      stage[1].pos := p;
      stage[1].seq := next_seq;
      next_seq := next_seq + 1;
    end;
    stage[1].copy := next_copy;
    next_copy := (next_copy + 1) % BASE_COPIES;
    issued[1] := true;
    if TILE_LOG > 0 then
      issued_tile[1] := t;
    end;
  end;

  -- drop what no later stage reads, to keep the state space small
  for a : Age do
    if busy[a] then
      if a > S2_AT & a > COPY_AT & a < BASE_AT then
        undefine stage[a].line;
      end;
      if a > BASE_AT then
        undefine stage[a].copy;
      end;
      if a > MG2_AT then
        undefine stage[a].fmt;
        undefine stage[a].seen;
      end;
    end;
  end;
  for c : CopyIndex do
    if !exists a : Age do
         busy[a] & a > COPY_AT & a <= BASE_AT & stage[a].fmt = COMPRESSED & stage[a].copy = c
       end then
      undefine copies[c];
      copies[c].full := false;
    end;
  end;
end;

-- The kind matters only for a quad at MG2 on a compressed tile.
function kind_matters() : boolean;
begin
  if busy[MG2_AT] then
    return stage[MG2_AT].fmt = COMPRESSED;
  end;
  return false;
end;

ruleset t : Tile; p : Pos; k : Kind do
  rule "cycle, quad issued"
    may_issue(t)
    & (replay_count = 0 | (replay[0].tile = t & replay[0].pos = p))
    & (kind_matters() | k = REUSE)
  ==>
  begin
    cycle(true, t, p, k);
  end;
end;

-- A replay issues in the first cycle that the rules allow, and new quads whenever the input offers one.
function input_may_idle() : boolean;
begin
  if replay_count = 0 then
    return true;
  end;
  return !may_issue(replay[0].tile);
end;

ruleset k : Kind do
  rule "cycle, nothing issued"
    input_may_idle() & (kind_matters() | k = REUSE)
  ==>
  var
    t : Tile;
    p : Pos;
  begin
    cycle(false, t, p, k);
  end;
end;

startstate
begin
  for a : Age do
    busy[a] := false;
    undefine stage[a];
  end;
  next_seq := 0;
  for a : LogAge do
    issued[a] := false;
    undefine issued_tile[a];
  end;
  next_copy := 0;
  for i : MergedIndex do
    undefine merged[i];
    merged[i].full := false;
  end;
  for i : ResultIndex do
    undefine results[i];
    results[i].full := false;
  end;
  for c : CopyIndex do
    undefine copies[c];
    copies[c].full := false;
  end;
  for t : Tile do
    resident[t] := false;
    tag_fmt[t] := COMPRESSED;
    undefine golden[t];
    golden[t].fmt := COMPRESSED;
    stripes[t].fmt := COMPRESSED;
    for p : Pos do
      stripes[t].data[p] := CURRENT;
      for e : Entry do
        golden[t].use[p][e] := (e = 0);
        stripes[t].use[p][e] := (e = 0);
      end;
    end;
    undefine rows[t];
  end;
  job := NO_JOB;
  undefine job_left;
  job_expand := false;
  undefine job_tile;
  undefine expand_pos;
  discard_pending := false;
  undefine replay;
  replay_count := 0;
end;

invariant "sequence numbers stay in range"
  next_seq < SEQ_LIMIT;

liveness "the pipeline drains"
  pipeline_empty() & replay_count = 0 & job = NO_JOB;
