-- Lane state store, message level

const
  DEPTH : 2;
  VERSIONS : 4;

  -- Rules of the store
  HIT_AT_ADDRESS_EDGE : true;
  HIT_SAME_LATENCY : true;
  REPLACE_BUFFERED : true;
  DRAIN_WAITS_FOR_PIPELINE : true;

type
  -- Pixels 0 and 2: words 0 and 1 of the even bank
  address_t : 0..1;
  version_t : 0..VERSIONS-1;
  slot_t : 0..DEPTH-1;
  fill_t : 0..DEPTH;
  flight_slot_t : 0..3;
  flights_t : 0..4;
  drain_count_t : 0..2;
  pixel_state_t : enum { IDLE, READING, UPDATING, WRITING };
  phase_t : enum { SCANNING, ENDING, DRAINING };
  source_t : enum { PIPELINE, DRAIN };

  entry_t : record
    address : address_t;
    version : version_t;
  end;

  -- A read between its address edge and its data select
  flight_t : record
    source : source_t;
    address : address_t;
    sram : version_t;
    hit : boolean;
    buffered : version_t;
  end;

var
  phase : phase_t;
  pixel : array [address_t] of pixel_state_t;
  carried : array [address_t] of version_t;
  latest : array [address_t] of version_t;
  sram : array [address_t] of version_t;
  fill : fill_t;
  buffer : array [slot_t] of entry_t;
  flights : flights_t;
  flight : array [flight_slot_t] of flight_t;
  drain_sent : drain_count_t;
  drain_replied : drain_count_t;

function buffered(a : address_t) : boolean;
begin
  return exists i : slot_t do i < fill & buffer[i].address = a end;
end;

function all_idle() : boolean;
begin
  return forall a : address_t do pixel[a] = IDLE end;
end;

procedure remove_entry(i : slot_t);
begin
  for j : slot_t do
    if j >= i & j + 1 < fill then
      buffer[j] := buffer[j + 1];
    end;
  end;
  fill := fill - 1;
  undefine buffer[fill];
end;

-- Put a write-back into the buffer: replace a buffered entry of the same
-- address, or take a free slot.
procedure enter_buffer(a : address_t; version : version_t);
var
  done : boolean;
begin
  done := false;
  if REPLACE_BUFFERED then
    for i : slot_t do
      if i < fill & buffer[i].address = a then
        cover "write-back replaces a buffered entry" true;
        buffer[i].version := version;
        done := true;
      end;
    end;
  end;
  if !done then
    assert fill < DEPTH "collision buffer overflow";
    buffer[fill].address := a;
    buffer[fill].version := version;
    fill := fill + 1;
  end;
end;

-- Sample a read on its address edge
procedure address_edge(source : source_t; a : address_t);
var
  hits : 0..DEPTH;
begin
  assert flights < 4 "more reads in flight than the model holds";
  flight[flights].source := source;
  flight[flights].address := a;
  flight[flights].sram := sram[a];
  flight[flights].hit := false;
  if HIT_AT_ADDRESS_EDGE then
    hits := 0;
    for i : slot_t do
      if i < fill & buffer[i].address = a then
        flight[flights].hit := true;
        flight[flights].buffered := buffer[i].version;
        hits := hits + 1;
      end;
    end;
    assert hits <= 1 "two buffer entries match one read";
  end;
  flights := flights + 1;
end;

-- Apply a write-back on an edge without a read
procedure write_back(w : address_t);
begin
  if REPLACE_BUFFERED & buffered(w) then
    enter_buffer(w, carried[w]);
  else
    sram[w] := carried[w];
  end;
  latest[w] := carried[w];
  pixel[w] := IDLE;
  undefine carried[w];
end;

-- Pipeline read, alone or colliding with the other pixel's write-back
ruleset a : address_t; collide : boolean do
rule "pipeline read"
  phase = SCANNING & pixel[a] = IDLE & (!collide | pixel[1 - a] = WRITING)
==>
begin
  address_edge(PIPELINE, a);
  pixel[a] := READING;
  if collide then
    cover "collision" true;
    enter_buffer(1 - a, carried[1 - a]);
    latest[1 - a] := carried[1 - a];
    pixel[1 - a] := IDLE;
    undefine carried[1 - a];
  end;
end;
end;

-- Drain read in pixel order, alone or colliding with a write-back
ruleset writer : address_t; collide : boolean do
rule "drain read"
  phase = DRAINING & drain_sent < 2
  & ((!collide & writer = 0) | (collide & pixel[writer] = WRITING))
==>
begin
  address_edge(DRAIN, drain_sent);
  drain_sent := drain_sent + 1;
  if collide then
    enter_buffer(writer, carried[writer]);
    latest[writer] := carried[writer];
    pixel[writer] := IDLE;
    undefine carried[writer];
  end;
end;
end;

ruleset w : address_t do
rule "write-back to a free bank"
  pixel[w] = WRITING
==>
begin
  write_back(w);
end;
end;

ruleset a : address_t do
rule "update done"
  pixel[a] = UPDATING
==>
begin
  pixel[a] := WRITING;
end;
end;

ruleset i : slot_t do
rule "retire entry"
  i < fill
==>
begin
  assert buffer[i].version = latest[buffer[i].address]
    "retired entry is older than the latest write-back";
  sram[buffer[i].address] := buffer[i].version;
  remove_entry(i);
  if fill > 0 then
    cover "entry retires while another stays" true;
  end;
end;
end;

-- Select read data: the oldest read, or a buffer hit ahead of it when hit data
-- has a shorter path than SRAM data
ruleset k : flight_slot_t do
rule "data select"
  k < flights & (k = 0 | (!HIT_SAME_LATENCY & flight[k].hit))
==>
var
  selected : flight_t;
  value : version_t;
begin
  selected := flight[k];
  for j : flight_slot_t do
    if j >= k & j + 1 < flights then
      flight[j] := flight[j + 1];
    end;
  end;
  flights := flights - 1;
  undefine flight[flights];

  -- Compare late when the hit is not taken on the address edge
  if !HIT_AT_ADDRESS_EDGE then
    for i : slot_t do
      if i < fill & buffer[i].address = selected.address then
        selected.hit := true;
        selected.buffered := buffer[i].version;
      end;
    end;
  end;
  if selected.hit then
    cover "read takes buffered data" true;
    value := selected.buffered;
  else
    value := selected.sram;
  end;

  switch selected.source
    case PIPELINE:
      switch pixel[selected.address]
        case READING:
          assert value = latest[selected.address]
            "read returns a value older than the latest write-back";
          pixel[selected.address] := UPDATING;
          carried[selected.address] := (value + 1) % VERSIONS;
        else
          error "read data for a pixel with no read outstanding";
      end;
    case DRAIN:
      assert selected.address = drain_replied "drain replies out of order";
      switch pixel[selected.address]
        case IDLE:
          assert value = latest[selected.address]
            "drain read returns a value older than the latest write-back";
        else
          error "drain read of a pixel whose update is still in the pipeline";
      end;
      drain_replied := drain_replied + 1;
      if drain_replied = 2 then
        phase := SCANNING;
        drain_sent := 0;
        drain_replied := 0;
      end;
  end;
end;
end;

rule "scan end"
  phase = SCANNING
==>
begin
  phase := ENDING;
end;

rule "drain start"
  phase = ENDING & (all_idle() | !DRAIN_WAITS_FOR_PIPELINE)
==>
begin
  phase := DRAINING;
end;

startstate "reset"
begin
  phase := SCANNING;
  for a : address_t do
    pixel[a] := IDLE;
    latest[a] := 0;
    sram[a] := 0;
  end;
  undefine carried;
  fill := 0;
  undefine buffer;
  flights := 0;
  undefine flight;
  drain_sent := 0;
  drain_replied := 0;
end;

liveness "store settles"
  fill = 0 & flights = 0 & all_idle() & phase = SCANNING;
