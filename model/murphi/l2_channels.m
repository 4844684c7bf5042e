-- Fill and evict channels to one L2 slice

const
  -- sizes
  TILES : 2;
  VALUES : 2;
  READ_CREDITS : 2;
  WRITE_CREDITS : 2;
  COMPRESSED_BEATS : 2;
  RAW_BEATS : 3;
  MAX_UNACKED : 2;
  RAW_SLOTS : 2;
  RESETS : 1;

  -- variants
  REQUEST_WAITS_FOR_ACK : true;
  FILL_WAITS_FOR_VICTIM : true;
  RESET_COMPLETES_WRITES : true;

type
  Tile : scalarset(TILES);
  Value : 0..VALUES-1;
  Beat : 0..RAW_BEATS-1;
  Slot : 0..RAW_SLOTS-1;
  Data : array [Beat] of Value;
  FillState : enum { NO_FILL, REQUESTED, RECEIVING };

  TileImage : record
    raw : boolean;
    data : Data;
  end;

  WriteRecord : record
    tile : Tile;
    image : TileImage;
  end;

var
  -- block: one cache line that every tile competes for
  line_valid : boolean;
  line_tile : Tile;
  line_dirty : boolean;
  line_raw : boolean;
  line_slot : Slot;
  stripes : Data;
  raw_store : array [Slot] of Data;

  -- block: miss, fill and eviction
  miss : boolean;
  miss_tile : Tile;
  fill : FillState;
  fill_raw : boolean;
  fill_beat : Beat;
  fill_slot : Slot;
  evicting : boolean;
  evict_tile : Tile;
  evict_raw : boolean;
  evict_slot : Slot;
  evict_beat : Beat;
  flushing : boolean;

  -- block: credit counts and the table of unacknowledged writes, oldest first
  read_credits : 0..READ_CREDITS;
  write_credits : 0..WRITE_CREDITS;
  unacked : array [0..MAX_UNACKED-1] of Tile;
  unacked_count : 0..MAX_UNACKED;

  -- L2 slice endpoint
  memory : array [Tile] of TileImage;
  requests : array [0..READ_CREDITS-1] of Tile;
  request_count : 0..READ_CREDITS;
  read_credits_held : 0..READ_CREDITS;
  answering : boolean;
  answer_tile : Tile;
  answer_beat : Beat;
  write_open : boolean;
  write_record : WriteRecord;
  write_beat : Beat;
  write_credits_held : 0..WRITE_CREDITS;
  visible_queue : array [0..MAX_UNACKED-1] of WriteRecord;
  visible_count : 0..MAX_UNACKED;
  silent_count : 0..MAX_UNACKED;

  -- newest value of each tile, as the quads left it
  newest : array [Tile] of TileImage;
  resets_left : 0..RESETS;

function beats(raw : boolean) : 1..RAW_BEATS;
begin
  if raw then
    return RAW_BEATS;
  end;
  return COMPRESSED_BEATS;
end;

function slot_in_use(s : Slot) : boolean;
begin
  return (line_valid & line_raw & line_slot = s)
       | (evicting & evict_raw & evict_slot = s)
       | (fill = RECEIVING & fill_raw & fill_slot = s);
end;

function free_slot_exists() : boolean;
begin
  return exists s : Slot do !slot_in_use(s) end;
end;

function first_free_slot() : Slot;
begin
  for s : Slot do
    if !slot_in_use(s) then
      return s;
    end;
  end;
  error "no free raw slot";
end;

function unacked_write_of(t : Tile) : boolean;
begin
  return exists i : 0..MAX_UNACKED-1 do i < unacked_count & unacked[i] = t end;
end;

function same_image(a : TileImage; b : TileImage) : boolean;
begin
  if a.raw != b.raw then
    return false;
  end;
  return forall b2 : Beat do b2 >= beats(a.raw) | a.data[b2] = b.data[b2] end;
end;

procedure set_image(var image : TileImage; raw : boolean; v : Value);
begin
  undefine image;
  image.raw := raw;
  for b : Beat do
    if b < beats(raw) then
      image.data[b] := v;
    end;
  end;
end;

-- Block side: write acknowledgement and credit pulses

procedure block_takes_ack(t : Tile);
begin
  assert unacked_count > 0 "acknowledgement with no write outstanding";
  assert unacked[0] = t "acknowledgements out of write order";
  for i := 1 to MAX_UNACKED - 1 do
    if i < unacked_count then
      unacked[i - 1] := unacked[i];
    end;
  end;
  undefine unacked[MAX_UNACKED - 1];
  unacked_count := unacked_count - 1;
end;

procedure block_takes_read_credit();
begin
  assert read_credits < READ_CREDITS "request credit above its start count";
  read_credits := read_credits + 1;
end;

procedure block_takes_write_credit();
begin
  assert write_credits < WRITE_CREDITS "beat credit above its start count";
  write_credits := write_credits + 1;
end;

-- Block side: a read beat arrives with no ready, so the block must expect it

procedure block_takes_read_beat(raw : boolean; index : Beat; last : boolean; v : Value);
var
  image : TileImage;
begin
  assert fill != NO_FILL "read beat with no fill outstanding";
  if fill = REQUESTED then
    assert index = 0 "read answer starts with a later beat";
    if raw then
      fill_slot := first_free_slot();
    end;
    fill := RECEIVING;
    fill_raw := raw;
    fill_beat := 0;
  end;
  assert raw = fill_raw "read beats disagree on the format";
  assert index = fill_beat "read beat out of order";
  assert last = (index = beats(raw) - 1) "last flag on the wrong beat";

  -- land the beat where the line will live
  if raw then
    raw_store[fill_slot][index] := v;
  else
    stripes[index] := v;
  end;

  if !last then
    fill_beat := fill_beat + 1;
    return;
  end;

  -- check the whole tile against the newest value
  undefine image;
  image.raw := raw;
  for b : Beat do
    if b < beats(raw) then
      if raw then
        image.data[b] := raw_store[fill_slot][b];
      else
        image.data[b] := stripes[b];
      end;
    end;
  end;
  assert same_image(image, newest[miss_tile]) "fill returns a stale tile";

  line_valid := true;
  line_tile := miss_tile;
  line_dirty := false;
  line_raw := raw;
  if raw then
    line_slot := fill_slot;
  else
    undefine line_slot;
  end;
  miss := false;
  undefine miss_tile;
  fill := NO_FILL;
  undefine fill_raw;
  undefine fill_beat;
  undefine fill_slot;
end;

-- L2 side: write beats are taken into the endpoint's buffer

procedure l2_takes_write_beat(t : Tile; raw : boolean; index : Beat; last : boolean; v : Value);
begin
  assert write_credits_held < WRITE_CREDITS "write beat sent without a credit";
  write_credits_held := write_credits_held + 1;

  if !write_open then
    assert index = 0 "tile write starts with a later beat";
    write_open := true;
    undefine write_record;
    write_record.tile := t;
    write_record.image.raw := raw;
    write_beat := 0;
  end;
  assert write_record.tile = t & write_record.image.raw = raw
    "another tile's beat inside a tile write";
  assert index = write_beat "write beat out of order";
  assert last = (index = beats(raw) - 1) "last flag on the wrong beat";
  assert v = newest[t].data[index] & raw = newest[t].raw "write carries stale data";
  write_record.image.data[index] := v;

  if last then
    assert visible_count < MAX_UNACKED "more tile writes than the table allows";
    visible_queue[visible_count] := write_record;
    visible_count := visible_count + 1;
    write_open := false;
    undefine write_record;
    undefine write_beat;
  else
    write_beat := write_beat + 1;
  end;
end;

-- Block rules

ruleset v : Value do
  rule "quad changes the tile"
    line_valid & !miss & !flushing
  ==>
  begin
    for b : Beat do
      if b < beats(line_raw) then
        if line_raw then
          raw_store[line_slot][b] := v;
        else
          stripes[b] := v;
        end;
      end;
    end;
    line_dirty := true;
    set_image(newest[line_tile], line_raw, v);
  end;

  rule "quad expands the tile"
    line_valid & !line_raw & !miss & !flushing & free_slot_exists()
  ==>
  begin
    line_slot := first_free_slot();
    line_raw := true;
    for b : Beat do
      raw_store[line_slot][b] := v;
    end;
    line_dirty := true;
    set_image(newest[line_tile], true, v);
  end;
end;

ruleset t : Tile do
  rule "quad misses"
    !miss & !flushing & fill = NO_FILL
    & (!line_valid | line_tile != t)
    & (!line_valid | !line_dirty | (!evicting & unacked_count < MAX_UNACKED))
  ==>
  begin
    miss := true;
    miss_tile := t;
    if line_valid & line_dirty then
      evicting := true;
      evict_tile := line_tile;
      evict_raw := line_raw;
      evict_beat := 0;
      if line_raw then
        evict_slot := line_slot;
      end;
      unacked[unacked_count] := line_tile;
      unacked_count := unacked_count + 1;
    end;
    line_valid := false;
    undefine line_tile;
    undefine line_dirty;
    undefine line_raw;
    undefine line_slot;
  end;
end;

-- A fill may land in the victim's stripes, so it waits until the victim has been read out.
rule "block sends a read request"
  miss & fill = NO_FILL & read_credits > 0
  & (!REQUEST_WAITS_FOR_ACK | !unacked_write_of(miss_tile))
  & (!FILL_WAITS_FOR_VICTIM | !evicting | evict_raw)
  & free_slot_exists()
==>
begin
  read_credits := read_credits - 1;
  assert request_count < READ_CREDITS "read request without a credit";
  requests[request_count] := miss_tile;
  request_count := request_count + 1;
  fill := REQUESTED;
end;

rule "block sends a write beat"
  evicting & write_credits > 0
==>
var
  v : Value;
  last : boolean;
begin
  if evict_raw then
    v := raw_store[evict_slot][evict_beat];
  else
    v := stripes[evict_beat];
  end;
  last := evict_beat = beats(evict_raw) - 1;
  write_credits := write_credits - 1;
  l2_takes_write_beat(evict_tile, evict_raw, evict_beat, last, v);
  if last then
    evicting := false;
    undefine evict_tile;
    undefine evict_raw;
    undefine evict_slot;
    undefine evict_beat;
  else
    evict_beat := evict_beat + 1;
  end;
end;

rule "FLUSH starts"
  !flushing & !miss
==>
begin
  flushing := true;
end;

rule "FLUSH writes back or drops the line"
  flushing & line_valid
  & (!line_dirty | (!evicting & unacked_count < MAX_UNACKED))
==>
begin
  if line_dirty then
    evicting := true;
    evict_tile := line_tile;
    evict_raw := line_raw;
    evict_beat := 0;
    if line_raw then
      evict_slot := line_slot;
    end;
    unacked[unacked_count] := line_tile;
    unacked_count := unacked_count + 1;
  end;
  line_valid := false;
  undefine line_tile;
  undefine line_dirty;
  undefine line_raw;
  undefine line_slot;
end;

rule "FLUSH completes"
  flushing & !line_valid & !evicting & unacked_count = 0
==>
begin
  for t : Tile do
    assert same_image(memory[t], newest[t]) "L2 lacks the newest tile after a flush";
  end;
  flushing := false;
end;

-- L2 rules

rule "L2 takes a read request"
  request_count > 0 & !answering
==>
begin
  answering := true;
  answer_tile := requests[0];
  answer_beat := 0;
  for i := 1 to READ_CREDITS - 1 do
    if i < request_count then
      requests[i - 1] := requests[i];
    end;
  end;
  undefine requests[READ_CREDITS - 1];
  request_count := request_count - 1;
  read_credits_held := read_credits_held + 1;
end;

rule "L2 returns a request credit"
  read_credits_held > 0
==>
begin
  read_credits_held := read_credits_held - 1;
  block_takes_read_credit();
end;

rule "L2 sends a read beat"
  answering
==>
var
  image : TileImage;
  last : boolean;
begin
  image := memory[answer_tile];
  last := answer_beat = beats(image.raw) - 1;
  block_takes_read_beat(image.raw, answer_beat, last, image.data[answer_beat]);
  if last then
    answering := false;
    undefine answer_tile;
    undefine answer_beat;
  else
    answer_beat := answer_beat + 1;
  end;
end;

rule "L2 returns a beat credit"
  write_credits_held > 0
==>
begin
  write_credits_held := write_credits_held - 1;
  block_takes_write_credit();
end;

rule "L2 makes a write visible"
  visible_count > 0
==>
var
  head : WriteRecord;
begin
  head := visible_queue[0];
  memory[head.tile] := head.image;
  for i := 1 to MAX_UNACKED - 1 do
    if i < visible_count then
      visible_queue[i - 1] := visible_queue[i];
    end;
  end;
  undefine visible_queue[MAX_UNACKED - 1];
  visible_count := visible_count - 1;
  if silent_count > 0 then
    silent_count := silent_count - 1;
  else
    block_takes_ack(head.tile);
  end;
end;

-- Core reset: both ends restart, and only writes whose last beat was sent survive
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  -- L2 endpoint
  if RESET_COMPLETES_WRITES then
    for i : 0..MAX_UNACKED-1 do
      if i < visible_count then
        memory[visible_queue[i].tile] := visible_queue[i].image;
      end;
    end;
    undefine visible_queue;
    visible_count := 0;
    silent_count := 0;
  else
    silent_count := visible_count;
  end;
  undefine requests;
  request_count := 0;
  read_credits_held := 0;
  answering := false;
  undefine answer_tile;
  undefine answer_beat;
  write_open := false;
  undefine write_record;
  undefine write_beat;
  write_credits_held := 0;

  -- block, whose dirty tiles are lost
  line_valid := false;
  undefine line_tile;
  undefine line_dirty;
  undefine line_raw;
  undefine line_slot;
  undefine stripes;
  undefine raw_store;
  miss := false;
  undefine miss_tile;
  fill := NO_FILL;
  undefine fill_raw;
  undefine fill_beat;
  undefine fill_slot;
  evicting := false;
  undefine evict_tile;
  undefine evict_raw;
  undefine evict_slot;
  undefine evict_beat;
  flushing := false;
  read_credits := READ_CREDITS;
  write_credits := WRITE_CREDITS;
  undefine unacked;
  unacked_count := 0;

  -- the newest value is now what the L2 slice holds or will hold
  for t : Tile do
    newest[t] := memory[t];
  end;
  for i : 0..MAX_UNACKED-1 do
    if i < visible_count then
      newest[visible_queue[i].tile] := visible_queue[i].image;
    end;
  end;
end;

startstate
begin
  line_valid := false;
  undefine line_tile;
  undefine line_dirty;
  undefine line_raw;
  undefine line_slot;
  undefine stripes;
  undefine raw_store;
  miss := false;
  undefine miss_tile;
  fill := NO_FILL;
  undefine fill_raw;
  undefine fill_beat;
  undefine fill_slot;
  evicting := false;
  undefine evict_tile;
  undefine evict_raw;
  undefine evict_slot;
  undefine evict_beat;
  flushing := false;
  read_credits := READ_CREDITS;
  write_credits := WRITE_CREDITS;
  undefine unacked;
  unacked_count := 0;

  for t : Tile do
    set_image(memory[t], false, 0);
    newest[t] := memory[t];
  end;
  undefine requests;
  request_count := 0;
  read_credits_held := 0;
  answering := false;
  undefine answer_tile;
  undefine answer_beat;
  write_open := false;
  undefine write_record;
  undefine write_beat;
  write_credits_held := 0;
  undefine visible_queue;
  visible_count := 0;
  silent_count := 0;
  resets_left := RESETS;
end;

-- Checks

invariant "request credits are conserved"
  read_credits + request_count + read_credits_held = READ_CREDITS;

invariant "beat credits are conserved"
  write_credits + write_credits_held = WRITE_CREDITS;

invariant "at most one dirty copy of a tile"
  forall t : Tile do
    (line_valid & line_dirty & line_tile = t)
      -> !unacked_write_of(t)
         & !exists i : 0..MAX_UNACKED-1 do i < silent_count & visible_queue[i].tile = t end
  end;

invariant "every write in the table is in flight"
  unacked_count = visible_count - silent_count
                  + (write_open | evicting ? 1 : 0);

liveness "the channels go idle"
  !miss & !flushing & !evicting & unacked_count = 0
  & request_count = 0 & !answering & visible_count = 0
  & read_credits_held = 0 & write_credits_held = 0;
