-- Lane state store, cycle by cycle

const
  -- Store, schedule and stimulus
  N : 16;
  L : 13;
  DEPTH : 2;
  SAME_EDGE_REUSE : false;
  TIMEOUT : 0;
  BLANKING : true;
  DROP_EARLY_FRAMES : true;
  DRAIN_BLOCKS_FROM_SCAN_END : true;

  -- Claims
  END_BOUND : 1;
  WITHIN_BOUND : 2;
  AGE_BOUND : 0;
  TRACK_AGE : true;
  FORBID_HIT : true;
  FORBID_REPLACE : true;

type
  pixel_t : 0..N-1;
  beat_t : 0..N;
  bank_t : 0..1;
  word_t : 0..(N-1)/2;
  stage_t : 0..L-1;
  slot_t : 0..DEPTH-1;
  fill_t : 0..DEPTH;
  age_t : 0..AGE_BOUND;
  quiet_t : 0..TIMEOUT;
  phase_t : enum { ARMED, SCANNING, DRAIN_WAIT, DRAINING };
  frame_t : enum { NO_FRAME, PROCESSED, DROPPED };

  -- A word holds the pixel its data belongs to and whether that data is the
  -- pixel's latest write-back.  The owner never changes when the store works,
  -- so it costs no states and catches data landing in a wrong bank or word.
  word_data_t : record
    owner : pixel_t;
    fresh : boolean;
  end;

  entry_t : record
    address : pixel_t;
    fresh : boolean;
    age : age_t;
  end;

var
  phase : phase_t;
  frame : frame_t;
  beats : beat_t;
  quiet : quiet_t;
  drain_next : pixel_t;
  pipe : array [stage_t] of pixel_t;
  sram : array [bank_t] of array [word_t] of word_data_t;
  fill : fill_t;
  buffer : array [slot_t] of entry_t;

function bank_of(p : pixel_t) : bank_t;
begin
  return p % 2;
end;

function word_of(p : pixel_t) : word_t;
begin
  return p / 2;
end;

function pipe_empty() : boolean;
begin
  return forall s : stage_t do isundefined(pipe[s]) end;
end;

procedure close_frame();
begin
  frame := NO_FRAME;
  undefine beats;
  undefine quiet;
end;

-- One rule firing is one clock edge.  input: 0 no beat, 1 beat, 2 beat with
-- pix_frame_start.  choice: end the scan when a frame closes, or request the
-- next drain pixel.
ruleset input : 0..2; choice : boolean do
rule "edge"
  BLANKING | input >= 1
==>
var
  start_phase : phase_t;
  accepting : boolean;
  closed : boolean;
  read_valid : boolean;
  drain_read : boolean;
  any_read : boolean;
  read_pixel : pixel_t;
  hit : boolean;
  seen : word_data_t;
  wb_valid : boolean;
  wb_pixel : pixel_t;
  replaced : boolean;
  new_entry : boolean;
  busy : array [bank_t] of boolean;
  retired_bank : array [bank_t] of boolean;
  retire : array [slot_t] of boolean;
  accesses : array [bank_t] of 0..3;
  retired : fill_t;
  kept : fill_t;
  room : boolean;
  bank : bank_t;
begin
  start_phase := phase;
  closed := false;
  read_valid := false;
  drain_read := false;

  -- Issue a drain read
  if start_phase = DRAIN_WAIT & choice & pipe_empty() then
    drain_read := true;
    read_pixel := 0;
    phase := DRAINING;
    drain_next := 1;
  elsif start_phase = DRAINING & choice then
    drain_read := true;
    read_pixel := drain_next;
    if drain_next = N - 1 then
      phase := ARMED;
      undefine drain_next;
    else
      drain_next := drain_next + 1;
    end;
  end;

  -- End an open frame early on a marker
  if input = 2 & frame != NO_FRAME then
    cover "frame ends early on a marker" true;
    close_frame();
    closed := true;
    if phase = SCANNING & choice then
      phase := DRAIN_WAIT;
    end;
  end;

  -- Open a frame on a marker
  accepting := ((phase = ARMED | phase = SCANNING) & start_phase != DRAINING)
               | (!DRAIN_BLOCKS_FROM_SCAN_END & phase = DRAIN_WAIT);
  if input = 2 then
    if accepting & !(closed & DROP_EARLY_FRAMES) then
      frame := PROCESSED;
    else
      frame := DROPPED;
    end;
    beats := 0;
    if phase = ARMED then
      phase := SCANNING;
    end;
  end;

  -- Count the beat or the quiet cycle
  if input >= 1 & frame != NO_FRAME then
    if frame = PROCESSED then
      read_valid := true;
      read_pixel := beats;
    end;
    beats := beats + 1;
    if TIMEOUT > 0 then
      quiet := 0;
    end;
    if beats = N then
      close_frame();
      closed := true;
    end;
  elsif input = 0 & frame != NO_FRAME & TIMEOUT > 0 then
    quiet := quiet + 1;
    if quiet = TIMEOUT then
      close_frame();
      closed := true;
    end;
  end;

  -- End the scan at a frame end
  if closed & choice & start_phase = SCANNING & phase = SCANNING then
    phase := DRAIN_WAIT;
  end;

  assert !(read_valid & drain_read) "pipeline read and drain read on one edge";
  assert !(read_valid & (start_phase = DRAIN_WAIT | start_phase = DRAINING))
    "a frame after the scan writes the store before the drain has read it";
  any_read := read_valid | drain_read;
  if drain_read then
    cover "drain read" true;
  end;

  -- Check the read against the schedule and the latest write-back
  if any_read then
    for s : stage_t do
      if !isundefined(pipe[s]) then
        assert pipe[s] != read_pixel "pixel read again before its write-back is visible";
      end;
    end;

    -- Compare with the entries held before this edge
    hit := false;
    for i : slot_t do
      if i < fill then
        if buffer[i].address = read_pixel then
          assert !hit "two buffer entries match one read";
          hit := true;
          seen.owner := buffer[i].address;
          seen.fresh := buffer[i].fresh;
        end;
      end;
    end;
    if !hit then
      seen := sram[bank_of(read_pixel)][word_of(read_pixel)];
    end;
    assert seen.owner = read_pixel "read returns another pixel's word";
    assert seen.fresh "read returns a value older than the latest write-back";
    assert !(hit & FORBID_HIT) "read takes its data from the collision buffer";
  end;

  -- Write back the read of L edges ago
  wb_valid := !isundefined(pipe[L - 1]);
  replaced := false;
  new_entry := false;
  if wb_valid then
    wb_pixel := pipe[L - 1];
    for i : slot_t do
      if i < fill then
        if buffer[i].address = wb_pixel then
          buffer[i].fresh := true;
          replaced := true;
        end;
      end;
    end;
    if replaced then
      assert !FORBID_REPLACE "write-back replaces a buffered entry";
      sram[bank_of(wb_pixel)][word_of(wb_pixel)].fresh := false;
    elsif any_read & bank_of(read_pixel) = bank_of(wb_pixel) then
      new_entry := true;
      cover "collision" true;
      sram[bank_of(wb_pixel)][word_of(wb_pixel)].fresh := false;
    else
      sram[bank_of(wb_pixel)][word_of(wb_pixel)].owner := wb_pixel;
      sram[bank_of(wb_pixel)][word_of(wb_pixel)].fresh := true;
    end;
  end;

  -- Retire the oldest entry of each idle bank
  for x : bank_t do
    busy[x] := (any_read & bank_of(read_pixel) = x)
               | (wb_valid & bank_of(wb_pixel) = x);
    retired_bank[x] := false;
    accesses[x] := 0;
  end;
  if any_read then
    accesses[bank_of(read_pixel)] := 1;
  end;
  if wb_valid & !replaced & !new_entry then
    accesses[bank_of(wb_pixel)] := accesses[bank_of(wb_pixel)] + 1;
  end;
  retired := 0;
  for i : slot_t do
    retire[i] := false;
    if i < fill then
      bank := bank_of(buffer[i].address);
      if !busy[bank] & !retired_bank[bank] then
        assert buffer[i].fresh "retired entry is older than the latest write-back";
        retire[i] := true;
        retired_bank[bank] := true;
        accesses[bank] := accesses[bank] + 1;
        retired := retired + 1;
        sram[bank][word_of(buffer[i].address)].owner := buffer[i].address;
        sram[bank][word_of(buffer[i].address)].fresh := true;
      end;
    end;
  end;

  -- Check the single port of each bank
  for x : bank_t do
    assert accesses[x] <= 1 "two accesses to one single-port bank on one edge";
  end;

  -- Check room for a new entry
  if new_entry then
    if fill > 0 then
      cover "collision with an entry already held" true;
    end;
    if SAME_EDGE_REUSE then
      room := fill - retired < DEPTH;
    else
      room := fill < DEPTH;
    end;
    assert room "collision buffer overflow";
    assert fill + 1 <= WITHIN_BOUND "occupancy within the cycle exceeds WITHIN_BOUND";
  end;

  -- Drop retired entries and age the rest
  kept := 0;
  for i : slot_t do
    if i < fill & !retire[i] then
      buffer[kept] := buffer[i];
      if TRACK_AGE then
        assert buffer[i].age < AGE_BOUND "entry waits more than AGE_BOUND edges";
        buffer[kept].age := buffer[i].age + 1;
      end;
      kept := kept + 1;
    end;
  end;
  for i : slot_t do
    if i >= kept then
      undefine buffer[i];
    end;
  end;
  fill := kept;

  -- Append the new entry
  if new_entry then
    buffer[fill].address := wb_pixel;
    buffer[fill].fresh := true;
    buffer[fill].age := 0;
    fill := fill + 1;
  end;

  -- Shift the pipeline
  for s := L - 1 to 1 by -1 do
    if isundefined(pipe[s - 1]) then
      undefine pipe[s];
    else
      pipe[s] := pipe[s - 1];
    end;
  end;
  if read_valid then
    pipe[0] := read_pixel;
  else
    undefine pipe[0];
  end;
end;
end;

startstate "reset"
begin
  phase := ARMED;
  frame := NO_FRAME;
  undefine beats;
  undefine quiet;
  undefine drain_next;
  undefine pipe;
  for p : pixel_t do
    sram[bank_of(p)][word_of(p)].owner := p;
    sram[bank_of(p)][word_of(p)].fresh := true;
  end;
  fill := 0;
  undefine buffer;
end;

invariant "occupancy at the end of a cycle exceeds END_BOUND"
  fill <= END_BOUND;

liveness "store settles with the drain finished"
  fill = 0 & pipe_empty() & phase != DRAIN_WAIT & phase != DRAINING;
