-- ============================================================================
--  playback_protocol.m             Playback tag and reorder messages
-- ============================================================================

-- ----------------------------------------------------------------------------
--  Sizes
-- ----------------------------------------------------------------------------

const
  TAGS       : 3;
  BEATS      : 4;
  PORTS      : 2;
  MAX_UNITS  : 4;

  -- A stray may still be in flight when its tag is taken again on rdq.
  -- Left false, because the drive cannot tell such a beat from the new
  -- unit's first beat (see the findings).
  LATE_STRAY : false;

type
  Tag       : 0..TAGS-1;
  Beat      : 0..BEATS-1;
  BeatCount : 0..BEATS;
  Port      : 0..PORTS-1;
  Unit      : 0..MAX_UNITS-1;
  UnitCount : 0..MAX_UNITS;
  Epoch     : 0..1;

  Data : record
    unit  : Unit;
    beat  : Beat;
    epoch : Epoch;
    stray : boolean;
  end;

  TagState : enum { Free, Issued, Open, Dropping };

  TagEntry : record
    state    : TagState;
    unit     : Unit;
    received : BeatCount;
    store    : array [Beat] of Data;
  end;

  Request : record
    valid : boolean;
    unit  : Unit;
    tag   : Tag;
  end;

  Completion : record
    valid : boolean;
    tag   : Tag;
    data  : Data;
  end;

  Output : record
    valid : boolean;
    last  : boolean;
    data  : Data;
  end;

  DriveTag : record
    owed  : boolean;
    unit  : Unit;
    epoch : Epoch;
    sent  : BeatCount;
    port  : Port;
  end;

-- ----------------------------------------------------------------------------
--  State
-- ----------------------------------------------------------------------------

var
  -- control register
  pb_en         : boolean;
  start_pending : boolean;

  -- tracker
  busy          : boolean;
  stopping      : boolean;
  pb_count      : UnitCount;
  issued        : UnitCount;
  head          : UnitCount;
  next_beat     : Beat;
  epoch         : Epoch;
  tags          : array [Tag] of TagEntry;
  rdq           : Request;
  pb            : Output;

  -- drives and completion ports
  drive         : array [Tag] of DriveTag;
  cpl           : array [Port] of Completion;

  -- playback sink
  sink_unit     : UnitCount;
  sink_beat     : Beat;
  sink_epoch    : Epoch;
  run_completed : boolean;

-- ----------------------------------------------------------------------------
--  Functions
-- ----------------------------------------------------------------------------

procedure free_tag(t : Tag);
begin
  tags[t].state := Free;
  undefine tags[t].unit;
  tags[t].received := 0;
  undefine tags[t].store;
end;

function stray_in_flight(t : Tag) : boolean;
begin
  for p : Port do
    if cpl[p].valid & cpl[p].tag = t & cpl[p].data.stray then
      return true;
    end;
  end;
  return false;
end;

function head_tag_started(t : Tag) : boolean;
begin
  return tags[t].state = Open & tags[t].unit = head & next_beat > 0;
end;

-- ----------------------------------------------------------------------------
--  Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  pb_en := false;
  start_pending := false;
  busy := false;
  stopping := false;
  pb_count := 0;
  issued := 0;
  head := 0;
  next_beat := 0;
  epoch := 0;
  for t : Tag do
    free_tag(t);
    drive[t].owed := false;
    undefine drive[t].unit;
    undefine drive[t].epoch;
    drive[t].sent := 0;
    undefine drive[t].port;
  end;
  rdq.valid := false;
  undefine rdq.unit;
  undefine rdq.tag;
  pb.valid := false;
  undefine pb.last;
  undefine pb.data;
  for p : Port do
    cpl[p].valid := false;
    undefine cpl[p].tag;
    undefine cpl[p].data;
  end;
  sink_unit := 0;
  sink_beat := 0;
  sink_epoch := 0;
  run_completed := true;
end;

-- ----------------------------------------------------------------------------
--  Software
-- ----------------------------------------------------------------------------

rule "PB_EN 0 to 1"
  !pb_en
==>
begin
  pb_en := true;
  start_pending := true;
end;

rule "PB_EN 1 to 0"
  pb_en
==>
begin
  pb_en := false;
  start_pending := false;

  -- stop
  if busy & !stopping then
    stopping := true;
    run_completed := false;
    for t : Tag do
      if tags[t].state = Open & !head_tag_started(t) then
        tags[t].state := Dropping;
        undefine tags[t].store;
        if tags[t].received = BEATS then
          free_tag(t);
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
--  Tracker
-- ----------------------------------------------------------------------------

-- A start written while an earlier playback still drains waits for it.
ruleset count : 1..MAX_UNITS do
  rule "start"
    pb_en & start_pending & !busy
  ==>
  begin
    start_pending := false;
    busy := true;
    stopping := false;
    pb_count := count;
    issued := 0;
    head := 0;
    next_beat := 0;
    epoch := 1 - epoch;
    run_completed := false;

    assert sink_beat = 0 "previous playback ended inside a unit";
    sink_unit := 0;
    sink_epoch := epoch;
  end;
end;

rule "issue read"
  busy & !stopping & !rdq.valid & issued < pb_count
  & tags[issued % TAGS].state = Free
==>
var t : Tag;
begin
  t := issued % TAGS;
  tags[t].state := Issued;
  tags[t].unit := issued;
  rdq.valid := true;
  rdq.unit := issued;
  rdq.tag := t;
  issued := issued + 1;
end;

ruleset p : Port do
  rule "accept completion"
    cpl[p].valid
  ==>
  var t : Tag;
      d : Data;
  begin
    t := cpl[p].tag;
    d := cpl[p].data;
    cpl[p].valid := false;
    undefine cpl[p].tag;
    undefine cpl[p].data;

    if (tags[t].state = Open | tags[t].state = Dropping)
       & tags[t].received < BEATS then
      assert !d.stray "stray beat taken as unit data";
      assert d.unit = tags[t].unit & d.epoch = epoch
             & d.beat = tags[t].received "completion beat on the wrong tag";
      if tags[t].state = Open then
        tags[t].store[tags[t].received] := d;
      end;
      tags[t].received := tags[t].received + 1;
      if tags[t].state = Dropping & tags[t].received = BEATS then
        free_tag(t);
      end;
    else
      assert d.stray "unit beat dropped as stray";
    end;
  end;
end;

rule "release beat"
  busy & !pb.valid & head < pb_count
  & tags[head % TAGS].state = Open
  & tags[head % TAGS].received > next_beat
==>
var t : Tag;
begin
  t := head % TAGS;
  assert tags[t].unit = head "head tag owned by another unit";
  pb.valid := true;
  pb.data := tags[t].store[next_beat];
  pb.last := next_beat = BEATS - 1;

  if next_beat = BEATS - 1 then
    free_tag(t);
    head := head + 1;
    next_beat := 0;
  else
    next_beat := next_beat + 1;
  end;
end;

rule "done"
  busy & !stopping & head = pb_count & !pb.valid
==>
begin
  for t : Tag do
    assert tags[t].state = Free "tag held after the last unit";
  end;
  busy := false;
  run_completed := true;
end;

rule "stop drained"
  busy & stopping & !rdq.valid & !pb.valid
  & forall t : Tag do tags[t].state = Free end
==>
begin
  busy := false;
  stopping := false;
end;

-- ----------------------------------------------------------------------------
--  Drives
-- ----------------------------------------------------------------------------

-- Tag reuse is blocked while a stray for the tag is still on a port unless
-- LATE_STRAY is set.
rule "take read request"
  rdq.valid & (LATE_STRAY | !stray_in_flight(rdq.tag))
==>
var t : Tag;
begin
  t := rdq.tag;
  assert !drive[t].owed "tag issued while its last unit is owed";
  assert tags[t].state = Issued "request for a tag not held";

  drive[t].owed := true;
  drive[t].unit := rdq.unit;
  drive[t].epoch := epoch;
  drive[t].sent := 0;
  undefine drive[t].port;

  if stopping then
    tags[t].state := Dropping;
  else
    tags[t].state := Open;
  end;
  tags[t].received := 0;

  rdq.valid := false;
  undefine rdq.unit;
  undefine rdq.tag;
end;

ruleset t : Tag; p : Port do
  rule "send completion beat"
    drive[t].owed & !cpl[p].valid
    & (drive[t].sent = 0 | drive[t].port = p)
  ==>
  begin
    cpl[p].valid := true;
    cpl[p].tag := t;
    cpl[p].data.unit := drive[t].unit;
    cpl[p].data.beat := drive[t].sent;
    cpl[p].data.epoch := drive[t].epoch;
    cpl[p].data.stray := false;

    drive[t].port := p;
    drive[t].sent := drive[t].sent + 1;
    if drive[t].sent = BEATS then
      drive[t].owed := false;
      undefine drive[t].unit;
      undefine drive[t].epoch;
      drive[t].sent := 0;
      undefine drive[t].port;
    end;
  end;

  -- A stray is sent only once every beat of the tag's last use is counted.
  rule "send stray beat"
    !drive[t].owed & !cpl[p].valid
    & (tags[t].state = Free | tags[t].state = Issued
       | tags[t].received = BEATS)
    & forall q : Port do !(cpl[q].valid & cpl[q].tag = t) end
  ==>
  begin
    cpl[p].valid := true;
    cpl[p].tag := t;
    cpl[p].data.unit := 0;
    cpl[p].data.beat := 0;
    cpl[p].data.epoch := 0;
    cpl[p].data.stray := true;
  end;
end;

-- ----------------------------------------------------------------------------
--  Playback sink
-- ----------------------------------------------------------------------------

rule "take playback beat"
  pb.valid
==>
begin
  assert !pb.data.stray "stray beat played";
  assert pb.data.epoch = sink_epoch "beat from an earlier playback";
  assert pb.data.unit = sink_unit "unit out of order";
  assert pb.data.beat = sink_beat "beat out of order";
  assert pb.last = (sink_beat = BEATS - 1) "tlast misplaced";

  if sink_beat = BEATS - 1 then
    sink_unit := sink_unit + 1;
    sink_beat := 0;
  else
    sink_beat := sink_beat + 1;
  end;

  pb.valid := false;
  undefine pb.last;
  undefine pb.data;
end;

-- ----------------------------------------------------------------------------
--  Ownership
-- ----------------------------------------------------------------------------

invariant "tag owned by its ring unit"
  forall t : Tag do
    tags[t].state != Free ->
      (tags[t].unit % TAGS = t & tags[t].unit >= head & tags[t].unit < issued)
  end;

invariant "every unit in flight holds its tag"
  (busy & !stopping) ->
    forall u : Unit do
      (u >= head & u < issued) ->
        (tags[u % TAGS].state != Free & tags[u % TAGS].unit = u)
    end;

invariant "at most TAGS units outstanding"
  issued - head <= TAGS;

invariant "drive and tracker agree on owed tags"
  forall t : Tag do
    drive[t].owed ->
      ((tags[t].state = Open | tags[t].state = Dropping)
       & tags[t].unit = drive[t].unit & drive[t].epoch = epoch)
  end;

invariant "idle means drained"
  !busy ->
    (!rdq.valid & !pb.valid & sink_beat = 0
     & forall t : Tag do tags[t].state = Free & !drive[t].owed end);

invariant "sink follows the tracker"
  busy -> (sink_epoch = epoch & sink_unit <= head);

-- ----------------------------------------------------------------------------
--  Progress
-- ----------------------------------------------------------------------------

liveness "playback can always drain"
  !busy;

liveness "a full playback can always follow"
  !busy & run_completed;
