-- ============================================================================
--  playback_pipeline.m             Playback tracker pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
--  Sizes
-- ----------------------------------------------------------------------------

const
  TAGS     : 2;
  BEATS    : 4;
  BANKS    : 2;
  PORTS    : 2;
  DEPTH    : 2;
  SKID     : 4;
  PB_COUNT : 3;
  HOL_MAX  : 6;
  STRAYS   : true;

type
  Tag       : 0..TAGS-1;
  Beat      : 0..BEATS-1;
  BeatCount : 0..BEATS;
  Bank      : 0..BANKS-1;
  Address   : 0..(BEATS/BANKS)-1;
  Port      : 0..PORTS-1;
  Slot      : 0..DEPTH-1;
  SlotCount : 0..DEPTH;
  Order     : 0..PORTS*DEPTH-1;
  OrderCount: 0..PORTS*DEPTH;
  SkidSlot  : 0..SKID-1;
  SkidCount : 0..SKID;
  Unit      : 0..PB_COUNT-1;
  UnitCount : 0..PB_COUNT;
  Epoch     : 0..1;
  Age       : 0..HOL_MAX+1;
  Choice    : 0..2*TAGS;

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
    map      : array [Beat] of boolean;
  end;

  Request : record
    valid : boolean;
    unit  : Unit;
    tag   : Tag;
  end;

  Beat_In : record
    valid : boolean;
    tag   : Tag;
    live  : boolean;
    data  : Data;
  end;

  QueueEntry : record
    tag  : Tag;
    beat : Beat;
    data : Data;
  end;

  WriteQueue : record
    count : SlotCount;
    entry : array [Slot] of QueueEntry;
  end;

  AgeOrder : record
    count : OrderCount;
    port  : array [Order] of Port;
  end;

  BankOp : enum { Idle, Write, Read };

  BankRegister : record
    op      : BankOp;
    tag     : Tag;
    address : Address;
    last    : boolean;
    data    : Data;
  end;

  Output : record
    valid : boolean;
    last  : boolean;
    data  : Data;
  end;

  Skid : record
    count : SkidCount;
    entry : array [SkidSlot] of Output;
  end;

  DriveTag : record
    owed  : boolean;
    unit  : Unit;
    epoch : Epoch;
    sent  : BeatCount;
    port  : Port;
  end;

  HeadOfLine : record
    active : boolean;
    age    : Age;
    unit   : Unit;
    beat   : Beat;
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
  issued        : UnitCount;
  head          : UnitCount;
  next_beat     : Beat;
  epoch         : Epoch;
  tags          : array [Tag] of TagEntry;
  rdq           : Request;

  -- completion path
  cpl_ready     : array [Port] of boolean;
  in_reg        : array [Port] of Beat_In;
  queue         : array [Port] of array [Bank] of WriteQueue;
  age_order     : array [Bank] of AgeOrder;
  bank_reg      : array [Bank] of BankRegister;
  memory        : array [Bank] of array [Tag] of array [Address] of Data;

  -- read path
  sram_out      : Output;
  read_data     : Output;
  skid          : Skid;
  pb_reg        : Output;

  -- drives and playback sink
  drive         : array [Tag] of DriveTag;
  present       : array [Port] of Beat_In;
  sink_unit     : UnitCount;
  sink_beat     : Beat;
  sink_epoch    : Epoch;
  run_completed : boolean;
  hol           : HeadOfLine;

-- ----------------------------------------------------------------------------
--  Functions
-- ----------------------------------------------------------------------------

function bank_of(t : Tag; b : Beat) : Bank;
begin
  return (b + t) % BANKS;
end;

function address_of(b : Beat) : Address;
begin
  return b / BANKS;
end;

procedure clear_output(var o : Output);
begin
  o.valid := false;
  undefine o.last;
  undefine o.data;
end;

procedure clear_beat(var b : Beat_In);
begin
  b.valid := false;
  undefine b.tag;
  undefine b.live;
  undefine b.data;
end;

procedure free_tag(t : Tag);
begin
  tags[t].state := Free;
  undefine tags[t].unit;
  tags[t].received := 0;
  for b : Beat do
    tags[t].map[b] := false;
  end;
  for k : Bank do
    undefine memory[k][t];
  end;
end;

procedure push_queue(p : Port; k : Bank; e : QueueEntry);
begin
  assert queue[p][k].count < DEPTH "write queue overflow";
  queue[p][k].entry[queue[p][k].count] := e;
  queue[p][k].count := queue[p][k].count + 1;
  age_order[k].port[age_order[k].count] := p;
  age_order[k].count := age_order[k].count + 1;
end;

function pop_queue(p : Port; k : Bank) : QueueEntry;
var e     : QueueEntry;
    found : boolean;
begin
  e := queue[p][k].entry[0];
  for s : Slot do
    if s + 1 < queue[p][k].count then
      queue[p][k].entry[s] := queue[p][k].entry[s + 1];
    end;
  end;
  undefine queue[p][k].entry[queue[p][k].count - 1];
  queue[p][k].count := queue[p][k].count - 1;

  -- drop the oldest mark of this port
  found := false;
  for i : Order do
    if !found & i < age_order[k].count & age_order[k].port[i] = p then
      found := true;
    end;
    if found & i + 1 < age_order[k].count then
      age_order[k].port[i] := age_order[k].port[i + 1];
    end;
  end;
  undefine age_order[k].port[age_order[k].count - 1];
  age_order[k].count := age_order[k].count - 1;
  return e;
end;

procedure load_write(k : Bank; e : QueueEntry; var loaded : array [Bank] of boolean);
begin
  assert !loaded[k] "reorder bank accessed twice in one cycle";
  loaded[k] := true;
  bank_reg[k].op := Write;
  bank_reg[k].tag := e.tag;
  bank_reg[k].address := address_of(e.beat);
  undefine bank_reg[k].last;
  bank_reg[k].data := e.data;

  -- A beat of a dropped tag can leave its queue after the tag is freed.
  -- Its map bit is not set, or the next playback would read it.
  if tags[e.tag].state = Open then
    tags[e.tag].map[e.beat] := true;
  end;
end;

function beat_of_tag_in_flight(t : Tag) : boolean;
begin
  for p : Port do
    if (present[p].valid & present[p].tag = t)
       | (in_reg[p].valid & in_reg[p].tag = t) then
      return true;
    end;
  end;
  return false;
end;

function stray_presented(t : Tag) : boolean;
begin
  for p : Port do
    if present[p].valid & present[p].tag = t & present[p].data.stray then
      return true;
    end;
  end;
  return false;
end;

function choice_ok(p : Port; c : Choice; other : Choice) : boolean;
var t : Tag;
begin
  if c = 0 then
    return true;
  end;
  if present[p].valid | c = other then
    return false;
  end;
  if c <= TAGS then
    t := c - 1;
    return drive[t].owed & (drive[t].sent = 0 | drive[t].port = p);
  end;
  t := c - TAGS - 1;
  return STRAYS & !drive[t].owed & !beat_of_tag_in_flight(t)
         & (tags[t].state = Free | tags[t].state = Issued
            | tags[t].received = BEATS);
end;

function drained() : boolean;
begin
  return !sram_out.valid & !read_data.valid & skid.count = 0 & !pb_reg.valid
         & forall k : Bank do
             bank_reg[k].op = Idle & age_order[k].count = 0
           end;
end;

-- ----------------------------------------------------------------------------
--  One core_clk edge
-- ----------------------------------------------------------------------------

procedure cycle(c0, c1 : Choice; pb_ready, rdq_ready, toggle : boolean);
var
  choice       : array [Port] of Choice;
  accept       : array [Port] of boolean;
  pb_fire      : boolean;
  rdq_fire     : boolean;
  credit_ok    : boolean;
  old_tags     : array [Tag] of TagEntry;
  old_bank     : array [Bank] of BankRegister;
  old_in       : array [Port] of Beat_In;
  old_busy     : boolean;
  old_stopping : boolean;
  old_head     : UnitCount;
  head_tag     : Tag;
  head_valid   : boolean;
  loaded       : array [Bank] of boolean;
  reads        : 0..BANKS;
  t            : Tag;
  k            : Bank;
  n            : Beat;
  e            : QueueEntry;
  p_oldest     : Port;
  pending      : array [Port] of QueueEntry;
  to_queue     : array [Port] of boolean;
  rdata_taken  : boolean;
begin
  choice[0] := c0;
  choice[1] := c1;

  -- drives present beats
  for p : Port do
    if choice[p] != 0 then
      present[p].valid := true;
      present[p].live := false;
      if choice[p] <= TAGS then
        t := choice[p] - 1;
        present[p].tag := t;
        present[p].data.unit := drive[t].unit;
        present[p].data.beat := drive[t].sent;
        present[p].data.epoch := drive[t].epoch;
        present[p].data.stray := false;
        drive[t].port := p;
        drive[t].sent := drive[t].sent + 1;
        if drive[t].sent = BEATS then
          drive[t].owed := false;
          undefine drive[t].unit;
          undefine drive[t].epoch;
          drive[t].sent := 0;
          undefine drive[t].port;
        end;
      else
        present[p].tag := choice[p] - TAGS - 1;
        present[p].data.unit := 0;
        present[p].data.beat := 0;
        present[p].data.epoch := 0;
        present[p].data.stray := true;
      end;
    end;
  end;

  -- transfers at this edge
  for p : Port do
    accept[p] := present[p].valid & cpl_ready[p];
  end;
  pb_fire := pb_reg.valid & pb_ready;
  rdq_fire := rdq.valid & rdq_ready;

  credit_ok := (sram_out.valid ? 1 : 0) + (read_data.valid ? 1 : 0)
               + skid.count + (pb_reg.valid ? 1 : 0)
               + (exists b : Bank do bank_reg[b].op = Read end ? 1 : 0)
               < SKID + 1;

  old_tags := tags;
  old_bank := bank_reg;
  old_in := in_reg;
  old_busy := busy;
  old_stopping := stopping;
  old_head := head;
  head_valid := busy & head < PB_COUNT;
  if head_valid then
    head_tag := head % TAGS;
    head_valid := tags[head_tag].state = Open & tags[head_tag].unit = head;
  else
    undefine head_tag;
  end;

  -- head-of-line age
  if hol.active then
    if !pb_ready then
      hol.active := false;
      undefine hol.age;
      undefine hol.unit;
      undefine hol.beat;
    else
      hol.age := hol.age + 1;
      assert hol.age <= HOL_MAX "head-of-line beat later than 6 cycles";
    end;
  end;

  -- playback port and sink
  if pb_fire then
    assert !pb_reg.data.stray "stray beat played";
    assert pb_reg.data.epoch = sink_epoch "beat from an earlier playback";
    assert pb_reg.data.unit = sink_unit "unit out of order";
    assert pb_reg.data.beat = sink_beat "beat out of order";
    assert pb_reg.last = (sink_beat = BEATS - 1) "tlast misplaced";
    if sink_beat = BEATS - 1 then
      sink_unit := sink_unit + 1;
      sink_beat := 0;
    else
      sink_beat := sink_beat + 1;
    end;
    clear_output(pb_reg);
  end;

  -- skid FIFO, bypassed when empty
  rdata_taken := false;
  if !pb_reg.valid then
    if skid.count > 0 then
      pb_reg := skid.entry[0];
      for s : SkidSlot do
        if s + 1 < skid.count then
          skid.entry[s] := skid.entry[s + 1];
        end;
      end;
      clear_output(skid.entry[skid.count - 1]);
      skid.count := skid.count - 1;
    elsif read_data.valid then
      pb_reg := read_data;
      rdata_taken := true;
    end;
  end;
  if read_data.valid & !rdata_taken then
    assert skid.count < SKID "skid FIFO overflow";
    skid.entry[skid.count] := read_data;
    skid.count := skid.count + 1;
  end;

  if hol.active & pb_reg.valid & pb_reg.data.epoch = epoch
     & pb_reg.data.unit = hol.unit & pb_reg.data.beat = hol.beat then
    hol.active := false;
    undefine hol.age;
    undefine hol.unit;
    undefine hol.beat;
  end;

  -- read pipeline
  read_data := sram_out;
  clear_output(sram_out);
  reads := 0;
  for b : Bank do
    if old_bank[b].op = Read then
      reads := reads + 1;
      sram_out.valid := true;
      sram_out.last := old_bank[b].last;
      sram_out.data := memory[b][old_bank[b].tag][old_bank[b].address];
      undefine memory[b][old_bank[b].tag][old_bank[b].address];
    end;
  end;
  assert reads <= 1 "two playback reads in one cycle";

  -- SRAM writes
  for b : Bank do
    if old_bank[b].op = Write & tags[old_bank[b].tag].state = Open then
      assert old_bank[b].data.unit = tags[old_bank[b].tag].unit
             & old_bank[b].data.epoch = epoch "stale write into a reused tag";
      memory[b][old_bank[b].tag][old_bank[b].address] := old_bank[b].data;
    end;
    bank_reg[b].op := Idle;
    undefine bank_reg[b].tag;
    undefine bank_reg[b].address;
    undefine bank_reg[b].last;
    undefine bank_reg[b].data;
    loaded[b] := false;
  end;

  -- release loop
  if head_valid & credit_ok then
    if tags[head_tag].map[next_beat] then
      k := bank_of(head_tag, next_beat);
      assert !loaded[k] "reorder bank accessed twice in one cycle";
      loaded[k] := true;
      bank_reg[k].op := Read;
      bank_reg[k].tag := head_tag;
      bank_reg[k].address := address_of(next_beat);
      bank_reg[k].last := next_beat = BEATS - 1;
      undefine bank_reg[k].data;
      if next_beat = BEATS - 1 then
        tags[head_tag].state := Free;
        undefine tags[head_tag].unit;
        tags[head_tag].received := 0;
        for b : Beat do
          tags[head_tag].map[b] := false;
        end;
        head := head + 1;
        next_beat := 0;
      else
        next_beat := next_beat + 1;
      end;
    end;
  end;

  -- queued beats of the head tag
  if head_valid then
    for b : Bank do
      for i : Order do
        if !loaded[b] & i < age_order[b].count then
          p_oldest := age_order[b].port[i];
          if queue[p_oldest][b].count > 0
             & queue[p_oldest][b].entry[0].tag = head_tag then
            e := pop_queue(p_oldest, b);
            load_write(b, e, loaded);
          end;
        end;
      end;
    end;
  end;

  -- completion beats from the input registers
  for p : Port do
    to_queue[p] := false;
    if old_in[p].valid then
      t := old_in[p].tag;
      if old_in[p].live
         & (old_tags[t].state = Open | old_tags[t].state = Dropping)
         & old_tags[t].received < BEATS then
        assert !old_in[p].data.stray "stray beat taken as unit data";
        assert old_in[p].data.unit = old_tags[t].unit
               & old_in[p].data.epoch = epoch
               & old_in[p].data.beat = old_tags[t].received
               "completion beat on the wrong tag";
        n := old_tags[t].received;
        tags[t].received := n + 1;
        if old_tags[t].state = Open then
          pending[p].tag := t;
          pending[p].beat := n;
          pending[p].data := old_in[p].data;
          k := bank_of(t, n);
          if head_valid & t = head_tag & !loaded[k] then
            load_write(k, pending[p], loaded);
          else
            to_queue[p] := true;
          end;
        elsif tags[t].received = BEATS then
          free_tag(t);
        end;
      else
        assert old_in[p].data.stray "unit beat dropped as stray";
      end;
    end;
  end;

  -- other queued beats, oldest first
  for b : Bank do
    if !loaded[b] & age_order[b].count > 0 then
      p_oldest := age_order[b].port[0];
      e := pop_queue(p_oldest, b);
      load_write(b, e, loaded);
    end;
  end;

  -- queue the beats that did not bypass
  for p : Port do
    if to_queue[p] then
      push_queue(p, bank_of(pending[p].tag, pending[p].beat), pending[p]);
    end;
  end;

  -- input registers
  for p : Port do
    if accept[p] then
      in_reg[p] := present[p];
      in_reg[p].live := old_tags[present[p].tag].state = Open
                        | old_tags[present[p].tag].state = Dropping;

      if !present[p].data.stray & old_tags[present[p].tag].state = Open
         & present[p].data.epoch = epoch
         & present[p].data.unit = sink_unit
         & present[p].data.beat = sink_beat & pb_ready then
        assert !hol.active "two head-of-line beats";
        hol.active := true;
        hol.age := 0;
        hol.unit := present[p].data.unit;
        hol.beat := present[p].data.beat;
      end;
      clear_beat(present[p]);
    else
      clear_beat(in_reg[p]);
    end;
  end;

  -- read requests
  if rdq_fire then
    t := rdq.tag;
    assert !drive[t].owed "tag issued while its last unit is owed";
    assert tags[t].state = Issued "request for a tag not held";
    drive[t].owed := true;
    drive[t].unit := rdq.unit;
    drive[t].epoch := epoch;
    drive[t].sent := 0;
    undefine drive[t].port;
    tags[t].state := old_stopping ? Dropping : Open;
    tags[t].received := 0;
    rdq.valid := false;
    undefine rdq.unit;
    undefine rdq.tag;
  end;
  if old_busy & !old_stopping & !rdq.valid & issued < PB_COUNT
     & old_tags[issued % TAGS].state = Free then
    t := issued % TAGS;
    tags[t].state := Issued;
    tags[t].unit := issued;
    rdq.valid := true;
    rdq.unit := issued;
    rdq.tag := t;
    issued := issued + 1;
  end;

  -- start
  if pb_en & start_pending & !old_busy then
    start_pending := false;
    busy := true;
    stopping := false;
    issued := 0;
    head := 0;
    next_beat := 0;
    epoch := 1 - epoch;
    run_completed := false;
    assert sink_beat = 0 "previous playback ended inside a unit";
    sink_unit := 0;
    sink_epoch := epoch;
  end;

  -- PB_EN written
  if toggle then
    pb_en := !pb_en;
    start_pending := pb_en;
    if !pb_en & busy & !stopping then
      stopping := true;
      run_completed := false;
      if hol.active & !(hol.unit = head & next_beat > 0) then
        hol.active := false;
        undefine hol.age;
        undefine hol.unit;
        undefine hol.beat;
      end;
      for u : Tag do
        if tags[u].state = Open
           & !(tags[u].unit = head & next_beat > 0) then
          tags[u].state := Dropping;
          if tags[u].received = BEATS then
            free_tag(u);
          end;
        end;
      end;
    end;
  end;

  -- done and stop drain
  if busy & !stopping & head = PB_COUNT & drained() then
    busy := false;
    run_completed := true;
  elsif busy & stopping & !rdq.valid & drained()
        & forall u : Tag do tags[u].state = Free end then
    busy := false;
    stopping := false;
  end;

  -- completion ready, counting the beat in the input register and the
  -- one that may be accepted at the next edge
  for p : Port do
    cpl_ready[p] := busy
      & forall b : Bank do
          queue[p][b].count + (in_reg[p].valid ? 1 : 0) + 1 <= DEPTH
        end;
  end;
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
  undefine memory;
  rdq.valid := false;
  undefine rdq.unit;
  undefine rdq.tag;
  for p : Port do
    cpl_ready[p] := false;
    clear_beat(in_reg[p]);
    clear_beat(present[p]);
    for k : Bank do
      queue[p][k].count := 0;
      undefine queue[p][k].entry;
    end;
  end;
  for k : Bank do
    age_order[k].count := 0;
    undefine age_order[k].port;
    bank_reg[k].op := Idle;
    undefine bank_reg[k].tag;
    undefine bank_reg[k].address;
    undefine bank_reg[k].last;
    undefine bank_reg[k].data;
  end;
  clear_output(sram_out);
  clear_output(read_data);
  clear_output(pb_reg);
  skid.count := 0;
  for s : SkidSlot do
    clear_output(skid.entry[s]);
  end;
  sink_unit := 0;
  sink_beat := 0;
  sink_epoch := 0;
  run_completed := true;
  hol.active := false;
  undefine hol.age;
  undefine hol.unit;
  undefine hol.beat;
end;

-- ----------------------------------------------------------------------------
--  Inputs of one cycle
-- ----------------------------------------------------------------------------

ruleset c0 : Choice; c1 : Choice; pb_ready : boolean; rdq_ready : boolean;
        toggle : boolean do
  rule "cycle"
    choice_ok(0, c0, c1) & choice_ok(1, c1, c0)
    & (rdq_ready -> (rdq.valid & !stray_presented(rdq.tag)
                     & c0 != rdq.tag + TAGS + 1 & c1 != rdq.tag + TAGS + 1))
  ==>
  begin
    cycle(c0, c1, pb_ready, rdq_ready, toggle);
  end;
end;

-- ----------------------------------------------------------------------------
--  Properties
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

invariant "drive and tracker agree on owed tags"
  forall t : Tag do
    drive[t].owed ->
      ((tags[t].state = Open | tags[t].state = Dropping)
       & tags[t].unit = drive[t].unit & drive[t].epoch = epoch)
  end;

invariant "idle means drained"
  !busy ->
    (!rdq.valid & drained() & sink_beat = 0
     & forall t : Tag do tags[t].state = Free & !drive[t].owed end);

invariant "sink follows the tracker"
  busy -> (sink_epoch = epoch & sink_unit <= head);

invariant "completion ready low while idle"
  !busy -> forall p : Port do !cpl_ready[p] end;

liveness "playback can always drain"
  !busy;

liveness "a full playback can always follow"
  !busy & run_completed;
