-- Tile pipeline, TAG to WB

const
  -- sizes
  TILES : 2;
  POSITIONS : 2;
  ENTRIES : 2;
  ISSUE_INTERVAL : 2;
  SAME_TILE_GAP : 4;
  EXPAND_CYCLES : 2;
  FILL_CYCLES : 2;
  REPLAY_DEPTH : 4;
  SEQ_LIMIT : 10;

  -- stage cycles after IN
  TAG_AT : 1;
  RD_AT : 2;
  L2_AT : 4;
  MG1_AT : 6;
  MG2_AT : 7;
  WB_AT : 9;

  -- variants
  MERGED_CLEAR_AT_WB : false;
  DISCARD_KEEPS_RESULTS : false;
  REPLAY_AT_HEAD : true;
  ISSUE_ON_GRID : true;

  L2_LAST : L2_AT + ISSUE_INTERVAL - 1;

type
  Tile : scalarset(TILES);
  Pos : scalarset(POSITIONS);
  Entry : 0..ENTRIES-1;
  Age : 0..WB_AT;
  Seq : 0..SEQ_LIMIT-1;
  Phase : 0..ISSUE_INTERVAL-1;
  Format : enum { COMPRESSED, RAW };
  Memory : enum { NO_MEMORY, STRIPES, RAW_BUFFERS };
  Kind : enum { REUSE, ALLOC };
  MissState : enum { NO_MISS, DRAIN, FILL };
  EntrySet : array [Entry] of boolean;

  -- Data of one quad position, against the reference: CURRENT is what every quad
  -- that has passed MG2 left, AHEAD is a lane result one quad beyond that, and
  -- WRONG is a value computed from anything but CURRENT.
  Freshness : enum { WRONG, STALE, CURRENT, AHEAD };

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
    fmt : Format;
    line : Line;
    seen : Freshness;
    split : boolean;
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
    owner : Seq;
    data : Freshness;
  end;

var
  -- pipeline, indexed by cycles since IN
  busy : array [Age] of boolean;
  stage : array [Age] of Quad;
  phase : Phase;
  next_seq : 0..SEQ_LIMIT;

  -- forwarding, youngest first
  merged : array [0..1] of MergedEntry;
  results : array [0..1] of ResultEntry;

  -- cache state and memories
  resident : array [Tile] of boolean;
  tag_fmt : array [Tile] of Format;
  stripes : array [Tile] of Line;
  rows : array [Tile] of array [Pos] of Freshness;

  -- miss, expansion and replay
  miss : MissState;
  fill_left : 0..FILL_CYCLES;
  expanding : boolean;
  expand_tile : Tile;
  expand_pos : Pos;
  expand_left : 0..EXPAND_CYCLES;
  expand_line : Line;
  replay : array [0..REPLAY_DEPTH-1] of Quad;
  replay_count : 0..REPLAY_DEPTH;

  -- reference format and entries in use after every quad that has passed MG2
  golden : array [Tile] of Line;

function pipeline_empty() : boolean;
begin
  return forall a : Age do !busy[a] end;
end;

function later_stages_empty(first : Age) : boolean;
begin
  return forall a : Age do a < first | !busy[a] end;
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
  case AHEAD:
    return CURRENT;
  case CURRENT:
    return STALE;
  else
    return v;
  end;
end;

function computed_from(v : Freshness; result : Freshness) : Freshness;
begin
  if v = CURRENT then
    return result;
  end;
  return WRONG;
end;

-- Index of the youngest merged line that may stand in for the quad's line, or -1.
function merged_match(tile : Tile; fmt : Format; pos : Pos) : -1..1;
begin
  for i : 0..1 do
    if merged[i].full then
      if merged[i].tile = tile & merged[i].line.fmt = fmt
         & (fmt = COMPRESSED | merged[i].pos = pos) then
        return i;
      end;
    end;
  end;
  return -1;
end;

-- Data that the lanes use for the quad's own samples.
function lane_view(q : Quad) : Freshness;
begin
  for i : 0..1 do
    if results[i].full then
      if results[i].tile = q.tile & results[i].pos = q.pos then
        return results[i].data;
      end;
    end;
  end;
  return q.line.data[q.pos];
end;

function same_entries(a : Line; b : Line) : boolean;
begin
  return forall p : Pos do
           forall e : Entry do a.use[p][e] = b.use[p][e] end
         end;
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
    if l.fmt = COMPRESSED | line_pos = p then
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
  for i : 0..1 do
    if merged[i].full then
      if merged[i].line.fmt = RAW then
        age_line(merged[i].line, merged[i].tile, merged[i].pos, t, p);
      else
        age_line(merged[i].line, merged[i].tile, p, t, p);
      end;
    end;
    if results[i].full then
      if results[i].tile = t & results[i].pos = p then
        results[i].data := older(results[i].data);
      end;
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

procedure push_merged(q : Quad);
begin
  merged[1] := merged[0];
  merged[0].full := true;
  merged[0].tile := q.tile;
  merged[0].owner := q.seq;
  merged[0].line := q.line;
  if q.line.fmt = RAW then
    merged[0].pos := q.pos;
  else
    undefine merged[0].pos;
  end;
end;

procedure push_result(q : Quad);
begin
  results[1] := results[0];
  results[0].full := true;
  results[0].tile := q.tile;
  results[0].pos := q.pos;
  results[0].owner := q.seq;
  results[0].data := computed_from(q.seen, AHEAD);
end;

procedure clear_merged(i : 0..1);
begin
  undefine merged[i];
  merged[i].full := false;
end;

procedure clear_result(i : 0..1);
begin
  undefine results[i];
  results[i].full := false;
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
  for i : 0..1 do
    if merged[i].full & !isundefined(merged[i].owner) then
      if merged[i].owner = 0 then
        undefine merged[i].owner;
      else
        merged[i].owner := merged[i].owner - 1;
      end;
    end;
    if results[i].full then
      results[i].owner := results[i].owner - 1;
    end;
  end;
  next_seq := next_seq - 1;
end;

-- Move every quad younger than the expanding one to the replay queue, oldest first.
-- They are older than any quad still waiting there from an earlier expansion, so
-- they go in at the head.
procedure discard_younger(oldest_kept : Seq);
var
  count : 0..REPLAY_DEPTH;
  slot : 0..REPLAY_DEPTH;
begin
  count := 0;
  for a : Age do
    if busy[a] & a < MG2_AT then
      count := count + 1;
    end;
  end;
  assert replay_count + count <= REPLAY_DEPTH "replay queue overflow";

  if REPLAY_AT_HEAD then
    for j := REPLAY_DEPTH - 1 to 0 by -1 do
      if j < replay_count then
        replay[j + count] := replay[j];
      end;
    end;
    slot := 0;
  else
    slot := replay_count;
  end;

  for a := MG2_AT - 1 to 0 by -1 do
    if busy[a] then
      undefine replay[slot];
      replay[slot].tile := stage[a].tile;
      replay[slot].pos := stage[a].pos;
      replay[slot].seq := stage[a].seq;
      slot := slot + 1;
      busy[a] := false;
      undefine stage[a];
    end;
  end;
  replay_count := replay_count + count;

  for i : 0..1 do
    if merged[i].full then
      if merged[i].tile = expand_tile then
        clear_merged(i);
      end;
    end;
    if results[i].full then
      if results[i].tile = expand_tile
         | (!DISCARD_KEEPS_RESULTS & results[i].owner > oldest_kept) then
        clear_result(i);
      end;
    end;
  end;

  if miss != NO_MISS then
    miss := NO_MISS;
    undefine fill_left;
  end;
end;

-- A quad released from a stall waits for its slot, so that its RD keeps the issue grid.
function tag_holds() : boolean;
begin
  if !busy[TAG_AT] then
    return false;
  end;
  if miss != NO_MISS | !resident[stage[TAG_AT].tile] then
    return true;
  end;
  return ISSUE_ON_GRID
    & (phase + 1 + ISSUE_INTERVAL - RD_AT % ISSUE_INTERVAL) % ISSUE_INTERVAL != 0;
end;

function may_issue(t : Tile) : boolean;
begin
  if expanding | miss != NO_MISS | tag_holds() then
    return false;
  end;
  if ISSUE_ON_GRID & phase != ISSUE_INTERVAL - 1 then
    return false;
  end;
  for a : Age do
    if busy[a] & a + 1 < ISSUE_INTERVAL then
      return false;
    end;
    if busy[a] & a + 1 < SAME_TILE_GAP then
      if stage[a].tile = t then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure cycle(issue : boolean; t : Tile; p : Pos; k : Kind);
var
  read_memory : Memory;
  write_memory : Memory;
  expansion_writes : boolean;
  hold_tag : boolean;
  i : -1..1;
  q : Quad;
  base : Line;
  reference : Line;
  result : Freshness;
begin
  -- memory ports in this cycle
  read_memory := NO_MEMORY;
  write_memory := NO_MEMORY;
  if busy[RD_AT] then
    read_memory := memory_of(stage[RD_AT].fmt);
  end;
  if busy[WB_AT] then
    write_memory := memory_of(stage[WB_AT].line.fmt);
  end;
  expansion_writes := expanding & expand_left = 0 & pipeline_empty();
  if expansion_writes then
    assert write_memory = NO_MEMORY "expansion write meets a write-back";
    write_memory := RAW_BUFFERS;
  end;
  assert read_memory = NO_MEMORY | read_memory != write_memory
    "read meets write on a single-port memory";

  -- TAG: miss stall until older quads have written back, then fill
  hold_tag := tag_holds();
  if busy[TAG_AT] then
    if miss = NO_MISS & !resident[stage[TAG_AT].tile] then
      miss := DRAIN;
    end;
    if miss = DRAIN & later_stages_empty(RD_AT) then
      miss := FILL;
      fill_left := FILL_CYCLES;
    elsif miss = FILL then
      if fill_left > 1 then
        fill_left := fill_left - 1;
      else
        resident[stage[TAG_AT].tile] := true;
        miss := NO_MISS;
        undefine fill_left;
      end;
    elsif !hold_tag then
      stage[TAG_AT].fmt := tag_fmt[stage[TAG_AT].tile];
    end;
  end;

  -- RD: line register from a merged line or the memories
  if busy[RD_AT] then
    q := stage[RD_AT];
    i := merged_match(q.tile, q.fmt, q.pos);
    if i >= 0 then
      stage[RD_AT].line := merged[i].line;
    elsif q.fmt = COMPRESSED then
      stage[RD_AT].line := stripes[q.tile];
    else
      undefine stage[RD_AT].line;
      stage[RD_AT].line.fmt := RAW;
      stage[RD_AT].line.data[q.pos] := rows[q.tile][q.pos];
    end;
  end;

  -- L2: stored value per lane, both halves
  if busy[L2_AT] then
    stage[L2_AT].seen := lane_view(stage[L2_AT]);
    stage[L2_AT].split := false;
  end;
  if busy[L2_LAST] then
    if lane_view(stage[L2_LAST]) != stage[L2_LAST].seen then
      stage[L2_LAST].split := true;
    end;
  end;

  -- MG1: merge base, checked against the reference
  if busy[MG1_AT] then
    q := stage[MG1_AT];
    i := merged_match(q.tile, q.fmt, q.pos);
    if i >= 0 then
      base := merged[i].line;
    else
      base := q.line;
    end;
    reference := golden[q.tile];
    assert q.fmt = reference.fmt "quad sees the wrong tile format";
    assert !q.split & q.seen = CURRENT "lanes test against stale data";
    if q.fmt = COMPRESSED then
      assert forall r : Pos do base.data[r] = CURRENT end
        "merge base is not the newest line";
      assert same_entries(base, reference) "merge base has the wrong entries in use";
    else
      assert base.data[q.pos] = CURRENT "merge base is not the newest row";
    end;
    stage[MG1_AT].line := base;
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
    for j : 0..1 do
      if results[j].full then
        if results[j].owner = q.seq then
          clear_result(j);
        end;
      end;
      if MERGED_CLEAR_AT_WB & merged[j].full then
        if !isundefined(merged[j].owner) then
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

  -- MG2: merge and move the reference on
  if busy[MG2_AT] then
    q := stage[MG2_AT];
    reference := golden[q.tile];
    apply(reference, q.pos, k);
    golden[q.tile] := reference;
    result := computed_from(q.line.data[q.pos], CURRENT);
    apply(stage[MG2_AT].line, q.pos, k);
    age_copies(q.tile, q.pos);
    stage[MG2_AT].line.data[q.pos] := result;
  end;

  -- L2 end: lane results registered
  if busy[L2_LAST] then
    push_result(stage[L2_LAST]);
  end;

  -- MG2: expansion, or the merged line kept for forwarding
  if busy[MG2_AT] then
    q := stage[MG2_AT];
    if q.line.fmt = RAW & stage[MG2_AT].fmt = COMPRESSED then
      expanding := true;
      expand_tile := q.tile;
      expand_pos := q.pos;
      expand_left := EXPAND_CYCLES;
      expand_line := q.line;
      discard_younger(q.seq);
      keep_row(stage[MG2_AT].line, q.pos);
    end;
    push_merged(stage[MG2_AT]);
  elsif expansion_writes then
    for r : Pos do
      if r != expand_pos then
        rows[expand_tile][r] := expand_line.data[r];
      end;
    end;
    tag_fmt[expand_tile] := RAW;
    undefine stripes[expand_tile];
    expanding := false;
    undefine expand_tile;
    undefine expand_pos;
    undefine expand_left;
    undefine expand_line;
  elsif expanding & expand_left > 0 then
    expand_left := expand_left - 1;
  end;

  -- advance every stage by one cycle
  for a := WB_AT to 1 by -1 do
    if a = RD_AT & hold_tag then
      busy[a] := false;
      undefine stage[a];
    elsif a = TAG_AT & hold_tag then
      -- stays at TAG
    else
      busy[a] := busy[a - 1];
      stage[a] := stage[a - 1];
    end;
  end;
  busy[0] := false;
  undefine stage[0];

  -- IN: replays go ahead of new quads, and an expansion stops admission at once
  if issue & !expanding then
    busy[0] := true;
    if replay_count > 0 then
      stage[0].tile := replay[0].tile;
      stage[0].pos := replay[0].pos;
      stage[0].seq := replay[0].seq;
      for j := 1 to REPLAY_DEPTH - 1 do
        replay[j - 1] := replay[j];
      end;
      undefine replay[REPLAY_DEPTH - 1];
      replay_count := replay_count - 1;
    else
      stage[0].tile := t;
      stage[0].pos := p;
      stage[0].seq := next_seq;
      next_seq := next_seq + 1;
    end;
  end;

  if ISSUE_ON_GRID then
    phase := (phase + 1) % ISSUE_INTERVAL;
  end;
end;

-- The kind matters only for a quad at MG2 on a compressed tile.
function kind_matters() : boolean;
begin
  if busy[MG2_AT] then
    return stage[MG2_AT].line.fmt = COMPRESSED;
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

ruleset k : Kind do
  rule "cycle, nothing issued"
    kind_matters() | k = REUSE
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
  phase := 0;
  next_seq := 0;
  for i : 0..1 do
    undefine merged[i];
    merged[i].full := false;
    undefine results[i];
    results[i].full := false;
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
  miss := NO_MISS;
  undefine fill_left;
  expanding := false;
  undefine expand_tile;
  undefine expand_pos;
  undefine expand_left;
  undefine expand_line;
  undefine replay;
  replay_count := 0;
end;

invariant "sequence numbers stay in range"
  next_seq < SEQ_LIMIT;

liveness "the pipeline drains"
  pipeline_empty() & replay_count = 0 & !expanding & miss = NO_MISS;
