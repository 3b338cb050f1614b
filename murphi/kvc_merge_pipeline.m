-- ============================================================================
-- kvc_merge_pipeline.m
-- Scale merge pipeline, cycle by cycle
-- ============================================================================

-- One rule firing is one clock cycle. The state holds the registers after a
-- clock edge. Each firing reads the old registers, chooses the inputs of the
-- cycle (the byte leaving W2, the read leaving R2, a new DMA scale request,
-- a bank lost by W4) and writes the registers after the next edge.

-- Two side-table words of two bytes each stand for the two scale words of
-- one token half that the write and read ports alternate between. No control
-- decision depends on a scale value, so only byte 0 of word 0 carries one
-- (one bit, enough to tell a byte from its previous version). The words are
-- symmetric and every copy moves whole words, so a byte lost anywhere has a
-- twin trace that loses the tracked byte.

const
  FOLLOW_PREFETCH  : true;   -- side-table writes update the prefetch register
  LOAD_SCALE_REG   : true;   -- side-table writes load the read scale register
  FORCE_WRITE_BACK : true;   -- MR written back after FORCE_AGE dirty cycles
  EVICT_HOLD       : true;   -- eviction into a busy WB holds the pipeline
  DMA_LOADS_MR     : true;   -- DMA scale write loads a clean MR copy
  DMA_DRAIN        : true;   -- waiting DMA stops bytes entering W3
  FRONT_HOLD       : true;   -- prefetch miss holds W3 and earlier only
  CARRY_AGE        : true;   -- dirty age follows a word from WB into MR
  AGED_WB_FIRST    : true;   -- aged write-backs go before an aged prefetch
  WB_FIRST         : true;   -- WB write-back goes before the prefetch
  URGENT_AGE       : true;   -- a word dirty FORCE_AGE cycles claims a bubble

  CHECK_BOUNDS     : true;   -- ghost counters of the time bounds
  READ_KINDS       : 3;      -- read inputs in use, 0 to 3
  DMA_KINDS        : 5;      -- DMA inputs in use, 0 to 5
  TOGGLE_TRACKED   : false;  -- tracked byte written as the inverse of its value
  READ_STEAL       : false;  -- reads only take side-table slots and banks

  FORCE_AGE        : 8;
  AGED             : 4;
  BYTE_LIMIT       : 16;
  DMA_LIMIT        : 24;
  HOLD_LIMIT       : 15;

type
  word_t    : 0..1;
  index_t   : 0..1;
  bit_t     : 0..1;
  data_t    : bit_t;
  wait_t    : 0..AGED;
  age_t     : 0..FORCE_AGE;
  byte_age_t: 0..BYTE_LIMIT + 1;
  dma_age_t : 0..DMA_LIMIT + 1;
  hold_age_t: 0..HOLD_LIMIT + 1;

  write_input_t : 0..4;
  read_input_t  : 0..READ_KINDS;
  dma_input_t   : 0..DMA_KINDS;

  grant_t   : enum { GRANT_NONE, GRANT_READ, GRANT_PREFETCH, GRANT_WB, GRANT_MR, GRANT_DMA };
  op_t      : enum { OP_IDLE, OP_READ, OP_WRITE };
  pf_state_t: enum { PF_IDLE, PF_ISSUED, PF_SAMPLED, PF_CAPTURED };
  source_t  : enum { FROM_MR, FROM_WB, FROM_PF };

  write_stage_t : record
    valid      : boolean;
    word       : word_t;
    index      : index_t;
    value      : bit_t;
    prefetched : boolean;
  end;

  read_stage_t : record
    valid       : boolean;
    word        : word_t;
    index       : index_t;
    fetch       : boolean;
    fetched     : data_t;
    expect      : bit_t;
    dma_touched : boolean;
  end;

  merge_register_t : record
    valid   : boolean;
    word    : word_t;
    data    : data_t;
    dirty   : boolean;
    writing : boolean;
  end;

  write_back_t : record
    valid   : boolean;
    word    : word_t;
    data    : data_t;
    writing : boolean;
  end;

  channel_t : record
    op     : op_t;
    word   : word_t;
    data   : data_t;
    grant  : grant_t;
  end;

  prefetch_t : record
    state : pf_state_t;
    word  : word_t;
    data  : data_t;
  end;

  scale_register_t : record
    valid : boolean;
    word  : word_t;
    data  : data_t;
  end;

  dma_t : record
    valid  : boolean;
    write  : boolean;
    word   : word_t;
    data   : data_t;
    issued : boolean;
  end;

  state_t : record
    w3, w4, w5     : write_stage_t;
    r3, r4, r5     : read_stage_t;
    mr             : merge_register_t;
    wb             : write_back_t;
    channel        : channel_t;
    pf             : prefetch_t;
    rsr            : scale_register_t;
    dma            : dma_t;
    macro          : array [word_t] of data_t;
    mr_age         : age_t;
    wb_age         : age_t;
    pf_wait        : wait_t;
    wb_wait        : wait_t;
    mr_wait        : wait_t;
    dma_wait       : wait_t;
    hold_wait      : wait_t;
    bubble_r1      : boolean;
    bubble_r2      : boolean;
    arch           : array [word_t] of data_t;
    byte_age       : byte_age_t;
    dma_age        : dma_age_t;
    hold_age       : hold_age_t;
    grant          : grant_t;
    needed         : boolean;
    missed         : boolean;
    open           : array [boolean] of boolean;
    read_open      : array [read_input_t] of boolean;
  end;

var
  st : state_t;

-- ============================================================================
-- Combinational decisions of one cycle
-- ============================================================================

function Up(count : wait_t) : wait_t;
begin
  if count < AGED then
    return count + 1;
  endif;
  return AGED;
end;

-- read scale register content when the read in R3 reaches R6
function ScaleRegisterWillHold(word : word_t) : boolean;
begin
  if st.r4.valid & st.r4.fetch then
    return st.r4.word = word;
  elsif st.r5.valid & st.r5.fetch then
    return st.r5.word = word;
  endif;
  return st.rsr.valid & st.rsr.word = word;
end;

-- MR word when the byte in W3 reaches W5
function MergeWillHold(word : word_t) : boolean;
begin
  if st.w4.valid then
    return st.w4.word = word;
  elsif st.w5.valid then
    return st.w5.word = word;
  endif;
  return st.mr.valid & st.mr.word = word;
end;

function ReadFetch() : boolean;
begin
  if READ_STEAL then
    return st.r3.valid;
  endif;
  return st.r3.valid & !ScaleRegisterWillHold(st.r3.word);
end;

function PrefetchNeeded() : boolean;
begin
  return st.w3.valid & !st.w3.prefetched & !MergeWillHold(st.w3.word);
end;

function PrefetchRequest() : boolean;
begin
  return PrefetchNeeded() & st.pf.state = PF_IDLE;
end;

function WriteBackRequest() : boolean;
begin
  return st.wb.valid & !st.wb.writing;
end;

function HitPending(word : word_t) : boolean;
begin
  return (st.w3.valid & st.w3.word = word)
       | (st.w4.valid & st.w4.word = word)
       | (st.w5.valid & st.w5.word = word);
end;

function MergeWriteBackRequest() : boolean;
begin
  if !(st.mr.valid & st.mr.dirty & !st.mr.writing) then
    return false;
  endif;
  if st.w5.valid & st.w5.word != st.mr.word then
    return false;
  endif;
  return (FORCE_WRITE_BACK & st.mr_age >= FORCE_AGE) | !HitPending(st.mr.word);
end;

-- DMA scale access waits for dirty copies and bytes still to merge
function DmaWordBusy(word : word_t) : boolean;
begin
  return (st.mr.valid & st.mr.dirty & st.mr.word = word)
       | (st.wb.valid & st.wb.word = word)
       | HitPending(word);
end;

function DmaRequest() : boolean;
begin
  return st.dma.valid & !st.dma.issued & !DmaWordBusy(st.dma.word);
end;

-- side-table arbitration for the access at the next edge
function Grant() : grant_t;
begin
  if ReadFetch() then
    return GRANT_READ;
  endif;

  -- requesters that have waited AGED cycles own the bubble
  if AGED_WB_FIRST then
    if WriteBackRequest() & (st.wb_wait >= AGED | (URGENT_AGE & st.wb_age >= FORCE_AGE)) then
      return GRANT_WB;
    elsif MergeWriteBackRequest() & (st.mr_wait >= AGED | (URGENT_AGE & st.mr_age >= FORCE_AGE)) then
      return GRANT_MR;
    endif;
  endif;
  if PrefetchRequest() & st.pf_wait >= AGED then
    return GRANT_PREFETCH;
  elsif WriteBackRequest() & st.wb_wait >= AGED then
    return GRANT_WB;
  elsif MergeWriteBackRequest() & st.mr_wait >= AGED then
    return GRANT_MR;
  elsif DmaRequest() & st.dma_wait >= AGED then
    return GRANT_DMA;
  endif;

  if WB_FIRST & WriteBackRequest() then
    return GRANT_WB;
  elsif PrefetchRequest() then
    return GRANT_PREFETCH;
  elsif WriteBackRequest() then
    return GRANT_WB;
  elsif MergeWriteBackRequest() then
    return GRANT_MR;
  elsif DmaRequest() then
    return GRANT_DMA;
  endif;
  return GRANT_NONE;
end;

-- dirty MR evicted into a WB that holds another word
function EvictBlocked() : boolean;
begin
  return st.w5.valid & st.mr.valid & st.mr.dirty & st.mr.word != st.w5.word
       & st.wb.valid & st.wb.word != st.w5.word & !st.wb.writing;
end;

function PrefetchMissed() : boolean;
begin
  return st.needed & st.grant != GRANT_PREFETCH;
end;

function HoldAll(bank_lost : boolean) : boolean;
begin
  return (st.w4.valid & bank_lost)
       | (EVICT_HOLD & EvictBlocked())
       | (!FRONT_HOLD & PrefetchMissed());
end;

function HoldFront(bank_lost : boolean) : boolean;
begin
  return HoldAll(bank_lost) | PrefetchMissed();
end;

function Drain() : boolean;
begin
  return DMA_DRAIN & st.dma.valid & st.dma_wait >= AGED;
end;

-- Write inputs 1 and 2 carry values 0 and 1 to the tracked byte, 3 and 4
-- write byte 1 of word 0 and byte 0 of word 1. Reads 1 to 3 ask for byte 0
-- of word 0, byte 1 of word 1 and byte 1 of word 0, so word 1 sees reads and
-- writes of different bytes in flight together, as word 0 does through its
-- byte 1.
function WriteWord(n : write_input_t) : word_t;
begin
  if n <= 3 then
    return 0;
  endif;
  return 1;
end;

function WriteIndex(n : write_input_t) : index_t;
begin
  if n = 3 then
    return 1;
  endif;
  return 0;
end;

function Tracked(word : word_t; index : index_t) : boolean;
begin
  return word = 0 & index = 0;
end;

function ReadWord(n : read_input_t) : word_t;
begin
  if n = 2 then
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

function SameByte(stage : write_stage_t; word : word_t; index : index_t) : boolean;
begin
  return stage.valid & stage.word = word & stage.index = index;
end;

-- a read reaches R3 only when R1 found no write of its group in flight
function ReadLegal(read_in : read_input_t; write_in : write_input_t) : boolean;
var
  word  : word_t;
  index : index_t;
begin
  if read_in = 0 then
    return true;
  endif;
  if !st.read_open[read_in] then
    return false;
  endif;
  word  := ReadWord(read_in);
  index := ReadIndex(read_in);
  if write_in != 0 & !READ_STEAL then
    if WriteWord(write_in) = word & WriteIndex(write_in) = index then
      return false;
    endif;
  endif;
  return true;
end;

function Legal(write_in : write_input_t; read_in : read_input_t; dma_in : dma_input_t; bank_lost : boolean) : boolean;
begin
  if bank_lost & !(st.r3.valid & st.w4.valid) then
    return false;
  endif;
  if write_in != 0 & !st.open[bank_lost] then
    return false;
  endif;
  if write_in = 1 & TOGGLE_TRACKED then
    return false;
  endif;
  if dma_in != 0 & st.dma.valid then
    return false;
  endif;
  return ReadLegal(read_in, write_in);
end;

-- ============================================================================
-- Idle fields
-- ============================================================================

procedure ClearWriteStage(var stage : write_stage_t);
begin
  stage.valid := false;
  undefine stage.word;
  undefine stage.index;
  undefine stage.value;
  undefine stage.prefetched;
end;

procedure ClearReadStage(var stage : read_stage_t);
begin
  stage.valid := false;
  undefine stage.word;
  undefine stage.index;
  undefine stage.fetch;
  undefine stage.fetched;
  undefine stage.expect;
  undefine stage.dma_touched;
end;

procedure Canonical();
begin
  if !st.w3.valid then ClearWriteStage(st.w3); endif;
  if !st.w4.valid then ClearWriteStage(st.w4); endif;
  if !st.w5.valid then ClearWriteStage(st.w5); endif;
  if !st.r3.valid then ClearReadStage(st.r3); endif;
  if !st.r4.valid then ClearReadStage(st.r4); endif;
  if !st.r5.valid then ClearReadStage(st.r5); endif;
  if st.r5.valid & !st.r5.fetch then undefine st.r5.fetched; endif;
  if st.r5.valid & !Tracked(st.r5.word, st.r5.index) then
    undefine st.r5.expect;
    undefine st.r5.dma_touched;
  endif;
  if !st.mr.valid then
    undefine st.mr.word;
    undefine st.mr.data;
    st.mr.dirty   := false;
    st.mr.writing := false;
  endif;
  if !st.wb.valid then
    undefine st.wb.word;
    undefine st.wb.data;
    st.wb.writing := false;
    st.wb_age     := 0;
  endif;
  if st.channel.op = OP_IDLE then
    undefine st.channel.word;
    undefine st.channel.data;
    undefine st.channel.grant;
  elsif st.channel.op = OP_READ then
    undefine st.channel.data;
  endif;
  if st.pf.state = PF_IDLE then
    undefine st.pf.word;
    undefine st.pf.data;
  elsif st.pf.state = PF_ISSUED then
    undefine st.pf.data;
  endif;
  if !st.rsr.valid then
    undefine st.rsr.word;
    undefine st.rsr.data;
  endif;
  if !st.dma.valid then
    undefine st.dma.write;
    undefine st.dma.word;
    undefine st.dma.data;
    undefine st.dma.issued;
  elsif !st.dma.write then
    undefine st.dma.data;
  endif;
  if !(st.mr.valid & st.mr.dirty) then
    st.mr_age := 0;
  endif;

  -- decisions of the next cycle, functions of the state kept for speed
  st.needed := PrefetchNeeded();
  st.grant  := Grant();
  st.missed := PrefetchMissed();
  for lost : boolean do
    st.open[lost] := !HoldFront(lost) & !Drain();
  endfor;
  for n : read_input_t do
    st.read_open[n] := n != 0 & !st.bubble_r2
                     & (READ_STEAL
                     | !SameByte(st.w3, ReadWord(n), ReadIndex(n))
                     & !SameByte(st.w4, ReadWord(n), ReadIndex(n))
                     & !SameByte(st.w5, ReadWord(n), ReadIndex(n)));
  endfor;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure Cycle(write_in : write_input_t; read_in : read_input_t; dma_in : dma_input_t; bank_lost : boolean);
var
  o          : state_t;
  grant      : grant_t;
  hold_all   : boolean;
  hold_front : boolean;
  needed     : boolean;
  merge      : boolean;
  source     : source_t;
  merged     : data_t;
  word       : word_t;
  index      : index_t;
  selected   : bit_t;
  wb_loaded  : boolean;
  aged       : boolean;
  wb_request : boolean;
  touched    : boolean;
  mr_request : boolean;
begin
  touched    := false;
  needed     := st.needed;
  wb_request := WriteBackRequest();
  mr_request := MergeWriteBackRequest();
  grant      := st.grant;
  hold_all   := HoldAll(bank_lost);
  hold_front := HoldFront(bank_lost);
  o          := st;

  -- read pipeline, never held
  st.r5 := o.r4;
  if o.r4.valid then
    st.r5.expect      := o.arch[o.r4.word];
    st.r5.dma_touched := false;
    if o.r4.fetch then
      assert o.channel.op = OP_READ & o.channel.grant = GRANT_READ & o.channel.word = o.r4.word
        "read fetch lost its side-table slot";
      st.r5.fetched := o.macro[o.r4.word];
    endif;
  endif;
  -- a read that neither fetches nor is tracked affects nothing after R3
  st.r4 := o.r3;
  if o.r3.valid then
    st.r4.fetch := grant = GRANT_READ;
    if READ_STEAL | (grant != GRANT_READ & !Tracked(o.r3.word, o.r3.index)) then
      ClearReadStage(st.r4);
    endif;
  endif;
  if read_in = 0 then
    ClearReadStage(st.r3);
  else
    st.r3.valid := true;
    st.r3.word  := ReadWord(read_in);
    st.r3.index := ReadIndex(read_in);
    undefine st.r3.fetch;
  endif;

  -- read scale register load from the fetch in R5
  if o.r5.valid & o.r5.fetch then
    st.rsr.valid := true;
    st.rsr.word  := o.r5.word;
    st.rsr.data  := o.r5.fetched;
  endif;

  -- prefetch register
  if o.channel.op = OP_READ & o.channel.grant = GRANT_PREFETCH then
    assert o.pf.state = PF_ISSUED & o.pf.word = o.channel.word "prefetch register lost its read";
    st.pf.state := PF_SAMPLED;
    st.pf.data  := o.macro[o.channel.word];
  elsif o.pf.state = PF_SAMPLED then
    st.pf.state := PF_CAPTURED;
  endif;

  -- W5 merge
  merge     := o.w5.valid & !hold_all;
  wb_loaded := false;
  if merge then
    word  := o.w5.word;
    index := o.w5.index;
    if o.mr.valid & o.mr.word = word then
      source := FROM_MR;
      merged := o.mr.data;
    elsif o.wb.valid & o.wb.word = word then
      source := FROM_WB;
      merged := o.wb.data;
    elsif (o.pf.state = PF_SAMPLED | o.pf.state = PF_CAPTURED) & o.pf.word = word then
      source := FROM_PF;
      merged := o.pf.data;
    else
      error "byte reached W5 with no copy of its scale word";
    endif;
    if Tracked(word, index) then
      merged := o.w5.value;
    endif;

    if source != FROM_MR & o.mr.valid & o.mr.dirty then
      if source != FROM_WB & o.wb.valid & !o.wb.writing then
        assert EVICT_HOLD "eviction overwrote a dirty write-back buffer";
      endif;
      st.wb.valid   := true;
      st.wb.word    := o.mr.word;
      st.wb.data    := o.mr.data;
      st.wb.writing := false;
      st.wb_age     := o.mr_age;
      wb_loaded     := true;
    elsif source = FROM_WB then
      st.wb.valid := false;
      wb_loaded   := true;
    endif;

    st.mr.valid := true;
    st.mr.word  := word;
    st.mr.data  := merged;
    st.mr.dirty := true;
    if source = FROM_WB & CARRY_AGE then
      st.mr_age := o.wb_age;
    elsif source != FROM_MR then
      st.mr_age := 0;
    endif;

    if o.w5.prefetched then
      st.pf.state := PF_IDLE;
    endif;

    if Tracked(word, index) then
      st.arch[word] := o.w5.value;
    endif;
  endif;

  -- side-table access granted last cycle
  if o.channel.op = OP_WRITE then
    word := o.channel.word;
    st.macro[word] := o.channel.data;

    if o.channel.grant = GRANT_WB & o.wb.writing & !wb_loaded then
      st.wb.valid := false;
    endif;

    if (st.pf.state = PF_SAMPLED | st.pf.state = PF_CAPTURED) & st.pf.word = word & FOLLOW_PREFETCH then
      st.pf.data := o.channel.data;
    endif;

    if st.rsr.valid & st.rsr.word = word then
      if LOAD_SCALE_REG then
        st.rsr.data := o.channel.data;
      else
        st.rsr.valid := false;
      endif;
    endif;

    if o.channel.grant = GRANT_DMA then
      st.arch[word] := o.channel.data;
      if st.mr.valid & st.mr.word = word then
        assert !st.mr.dirty "DMA scale write met a dirty merge register";
        if DMA_LOADS_MR then
          st.mr.data := o.channel.data;
        else
          st.mr.valid := false;
        endif;
      endif;
      if st.r5.valid & st.r5.word = word then st.r5.dma_touched := true; endif;
      if o.r5.valid & o.r5.word = word then touched := true; endif;
    endif;
  elsif o.channel.op = OP_READ & o.channel.grant = GRANT_DMA then
    assert o.macro[o.channel.word] = o.arch[o.channel.word] "DMA spill read a stale scale word";
  endif;
  if o.channel.op != OP_IDLE & o.channel.grant = GRANT_DMA then
    st.dma.valid := false;
  endif;

  -- MR write-back capture clears dirty unless a byte merges at the same edge
  st.mr.writing := false;
  if grant = GRANT_MR then
    st.mr.writing := true;
    st.mr.dirty   := merge;
    st.mr_age     := 0;
  elsif st.mr.valid & st.mr.dirty & st.mr_age < FORCE_AGE then
    st.mr_age := st.mr_age + 1;
  endif;

  -- WB write-back capture
  if grant = GRANT_WB & !wb_loaded then
    st.wb.writing := true;
  endif;
  if st.wb.valid & !wb_loaded & st.wb_age < FORCE_AGE then
    st.wb_age := st.wb_age + 1;
  endif;

  -- channel register for the next edge
  st.channel.grant := grant;
  if grant = GRANT_NONE then
    st.channel.op := OP_IDLE;
  elsif grant = GRANT_READ then
    st.channel.op   := OP_READ;
    st.channel.word := o.r3.word;
  elsif grant = GRANT_PREFETCH then
    st.channel.op   := OP_READ;
    st.channel.word := o.w3.word;
    st.pf.state     := PF_ISSUED;
    st.pf.word      := o.w3.word;
  elsif grant = GRANT_WB then
    st.channel.op   := OP_WRITE;
    st.channel.word := o.wb.word;
    st.channel.data := o.wb.data;
  elsif grant = GRANT_MR then
    st.channel.op   := OP_WRITE;
    st.channel.word := o.mr.word;
    st.channel.data := o.mr.data;
  else
    st.dma.issued := true;
    st.channel.word := o.dma.word;
    if o.dma.write then
      st.channel.op   := OP_WRITE;
      st.channel.data := o.dma.data;
    else
      st.channel.op := OP_READ;
    endif;
  endif;

  -- write pipeline
  if !hold_all then
    st.w5 := o.w4;
    if hold_front then
      ClearWriteStage(st.w4);
    else
      st.w4 := o.w3;
      if o.w3.valid & grant = GRANT_PREFETCH then
        st.w4.prefetched := true;
      endif;
    endif;
  endif;
  if hold_front then
    if o.w3.valid & grant = GRANT_PREFETCH then
      st.w3.prefetched := true;
    endif;
  elsif write_in = 0 then
    ClearWriteStage(st.w3);
  else
    st.w3.valid      := true;
    st.w3.word       := WriteWord(write_in);
    st.w3.index      := WriteIndex(write_in);
    st.w3.value      := (write_in - 1) % 2;
    if write_in > 2 then
      undefine st.w3.value;
    elsif TOGGLE_TRACKED then
      st.w3.value := 1 - o.arch[0];
    endif;
    st.w3.prefetched := false;
  endif;

  -- new DMA scale request
  if dma_in != 0 then
    st.dma.valid  := true;
    st.dma.issued := false;
    if dma_in <= 2 then
      st.dma.write := false;
      st.dma.word  := dma_in - 1;
    elsif dma_in <= 4 then
      st.dma.write := true;
      st.dma.word  := 0;
      st.dma.data  := dma_in - 3;
    else
      st.dma.write := true;
      st.dma.word  := 1;
      st.dma.data  := 0;
    endif;
  endif;

  -- waiting counters of the fixed-priority rule
  if needed & grant != GRANT_PREFETCH then st.pf_wait := Up(o.pf_wait); else st.pf_wait := 0; endif;
  if wb_request & grant != GRANT_WB then st.wb_wait := Up(o.wb_wait); else st.wb_wait := 0; endif;
  if mr_request & grant != GRANT_MR then st.mr_wait := Up(o.mr_wait); else st.mr_wait := 0; endif;
  if o.dma.valid & !o.dma.issued & grant != GRANT_DMA then st.dma_wait := Up(o.dma_wait); else st.dma_wait := 0; endif;
  if hold_all then st.hold_wait := Up(o.hold_wait); else st.hold_wait := 0; endif;

  -- a requester that has waited AGED cycles blocks one read acceptance
  aged := st.pf_wait >= AGED | st.wb_wait >= AGED | st.mr_wait >= AGED
        | st.dma_wait >= AGED | st.hold_wait >= AGED
        | (URGENT_AGE & st.wb.valid & st.wb_age >= FORCE_AGE)
        | (URGENT_AGE & st.mr.valid & st.mr.dirty & st.mr_age >= FORCE_AGE);
  st.bubble_r2 := o.bubble_r1;
  st.bubble_r1 := aged & !o.bubble_r1 & !o.bubble_r2;

  -- bounds
  if !CHECK_BOUNDS | st.arch[0] = st.macro[0] then
    st.byte_age := 0;
  elsif merge & Tracked(o.w5.word, o.w5.index) then
    st.byte_age := 1;
  else
    st.byte_age := o.byte_age + 1;
  endif;
  assert st.byte_age <= BYTE_LIMIT "scale byte not written back in time";
  if CHECK_BOUNDS & st.dma.valid then
    st.dma_age := o.dma_age + 1;
    assert st.dma_age <= DMA_LIMIT "DMA scale access not served in time";
  else
    st.dma_age := 0;
  endif;
  if CHECK_BOUNDS & (hold_all | (hold_front & o.w3.valid)) then
    st.hold_age := o.hold_age + 1;
    assert st.hold_age <= HOLD_LIMIT "write pipeline held too long";
  else
    st.hold_age := 0;
  endif;

  -- R6 sees the registers after this edge and takes the youngest copy
  if o.r5.valid then
    word  := o.r5.word;
    index := o.r5.index;
    if st.mr.valid & st.mr.word = word then
      selected := st.mr.data;
    elsif st.wb.valid & st.wb.word = word then
      selected := st.wb.data;
    elsif st.rsr.valid & st.rsr.word = word then
      selected := st.rsr.data;
    elsif o.r5.fetch & !LOAD_SCALE_REG then
      selected := o.r5.fetched;
    else
      error "read reached R6 with no copy of its scale word";
    endif;
    if Tracked(word, index) & !o.r5.dma_touched & !touched then
      assert selected = o.r5.expect "read returned a stale scale";
    endif;
  endif;

  Canonical();
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset write_in : write_input_t; read_in : read_input_t; dma_in : dma_input_t; bank_lost : boolean do
  rule "cycle"
    Legal(write_in, read_in, dma_in, bank_lost)
  ==>
    Cycle(write_in, read_in, dma_in, bank_lost);
  endrule;
endruleset;

startstate
begin
  ClearWriteStage(st.w3);
  ClearWriteStage(st.w4);
  ClearWriteStage(st.w5);
  ClearReadStage(st.r3);
  ClearReadStage(st.r4);
  ClearReadStage(st.r5);
  st.mr.valid      := false;
  st.wb.valid      := false;
  st.channel.op    := OP_IDLE;
  st.pf.state      := PF_IDLE;
  st.rsr.valid     := false;
  st.dma.valid     := false;
  for w : word_t do
    st.macro[w] := 0;
    st.arch[w]  := 0;
  endfor;
  st.byte_age := 0;
  st.mr_age    := 0;
  st.wb_age    := 0;
  st.pf_wait   := 0;
  st.wb_wait   := 0;
  st.mr_wait   := 0;
  st.dma_wait  := 0;
  st.hold_wait := 0;
  st.bubble_r1 := false;
  st.bubble_r2 := false;
  st.dma_age   := 0;
  st.hold_age  := 0;
  Canonical();
end;

-- ============================================================================
-- Invariants
-- ============================================================================

function YoungestMatches(word : word_t) : boolean;
begin
  if st.mr.valid & st.mr.word = word then
    return st.mr.data = st.arch[word];
  elsif st.wb.valid & st.wb.word = word then
    return st.wb.data = st.arch[word];
  endif;
  return st.macro[word] = st.arch[word];
end;

invariant "youngest copy holds every merged byte"
  forall w : word_t do YoungestMatches(w) endforall;

invariant "MR and WB never hold one word"
  !(st.mr.valid & st.wb.valid & st.mr.word = st.wb.word);

invariant "read scale register matches the macro"
  !LOAD_SCALE_REG | !st.rsr.valid | st.rsr.data = st.macro[st.rsr.word];

invariant "prefetch register matches the macro"
  !FOLLOW_PREFETCH | !(st.pf.state = PF_SAMPLED | st.pf.state = PF_CAPTURED)
  | st.pf.data = st.macro[st.pf.word];

invariant "clean MR matches the macro"
  !(st.mr.valid & !st.mr.dirty & !st.mr.writing) | st.mr.data = st.macro[st.mr.word];
