# ============================================================================
# murphi.mk
# Murphi checks of the port messages and merge pipeline
# ============================================================================

MURPHI_BUILD    ?= build/model/murphi
MURPHI_CHECK    := murphi/check.sh $(MURPHI_BUILD)
MESSAGES_MODEL  := murphi/kvc_messages.m
MERGE_MODEL     := murphi/kvc_merge_pipeline.m

# Each configuration stays under five minutes on four threads. A run named
# after a fix turns that fix off and must report its counterexample.

# ----------------------------------------------------------------------------
# Port messages
# ----------------------------------------------------------------------------

MESSAGES_SMALL  := READS=1 DMAS=1 APB_ACCESSES=2 --deadlock-detection=stuck

MESSAGES_RUNS   := messages_traffic messages_apb \
                   messages_held_read messages_dropped_write messages_dma_order \
                   messages_dma_dirty messages_dma_merge messages_apb_bound

messages_traffic:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) pass READS=2 DMAS=1 APB_ACCESSES=1 --deadlock-detection=stuck

messages_apb:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) pass $(MESSAGES_SMALL)

messages_held_read:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) deadlock $(MESSAGES_SMALL) HELD_READ_QUIET=false

messages_dropped_write:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) deadlock $(MESSAGES_SMALL) COUNT_DROPPED=false

messages_dma_order:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) "overtook a write accepted before it" $(MESSAGES_SMALL) DMA_ORDERED=false

messages_dma_dirty:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) "DMA spill read a stale scale" $(MESSAGES_SMALL) DMA_WAITS_DIRTY=false

messages_dma_merge:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) "read returned a stale scale" $(MESSAGES_SMALL) DMA_MR_UPDATE=false

messages_apb_bound:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) "another access's acknowledge" $(MESSAGES_SMALL) CORE_BOUND=false

# ----------------------------------------------------------------------------
# Merge pipeline
# ----------------------------------------------------------------------------

# Data checks leave the time bounds out. Reads of other words stand for
# attention reading elsewhere, taking the side table in every cycle.
MERGE_DATA      := CHECK_BYTE=false CHECK_STAGES=false CHECK_DMA=false TOGGLE_TRACKED=true
MERGE_READS     := $(MERGE_DATA) READ_KINDS=2 DMA_KINDS=0
MERGE_OTHER     := $(MERGE_DATA) READ_KINDS=1 READ_OTHER=true DMA_KINDS=0 FORCE_AGE=3
MERGE_THREE     := $(MERGE_DATA) READ_KINDS=0 READ_OTHER=true DMA_KINDS=0 FORCE_AGE=3 WORDS=3 WRITE_KINDS=5
MERGE_DMA       := $(MERGE_DATA) READ_KINDS=1 DMA_KINDS=3 FORCE_AGE=2
MERGE_BYTE      := CHECK_STAGES=false CHECK_DMA=false TOGGLE_TRACKED=true SINGLE_TRACKED=true \
                   READ_KINDS=0 READ_OTHER=true DMA_KINDS=0 BANK_LOSS=false BYTE_LIMIT=23
MERGE_HOLD      := CHECK_BYTE=false CHECK_DMA=false TOGGLE_TRACKED=true \
                   READ_KINDS=0 READ_OTHER=true DMA_KINDS=0 STAGE_LIMIT=15
MERGE_RANK      := CHECK_BYTE=false CHECK_STAGES=false CHECK_DMA=false CHECK_DMA_RANK=true \
                   TOGGLE_TRACKED=true SINGLE_TRACKED=true READ_KINDS=0 READ_OTHER=true DMA_KINDS=3 \
                   BANK_LOSS=false FORCE_AGE=2

MERGE_RUNS      := merge_reads merge_other_reads merge_three_words merge_dma \
                   merge_byte_bound merge_hold_bound merge_dma_ranked \
                   merge_scale_register_clear merge_dma_clear \
                   merge_prefetch_follow merge_read_forward merge_forced_write_back \
                   merge_carry_age merge_evict_hold merge_dma_rank

merge_reads:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_READS)

merge_other_reads:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_OTHER)

merge_three_words:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_THREE)

merge_dma:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_DMA)

merge_byte_bound:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_BYTE)

merge_hold_bound:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_HOLD)

merge_dma_ranked:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_RANK)

# clearing these copies instead of loading them passes as well
merge_scale_register_clear:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_READS) LOAD_SCALE_REG=false

merge_dma_clear:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_DMA) DMA_LOADS_MR=false

merge_prefetch_follow:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "youngest copy holds every merged byte" $(MERGE_OTHER) FOLLOW_PREFETCH=false

merge_read_forward:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "read returned a stale scale" $(MERGE_READS) READ_FORWARD=false

merge_forced_write_back:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "not written back in time" $(MERGE_BYTE) FORCE_WRITE_BACK=false

merge_carry_age:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "not written back in time" $(MERGE_BYTE) CARRY_AGE=false

merge_evict_hold:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "overwrote a dirty write-back buffer" $(MERGE_THREE) EVICT_HOLD=false

merge_dma_rank:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "waited without urgency or drain" $(MERGE_RANK) STICKY_DRAIN=false

# ----------------------------------------------------------------------------
# Entry point
# ----------------------------------------------------------------------------

.PHONY: murphi $(MESSAGES_RUNS) $(MERGE_RUNS)

# every run goes ahead after a failure, and the target fails at the end
murphi:
	@status=0; \
	for run in $(MESSAGES_RUNS) $(MERGE_RUNS); do \
	  $(MAKE) --no-print-directory -s -f murphi/murphi.mk MURPHI_BUILD=$(MURPHI_BUILD) $$run || status=1; \
	done; \
	exit $$status
