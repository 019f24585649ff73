-- L2 miss, evict and fill exchange

const
  SLICES: 2;
  TILES_PER_SLICE: 2;
  L2_ENTRIES: 2;
  CREDIT_LIMIT: 15;

type
  slice_t: 0..SLICES-1;
  local_tile_t: 0..TILES_PER_SLICE-1;
  tile_t: 0..SLICES*TILES_PER_SLICE-1;
  credit_t: 0..CREDIT_LIMIT;
  count_t: 0..L2_ENTRIES;
  entry_t: 0..L2_ENTRIES-1;
  beats_t: 0..2;
  passed_t: 0..2;

  encoding_t: enum {RAW, PLANE};
  beat_t: enum {HEADER, DATA};
  block_phase_t: enum {BLOCK_RESET, BLOCK_WAKE, BLOCK_UP};
  l2_phase_t: enum {L2_RESET, L2_WAIT, L2_RUN};
  sequence_t: enum {IDLE, EVICT_REQUEST, HEADER_REQUEST, HEADER_WAIT,
                    DATA_REQUEST, DATA_WAIT, FLUSH_REQUEST, FLUSH_STREAM};

  -- Data are abstracted to one flag: whether a copy holds the last write.
  request_t: record
    write: boolean;
    tile: tile_t;
    beat: beat_t;
    encoding: encoding_t;
    fresh: boolean;
    id: slice_t;
  end;

  slice_record_t: record
    valid: boolean;
    tile: local_tile_t;
    dirty: boolean;
    sequence: sequence_t;
    target: local_tile_t;
    evict_tile: local_tile_t;
    evict_encoding: encoding_t;
    evict_beats: beats_t;
  end;

  l2_tile_t: record
    encoding: encoding_t;
    header_fresh: boolean;
    data_fresh: boolean;
  end;

var
  reset_pin: boolean;
  block_entered: boolean;
  l2_entered: boolean;
  resets_left: 0..1;

  block_phase: block_phase_t;
  credits: credit_t;
  slices: array [slice_t] of slice_record_t;
  burst_active: boolean;
  burst_slice: slice_t;
  round_robin: slice_t;
  passed_over: array [slice_t] of passed_t;

  l2_phase: l2_phase_t;
  initial_credits: count_t;
  credit_wire: count_t;
  buffer: array [entry_t] of request_t;
  buffer_count: count_t;
  memory: array [tile_t] of l2_tile_t;

function global_tile(s: slice_t; t: local_tile_t): tile_t;
begin
  return s * TILES_PER_SLICE + t;
end;

function requesting(s: slice_t): boolean;
begin
  return block_phase != BLOCK_RESET
       & (slices[s].sequence = EVICT_REQUEST
          | slices[s].sequence = FLUSH_REQUEST
          | slices[s].sequence = HEADER_REQUEST
          | slices[s].sequence = DATA_REQUEST);
end;

function requesting_write(s: slice_t): boolean;
begin
  return slices[s].sequence = EVICT_REQUEST | slices[s].sequence = FLUSH_REQUEST;
end;

-- Send a request to the L2 buffer
procedure send(r: request_t);
begin
  if l2_phase != L2_RESET then
    if buffer_count = L2_ENTRIES then
      error "request arrived at a full L2 buffer";
    endif;
    buffer[buffer_count] := r;
    buffer_count := buffer_count + 1;
  endif;
end;

-- Install a fill in the slice
procedure install(s: slice_t; fresh: boolean);
begin
  alias slice: slices[s] do
    if !fresh then
      error "fill returned data older than the last write";
    endif;
    slice.valid := true;
    slice.tile := slice.target;
    slice.dirty := false;
    slice.sequence := IDLE;
    undefine slice.target;
  endalias;
end;

-- Deliver a fill beat over the broadcast bus
procedure deliver(r: request_t);
begin
  if block_phase = BLOCK_RESET then
    return;
  endif;

  alias slice: slices[r.id] do
    if slice.sequence = HEADER_WAIT
     & r.beat = HEADER
     & r.tile = global_tile(r.id, slice.target) then
      if !memory[r.tile].header_fresh then
        error "fill returned a header older than the last write";
      endif;
      if memory[r.tile].encoding = PLANE then
        install(r.id, true);
      else
        slice.sequence := DATA_REQUEST;
      endif;
    elsif slice.sequence = DATA_WAIT
        & r.beat = DATA
        & r.tile = global_tile(r.id, slice.target) then
      install(r.id, memory[r.tile].data_fresh);
    else
      error "fill beat that the slice does not expect";
    endif;
  endalias;
end;

-- Mark every other copy of a tile stale
procedure write_tile(t: tile_t);
begin
  memory[t].header_fresh := false;
  if memory[t].encoding = RAW & !isundefined(memory[t].data_fresh) then
    memory[t].data_fresh := false;
  endif;
  for i: entry_t do
    if i < buffer_count then
      if buffer[i].write & buffer[i].tile = t then
        buffer[i].fresh := false;
      endif;
    endif;
  endfor;
end;

-- Clear the block side
procedure reset_block();
begin
  block_phase := BLOCK_RESET;
  credits := 0;
  burst_active := false;
  undefine burst_slice;
  round_robin := 0;
  for s: slice_t do
    passed_over[s] := 0;
    slices[s].valid := false;
    undefine slices[s].tile;
    slices[s].dirty := false;
    slices[s].sequence := IDLE;
    undefine slices[s].target;
    undefine slices[s].evict_tile;
    undefine slices[s].evict_encoding;
    slices[s].evict_beats := 0;
  endfor;
end;

-- Clear the L2 side
procedure reset_l2();
begin
  l2_phase := L2_RESET;
  initial_credits := 0;
  credit_wire := 0;
  buffer_count := 0;
  undefine buffer;
end;

-- Take what the L2 holds as the last write
procedure settle();
begin
  for t: tile_t do
    memory[t].header_fresh := true;
    if memory[t].encoding = RAW then
      memory[t].data_fresh := true;
    endif;
  endfor;
end;

-- End the reset pulse once both sides are out
procedure finish_reset();
begin
  if reset_pin & block_entered & l2_entered
   & block_phase != BLOCK_RESET & l2_phase != L2_RESET then
    reset_pin := false;
    block_entered := false;
    l2_entered := false;
  endif;
end;

startstate "both sides in reset"
  reset_pin := false;
  block_entered := false;
  l2_entered := false;
  resets_left := 1;
  reset_block();
  reset_l2();
  for t: tile_t do
    memory[t].encoding := RAW;
    memory[t].header_fresh := true;
    memory[t].data_fresh := true;
  endfor;
endstartstate;

-- Core reset in mid-traffic

rule "reset pin asserted"
  resets_left > 0 & !reset_pin & block_phase = BLOCK_UP
==>
begin
  resets_left := resets_left - 1;
  reset_pin := true;
end;

rule "block enters reset"
  reset_pin & !block_entered
==>
begin
  reset_block();
  block_entered := true;
  if l2_entered then
    settle();
  endif;
end;

rule "L2 enters reset"
  reset_pin & !l2_entered
==>
begin
  reset_l2();
  l2_entered := true;
  if block_entered then
    settle();
  endif;
end;

-- Hold each side in reset until both have entered it, because they share the reset.
rule "block leaves reset"
  block_phase = BLOCK_RESET & (!reset_pin | (block_entered & l2_entered))
==>
begin
  block_phase := BLOCK_WAKE;
  finish_reset();
end;

rule "L2 leaves reset"
  l2_phase = L2_RESET & (!reset_pin | (block_entered & l2_entered))
==>
begin
  l2_phase := L2_WAIT;
  finish_reset();
end;

rule "l2_link_up rises"
  block_phase = BLOCK_WAKE
==>
begin
  block_phase := BLOCK_UP;
end;

-- L2 credits

rule "L2 sees l2_link_up"
  l2_phase = L2_WAIT & block_phase = BLOCK_UP
==>
begin
  l2_phase := L2_RUN;
  initial_credits := L2_ENTRIES;
end;

rule "L2 grants an initial credit"
  l2_phase = L2_RUN & initial_credits > 0
==>
begin
  initial_credits := initial_credits - 1;
  credit_wire := credit_wire + 1;
end;

rule "credit pulse arrives"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if block_phase != BLOCK_RESET then
    if credits = CREDIT_LIMIT then
      error "block credit counter overflows";
    endif;
    credits := credits + 1;
  endif;
end;

rule "L2 applies the oldest request"
  l2_phase != L2_RESET & buffer_count > 0
==>
var
  head: request_t;
begin
  head := buffer[0];
  for i: entry_t do
    if i < buffer_count - 1 then
      buffer[i] := buffer[i + 1];
    endif;
  endfor;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];

  if head.write then
    if head.beat = HEADER then
      memory[head.tile].encoding := head.encoding;
      memory[head.tile].header_fresh := head.fresh;
      if head.encoding = PLANE then
        undefine memory[head.tile].data_fresh;
      endif;
    else
      memory[head.tile].data_fresh := head.fresh;
    endif;
  else
    deliver(head);
  endif;

  if credit_wire = L2_ENTRIES then
    error "L2 returns more credits than it has entries";
  endif;
  credit_wire := credit_wire + 1;
end;

-- Arbiter

ruleset s: slice_t do
  rule "arbiter grants a request"
    requesting(s)
    & !burst_active
    & credits > 0
    & (round_robin = s | !requesting(1 - s))
  ==>
  var
    r: request_t;
  begin
    if requesting(1 - s) then
      passed_over[1 - s] := passed_over[1 - s] + 1;
      if passed_over[1 - s] > 1 then
        error "round-robin passed over a slice twice";
      endif;
    endif;
    passed_over[s] := 0;
    round_robin := 1 - s;

    alias slice: slices[s] do
      if requesting_write(s) then
        burst_active := true;
        burst_slice := s;
        if slice.evict_encoding = PLANE then
          slice.evict_beats := 1;
        else
          slice.evict_beats := 2;
        endif;
        slice.dirty := false;
        if slice.sequence = EVICT_REQUEST then
          slice.sequence := HEADER_REQUEST;
        else
          slice.sequence := FLUSH_STREAM;
        endif;
      else
        r.write := false;
        r.tile := global_tile(s, slice.target);
        if slice.sequence = HEADER_REQUEST then
          r.beat := HEADER;
          slice.sequence := HEADER_WAIT;
        else
          r.beat := DATA;
          slice.sequence := DATA_WAIT;
        endif;
        undefine r.encoding;
        undefine r.fresh;
        r.id := s;
        credits := credits - 1;
        send(r);
      endif;
    endalias;
  end;
endruleset;

-- Read each evict beat from the slot when it is sent, as the chain does.
rule "arbiter sends an evict beat"
  block_phase != BLOCK_RESET & burst_active & credits > 0
==>
var
  r: request_t;
begin
  alias slice: slices[burst_slice] do
    r.write := true;
    r.tile := global_tile(burst_slice, slice.evict_tile);
    r.fresh := slice.valid & slice.tile = slice.evict_tile;
    r.id := burst_slice;
    if slice.evict_encoding = PLANE | slice.evict_beats = 2 then
      r.beat := HEADER;
      r.encoding := slice.evict_encoding;
    else
      r.beat := DATA;
      undefine r.encoding;
    endif;

    slice.evict_beats := slice.evict_beats - 1;
    if slice.evict_beats = 0 then
      burst_active := false;
      undefine burst_slice;
      undefine slice.evict_tile;
      undefine slice.evict_encoding;
      if slice.sequence = FLUSH_STREAM then
        slice.sequence := IDLE;
      endif;
    endif;
  endalias;

  credits := credits - 1;
  send(r);
end;

-- Slice traffic

ruleset s: slice_t do
  rule "quad writes a cached tile"
    block_phase = BLOCK_UP
    & slices[s].sequence = IDLE
    & slices[s].valid
  ==>
  begin
    slices[s].dirty := true;
    write_tile(global_tile(s, slices[s].tile));
  end;

  ruleset t: local_tile_t do
    ruleset e: encoding_t do
      rule "quad misses"
        block_phase = BLOCK_UP
        & slices[s].sequence = IDLE
        & !(slices[s].valid & slices[s].tile = t)
        & (e = RAW | (slices[s].valid & slices[s].dirty))
      ==>
      begin
        alias slice: slices[s] do
          slice.target := t;
          if slice.valid & slice.dirty then
            slice.evict_tile := slice.tile;
            slice.evict_encoding := e;
            slice.sequence := EVICT_REQUEST;
          else
            slice.sequence := HEADER_REQUEST;
          endif;
        endalias;
      end;
    endruleset;
  endruleset;

  ruleset e: encoding_t do
    rule "flush"
      block_phase = BLOCK_UP
      & slices[s].sequence = IDLE
      & slices[s].valid
      & slices[s].dirty
    ==>
    begin
      slices[s].evict_tile := slices[s].tile;
      slices[s].evict_encoding := e;
      slices[s].sequence := FLUSH_REQUEST;
    end;
  endruleset;

  rule "invalidate"
    block_phase = BLOCK_UP
    & slices[s].sequence = IDLE
    & slices[s].valid
    & !slices[s].dirty
  ==>
  begin
    slices[s].valid := false;
    undefine slices[s].tile;
  end;
endruleset;

-- Properties

invariant "credits conserved"
  (block_phase = BLOCK_UP & l2_phase = L2_RUN & !reset_pin)
  -> credits + credit_wire + buffer_count + initial_credits = L2_ENTRIES;

invariant "L2 holds the last write of every tile that is not dirty"
  forall s: slice_t do
    forall t: local_tile_t do
      (block_phase = BLOCK_UP
       & !reset_pin
       & !(slices[s].valid & slices[s].tile = t & slices[s].dirty)
       & slices[s].sequence = IDLE
       & buffer_count = 0)
      -> memory[global_tile(s, t)].header_fresh
         & (memory[global_tile(s, t)].encoding = RAW
          -> memory[global_tile(s, t)].data_fresh)
    endforall
  endforall;

liveness "exchange returns to rest"
  block_phase = BLOCK_UP
  & l2_phase = L2_RUN
  & !reset_pin
  & !burst_active
  & buffer_count = 0
  & credits = L2_ENTRIES
  & forall s: slice_t do slices[s].sequence = IDLE endforall;

cover "read queued behind a write of its own tile"
  exists i: entry_t do
    exists j: entry_t do
      i < j & j < buffer_count
      & buffer[i].write & !buffer[j].write
      & buffer[i].tile = buffer[j].tile
    endexists
  endexists;

cover "both slices request together"
  requesting(0) & requesting(1);

cover "L2 waits for l2_link_up"
  l2_phase = L2_WAIT & block_phase != BLOCK_UP;

cover "block up before the L2 leaves reset"
  block_phase = BLOCK_UP & l2_phase = L2_RESET;
