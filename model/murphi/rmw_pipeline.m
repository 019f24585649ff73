-- Depth slice read-modify-write pipeline

const
  SLOTS: 2;
  TILES: 3;
  QUADS: 1;

type
  slot_t: 0..SLOTS-1;
  tile_t: scalarset(TILES);
  quad_t: 0..QUADS-1;
  value_t: 0..1;
  plane_t: 0..1;
  offset_t: 0..1;
  pixel_t: 0..1;
  stage_index_t: 2..8;

  fit_t: enum {FIT_EMPTY, FIT_PLANE, FIT_BROKEN};
  encoding_t: enum {RAW, PLANE};
  sequence_t: enum {RUN, DRAIN, EVICT, FILL, REBUILD};
  source_t: enum {FROM_RESULT, FROM_DELAYED, FROM_ARRAY, NO_READ};
  offer_t: enum {NO_QUAD, HIT, MISS};

  stage_t: record
    valid: boolean;
    slot: slot_t;
    quad: quad_t;
    internal: boolean;
  end;

  tag_t: record
    valid: boolean;
    tile: tile_t;
    dirty: boolean;
    fit: fit_t;
    fit_plane: plane_t;
    fit_mask: array [quad_t] of boolean;
    nonuniform: boolean;
  end;

  l2_tile_t: record
    encoding: encoding_t;
    depths: array [quad_t] of value_t;
    plane: plane_t;
    offset: offset_t;
  end;

var
  -- Stage 8 is the address of the quad that left S7, beside its delayed copy.
  stage: array [stage_index_t] of stage_t;
  sram: array [slot_t] of array [quad_t] of value_t;
  sram_out: value_t;
  read_data: value_t;
  forward: boolean;
  result: value_t;
  delayed: value_t;

  tags: array [slot_t] of tag_t;
  lru: slot_t;
  sequence: sequence_t;
  head_valid: boolean;
  head_tile: tile_t;
  victim: slot_t;
  word: quad_t;
  evict_depths: array [quad_t] of value_t;

  -- A quad holds one sample at pixel 1, whose offset differs from pixel 0's
  -- only under a nonuniform pattern.
  offsets: array [pixel_t] of offset_t;

  l2: array [tile_t] of l2_tile_t;

  last_write: array [tile_t] of array [quad_t] of value_t;

function uniform(): boolean;
begin
  return offsets[0] = offsets[1];
end;

function same_word(a: stage_t; b: stage_t): boolean;
begin
  return a.valid & b.valid & a.slot = b.slot & a.quad = b.quad;
end;

-- Forward the result to the quad in S6 when the one ahead wrote its word
function forwarded(s5: stage_t; s6: stage_t): boolean;
begin
  return same_word(s6, s5);
end;

-- Choose the read data source of the quad in S5, youngest first
function bypass(s5: stage_t; s7: stage_t; s8: stage_t): source_t;
begin
  if same_word(s7, s5) then
    return FROM_RESULT;
  elsif same_word(s8, s5) then
    return FROM_DELAYED;
  else
    return FROM_ARRAY;
  endif;
end;

-- Tell which source the quad now in S4 will read in S5, if it reads one.
-- The model drops every value that no stage will read.
function next_source(): source_t;
begin
  if !stage[4].valid | stage[4].internal | forwarded(stage[4], stage[5]) then
    return NO_READ;
  endif;
  return bypass(stage[4], stage[6], stage[7]);
end;

function pipeline_empty(): boolean;
begin
  return forall k: stage_index_t do k = 8 | !stage[k].valid endforall;
end;

-- Tell the sequencer that every older quad has written back
function written_back(): boolean;
begin
  return !stage[2].valid & !stage[3].valid & !stage[4].valid
       & !stage[5].valid & !stage[6].valid & !stage[7].valid;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- Return the plane-fit state of every slot to empty
procedure load_pattern();
begin
  for i: slot_t do
    if tags[i].valid then
      tags[i].fit := FIT_EMPTY;
      undefine tags[i].fit_plane;
      for q: quad_t do
        tags[i].fit_mask[q] := false;
      endfor;
    endif;
  endfor;
end;

-- Record a write of the quad in S6 in the plane-fit state
procedure track_fit(s: stage_t; plane: plane_t);
begin
  alias t: tags[s.slot] do
    if t.fit = FIT_EMPTY then
      t.fit := FIT_PLANE;
      t.fit_plane := plane;
      t.fit_mask[s.quad] := true;
    elsif t.fit = FIT_PLANE then
      if t.fit_plane = plane then
        t.fit_mask[s.quad] := true;
      else
        t.fit := FIT_BROKEN;
        undefine t.fit_plane;
        for q: quad_t do
          t.fit_mask[q] := false;
        endfor;
      endif;
    endif;
    if !uniform() then
      t.nonuniform := true;
    endif;
  endalias;
end;

-- Choose plane or raw for the victim and write it to the L2
procedure write_back();
var
  plane_fit: boolean;
begin
  alias t: tags[victim] do
    plane_fit := t.fit = FIT_PLANE & !t.nonuniform & uniform();
    for q: quad_t do
      plane_fit := plane_fit & t.fit_mask[q];
    endfor;

    if plane_fit then
      l2[t.tile].encoding := PLANE;
      undefine l2[t.tile].depths;
      l2[t.tile].plane := t.fit_plane;
      l2[t.tile].offset := offsets[0];
    else
      l2[t.tile].encoding := RAW;
      l2[t.tile].depths := evict_depths;
      undefine l2[t.tile].plane;
      undefine l2[t.tile].offset;
    endif;
  endalias;
  undefine evict_depths;
end;

-- Read one victim word in the evict pass
procedure evict_read(w: quad_t);
begin
  if stage[7].valid & stage[7].slot = victim & stage[7].quad = w then
    error "evict read meets a write to its word";
  endif;
  if sram[victim][w] != last_write[tags[victim].tile][w] then
    error "evict read data older than the last write";
  endif;
  evict_depths[w] := sram[victim][w];
end;

-- Put the missing tile in the victim slot
procedure allocate();
begin
  alias t: tags[victim] do
    t.valid := true;
    t.tile := head_tile;
    t.dirty := false;
    t.fit := FIT_EMPTY;
    undefine t.fit_plane;
    for q: quad_t do
      t.fit_mask[q] := false;
    endfor;
    t.nonuniform := false;
  endalias;
  undefine sram[victim];
  lru := SLOTS - 1 - victim;
  word := 0;
  if l2[head_tile].encoding = PLANE then
    sequence := REBUILD;
  else
    sequence := FILL;
  endif;
end;

-- Look up a tile in the tag store
function lookup(t: tile_t): slot_t;
begin
  for i: slot_t do
    if tags[i].valid & tags[i].tile = t then
      return i;
    endif;
  endfor;
  error "lookup of a tile that is not cached";
end;

function cached(t: tile_t): boolean;
begin
  return exists i: slot_t do tags[i].valid & tags[i].tile = t endexists;
end;

-- Advance the pipeline by one clock cycle
procedure clock(offer: offer_t; tile: tile_t; slot: slot_t; quad: quad_t; plane: plane_t);
var
  issue: stage_t;
  old: value_t;
  depth: value_t;
  next_result: value_t;
  write_slot: slot_t;
  write_quad: quad_t;
  write_value: value_t;
  writing: boolean;
  drained: boolean;
begin
  clear_stage(issue);
  drained := written_back();

  -- Mark the drawn slot most recently used here, not in S1. The victim is
  -- chosen only after the drain, so it sees the same order.
  if stage[4].valid & !stage[4].internal then
    if isundefined(stage[4].slot) then
      stage[4].slot := slot;
    endif;
    stage[4].quad := quad;
    lru := SLOTS - 1 - stage[4].slot;
  endif;

  -- S7 bank write
  writing := stage[7].valid;
  undefine write_slot;
  undefine write_quad;
  undefine write_value;
  if stage[7].valid then
    write_slot := stage[7].slot;
    write_quad := stage[7].quad;
    write_value := result;
  endif;

  -- S6 compare, select and forward
  undefine next_result;
  if stage[6].valid then
    alias s: stage[6] do
      if s.internal then
        alias header: l2[tags[s.slot].tile] do
          depth := header.plane ^ header.offset;
        endalias;
        if depth != last_write[tags[s.slot].tile][s.quad] then
          error "refilled depth differs from the last write";
        endif;
      else
        if forward then
          old := result;
        else
          old := read_data;
        endif;
        depth := plane ^ offsets[1];
        if old != last_write[tags[s.slot].tile][s.quad] then
          error "quad read a depth older than the last write";
        endif;
        last_write[tags[s.slot].tile][s.quad] := depth;
        tags[s.slot].dirty := true;

        -- Drop the L2 copy of a dirty tile, which the evict overwrites unread
        undefine l2[tags[s.slot].tile];
        track_fit(s, plane);
      endif;
      next_result := depth;
    endalias;
  endif;

  -- S5 read data and bypass
  if stage[5].valid & !stage[5].internal then
    forward := forwarded(stage[5], stage[6]);
    if forward then
      undefine read_data;
    else
      switch bypass(stage[5], stage[7], stage[8])
      case FROM_RESULT:
        read_data := result;
      case FROM_DELAYED:
        read_data := delayed;
      else
        read_data := sram_out;
      endswitch;
    endif;
  else
    undefine read_data;
    undefine forward;
  endif;

  -- Result and its delayed copy
  if stage[7].valid & next_source() = FROM_DELAYED then
    delayed := result;
  else
    undefine delayed;
  endif;
  if stage[6].valid then
    result := next_result;
  else
    undefine result;
  endif;

  -- S4 read address
  if next_source() = FROM_ARRAY then
    if writing & write_slot = stage[4].slot & write_quad = stage[4].quad then
      error "quad relies on a read that meets a write to its word";
    endif;
    sram_out := sram[stage[4].slot][stage[4].quad];
  else
    undefine sram_out;
  endif;

  -- S1 issue and miss sequencer
  switch sequence
  case RUN:
    if head_valid then
      if !cached(head_tile) then
        error "replayed quad misses";
      endif;
      issue.valid := true;
      issue.slot := lookup(head_tile);
      issue.internal := false;
      head_valid := false;
      undefine head_tile;
    elsif offer = HIT then
      issue.valid := true;
      issue.internal := false;
    elsif offer = MISS then
      head_valid := true;
      head_tile := tile;
      sequence := DRAIN;
    endif;

  case DRAIN:
    if drained then
      victim := lru;
      for i: slot_t do
        if !tags[SLOTS - 1 - i].valid then
          victim := SLOTS - 1 - i;
        endif;
      endfor;
      if tags[victim].valid & tags[victim].dirty then
        evict_read(0);
        if QUADS = 1 then
          write_back();
          allocate();
        else
          word := 1;
          sequence := EVICT;
        endif;
      else
        allocate();
      endif;
    endif;

  case EVICT:
    evict_read(word);
    if word = QUADS - 1 then
      write_back();
      allocate();
    else
      word := word + 1;
    endif;

  case FILL:
    if l2[head_tile].depths[word] != last_write[head_tile][word] then
      error "fill word differs from the last write";
    endif;
    if writing then
      error "fill and S7 write the bank in one cycle";
    endif;
    writing := true;
    write_slot := victim;
    write_quad := word;
    write_value := l2[head_tile].depths[word];
    if word = QUADS - 1 then
      sequence := RUN;
      undefine victim;
      undefine word;
    else
      word := word + 1;
    endif;

  case REBUILD:
    issue.valid := true;
    issue.slot := victim;
    issue.quad := word;
    issue.internal := true;
    if word = QUADS - 1 then
      sequence := RUN;
      undefine victim;
      undefine word;
    else
      word := word + 1;
    endif;
  endswitch;

  -- Clock edge
  if writing then
    sram[write_slot][write_quad] := write_value;
  endif;

  stage[8].valid := stage[7].valid;
  if stage[7].valid then
    stage[8].slot := stage[7].slot;
    stage[8].quad := stage[7].quad;
  else
    undefine stage[8].slot;
    undefine stage[8].quad;
  endif;
  for k: stage_index_t do
    if k >= 3 & k <= 7 then
      stage[10 - k] := stage[9 - k];
    endif;
  endfor;
  stage[2] := issue;
end;

startstate "after reset"
  for k: stage_index_t do
    clear_stage(stage[k]);
  endfor;
  undefine sram;
  undefine sram_out;
  undefine read_data;
  undefine forward;
  undefine result;
  undefine delayed;

  for i: slot_t do
    undefine tags[i];
    tags[i].valid := false;
  endfor;
  lru := 0;
  sequence := RUN;
  head_valid := false;
  undefine head_tile;
  undefine victim;
  undefine word;
  undefine evict_depths;

  offsets[0] := 0;
  offsets[1] := 0;

  for t: tile_t do
    l2[t].encoding := RAW;
    for q: quad_t do
      l2[t].depths[q] := 0;
      last_write[t][q] := 0;
    endfor;
    undefine l2[t].plane;
    undefine l2[t].offset;
  endfor;
endstartstate;

-- Cycles

-- Draw the slot and quad address of a hit in S4 and its plane in S6, because
-- nothing before depends on them.
function drawn(d: slot_t; q: quad_t; p: plane_t): boolean;
begin
  if stage[4].valid & !stage[4].internal then
    if isundefined(stage[4].slot) then
      if !tags[d].valid then
        return false;
      endif;
    elsif d != 0 then
      return false;
    endif;
  elsif d != 0 | q != 0 then
    return false;
  endif;
  return p = 0 | (stage[6].valid & !stage[6].internal);
end;

ruleset d: slot_t do
  ruleset q: quad_t do
    ruleset p: plane_t do
      rule "quad hits"
        sequence = RUN & !head_valid & drawn(d, q, p)
        & exists i: slot_t do tags[i].valid endexists
      ==>
      var
        t: tile_t;
      begin
        undefine t;
        clock(HIT, t, d, q, p);
      end;

      ruleset t: tile_t do
        rule "quad misses"
          sequence = RUN & !head_valid & drawn(d, q, p) & !cached(t)
        ==>
        begin
          clock(MISS, t, d, q, p);
        end;
      endruleset;

      rule "cycle without a new quad"
        drawn(d, q, p)
      ==>
      var
        t: tile_t;
      begin
        undefine t;
        clock(NO_QUAD, t, d, q, p);
      end;
    endruleset;
  endruleset;
endruleset;

-- Select another pattern or write an entry of the active one
ruleset o0: offset_t do
  ruleset o1: offset_t do
    rule "load the active pattern"
      sequence = RUN & !head_valid & pipeline_empty()
    ==>
    begin
      offsets[0] := o0;
      offsets[1] := o1;
      load_pattern();
    end;
  endruleset;
endruleset;

-- Properties

invariant "cached tiles hold the last write when the pipeline is empty"
  (sequence = RUN & pipeline_empty())
  -> forall i: slot_t do
       forall q: quad_t do
         tags[i].valid -> sram[i][q] = last_write[tags[i].tile][q]
       endforall
     endforall;

invariant "a tile has one slot"
  forall i: slot_t do
    forall j: slot_t do
      (i < j & tags[i].valid & tags[j].valid) -> tags[i].tile != tags[j].tile
    endforall
  endforall;

invariant "clean tiles match the L2"
  forall i: slot_t do
    (tags[i].valid & !tags[i].dirty & sequence = RUN & pipeline_empty())
    -> forall q: quad_t do
         (l2[tags[i].tile].encoding = RAW
          -> l2[tags[i].tile].depths[q] = last_write[tags[i].tile][q])
         & (l2[tags[i].tile].encoding = PLANE
          -> (l2[tags[i].tile].plane ^ l2[tags[i].tile].offset)
             = last_write[tags[i].tile][q])
       endforall
  endforall;

liveness "the FIFO head issues"
  sequence = RUN & !head_valid;

cover "distance 1 forward"
  same_word(stage[6], stage[5]);

cover "distance 2 bypass"
  same_word(stage[7], stage[5]);

cover "distance 3 bypass"
  same_word(stage[8], stage[5]) & !same_word(stage[7], stage[5]);

cover "plane tile rebuilt under another pattern"
  sequence = REBUILD & l2[head_tile].offset != offsets[0];

cover "replay behind an internal quad on its word"
  stage[5].valid & !stage[5].internal & stage[6].valid & stage[6].internal
  & same_word(stage[5], stage[6]);
