-- ============================================================================
-- kvc_messages.m
-- Port messages on one token slot and scale word
-- ============================================================================

-- One group of one token slot, its byte in one side-table word and the block
-- table entry of its page. Every step is one message or one internal action,
-- taken in any order the rules allow. Writes, reads and DMA requests are
-- served in order per port. Budgets bound the traffic, so every run ends, and
-- a state with work left and no enabled rule is a deadlock.

const
  WRITES        : 2;
  READS         : 2;
  DMAS          : 2;
  APB_ACCESSES  : 2;
  CORE_RESETS   : 1;
  APB_RESETS    : 1;

  HELD_READ_QUIET : true;   -- a read held in R1 makes no macro request
  COUNT_DROPPED   : true;   -- a dropped write counts as merged
  DMA_WAITS_DIRTY : true;   -- DMA scale access waits for a dirty MR
  DMA_MR_UPDATE   : true;   -- DMA scale write loads or clears MR's copy
  CORE_BOUND      : true;   -- a latched APB access ends before the next request
  DMA_ORDERED     : true;   -- a DMA request waits for the writes accepted before it

  FILL_VERSION    : 7;

type
  version_t : 0..7;
  count_t   : 0..WRITES;
  tag_t     : 0..READS;
  dma_tag_t : 0..DMAS;
  apb_id_t  : 0..APB_ACCESSES;

  translation_t : enum { TR_EMPTY, TR_MAPPED, TR_UNMAPPED };
  read_phase_t  : enum { RD_R1, RD_MAPPED, RD_UNMAPPED, RD_DONE };
  dma_kind_t    : enum { FILL_DATA, FILL_SCALE, SPILL_DATA, SPILL_SCALE };
  apb_phase_t   : enum { APB_IDLE, APB_REQUEST, APB_RELEASE };
  bridge_t      : enum { BRIDGE_IDLE, BRIDGE_BUSY, BRIDGE_ACK };

  write_t : record
    valid      : boolean;
    version    : version_t;
    translated : boolean;
    mapped     : boolean;
  end;

  read_t : record
    valid         : boolean;
    tag           : tag_t;
    phase         : read_phase_t;
    data          : version_t;
    scale         : version_t;
    failed        : boolean;
    unchecked     : boolean;
  end;

  dma_t : record
    valid : boolean;
    tag   : dma_tag_t;
    kind  : dma_kind_t;
    need  : count_t;
    floor : version_t;
    done  : boolean;
    data  : version_t;
  end;

var
  -- block table and translation registers
  mapped          : boolean;
  write_tr        : translation_t;
  read_tr         : translation_t;

  -- write pipeline, skid buffer to W5
  write_queue     : array [0..1] of write_t;
  accepted        : count_t;
  merged          : count_t;

  -- storage
  bank            : version_t;
  scale_macro     : version_t;
  mr_valid        : boolean;
  mr_dirty        : boolean;
  mr_scale        : version_t;

  -- read pipeline and response buffer
  read_queue      : array [0..1] of read_t;

  -- DMA request queue
  dma_queue       : array [0..1] of dma_t;

  -- APB side and core side of the handshake
  apb_phase       : apb_phase_t;
  apb_id          : apb_id_t;
  apb_value       : boolean;
  request         : boolean;
  request_sync    : boolean;
  bridge          : bridge_t;
  bridge_id       : apb_id_t;
  bridge_value    : boolean;
  acknowledge     : boolean;
  acknowledge_sync: boolean;
  core_reset_sync : boolean;

  -- reset state
  core_in_reset   : boolean;

  -- environment
  writes_left     : 0..WRITES;
  reads_left      : 0..READS;
  dmas_left       : 0..DMAS;
  apb_left        : 0..APB_ACCESSES;
  core_resets_left: 0..CORE_RESETS;
  apb_resets_left : 0..APB_RESETS;
  next_version    : version_t;
  read_tag_sent   : tag_t;
  read_tag_seen   : tag_t;
  dma_tag_sent    : dma_tag_t;
  dma_tag_seen    : dma_tag_t;

  -- reference values
  latest_data     : version_t;
  latest_scale    : version_t;
  scale_lost      : boolean;
  mixed           : boolean;
  acknowledge_id  : apb_id_t;
  acknowledge_sync_id : apb_id_t;
  dropped         : count_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function WriteCount() : count_t;
var
  n : count_t;
begin
  n := 0;
  for i : 0..1 do
    if write_queue[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function ReadCount() : tag_t;
var
  n : tag_t;
begin
  n := 0;
  for i : 0..1 do
    if read_queue[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function DmaCount() : dma_tag_t;
var
  n : dma_tag_t;
begin
  n := 0;
  for i : 0..1 do
    if dma_queue[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function YoungestScale() : version_t;
begin
  if mr_valid then
    return mr_scale;
  endif;
  return scale_macro;
end;

-- the read in R1 waits for every write of its group in flight
function ReadHeld() : boolean;
begin
  return WriteCount() > 0;
end;

-- the block table serves read translation first
function ReadWantsTable() : boolean;
begin
  if !read_queue[0].valid then
    return false;
  endif;
  if read_queue[0].phase != RD_R1 | read_tr != TR_EMPTY then
    return false;
  endif;
  return !ReadHeld() | !HELD_READ_QUIET;
end;

function WriteWantsTable() : boolean;
begin
  return write_queue[0].valid & !write_queue[0].translated & write_tr = TR_EMPTY;
end;

procedure ClearWrite(i : 0..1);
begin
  write_queue[i].valid := false;
  undefine write_queue[i].version;
  undefine write_queue[i].translated;
  undefine write_queue[i].mapped;
end;

procedure ClearRead(i : 0..1);
begin
  read_queue[i].valid := false;
  undefine read_queue[i].tag;
  undefine read_queue[i].phase;
  undefine read_queue[i].data;
  undefine read_queue[i].scale;
  undefine read_queue[i].failed;
  undefine read_queue[i].unchecked;
end;

procedure ClearDma(i : 0..1);
begin
  dma_queue[i].valid := false;
  undefine dma_queue[i].tag;
  undefine dma_queue[i].kind;
  undefine dma_queue[i].need;
  undefine dma_queue[i].floor;
  undefine dma_queue[i].done;
  undefine dma_queue[i].data;
end;

procedure PopWrite();
begin
  write_queue[0] := write_queue[1];
  ClearWrite(1);
end;

procedure PopRead();
begin
  read_queue[0] := read_queue[1];
  ClearRead(1);
end;

procedure PopDma();
begin
  dma_queue[0] := dma_queue[1];
  ClearDma(1);
end;

procedure CountMerged();
begin
  if merged < WRITES then
    merged := merged + 1;
  endif;
end;

-- idle APB registers and acknowledge tags
procedure Tidy();
begin
  if apb_phase = APB_IDLE & !request & !request_sync & bridge = BRIDGE_IDLE then
    apb_id    := 0;
    apb_value := true;
  endif;
  if !acknowledge then
    acknowledge_id := 0;
  endif;
  if !acknowledge_sync then
    acknowledge_sync_id := 0;
  endif;
end;

procedure CoreReset();
begin
  core_in_reset := true;
  ClearWrite(0);
  ClearWrite(1);
  ClearRead(0);
  ClearRead(1);
  ClearDma(0);
  ClearDma(1);
  write_tr    := TR_EMPTY;
  read_tr     := TR_EMPTY;
  accepted    := 0;
  merged      := 0;
  bridge      := BRIDGE_IDLE;
  undefine bridge_id;
  undefine bridge_value;
  acknowledge := false;
  Tidy();

  -- dirty scale bytes and writes in flight are lost
  if mr_valid & mr_dirty then
    scale_lost := true;
  endif;
  mr_valid := false;
  mr_dirty := false;
  undefine mr_scale;

  -- the ports forget what they had outstanding
  read_tag_seen := read_tag_sent;
  dma_tag_seen  := dma_tag_sent;
end;

-- ============================================================================
-- Write port
-- ============================================================================

rule "write accepted"
  writes_left > 0 & !core_in_reset & WriteCount() < 2
==>
var
  i : 0..1;
begin
  i := WriteCount();
  write_queue[i].valid      := true;
  write_queue[i].version    := next_version;
  write_queue[i].translated := false;
  undefine write_queue[i].mapped;
  next_version := next_version + 1;
  writes_left  := writes_left - 1;
  if accepted < WRITES then
    accepted := accepted + 1;
  endif;
endrule;

rule "write translated"
  !core_in_reset & write_queue[0].valid & !write_queue[0].translated
  & (write_tr != TR_EMPTY | !ReadWantsTable())
==>
begin
  write_queue[0].translated := true;
  if write_tr = TR_EMPTY then
    write_queue[0].mapped := mapped;
    if mapped then
      write_tr := TR_MAPPED;
    else
      write_tr := TR_UNMAPPED;
    endif;
  else
    write_queue[0].mapped := write_tr = TR_MAPPED;
  endif;
endrule;

rule "write committed or dropped"
  !core_in_reset & write_queue[0].valid & write_queue[0].translated
==>
begin
  if write_queue[0].mapped then
    bank := write_queue[0].version;
    mr_scale := write_queue[0].version;
    mr_valid := true;
    mr_dirty := true;
    latest_data  := write_queue[0].version;
    latest_scale := write_queue[0].version;
    scale_lost   := false;
    mixed        := false;
    CountMerged();
  else
    if dropped < WRITES then
      dropped := dropped + 1;
    endif;
    if COUNT_DROPPED then
      CountMerged();
    endif;
  endif;
  PopWrite();
endrule;

rule "merge register written back"
  !core_in_reset & mr_valid & mr_dirty
==>
begin
  scale_macro := mr_scale;
  mr_dirty    := false;
endrule;

-- ============================================================================
-- Read port
-- ============================================================================

rule "read accepted"
  reads_left > 0 & !core_in_reset & ReadCount() < 2
==>
var
  i : 0..1;
begin
  i := ReadCount();
  read_queue[i].valid         := true;
  read_queue[i].tag           := read_tag_sent;
  read_queue[i].phase         := RD_R1;
  read_tag_sent := read_tag_sent + 1;
  reads_left    := reads_left - 1;
endrule;

rule "read translated"
  !core_in_reset & read_queue[0].valid & read_queue[0].phase = RD_R1 & !ReadHeld()
==>
var
  hit : boolean;
begin
  if read_tr = TR_EMPTY then
    hit := mapped;
    if mapped then
      read_tr := TR_MAPPED;
    else
      read_tr := TR_UNMAPPED;
    endif;
  else
    hit := read_tr = TR_MAPPED;
  endif;
  if hit then
    read_queue[0].phase := RD_MAPPED;
  else
    read_queue[0].phase := RD_UNMAPPED;
  endif;
endrule;

-- data, scale selection and response buffer write in one step
rule "read sampled"
  !core_in_reset & read_queue[0].valid
  & (read_queue[0].phase = RD_MAPPED | read_queue[0].phase = RD_UNMAPPED)
==>
begin
  if read_queue[0].phase = RD_MAPPED then
    read_queue[0].data      := bank;
    read_queue[0].scale     := YoungestScale();
    read_queue[0].failed    := false;
    read_queue[0].unchecked := scale_lost;
  else
    read_queue[0].data      := 0;
    read_queue[0].scale     := 0;
    read_queue[0].failed    := true;
    read_queue[0].unchecked := true;
  endif;
  read_queue[0].phase := RD_DONE;

  -- newest committed data and the scale merged with it
  if !read_queue[0].unchecked then
    assert read_queue[0].scale = latest_scale "read returned a stale scale";
    assert read_queue[0].data  = latest_data  "read returned stale data";
    assert mixed | read_queue[0].scale = read_queue[0].data "read paired data and scale of different writes";
  endif;
endrule;

rule "read response taken"
  read_queue[0].valid & read_queue[0].phase = RD_DONE & !core_in_reset
==>
begin
  if read_tag_seen = read_tag_sent then
    error "read response with no read outstanding";
  endif;
  assert read_queue[0].tag = read_tag_seen "read response out of request order";
  read_tag_seen := read_tag_seen + 1;
  PopRead();
endrule;


-- ============================================================================
-- DMA port
-- ============================================================================

ruleset kind : dma_kind_t do
  rule "DMA request accepted"
    dmas_left > 0 & !core_in_reset & DmaCount() < 2
  ==>
  var
    i : 0..1;
  begin
    i := DmaCount();
    dma_queue[i].valid := true;
    dma_queue[i].tag   := dma_tag_sent;
    dma_queue[i].kind  := kind;
    if DMA_ORDERED then
      dma_queue[i].need := accepted;
    else
      dma_queue[i].need := 0;
    endif;
    dma_queue[i].floor := next_version - 1;
    dma_queue[i].done  := false;
    undefine dma_queue[i].data;
    dma_tag_sent := dma_tag_sent + 1;
    dmas_left    := dmas_left - 1;
  endrule;
endruleset;

rule "DMA request served"
  !core_in_reset & dma_queue[0].valid & !dma_queue[0].done
  & merged >= dma_queue[0].need
  & !(DMA_WAITS_DIRTY & mr_valid & mr_dirty
      & (dma_queue[0].kind = FILL_SCALE | dma_queue[0].kind = SPILL_SCALE))
==>
begin
  for i : 0..1 do
    if write_queue[i].valid then
      assert write_queue[i].version > dma_queue[0].floor "DMA request overtook a write accepted before it";
    endif;
  endfor;

  switch dma_queue[0].kind
  case FILL_DATA:
    bank         := FILL_VERSION;
    latest_data  := FILL_VERSION;
    mixed        := true;
    dma_queue[0].data := 0;
  case FILL_SCALE:
    scale_macro  := FILL_VERSION;
    latest_scale := FILL_VERSION;
    scale_lost   := false;
    mixed        := true;
    if mr_valid & DMA_MR_UPDATE then
      mr_scale := FILL_VERSION;
    endif;
    dma_queue[0].data := 0;
  case SPILL_DATA:
    dma_queue[0].data := bank;
    assert bank = latest_data "DMA spill missed an earlier write";
  case SPILL_SCALE:
    dma_queue[0].data := scale_macro;
    if !scale_lost then
      assert scale_macro = latest_scale "DMA spill read a stale scale";
    endif;
  endswitch;
  dma_queue[0].done := true;
endrule;

rule "DMA response taken"
  !core_in_reset & dma_queue[0].valid & dma_queue[0].done
==>
begin
  if dma_tag_seen = dma_tag_sent then
    error "DMA response with no request outstanding";
  endif;
  assert dma_queue[0].tag = dma_tag_seen "DMA response out of request order";
  dma_tag_seen := dma_tag_seen + 1;
  PopDma();
endrule;

-- ============================================================================
-- APB handshake and block table writes
-- ============================================================================

ruleset value : boolean do
  rule "APB block table write starts"
    apb_left > 0 & apb_phase = APB_IDLE & !acknowledge_sync
    & (!CORE_BOUND | (bridge = BRIDGE_IDLE & !acknowledge))
  ==>
  begin
    apb_phase := APB_REQUEST;
    apb_id    := APB_ACCESSES - apb_left + 1;
    apb_value := value;
    request   := true;
    apb_left  := apb_left - 1;
  endrule;
endruleset;

rule "APB completes on acknowledge"
  apb_phase = APB_REQUEST & acknowledge_sync
==>
begin
  assert acknowledge_sync_id = apb_id "APB access completed by another access's acknowledge";
  apb_phase := APB_RELEASE;
  request   := false;
endrule;

rule "APB completes with pslverr in core reset"
  apb_phase = APB_REQUEST & core_reset_sync
==>
begin
  apb_phase := APB_RELEASE;
  request   := false;
endrule;

rule "APB release done"
  apb_phase = APB_RELEASE & !acknowledge_sync
==>
begin
  apb_phase := APB_IDLE;
  Tidy();
endrule;

rule "request synchronized"
  request_sync != request
==>
begin
  request_sync := request;
  Tidy();
endrule;

rule "acknowledge synchronized"
  acknowledge_sync != acknowledge
==>
begin
  acknowledge_sync    := acknowledge;
  acknowledge_sync_id := acknowledge_id;
  Tidy();
endrule;

rule "core reset state synchronized"
  core_reset_sync != core_in_reset
==>
begin
  core_reset_sync := core_in_reset;
endrule;

-- address and data stay in the APB registers after the request falls
rule "bridge latches the access"
  !core_in_reset & bridge = BRIDGE_IDLE & request_sync & !acknowledge
==>
begin
  bridge       := BRIDGE_BUSY;
  bridge_id    := apb_id;
  bridge_value := apb_value;
endrule;

-- APB has the lowest block table priority
rule "bridge writes the block table"
  !core_in_reset & bridge = BRIDGE_BUSY & !ReadWantsTable() & !WriteWantsTable()
==>
begin
  mapped      := bridge_value;
  write_tr    := TR_EMPTY;
  read_tr     := TR_EMPTY;
  bridge         := BRIDGE_ACK;
  acknowledge    := true;
  acknowledge_id := bridge_id;
endrule;

rule "bridge drops the acknowledge"
  !core_in_reset & bridge = BRIDGE_ACK & !request_sync
==>
begin
  bridge      := BRIDGE_IDLE;
  acknowledge := false;
  undefine bridge_id;
  undefine bridge_value;
  Tidy();
endrule;

-- ============================================================================
-- Resets
-- ============================================================================

rule "core reset asserted"
  core_resets_left > 0 & !core_in_reset
==>
begin
  core_resets_left := core_resets_left - 1;
  CoreReset();
endrule;

rule "core reset released"
  core_in_reset
==>
begin
  core_in_reset := false;
endrule;

rule "APB reset"
  apb_resets_left > 0 & apb_phase != APB_IDLE
==>
begin
  apb_resets_left := apb_resets_left - 1;
  apb_phase := APB_IDLE;
  request   := false;
  Tidy();
endrule;

-- ============================================================================
-- End of traffic
-- ============================================================================

rule "quiescent"
  writes_left = 0 & reads_left = 0 & dmas_left = 0 & apb_left = 0
  & WriteCount() = 0 & ReadCount() = 0 & DmaCount() = 0
  & apb_phase = APB_IDLE & bridge = BRIDGE_IDLE & !core_in_reset
  & request = request_sync & acknowledge = acknowledge_sync
  & core_reset_sync = core_in_reset & !mr_dirty
==>
begin
end;

startstate
begin
  mapped := true;
  write_tr := TR_EMPTY;
  read_tr  := TR_EMPTY;
  for i : 0..1 do
    ClearWrite(i);
    ClearRead(i);
    ClearDma(i);
  endfor;
  accepted := 0;
  merged   := 0;
  bank        := 0;
  scale_macro := 0;
  mr_valid    := false;
  mr_dirty    := false;
  undefine mr_scale;
  apb_phase := APB_IDLE;
  apb_id    := 0;
  apb_value := true;
  request          := false;
  request_sync     := false;
  bridge           := BRIDGE_IDLE;
  undefine bridge_id;
  undefine bridge_value;
  acknowledge      := false;
  acknowledge_sync := false;
  core_reset_sync  := false;
  core_in_reset    := false;
  writes_left      := WRITES;
  reads_left       := READS;
  dmas_left        := DMAS;
  apb_left         := APB_ACCESSES;
  core_resets_left := CORE_RESETS;
  apb_resets_left  := APB_RESETS;
  next_version     := 1;
  read_tag_sent    := 0;
  read_tag_seen    := 0;
  dma_tag_sent     := 0;
  dma_tag_seen     := 0;
  latest_data      := 0;
  latest_scale     := 0;
  scale_lost       := false;
  mixed            := false;
  acknowledge_id   := 0;
  acknowledge_sync_id := 0;
  dropped          := 0;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "merged never passes accepted"
  merged <= accepted;

invariant "dirty scale lives only in MR"
  !mr_dirty | mr_valid;

invariant "no response buffer entry while the core is in reset"
  !core_in_reset | (ReadCount() = 0 & DmaCount() = 0 & WriteCount() = 0);
