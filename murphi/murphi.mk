# ============================================================================
# murphi.mk
# Murphi checks of the port messages and merge pipeline
# ============================================================================

MURPHI_BUILD      ?= build/model/murphi
MURPHI_CHECK      := murphi/check.sh $(MURPHI_BUILD)
MESSAGES_MODEL    := murphi/kvc_messages.m
MERGE_MODEL       := murphi/kvc_merge_pipeline.m

# Each configuration stays under five minutes on four threads. A run named
# after a fix turns that fix off and must report its counterexample.

# ----------------------------------------------------------------------------
# Port messages
# ----------------------------------------------------------------------------

MESSAGES_SMALL    := READS=1 DMAS=1 APB_ACCESSES=2 --deadlock-detection=stuck

MESSAGES_RUNS     := messages_traffic messages_apb \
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
# attention reading elsewhere, taking the side table in every cycle. W2 and
# the early fetch multiply the states, so the runs that cannot afford them
# leave them out with NO_EARLY. Time bounds and the early fetch check carry no
# scale value (writes from input 3 up), since no control decision depends on
# one.
NO_EARLY          := EARLY_FETCH=false
MERGE_DATA        := CHECK_BYTE=false CHECK_STAGES=false CHECK_DMA=false TOGGLE_TRACKED=true
MERGE_READS       := $(MERGE_DATA) READ_KINDS=2 DMA_KINDS=0 $(NO_EARLY)
MERGE_EARLY_READS := $(MERGE_DATA) READ_KINDS=2 DMA_KINDS=0 FORCE_AGE=3
MERGE_OTHER       := $(MERGE_DATA) READ_KINDS=1 READ_OTHER=true DMA_KINDS=0 FORCE_AGE=3 $(NO_EARLY)
MERGE_EARLY_OTHER := $(MERGE_DATA) READ_KINDS=1 READ_OTHER=true DMA_KINDS=0 FORCE_AGE=2 BANK_LOSS=false
MERGE_THREE       := $(MERGE_DATA) READ_KINDS=0 READ_OTHER=true DMA_KINDS=0 FORCE_AGE=3 WORDS=3 WRITE_KINDS=5 \
                     $(NO_EARLY)
MERGE_THREE_READS := $(MERGE_DATA) READ_KINDS=2 DMA_KINDS=0 FORCE_AGE=3 WORDS=3 WRITE_KINDS=5 $(NO_EARLY)
MERGE_DMA         := $(MERGE_DATA) READ_KINDS=1 DMA_KINDS=3 FORCE_AGE=2 $(NO_EARLY)
MERGE_BYTE        := CHECK_STAGES=false CHECK_DMA=false TOGGLE_TRACKED=true SINGLE_TRACKED=true \
                     READ_KINDS=0 READ_OTHER=true DMA_KINDS=0 BANK_LOSS=false BYTE_LIMIT=23 $(NO_EARLY)
MERGE_HOLD        := CHECK_BYTE=false CHECK_DMA=false READ_KINDS=0 READ_OTHER=true DMA_KINDS=0 WRITE_FIRST=3
MERGE_HOLD_THREE  := $(MERGE_HOLD) WORDS=3 WRITE_KINDS=5 $(NO_EARLY)
MERGE_RANK        := CHECK_BYTE=false CHECK_STAGES=false CHECK_DMA=false CHECK_DMA_RANK=true \
                     TOGGLE_TRACKED=true SINGLE_TRACKED=true READ_KINDS=0 READ_OTHER=true DMA_KINDS=3 \
                     BANK_LOSS=false FORCE_AGE=2 $(NO_EARLY)
MERGE_EARLY       := $(MERGE_DATA) CHECK_EARLY=true READ_KINDS=0 READ_OTHER=true DMA_KINDS=0 FORCE_AGE=3 \
                     WORDS=3 WRITE_FIRST=3 WRITE_KINDS=5

MERGE_RUNS        := merge_reads merge_early_reads merge_other_reads merge_early_other \
                     merge_three_words merge_three_word_reads merge_dma \
                     merge_byte_bound merge_hold_bound merge_hold_three merge_dma_ranked merge_early_delay \
                     merge_scale_register_clear merge_dma_clear \
                     merge_hold_reached merge_hold_three_reached \
                     merge_prefetch_follow merge_read_forward merge_forced_write_back \
                     merge_carry_age merge_evict_hold merge_dma_rank \
                     merge_stale_fetch merge_early_wait merge_dma_drop

merge_reads:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_READS)

merge_early_reads:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_EARLY_READS)

merge_other_reads:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_OTHER)

merge_early_other:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_EARLY_OTHER)

merge_three_words:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_THREE)

merge_three_word_reads:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_THREE_READS)

merge_dma:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_DMA)

merge_byte_bound:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_BYTE)

merge_hold_bound:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_HOLD) STAGE_LIMIT=13

merge_hold_three:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_HOLD_THREE) STAGE_LIMIT=22

merge_dma_ranked:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_RANK)

merge_early_delay:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_EARLY)

# clearing these copies instead of loading them passes as well
merge_scale_register_clear:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_READS) LOAD_SCALE_REG=false

merge_dma_clear:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_DMA) DMA_LOADS_MR=false

# a limit one cycle below each hold bound is reached
merge_hold_reached:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "write held too long in one stage" $(MERGE_HOLD) STAGE_LIMIT=12

merge_hold_three_reached:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "write held too long in one stage" $(MERGE_HOLD_THREE) STAGE_LIMIT=21

merge_prefetch_follow:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "youngest copy holds every merged byte" $(MERGE_DMA) FOLLOW_PREFETCH=false

merge_read_forward:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "read returned a stale scale" $(MERGE_THREE_READS) READ_FORWARD=false

merge_forced_write_back:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "not written back in time" $(MERGE_BYTE) FORCE_WRITE_BACK=false

merge_carry_age:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "not written back in time" $(MERGE_BYTE) CARRY_AGE=false

merge_evict_hold:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "overwrote a dirty write-back buffer" $(MERGE_THREE) EVICT_HOLD=false

merge_dma_rank:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "waited without urgency or drain" $(MERGE_RANK) STICKY_DRAIN=false

merge_stale_fetch:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "read returned a stale scale" $(MERGE_THREE_READS) SKIP_STALE_FETCH=false

merge_early_wait:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "early fetch delayed the fetch" $(MERGE_EARLY) EARLY_LEAVES_W3=false

merge_dma_drop:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "youngest copy holds every merged byte" $(MERGE_DMA) DMA_DROPS_WB=false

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
