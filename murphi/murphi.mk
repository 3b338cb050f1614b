# ============================================================================
# murphi.mk
# Murphi checks of the port messages and merge pipeline
# ============================================================================

MURPHI_BUILD    := build/model/murphi
MURPHI_CHECK    := murphi/check.sh $(MURPHI_BUILD)
MESSAGES_MODEL  := murphi/kvc_messages.m
MERGE_MODEL     := murphi/kvc_merge_pipeline.m

# Each configuration stays under five minutes on two threads. Runs named
# after a finding disable one rule and must report its counterexample.

# ----------------------------------------------------------------------------
# Port messages
# ----------------------------------------------------------------------------

MESSAGES_SMALL  := READS=1 DMAS=1 APB_ACCESSES=2 --deadlock-detection stuck

MESSAGES_RUNS   := messages_traffic messages_apb \
                   messages_held_read messages_dropped_write messages_dma_dirty \
                   messages_dma_merge messages_apb_bound

messages_traffic:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) pass READS=2 DMAS=1 APB_ACCESSES=1 --deadlock-detection stuck

messages_apb:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) pass $(MESSAGES_SMALL)

messages_held_read:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) deadlock $(MESSAGES_SMALL) HELD_READ_QUIET=false

messages_dropped_write:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) deadlock $(MESSAGES_SMALL) COUNT_DROPPED=false

messages_dma_dirty:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) "DMA spill read a stale scale" $(MESSAGES_SMALL) DMA_WAITS_DIRTY=false

messages_dma_merge:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) "read returned a stale scale" $(MESSAGES_SMALL) DMA_MR_UPDATE=false

messages_apb_bound:
	$(MURPHI_CHECK) $@ $(MESSAGES_MODEL) "another access's acknowledge" $(MESSAGES_SMALL) CORE_BOUND=false

# ----------------------------------------------------------------------------
# Merge pipeline
# ----------------------------------------------------------------------------

MERGE_SAFETY    := CHECK_BOUNDS=false
MERGE_QUIET     := READ_KINDS=0 DMA_KINDS=0
MERGE_STEAL     := READ_STEAL=true READ_KINDS=1

MERGE_RUNS      := merge_reads merge_dma merge_bounds merge_dma_bounds \
                   merge_prefetch_follow merge_scale_register merge_forced_write_back \
                   merge_evict_hold merge_front_hold merge_dma_merge_register \
                   merge_dma_drain merge_write_back_first

merge_reads:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_SAFETY) DMA_KINDS=0

merge_dma:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_SAFETY) READ_KINDS=1 DMA_KINDS=4 TOGGLE_TRACKED=true

merge_bounds:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_STEAL) DMA_KINDS=0

merge_dma_bounds:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) pass $(MERGE_STEAL) DMA_KINDS=4 TOGGLE_TRACKED=true

merge_prefetch_follow:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "youngest copy holds every merged byte" $(MERGE_SAFETY) DMA_KINDS=0 FOLLOW_PREFETCH=false

merge_scale_register:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "no copy of its scale word" $(MERGE_SAFETY) DMA_KINDS=0 LOAD_SCALE_REG=false

merge_forced_write_back:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "not written back in time" $(MERGE_QUIET) FORCE_WRITE_BACK=false

merge_evict_hold:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "overwrote a dirty write-back buffer" $(MERGE_SAFETY) $(MERGE_STEAL) DMA_KINDS=0 EVICT_HOLD=false

merge_front_hold:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "held too long" $(MERGE_QUIET) FRONT_HOLD=false

merge_dma_merge_register:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "no copy of its scale word" $(MERGE_SAFETY) READ_KINDS=0 DMA_LOADS_MR=false

merge_dma_drain:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "DMA scale access not served in time" READ_KINDS=0 DMA_DRAIN=false

merge_write_back_first:
	$(MURPHI_CHECK) $@ $(MERGE_MODEL) "not written back in time" $(MERGE_STEAL) DMA_KINDS=0 WB_FIRST=false

# ----------------------------------------------------------------------------
# Entry point
# ----------------------------------------------------------------------------

.PHONY: model $(MESSAGES_RUNS) $(MERGE_RUNS)

model:
	@status=0; \
	for run in $(MESSAGES_RUNS) $(MERGE_RUNS); do \
	  $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) $$run || status=1; \
	done; \
	exit $$status
