-- ============================================================================
-- kvc_merge_pipeline.m
-- Scale merge pipeline, cycle by cycle
-- ============================================================================

-- One rule firing is one clock cycle. The state holds the registers after a
-- clock edge. A firing chooses the inputs of the cycle (the write entering
-- W2, the read in R3, a new DMA scale request, a bank lost by W4, whether the
-- page of the write in W2 is known), forms the cycle's decisions from the
-- registers and the read in R3, and writes the registers of the next edge. R6
-- is checked at the edge that loads it, against the registers it will select
-- from.

-- Two side-table words of two bytes each stand for the words of one token
-- half that writes and reads move between, and a third and fourth word for
-- the next token pairs. No control decision depends on a scale value, so only
-- byte 0 of word 0 carries one, of one bit. Every copy moves whole words, so a
-- byte lost anywhere has a twin trace that loses the tracked byte. Reads of
-- other words stand for the rest of the side table.

-- Writes enter at W2 when the early fetch is modelled and at W3 otherwise.
-- Whether the page of the write in W2 came from the translation register is
-- chosen again in every cycle, which covers a page known from the first W2
-- cycle and one known only after a held first cycle.

const
  FOLLOW_PREFETCH  : true;   -- a side-table write loads a matching prefetch register
  LOAD_SCALE_REG   : true;   -- a side-table write loads a matching read scale register
  READ_FORWARD     : true;   -- a side-table write replaces the byte of reads in R3 to R5
  FORCE_WRITE_BACK : true;   -- MR and WB are forced out after FORCE_AGE dirty cycles
  CARRY_AGE        : true;   -- the dirty age moves with a word between MR and WB
  EVICT_HOLD       : true;   -- eviction into an occupied WB holds the merge
  DMA_LOADS_MR     : true;   -- a DMA scale write loads a clean MR copy
  DMA_DRAIN        : true;   -- a DMA access waiting on a dirty word stops writes entering W4
  STICKY_DRAIN     : true;   -- the drain counts every waiting cycle and lasts until the grant
  SKIP_STALE_FETCH : true;   -- a fetch that a write overtook is not forwarded from R5 to R3
  EARLY_FETCH      : true;   -- a write in W2 may fetch its word in a free side-table cycle
  PAGE_MISS        : true;   -- the page of a write in W2 may be unknown, so it makes no early fetch
  EARLY_LEAVES_W3  : true;   -- an early fetch waits while W3 still needs the prefetched word
  DMA_DROPS_WB     : true;   -- a DMA scale write drops a clean WB copy of its word

  CHECK_BYTE       : true;   -- bound from a byte's merge to the macro
  CHECK_STAGES     : true;   -- bound on the hold of one write in W2, W3, W4 or W5
  CHECK_DMA        : false;  -- bound from an ordered DMA request to its side-table access
  CHECK_DMA_RANK   : false;  -- a DMA access waiting RANK_AGE cycles is urgent or drains
  CHECK_EARLY      : false;  -- an early fetch never delays the fetch of a write in W3 to W5
  READ_KINDS       : 3;      -- reads of modelled bytes in use, 0 to 3
  READ_OTHER       : false;  -- reads of other side-table words
  WRITE_FIRST      : 1;      -- first write input in use, 1 to 6
  WRITE_KINDS      : 4;      -- last write input in use, 0 to 6
  WORDS            : 2;      -- side-table words modelled, 2 to 4
  BANK_LOSS        : true;   -- a read in R3 can take the bank of the write in W4
  DMA_KINDS        : 5;      -- DMA inputs in use, 0 to 5
  TOGGLE_TRACKED   : false;  -- a tracked write always changes the byte
  SINGLE_TRACKED   : false;  -- a tracked write only while no tracked byte is out

  FORCE_AGE        : 8;
  URGENT           : 4;
  BYTE_LIMIT       : 23;
  STAGE_LIMIT      : 15;
  DMA_LIMIT        : 24;
  RANK_AGE         : 8;

type
  word_t        : 0..WORDS - 1;
  index_t       : 0..1;
  bit_t         : 0..1;
  wait_t        : 0..7;
  dirty_wait_t  : 0..4;
  age_t         : 0..FORCE_AGE;
  byte_age_t    : 0..BYTE_LIMIT + 1;
  stage_age_t   : 0..STAGE_LIMIT + 1;
  dma_age_t     : 0..DMA_LIMIT + RANK_AGE + 1;

  write_input_t : 0..6;
  read_input_t  : 0..4;
  dma_input_t   : 0..5;
  write_rule_t  : 0..WRITE_KINDS;
  dma_rule_t    : 0..DMA_KINDS;

  op_t    : enum { OP_IDLE, OP_READ, OP_WRITE };
  owner_t : enum { BY_READ, BY_FETCH, BY_MR, BY_WB, BY_DMA };

  write_stage_t : record
    valid : boolean;
    word  : word_t;
    index : index_t;
    value : bit_t;
    ahead : boolean;
  end;

  read_stage_t : record
    valid : boolean;
    other : boolean;
    word  : word_t;
    index : index_t;
    fetch : boolean;
    known : boolean;
    ride  : boolean;
    stale : boolean;
    value : bit_t;
  end;

  merge_register_t : record
    valid : boolean;
    word  : word_t;
    data  : bit_t;
    dirty : boolean;
    age   : age_t;
  end;

  write_back_t : record
    valid : boolean;
    word  : word_t;
    data  : bit_t;
    dirty : boolean;
    age   : age_t;
  end;

  prefetch_t : record
    valid    : boolean;
    word     : word_t;
    data     : bit_t;
    have     : boolean;
    issued   : boolean;
    early    : boolean;
    arriving : boolean;
  end;

  channel_t : record
    op     : op_t;
    owner  : owner_t;
    other  : boolean;
    word   : word_t;
    data   : bit_t;
    expect : bit_t;
  end;

  output_t : record
    valid : boolean;
    other : boolean;
    word  : word_t;
    data  : bit_t;
  end;

  scale_register_t : record
    valid : boolean;
    other : boolean;
    word  : word_t;
    data  : bit_t;
  end;

  dma_t : record
    valid : boolean;
    write : boolean;
    word  : word_t;
    data  : bit_t;
  end;

  state_t : record
    w2, w3, w4, w5 : write_stage_t;
    w4_done        : boolean;
    r4, r5         : read_stage_t;
    mr             : merge_register_t;
    wb             : write_back_t;
    pf             : prefetch_t;
    channel        : channel_t;
    output         : output_t;
    rsr            : scale_register_t;
    dma            : dma_t;
    macro          : array [word_t] of bit_t;
    merge_wait     : wait_t;
    dma_wait       : wait_t;
    bank_wait      : wait_t;
    dirty_wait     : dirty_wait_t;
    drain          : boolean;
    block          : boolean;
    gap            : boolean;
    late_gap       : boolean;
    arch           : array [word_t] of bit_t;
    byte_age       : byte_age_t;
    front_age      : stage_age_t;
    w4_age         : stage_age_t;
    w5_age         : stage_age_t;
    dma_age        : dma_age_t;
    entry_open     : array [boolean] of boolean;
    read_open      : array [read_input_t] of boolean;
    early_open     : boolean;
  end;

  -- combinational values of one cycle
  decision_t : record
    bank_lost      : boolean;
    hold           : boolean;
    front_hold     : boolean;
    w5_active      : boolean;
    hit            : boolean;
    wb_match       : boolean;
    pf_match       : boolean;
    evict_blocked  : boolean;
    merge_hold     : boolean;
    merge_now      : boolean;
    miss_merge     : boolean;
    evict          : boolean;
    fetch_word     : word_t;
    fetch_needed   : boolean;
    early_grant    : boolean;
    sel_mr_forced  : boolean;
    sel_wb_forced  : boolean;
    sel_fetch      : boolean;
    sel_wb         : boolean;
    sel_mr         : boolean;
    merge_request  : boolean;
    dma_request    : boolean;
    dma_blocked    : boolean;
    dma_waiting    : boolean;
    r3_valid       : boolean;
    r3_other       : boolean;
    r3_word        : word_t;
    r3_index       : index_t;
    r3_fetch       : boolean;
    r3_forward     : boolean;
    r3_hit         : boolean;
    r3_take        : boolean;
    r3_ride        : boolean;
    merge_grant    : boolean;
    dma_grant      : boolean;
    merge_lost     : boolean;
    dma_lost       : boolean;
    mr_writing     : boolean;
    wb_writing     : boolean;
    fetch_issued   : boolean;
    dma_write      : boolean;
    write_valid    : boolean;
    write_word     : word_t;
    write_data     : bit_t;
  end;

var
  st : state_t;

-- ============================================================================
-- Inputs
-- ============================================================================

-- Writes 1 and 2 carry values 0 and 1 to the tracked byte, 3 writes byte 1
-- of word 0, and 4 to 6 write byte 0 of words 1 to 3. Reads 1 to 3 ask for
-- byte 0 of word 0, byte 1 of word 0 and byte 1 of word 1, and read 4 for
-- another word. DMA input 1 spills word 0, 2 and 3 fill it with 0 and 1, 4
-- spills word 1 and 5 fills it. With TOGGLE_TRACKED, writes 2 and DMA fills 2
-- invert the tracked byte, and inputs 1 and 3 are not used.

function WriteWord(n : write_input_t) : word_t;
begin
  if n >= 4 then
    return n - 3;
  endif;
  return 0;
end;

function WriteIndex(n : write_input_t) : index_t;
begin
  if n = 3 then
    return 1;
  endif;
  return 0;
end;

function ReadWord(n : read_input_t) : word_t;
begin
  if n = 3 then
    return 1;
  endif;
  return 0;
end;

function ReadIndex(n : read_input_t) : index_t;
begin
  if n = 1 then
    return 0;
  endif;
  return 1;
end;

function Tracked(word : word_t; index : index_t) : boolean;
begin
  return word = 0 & index = 0;
end;

function StageTracked(stage : write_stage_t) : boolean;
begin
  return stage.valid & Tracked(stage.word, stage.index);
end;

function ReadTracked(stage : read_stage_t) : boolean;
begin
  return stage.valid & !stage.other & Tracked(stage.word, stage.index);
end;

function SameByte(stage : write_stage_t; word : word_t; index : index_t) : boolean;
begin
  return stage.valid & stage.word = word & stage.index = index;
end;

-- ============================================================================
-- Decisions of one cycle, from the registers alone
-- ============================================================================

function MrHas(word : word_t) : boolean;
begin
  return st.mr.valid & st.mr.word = word;
end;

function WbHas(word : word_t) : boolean;
begin
  return st.wb.valid & st.wb.word = word;
end;

function PfHas(word : word_t) : boolean;
begin
  return st.pf.valid & st.pf.word = word;
end;

-- W5 waits for a source word, or for WB to be written back before MR can
-- move there
function MergeHold() : boolean;
begin
  return st.w5.valid & !MrHas(st.w5.word)
       & (!(WbHas(st.w5.word) | (PfHas(st.w5.word) & (st.pf.have | st.pf.arriving)))
          | (EVICT_HOLD & st.mr.valid & st.mr.dirty & st.wb.dirty & !WbHas(st.w5.word)));
end;

procedure Decide(bank_lost_in : boolean; read_in : read_input_t; early_in : boolean; var d : decision_t);
var
  mr_soon      : boolean;
  wb_soon      : boolean;
  mr_forced    : boolean;
  wb_forced    : boolean;
  wb_free      : boolean;
  need_w5      : boolean;
  need_w4      : boolean;
  need_w3      : boolean;
  need_w2      : boolean;
  pf_needed    : boolean;
  pf_kept      : boolean;
  fetch_req    : boolean;
  early_fetch  : boolean;
  dma_urgent   : boolean;
  merge_urgent : boolean;
  dma_first    : boolean;
  dma_allowed  : boolean;
  ordered      : boolean;
begin
  -- W5 merge step
  d.w5_active     := st.w5.valid;
  d.hit           := d.w5_active & MrHas(st.w5.word);
  d.wb_match      := d.w5_active & WbHas(st.w5.word);
  d.pf_match      := d.w5_active & PfHas(st.w5.word);
  d.evict_blocked := EVICT_HOLD & st.mr.valid & st.mr.dirty & st.wb.dirty & !d.wb_match;
  d.merge_hold    := MergeHold();
  d.merge_now     := d.w5_active & !d.merge_hold;
  d.miss_merge    := d.merge_now & !d.hit;

  -- write pipeline holds
  d.bank_lost  := bank_lost_in & st.w4.valid & !st.w4_done;
  d.hold       := d.bank_lost | d.merge_hold;
  d.front_hold := d.hold | st.drain;

  -- merge unit requests in their fixed order
  mr_soon := (st.w5.valid & MrHas(st.w5.word))
           | (st.w4.valid & MrHas(st.w4.word))
           | (st.w3.valid & MrHas(st.w3.word));
  wb_soon := (st.w5.valid & WbHas(st.w5.word))
           | (st.w4.valid & WbHas(st.w4.word))
           | (st.w3.valid & WbHas(st.w3.word));

  ordered := !(st.w2.ahead | st.w3.ahead | st.w4.ahead | st.w5.ahead);
  d.dma_request := st.dma.valid & ordered;

  mr_forced := st.mr.valid & st.mr.dirty
             & ((FORCE_WRITE_BACK & st.mr.age >= FORCE_AGE)
                | (d.dma_request & st.dma.word = st.mr.word));
  wb_forced := st.wb.dirty
             & ((FORCE_WRITE_BACK & st.wb.age >= FORCE_AGE)
                | (d.dma_request & st.dma.word = st.wb.word)
                | (d.w5_active & !d.hit & d.evict_blocked));

  need_w5 := d.w5_active & !d.hit & !d.wb_match & !d.pf_match;
  need_w4 := st.w4.valid
           & !MrHas(st.w4.word)
           & !WbHas(st.w4.word)
           & !PfHas(st.w4.word)
           & !(st.w5.valid & st.w5.word = st.w4.word);
  need_w3 := st.w3.valid
           & !MrHas(st.w3.word)
           & !WbHas(st.w3.word)
           & !PfHas(st.w3.word)
           & !(st.w5.valid & st.w5.word = st.w3.word)
           & !(st.w4.valid & st.w4.word = st.w3.word);
  need_w2 := EARLY_FETCH & early_in
           & st.w2.valid
           & !MrHas(st.w2.word)
           & !WbHas(st.w2.word)
           & !PfHas(st.w2.word)
           & !(st.w5.valid & st.w5.word = st.w2.word)
           & !(st.w4.valid & st.w4.word = st.w2.word)
           & !(st.w3.valid & st.w3.word = st.w2.word);
  d.fetch_needed := need_w5 | need_w4 | need_w3;

  -- the prefetched word stays while W4 or W5 still needs it, but W5 may
  -- always replace it, and an early fetch also leaves it to W3
  pf_needed := st.pf.valid
             & ((st.w5.valid & st.w5.word = st.pf.word & !d.hit)
                | (st.w4.valid & st.w4.word = st.pf.word & !MrHas(st.pf.word)));
  pf_kept   := st.pf.valid & st.w3.valid & st.w3.word = st.pf.word & !MrHas(st.pf.word);
  fetch_req   := !st.pf.issued & (need_w5 | ((need_w4 | need_w3) & !pf_needed));
  early_fetch := !st.pf.issued & need_w2 & !pf_needed & !(EARLY_LEAVES_W3 & pf_kept);

  if need_w5 then
    d.fetch_word := st.w5.word;
  elsif need_w4 then
    d.fetch_word := st.w4.word;
  elsif need_w3 then
    d.fetch_word := st.w3.word;
  elsif need_w2 then
    d.fetch_word := st.w2.word;
  else
    undefine d.fetch_word;
  endif;

  d.sel_mr_forced := mr_forced;
  d.sel_wb_forced := !d.sel_mr_forced & wb_forced;
  d.sel_fetch     := !d.sel_mr_forced & !d.sel_wb_forced & fetch_req;
  d.sel_wb        := !d.sel_mr_forced & !d.sel_wb_forced & !d.sel_fetch & st.wb.dirty & !wb_soon;
  d.sel_mr        := !d.sel_mr_forced & !d.sel_wb_forced & !d.sel_fetch & !d.sel_wb
                   & st.mr.valid & st.mr.dirty & !mr_soon;
  d.merge_request := d.sel_mr_forced | d.sel_wb_forced | d.sel_fetch | d.sel_wb | d.sel_mr;

  -- read scale source in R3, youngest first
  d.r3_valid := read_in != 0;
  d.r3_other := read_in = 4;
  d.r3_hit   := false;
  d.r3_take  := false;
  d.r3_ride  := false;
  if d.r3_valid & !d.r3_other then
    d.r3_word  := ReadWord(read_in);
    d.r3_index := ReadIndex(read_in);
    d.r3_hit   := st.rsr.valid & !st.rsr.other & st.rsr.word = d.r3_word;
    d.r3_take  := st.r5.valid & !st.r5.other & st.r5.fetch & st.r5.word = d.r3_word
                & !(SKIP_STALE_FETCH & st.r5.stale);
    d.r3_ride  := st.r4.valid & !st.r4.other & st.r4.fetch & st.r4.word = d.r3_word;
  else
    undefine d.r3_word;
    undefine d.r3_index;
  endif;
  d.r3_fetch := d.r3_valid & !d.r3_hit & !d.r3_take & !d.r3_ride;

  -- side-table arbitration, read fetch first
  dma_urgent   := st.dma_wait >= URGENT;
  merge_urgent := st.merge_wait >= URGENT;
  dma_first    := dma_urgent & !merge_urgent;
  d.dma_blocked := st.dma.valid
                 & ((st.mr.valid & st.mr.dirty & st.dma.word = st.mr.word)
                    | (st.wb.dirty & st.dma.word = st.wb.word)
                    | (st.dma.write & d.w5_active & st.w5.word = st.dma.word));
  dma_allowed   := d.dma_request & !d.dma_blocked;
  d.dma_waiting := d.dma_request & d.dma_blocked;

  d.merge_grant := d.merge_request & !d.r3_fetch & !(dma_allowed & dma_first);
  d.dma_grant   := dma_allowed & !d.r3_fetch & (dma_first | !d.merge_request);
  d.merge_lost  := d.merge_request & !d.merge_grant;
  d.dma_lost    := dma_allowed & !d.dma_grant;

  -- the early fetch takes only a cycle that every other requester leaves
  -- free, and a cycle without it is not a lost cycle
  d.early_grant := early_fetch & !d.merge_request & !d.r3_fetch & !dma_allowed;

  d.mr_writing   := d.merge_grant & (d.sel_mr_forced | d.sel_mr);
  d.wb_writing   := d.merge_grant & (d.sel_wb_forced | d.sel_wb);
  d.fetch_issued := (d.merge_grant & d.sel_fetch) | d.early_grant;
  d.dma_write    := d.dma_grant & st.dma.write;

  -- the old MR word moves to WB unless WB keeps another dirty word, and a
  -- clean word that cannot move is dropped
  wb_free := !st.wb.dirty | d.wb_match | d.wb_writing;
  d.evict := d.miss_merge & st.mr.valid
           & (wb_free | (st.mr.dirty & !d.mr_writing));

  -- side-table write issued in this cycle
  d.write_valid := d.mr_writing | d.wb_writing | d.dma_write;
  if d.mr_writing then
    d.write_word := st.mr.word;
    d.write_data := st.mr.data;
  elsif d.wb_writing then
    d.write_word := st.wb.word;
    d.write_data := st.wb.data;
  elsif d.dma_write then
    d.write_word := st.dma.word;
    d.write_data := st.dma.data;
  else
    undefine d.write_word;
    undefine d.write_data;
  endif;

  d.r3_forward := d.r3_valid & !d.r3_other & d.write_valid & d.write_word = d.r3_word;
end;

function Written(d : decision_t; word : word_t) : boolean;
begin
  return d.write_valid & d.write_word = word;
end;

function NextWait(count : wait_t; lost : boolean) : wait_t;
begin
  if !lost then
    return 0;
  elsif count = 7 then
    return URGENT;
  endif;
  return count + 1;
end;

function Older(age : age_t) : age_t;
begin
  if age < FORCE_AGE then
    return age + 1;
  endif;
  return FORCE_AGE;
end;

-- ============================================================================
-- Legal inputs
-- ============================================================================

-- A read is in R3 only when R1 found no write of its byte in flight. A write
-- in W2 to W5 is older than it, and a younger write enters the model's first
-- write stage at the earliest, which is sooner than the design would have it
-- there.
function ReadOpen(read_in : read_input_t) : boolean;
var
  word  : word_t;
  index : index_t;
begin
  if read_in = 0 | st.late_gap then
    return false;
  endif;
  if read_in = 4 then
    return READ_OTHER;
  endif;
  if read_in > READ_KINDS then
    return false;
  endif;
  word  := ReadWord(read_in);
  index := ReadIndex(read_in);
  return !(SameByte(st.w2, word, index) | SameByte(st.w3, word, index)
           | SameByte(st.w4, word, index) | SameByte(st.w5, word, index));
end;

-- W2, R3 and early fetch openings are functions of the registers, kept in
-- the state so that each rule's guard is cheap. An unknown page in W2 is
-- chosen only where it changes the cycle.
function Legal(write_in : write_input_t; read_in : read_input_t; dma_in : dma_input_t;
               bank_lost : boolean; early : boolean) : boolean;
begin
  if !early & !st.early_open then
    return false;
  endif;
  if bank_lost & !(BANK_LOSS & st.w4.valid & !st.w4_done & read_in != 0) then
    return false;
  endif;
  if (write_in != 0 & write_in < WRITE_FIRST) | (write_in >= 4 & write_in - 3 >= WORDS) then
    return false;
  endif;
  if TOGGLE_TRACKED & (write_in = 1 | dma_in = 3) then
    return false;
  endif;
  if dma_in != 0 & st.dma.valid then
    return false;
  endif;
  if write_in != 0 & !st.entry_open[bank_lost] then
    return false;
  endif;
  if SINGLE_TRACKED & write_in <= 2 & write_in != 0 then
    if StageTracked(st.w2) | StageTracked(st.w3) | StageTracked(st.w4) | StageTracked(st.w5)
       | st.arch[0] != st.macro[0] then
      return false;
    endif;
  endif;
  if read_in = 0 then
    return true;
  endif;
  if !st.read_open[read_in] then
    return false;
  endif;
  return true;
end;

-- ============================================================================
-- Idle fields
-- ============================================================================

procedure ClearWriteStage(var stage : write_stage_t);
begin
  stage.valid := false;
  stage.ahead := false;
  undefine stage.word;
  undefine stage.index;
  undefine stage.value;
end;

procedure ClearReadStage(var stage : read_stage_t);
begin
  stage.valid := false;
  undefine stage.other;
  undefine stage.word;
  undefine stage.index;
  undefine stage.fetch;
  undefine stage.known;
  undefine stage.ride;
  undefine stage.stale;
  undefine stage.value;
end;

procedure LoadWrite(var stage : write_stage_t; write_in : write_input_t);
begin
  ClearWriteStage(stage);
  if write_in != 0 then
    stage.valid := true;
    stage.word  := WriteWord(write_in);
    stage.index := WriteIndex(write_in);
    if write_in <= 2 & !TOGGLE_TRACKED then
      stage.value := write_in - 1;
    endif;
  endif;
end;

procedure TidyWriteStage(var stage : write_stage_t);
begin
  if !stage.valid then
    ClearWriteStage(stage);
  elsif !Tracked(stage.word, stage.index) then
    undefine stage.value;
  endif;
end;

procedure TidyReadStage(var stage : read_stage_t);
begin
  if !stage.valid then
    ClearReadStage(stage);
    return;
  endif;
  if stage.other then
    undefine stage.word;
    undefine stage.index;
  endif;
  if stage.other | !Tracked(stage.word, stage.index) then
    undefine stage.known;
    undefine stage.ride;
    undefine stage.value;
  elsif stage.known then
    undefine stage.ride;
  else
    undefine stage.value;
  endif;
end;

procedure Canonical();
var
  d          : decision_t;
  front_hold : boolean;
begin
  TidyWriteStage(st.w2);
  if TOGGLE_TRACKED then
    undefine st.w2.value;
  endif;
  TidyWriteStage(st.w3);
  TidyWriteStage(st.w4);
  TidyWriteStage(st.w5);
  if !st.w4.valid then
    st.w4_done := false;
  endif;

  TidyReadStage(st.r4);
  TidyReadStage(st.r5);
  undefine st.r4.stale;
  if st.r5.valid & !st.r5.fetch then
    undefine st.r5.stale;
  endif;
  if st.r5.valid then
    undefine st.r5.ride;
  endif;

  if !st.mr.valid then
    undefine st.mr.word;
    undefine st.mr.data;
    st.mr.dirty := false;
  endif;
  if !st.mr.dirty then
    st.mr.age := 0;
  endif;
  if !st.wb.valid then
    undefine st.wb.word;
    undefine st.wb.data;
    st.wb.dirty := false;
  endif;
  if !st.wb.dirty then
    st.wb.age := 0;
  endif;
  if !st.pf.valid then
    undefine st.pf.word;
  endif;
  if !st.pf.have then
    undefine st.pf.data;
  endif;
  if !st.pf.issued | !CHECK_EARLY then
    undefine st.pf.early;
  endif;
  if st.channel.op = OP_IDLE then
    undefine st.channel.owner;
    undefine st.channel.other;
    undefine st.channel.word;
  elsif st.channel.other then
    undefine st.channel.word;
  endif;
  if st.channel.op != OP_WRITE then
    undefine st.channel.data;
  endif;
  if !(st.channel.op = OP_READ & st.channel.owner = BY_DMA) then
    undefine st.channel.expect;
  endif;
  if !st.output.valid then
    undefine st.output.other;
    undefine st.output.word;
    undefine st.output.data;
  elsif st.output.other then
    undefine st.output.word;
    undefine st.output.data;
  endif;
  if !st.rsr.valid then
    undefine st.rsr.other;
    undefine st.rsr.word;
    undefine st.rsr.data;
  elsif st.rsr.other then
    undefine st.rsr.word;
    undefine st.rsr.data;
  endif;
  if !st.dma.valid then
    undefine st.dma.write;
    undefine st.dma.word;
    undefine st.dma.data;
  elsif !st.dma.write then
    undefine st.dma.data;
  endif;

  front_hold := MergeHold() | st.drain;
  st.entry_open[false] := !front_hold;
  st.entry_open[true]  := !front_hold & !(st.w4.valid & !st.w4_done);

  -- the full decision only where an early fetch is possible
  st.early_open := false;
  if EARLY_FETCH & PAGE_MISS & st.w2.valid & !st.pf.issued
     & !MrHas(st.w2.word) & !WbHas(st.w2.word) & !PfHas(st.w2.word) then
    Decide(false, 0, true, d);
    st.early_open := d.early_grant;
  endif;
  for n : read_input_t do
    st.read_open[n] := ReadOpen(n);
  endfor;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure Cycle(write_in : write_input_t; read_in : read_input_t; dma_in : dma_input_t;
                bank_lost : boolean; early : boolean);
var
  d        : decision_t;
  o        : state_t;
  base     : bit_t;
  merged     : bit_t;
  selected   : bit_t;
  word       : word_t;
  tracked_r6 : boolean;
  r6_value   : bit_t;
begin
  Decide(bank_lost, read_in, early, d);
  o := st;

  if CHECK_EARLY then
    assert !(d.fetch_needed & o.pf.issued & o.pf.early) "early fetch delayed the fetch of a later stage";
  endif;

  -- R5 to R6, the byte carried into R6
  tracked_r6 := ReadTracked(o.r5);
  if tracked_r6 then
    if READ_FORWARD & Written(d, o.r5.word) then
      r6_value := d.write_data;
    elsif o.r5.fetch & !o.r5.known then
      assert o.output.valid & !o.output.other & o.output.word = o.r5.word "read fetch missed the macro output";
      r6_value := o.output.data;
    else
      r6_value := o.r5.value;
    endif;
  endif;

  -- R4 to R5, a fetch still in the channel misses a write issued now
  st.r5 := o.r4;
  if o.r4.valid then
    st.r5.stale := o.r4.fetch & !o.r4.other & Written(d, o.r4.word);
  endif;
  if ReadTracked(o.r4) then
    if READ_FORWARD & Written(d, o.r4.word) then
      st.r5.value := d.write_data;
      st.r5.known := true;
    elsif !o.r4.known & o.r4.ride then
      assert o.output.valid & !o.output.other & o.output.word = o.r4.word "read rode a fetch that was not on the macro output";
      st.r5.value := o.output.data;
      st.r5.known := true;
    endif;
  endif;

  -- R3 to R4
  ClearReadStage(st.r4);
  if d.r3_valid then
    st.r4.valid := true;
    st.r4.other := d.r3_other;
    st.r4.fetch := d.r3_fetch;
    st.r4.known := false;
    st.r4.ride  := false;
    if !d.r3_other then
      st.r4.word  := d.r3_word;
      st.r4.index := d.r3_index;
      if Tracked(d.r3_word, d.r3_index) then
        if READ_FORWARD & d.r3_forward then
          st.r4.value := d.write_data;
          st.r4.known := true;
        elsif d.r3_hit then
          st.r4.value := o.rsr.data;
          st.r4.known := true;
        elsif d.r3_take then
          assert o.output.valid & !o.output.other & o.output.word = d.r3_word "read took a fetch that was not on the macro output";
          st.r4.value := o.output.data;
          st.r4.known := true;
        else
          st.r4.ride := d.r3_ride;
        endif;
      endif;
    endif;
  endif;

  -- read scale register, loaded from the fetch in R5 and by every write
  if o.r5.valid & o.r5.fetch then
    st.rsr.other := o.r5.other;
    if o.r5.other then
      st.rsr.valid := true;
    elsif Written(d, o.r5.word) then
      st.rsr.valid := true;
      st.rsr.word  := o.r5.word;
      st.rsr.data  := d.write_data;
    else
      assert o.output.valid & !o.output.other & o.output.word = o.r5.word "read scale register load missed the macro output";
      st.rsr.valid := !o.r5.stale;
      st.rsr.word  := o.r5.word;
      st.rsr.data  := o.output.data;
    endif;
  elsif o.rsr.valid & !o.rsr.other & Written(d, o.rsr.word) then
    if LOAD_SCALE_REG then
      st.rsr.data := d.write_data;
    else
      st.rsr.valid := false;
    endif;
  endif;

  -- side-table access issued last cycle takes place at this edge
  st.output.valid := false;
  if o.channel.op = OP_READ then
    st.output.valid := !o.channel.other;
    st.output.other := false;
    if !o.channel.other then
      st.output.word := o.channel.word;
      st.output.data := o.macro[o.channel.word];
    endif;
    if o.channel.owner = BY_DMA then
      assert o.macro[o.channel.word] = o.channel.expect "DMA spill read a stale scale word";
    endif;
  elsif o.channel.op = OP_WRITE then
    st.macro[o.channel.word] := o.channel.data;
  endif;

  -- side-table access issued now
  st.channel.op := OP_IDLE;
  if d.r3_fetch then
    st.channel.op    := OP_READ;
    st.channel.owner := BY_READ;
    st.channel.other := d.r3_other;
    if !d.r3_other then
      st.channel.word := d.r3_word;
    endif;
  elsif d.mr_writing then
    st.channel.op    := OP_WRITE;
    st.channel.owner := BY_MR;
    st.channel.other := false;
    st.channel.word  := o.mr.word;
    st.channel.data  := o.mr.data;
  elsif d.wb_writing then
    st.channel.op    := OP_WRITE;
    st.channel.owner := BY_WB;
    st.channel.other := false;
    st.channel.word  := o.wb.word;
    st.channel.data  := o.wb.data;
  elsif d.fetch_issued then
    st.channel.op    := OP_READ;
    st.channel.owner := BY_FETCH;
    st.channel.other := false;
    st.channel.word  := d.fetch_word;
  elsif d.dma_grant then
    st.channel.owner := BY_DMA;
    st.channel.other := false;
    st.channel.word  := o.dma.word;
    if o.dma.write then
      st.channel.op   := OP_WRITE;
      st.channel.data := o.dma.data;
    else
      st.channel.op     := OP_READ;
      st.channel.expect := o.arch[o.dma.word];
    endif;
  endif;

  -- prefetch register: a side-table write to its word replaces it and
  -- cancels a read still on its way
  if d.fetch_issued then
    st.pf.valid    := true;
    st.pf.word     := d.fetch_word;
    st.pf.have     := false;
    st.pf.issued   := true;
    st.pf.early    := d.early_grant;
    st.pf.arriving := false;
  elsif FOLLOW_PREFETCH & o.pf.valid & Written(d, o.pf.word) then
    st.pf.have     := true;
    st.pf.data     := d.write_data;
    st.pf.issued   := false;
    st.pf.arriving := false;
  else
    st.pf.issued   := false;
    st.pf.arriving := o.pf.issued;
    if o.pf.arriving then
      assert o.output.valid & !o.output.other & o.output.word = o.pf.word "prefetch missed the macro output";
      st.pf.have := true;
      st.pf.data := o.output.data;
    endif;
  endif;

  -- W5 merge into MR
  if d.merge_now then
    if d.hit then
      base := o.mr.data;
    elsif d.wb_match then
      base := o.wb.data;
    elsif o.pf.have then
      base := o.pf.data;
    else
      assert o.output.valid & !o.output.other & o.output.word = o.w5.word "merge took a word that was not on the macro output";
      base := o.output.data;
    endif;
    if StageTracked(o.w5) then
      merged := o.w5.value;
      st.arch[0] := o.w5.value;
    else
      merged := base;
    endif;

    st.mr.valid := true;
    st.mr.word  := o.w5.word;
    st.mr.data  := merged;
    st.mr.dirty := true;
    if d.miss_merge & d.wb_match & o.wb.dirty & CARRY_AGE & !d.wb_writing then
      st.mr.age := Older(o.wb.age);
    elsif d.miss_merge | d.mr_writing | !o.mr.dirty then
      st.mr.age := 0;
    else
      st.mr.age := Older(o.mr.age);
    endif;
  elsif d.mr_writing then
    st.mr.dirty := false;
    st.mr.age   := 0;
  elsif o.mr.dirty then
    st.mr.age := Older(o.mr.age);
  endif;

  -- a DMA scale write reaches a clean MR copy of its word
  if d.dma_write & !d.merge_now & o.mr.valid & o.mr.word = o.dma.word then
    assert !o.mr.dirty "DMA scale write met a dirty merge register";
    if DMA_LOADS_MR then
      st.mr.data := o.dma.data;
    else
      st.mr.valid := false;
    endif;
  endif;

  -- write-back buffer, which keeps a written-back word as a clean copy
  if d.evict then
    if o.wb.dirty & !d.wb_match & !d.wb_writing then
      error "eviction overwrote a dirty write-back buffer";
    endif;
    st.wb.valid := !(DMA_DROPS_WB & d.dma_write & o.dma.word = o.mr.word);
    st.wb.word  := o.mr.word;
    st.wb.data  := o.mr.data;
    st.wb.dirty := o.mr.dirty & !d.mr_writing;
    if st.wb.dirty & CARRY_AGE then
      st.wb.age := Older(o.mr.age);
    else
      st.wb.age := 0;
    endif;
  elsif d.miss_merge & d.wb_match then
    st.wb.valid := false;
  elsif DMA_DROPS_WB & d.dma_write & o.wb.valid & o.wb.word = o.dma.word then
    assert !o.wb.dirty "DMA scale write met a dirty write-back buffer";
    st.wb.valid := false;
  elsif d.wb_writing then
    st.wb.dirty := false;
    st.wb.age   := 0;
  elsif o.wb.dirty then
    st.wb.age := Older(o.wb.age);
  endif;

  -- DMA request served or arriving
  if d.dma_grant then
    st.dma.valid := false;
    if o.dma.write then
      st.arch[o.dma.word] := o.dma.data;
    endif;
  endif;

  -- write pipeline, held through the clock enables
  if !d.hold then
    st.w5 := o.w4;
    if o.drain then
      ClearWriteStage(st.w4);
    else
      st.w4 := o.w3;
    endif;
    st.w4_done := false;
  else
    if d.merge_now then
      ClearWriteStage(st.w5);
    endif;
    st.w4_done := o.w4_done | (o.w4.valid & !d.bank_lost);
  endif;
  -- without the early fetch W2 is a plain delay, so writes enter at W3
  if !d.front_hold then
    if EARLY_FETCH then
      st.w3 := o.w2;
      LoadWrite(st.w2, write_in);
    else
      LoadWrite(st.w3, write_in);
    endif;
    if TOGGLE_TRACKED & StageTracked(st.w3) then
      st.w3.value := 1 - o.arch[0];
    endif;
  endif;

  -- a new DMA request waits for every write ahead of it
  if dma_in != 0 then
    st.dma.valid := true;
    st.dma.write := dma_in = 2 | dma_in = 3 | dma_in = 5;
    if dma_in <= 3 then
      st.dma.word := 0;
    else
      st.dma.word := 1;
    endif;
    if dma_in = 2 & TOGGLE_TRACKED then
      st.dma.data := 1 - o.arch[0];
    elsif dma_in = 2 | dma_in = 5 then
      st.dma.data := 0;
    elsif dma_in = 3 then
      st.dma.data := 1;
    endif;
    st.w2.ahead := st.w2.valid;
    st.w3.ahead := st.w3.valid;
    st.w4.ahead := st.w4.valid;
    st.w5.ahead := st.w5.valid;
  endif;

  -- drain while a DMA access waits, so that its word stops changing
  if STICKY_DRAIN then
    if !d.dma_request | d.dma_grant then
      st.dirty_wait := 0;
      st.drain      := false;
    else
      if o.dirty_wait < 4 then
        st.dirty_wait := o.dirty_wait + 1;
      endif;
      st.drain := DMA_DRAIN & (o.drain | o.dirty_wait >= 3);
    endif;
  elsif !d.dma_waiting then
    st.dirty_wait := 0;
    st.drain      := false;
  else
    if o.dirty_wait < 4 then
      st.dirty_wait := o.dirty_wait + 1;
    endif;
    st.drain := DMA_DRAIN & o.dirty_wait >= 3;
  endif;

  -- four-cycle rule: a requester at its fourth lost cycle blocks R1 for one
  -- cycle, which reaches R3 two cycles later
  st.merge_wait := NextWait(o.merge_wait, d.merge_lost);
  st.dma_wait   := NextWait(o.dma_wait, d.dma_lost);
  st.bank_wait  := NextWait(o.bank_wait, d.bank_lost);
  st.block := st.merge_wait = URGENT | st.dma_wait = URGENT | st.bank_wait = URGENT;
  st.gap      := o.block;
  st.late_gap := o.gap;

  -- bounds
  if CHECK_BYTE then
    if st.arch[0] = st.macro[0] then
      st.byte_age := 0;
    elsif d.merge_now & StageTracked(o.w5) then
      st.byte_age := 1;
    else
      st.byte_age := o.byte_age + 1;
    endif;
    assert st.byte_age <= BYTE_LIMIT "scale byte not written back in time";
  endif;

  if CHECK_STAGES then
    if o.w5.valid & d.merge_hold then
      st.w5_age := o.w5_age + 1;
    else
      st.w5_age := 0;
    endif;
    if o.w4.valid & d.hold then
      st.w4_age := o.w4_age + 1;
    else
      st.w4_age := 0;
    endif;
    if (o.w2.valid | o.w3.valid) & d.front_hold then
      st.front_age := o.front_age + 1;
    else
      st.front_age := 0;
    endif;
    assert st.w5_age <= STAGE_LIMIT & st.w4_age <= STAGE_LIMIT & st.front_age <= STAGE_LIMIT "write held too long in one stage";
  endif;

  if CHECK_DMA then
    if d.dma_request & !d.dma_grant then
      st.dma_age := o.dma_age + 1;
    else
      st.dma_age := 0;
    endif;
    assert st.dma_age <= DMA_LIMIT "DMA scale access not served in time";
  endif;

  if CHECK_DMA_RANK then
    if d.dma_request & !d.dma_grant then
      if o.dma_age < RANK_AGE then
        st.dma_age := o.dma_age + 1;
      endif;
    else
      st.dma_age := 0;
    endif;
    assert st.dma_age < RANK_AGE | st.drain | st.dma_wait >= URGENT "DMA access waited without urgency or drain";
  endif;

  -- R6 takes the youngest copy: MR, then WB, then the byte it carries
  if tracked_r6 then
    word := o.r5.word;
    if st.mr.valid & st.mr.word = word then
      selected := st.mr.data;
    elsif st.wb.valid & st.wb.word = word then
      selected := st.wb.data;
    else
      selected := r6_value;
    endif;
    assert selected = st.arch[word] "read returned a stale scale";
  endif;

  Canonical();
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset write_in : write_rule_t; read_in : read_input_t; dma_in : dma_rule_t;
        bank_lost : boolean; early : boolean do
  rule "cycle"
    Legal(write_in, read_in, dma_in, bank_lost, early)
  ==>
    Cycle(write_in, read_in, dma_in, bank_lost, early);
  endrule;
endruleset;

startstate
begin
  ClearWriteStage(st.w2);
  ClearWriteStage(st.w3);
  ClearWriteStage(st.w4);
  ClearWriteStage(st.w5);
  st.w4_done := false;
  ClearReadStage(st.r4);
  ClearReadStage(st.r5);
  st.mr.valid       := false;
  st.mr.dirty       := false;
  st.mr.age         := 0;
  st.wb.valid       := false;
  st.wb.dirty       := false;
  st.wb.age         := 0;
  st.pf.valid       := false;
  st.pf.have        := false;
  st.pf.issued      := false;
  st.pf.arriving    := false;
  st.channel.op     := OP_IDLE;
  st.output.valid   := false;
  st.rsr.valid      := false;
  st.dma.valid      := false;
  for w : word_t do
    st.macro[w] := 0;
    st.arch[w]  := 0;
  endfor;
  st.merge_wait := 0;
  st.dma_wait   := 0;
  st.bank_wait  := 0;
  st.dirty_wait := 0;
  st.drain      := false;
  st.block      := false;
  st.gap        := false;
  st.late_gap   := false;
  st.byte_age   := 0;
  st.front_age  := 0;
  st.w4_age     := 0;
  st.w5_age     := 0;
  st.dma_age    := 0;
  Canonical();
end;

-- ============================================================================
-- Invariants
-- ============================================================================

-- the newest value a consumer finds once no dirty copy holds the word
function Clean(word : word_t) : bit_t;
begin
  if st.channel.op = OP_WRITE & st.channel.word = word then
    return st.channel.data;
  endif;
  return st.macro[word];
end;

function YoungestMatches(word : word_t) : boolean;
begin
  if MrHas(word) then
    return st.mr.data = st.arch[word];
  elsif WbHas(word) then
    return st.wb.data = st.arch[word];
  endif;
  return Clean(word) = st.arch[word];
end;

invariant "youngest copy holds every merged byte"
  forall w : word_t do YoungestMatches(w) endforall;

invariant "MR and WB never hold one word"
  !(st.mr.valid & st.wb.valid & st.mr.word = st.wb.word);

invariant "prefetch register matches the clean copy"
  !FOLLOW_PREFETCH | !(st.pf.valid & st.pf.have) | st.pf.data = Clean(st.pf.word);

invariant "read scale register matches the clean copy"
  !LOAD_SCALE_REG | !(st.rsr.valid & !st.rsr.other) | st.rsr.data = Clean(st.rsr.word);

invariant "clean MR matches the clean copy"
  !(st.mr.valid & !st.mr.dirty) | st.mr.data = Clean(st.mr.word);

invariant "clean WB matches the clean copy"
  !(st.wb.valid & !st.wb.dirty) | st.wb.data = Clean(st.wb.word);
