=========================
Pongola-KVC design review
=========================

1 Scope
=======

The plan of Pongola-KVC was reviewed before any design work, against the requirements and the plan alone. Concrete
cases were worked through the plan step by step and its budgets were recomputed. The findings fall into three kinds:
ordinary operation, limits with errors and mode changes, and budgets. Six further hazards of the plan were worked out
later on the same terms, and the two Murphi models added their own counterexamples. Every fault listed here was shown
with its failing case, and the specification states the design with its fixes.

Each row names the test or run that covers the finding. Bench runs are named by the ``+test=NAME`` argument of the
top-level testbench, and Murphi runs by their ``make model`` target. Where no test covers a finding yet, the row says
that a bench test is pending, and a layout figure that is not yet measured is marked so. The results of the Murphi
runs are listed in the specification, section 14.2. No bench or layout result is recorded here.

The read pipeline was lengthened from 7 to 8 stages to fix C5 (section 5). The number of data banks was set to six
after the first synthesis. Both changes were later read against the requirements, the specification and the
interface, on the same terms, and the findings are listed in section 7.


2 Ordinary operation
====================

The findings on ordinary operation are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A held write repeated W5 after the prefetched scale word had left the side table's output. With group 4 of an
       odd token in W5 and group 5 in W4 losing bank 5 to a read, the repeated merge took a wrong word and its
       write-back corrupted the even token's value scales.
     - serious
     - The fetched word is captured in a prefetch register, which a held merge uses. A bank lost in W4 no longer stops
       W5, which merges and leaves a bubble.
     - Murphi ``merge_reads``, ``merge_other_reads``, bench run ``contention`` (reads on the bank of each write at
       every lag)
   * - O2
     - The read-after-write compare ignored the write port's input buffer. A write entering the buffer at the edge
       that accepted a read of the same group was missed, and the read returned old data and scale.
     - serious
     - R1 also compares against both entries of the write input buffer.
     - bench run ``raw``
   * - O3
     - A read held by the hazard kept the block table from the write it waited for. Both missed their translation, the
       held read won every cycle, and both ports stopped.
     - serious
     - A read held in R1 makes no memory request after its first cycle there.
     - Murphi ``messages_held_read`` (M1), bench run ``raw`` (decode order with reads of each newest token)
   * - O4
     - With registered response readies the response register learnt of a transfer one cycle late and could not keep
       one group per cycle. The credit loop also lacked an entry.
     - serious
     - ``rd_rsp_ready`` and ``dma_rsp_ready`` drive the response register's load enable and the buffer pointer
       directly, and the buffer depth follows the credit loop (8 entries).
     - bench runs ``workload`` and ``random`` (random response backpressure)
   * - O5
     - The kit's macro models merge each write into the old word and drive unknown data after an idle cycle. A slot's
       first write and each reused page then read back wrongly.
     - serious
     - The project models each macro with a plain write and uses read data only in the cycle after the read.
     - bench run ``dma`` (spill, remap and refill of a page)
   * - O6
     - A drain for a waiting DMA scale access holds a write in the input buffer while W1 to W3 are empty, for
       example after a core reset with six reads taking the side table. ``wr_ready`` stays low across an edge, and
       WRITE_HOLDS counts nothing, because its event counted a drain only while W1 to W3 held a write.
     - minor
     - The event also counts a drain cycle in which the input buffer's head entry holds a write (release 1.2).
     - bench run ``drain_holds``
   * - O7
     - Reads free of bank conflicts but not phased against the side table take it in both cycles in which a write's
       new scale word could be fetched (the early fetch from W2 and the fetch from W3). A read fetch in R3 ranks
       first, so the write's word is fetched from W4 and W5 holds for a cycle. With writes appended one per cycle and
       reads of other pages three groups ahead, 300 writes take 302 cycles at six banks and 301 at eight.
     - serious
     - Open. No RTL change has been made. The sustained run measures the loss and the goals of both levels list it
       as a miss. A trial fetch from W1 ahead of free write-backs halved the holds but did not meet the rate and
       lowered the six-bank figure at the bench's seed (run r45), so a mend needs more storage in the merge unit.
     - bench run ``workload`` (sustained windows)


3 Limits, errors and mode changes
=================================

The findings on limits, errors and mode changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - An APB block table access could wait without end while reads of two sequences missed their translation in turn.
       An APB reset during that wait let the next access take the old access's acknowledge.
     - serious
     - APB accesses are under the 4-cycle rule, and the core latches each access and completes it within 15 cycles.
       After an APB reset the slave raises a request only once the synchronized acknowledge has been low for 3 cycles.
     - Murphi ``messages_apb_bound`` (M6), bench runs ``apb`` (block table access against reads that miss) and
       ``apb_reset``
   * - L2
     - A core reset separated committed groups from their scales without bound, because reads on the side table in
       every cycle kept dirty words from being written back.
     - serious
     - Write-backs are under the 4-cycle rule, MR and WB are forced out at a dirty age of 8, and the loss window is
       derived (C6, M10).
     - Murphi ``merge_byte_bound`` and ``merge_forced_write_back`` (M9), bench run ``core_reset``
   * - L3
     - A physical page of 2 x NB or more overwrote other pages at 6 or 7 banks. At 6 banks a fill of page 12 wrote
       over groups 6 and 7 of pages 0 to 2.
     - serious
     - Such DMA requests, and beats of 132 or more, make no access and get an error response. Such block table entries
       are refused at the APB write and unmapped at lookup.
     - bench run ``dma`` (out-of-range pages and beats, unmapped pages) at six banks, bench built once at NUM_BANKS 7
       and 8, bank maps of the reference model for 6, 7 and 8 banks
   * - L4
     - Inf and NaN broke the exact rescale. One +Inf among 31 ones gave scale 247, and the Inf read back as 2^128.
     - minor
     - A group with Inf or NaN gets scale 0xFF and reads back as NaN. Overflow returns signed Inf, and results below
       the normal range round to nearest even as subnormals.
     - model vectors in the test cases, bench run ``numeric``
   * - L5
     - A transfer was accepted at the first edge after ``rst_n`` fell, because the ready registers have a synchronous
       reset.
     - minor
     - Superseded by C4. Ready and valid registers are cleared one edge before the logic behind them, and no
       transfer completes while that logic is in reset.
     - bench run ``core_reset`` (valid held high on every port as the reset is asserted)


4 Budgets
=========

The findings on budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The merge loop did not close. 350 ps of logic, 450 ps of hold fanout, 94 ps clock to output, 52 ps enable
       setup, 27 ps uncertainty and 45 ps of derate added up to 1,018 ps.
     - serious
     - The loop is split into 330 ps of logic and 270 ps of fanout within 677 ps, with the write-stage clock gates
       near the center, each gating few flops.
     - placed timing report of the merge loop at SS (to be measured)
   * - B2
     - A read and a write could need one bank at the same sampling edge, because reads arbitrated a cycle later in
       their pipeline than writes.
     - serious
     - Every bank and the side table are arbitrated one cycle before they sample. Since C5, reads arbitrate in R3
       against writes in W4.
     - bench run ``contention`` (reads and writes on one bank in alternate cycles), ``FIGURE read_latency_cycles`` of
       ``workload``
   * - B3
     - Hold at the SRAM inputs failed at FF by about 13 ps on every macro input pin, about 2,200 hold buffers at ten
       macros.
     - minor
     - The macros' clock pins hang one buffer level above their channel registers, about 20 ps earlier at FF.
     - hold report at FF after clock tree synthesis (to be measured)
   * - B4
     - The read unit's flop budget was smaller than its own response buffer of eight BF16 groups (4,096 flops).
     - minor
     - The buffer holds FP8 groups with their scale and rescales at its output, within 3,600 flops.
     - cell and flop count by unit at the first synthesis
   * - B5
     - Each small macro draws 3.16 mW by its Liberty view, not 1 mW. Macro power added on top would count it twice.
     - minor
     - IR drop is analysed at the Liberty power with nothing added, which is at least the required figure for every
       macro.
     - ``signoff`` check ir (to be measured)


5 Further hazards
=================

The six hazards below were found in the fixed plan later, each with its failing case. Each held for the plan and is
fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A held merge used a prefetched word that a write-back had replaced in the meantime. An even token's word was
       evicted to WB, the next token's first group fetched it, WB then wrote it back, and the held merge took the
       fetched copy. The even token's four new key scales were written back over with the old word.
     - serious
     - Every side-table write also loads a matching prefetch register, captured or still being read, and the read in
       flight is then ignored.
     - Murphi ``merge_prefetch_follow`` (M7) and ``merge_other_reads``, bench run ``contention`` (held merge after a
       write-back)
   * - C2
     - A DMA spill of a page overtook a write accepted one cycle before it, because the write reaches its bank only in
       W4. HBM received old data with a new scale, and nothing at the ports told when a spill was safe.
     - serious
     - Each DMA request waits until every write accepted before it, or at the same edge, has committed and merged its
       scale, by two counters. The interface states the order.
     - Murphi ``messages_dma_order`` (M3), bench run ``dma`` (spill right behind the writes of its groups)
   * - C3
     - A read that hit a read scale register in R2 lost that copy when a write-back cleared the register before R4,
       and returned its group with a stale scale and no error.
     - serious
     - A read copies its byte out of the register in R3, a side-table write replaces the byte of each read of the word
       in R3 to R5, and side-table writes load the registers instead of clearing them.
     - Murphi ``merge_read_forward`` (M8) and ``merge_reads``, bench run ``contention`` (tail-page reads against
       write-backs)
   * - C4
     - An asynchronous reset assertion reached synchronous flops and port outputs at any point in the cycle. Kept
       macro contents were at risk, and a running neighbour could see ready or valid change near its edge.
     - serious
     - Resets are synchronous in assertion and release. Ready and valid registers are cleared one edge before the
       logic, and the readies rise at least two edges after the logic runs.
     - bench runs ``core_reset`` and ``apb_reset``, four-state reset simulation, ``signoff`` check crossings
   * - C5
     - On a translation miss the read pipeline had no cycle for the block table data. Putting it into R2 left about
       196 ps for the page select, compares, arbitration and hold.
     - serious
     - Each read passes one more stage, and the latency of 8 cycles is within the limit. The response buffer depth was
       derived again (8 entries).
     - ``FIGURE read_latency_cycles`` of ``workload``, placed timing of R1 and R2 (to be measured)
   * - C6
     - The core reset loss window of 17 cycles left out holds. With reads and writes all on bank 0, a write needed at
       least 20 cycles to win the bank and was lost by a reset 18 cycles after acceptance.
     - serious
     - MR and WB are forced out at a dirty age of 8, the age moves with the word between MR and WB (M10), and the
       window of 220 cycles is derived from the longest holds and the time to the macro (specification, section 9.3).
     - Murphi ``merge_byte_bound`` and ``merge_hold_bound``, bench run ``core_reset`` (round 1 on bank 0, round 2
       with one word kept merging until the reset, round 3 as M10)


6 Model checking
================

The Murphi models of the specification, section 14.2, were run with ``make model``. Each run that switches a fix off
must find a counterexample, and each counterexample is listed below with the failing case, whether the design
handles it, and the test that is to show it at the ports. The results of every run are listed in the specification,
section 14.2. The design has the fixes of M10, M12, M14, M15 and M16. M13 corrects a derived bound and needs no change of
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, and whether the design has it
     - Covered by
   * - M1
     - A read held by the hazard keeps asking for the block table. A write and a read of one group both miss their
       translation, the held read takes the block table ahead of the write, and no step is left (deadlock).
     - serious
     - O3. The design asks for the block table at most once while a read is held.
     - Murphi ``messages_held_read``, bench run ``raw``
   * - M2
     - A write dropped for an unmapped page is not counted as merged. A DMA request accepted after it waits for that
       count for ever (deadlock).
     - serious
     - A dropped write counts as merged when it leaves W5. The design has it.
     - Murphi ``messages_dropped_write``, bench run ``dma`` (24 rounds of a DMA request 0 to 3 cycles behind writes to
       an unmapped page, each answered within 24 cycles)
   * - M3
     - A DMA request is served before a write accepted ahead of it has merged, and the spill misses that write.
     - serious
     - C2. The design has the two counters.
     - Murphi ``messages_dma_order``, bench run ``dma``
   * - M4
     - A DMA scale spill reads the macro while MR holds the word dirty, and returns the old scale.
     - serious
     - A DMA scale access waits until every dirty copy of its word has been written back, and forces that
       write-back. The design has it.
     - Murphi ``messages_dma_dirty``, bench run ``dma`` (scale spill of a word that the write port keeps dirty)
   * - M5
     - A DMA scale fill leaves the old word in a clean MR. A later read takes MR as the youngest copy and returns the
       old scale.
     - serious
     - A DMA scale write loads the clean MR copy. The design has it. Clearing the copy also passes the merge-pipeline
       model.
     - Murphi ``messages_dma_merge``, bench run ``dma`` (scale fill right behind writes to the same words)
   * - M6
     - After an APB reset the next access raises its request while the core still acknowledges the abandoned one,
       and completes on that acknowledge.
     - serious
     - L1. The design has it.
     - Murphi ``messages_apb_bound``, bench run ``apb_reset``
   * - M7
     - The prefetch register does not follow side-table writes. A DMA scale fill of a word is granted while a fetch of
       that word for a write in W4 is in the channel, the write merges into the old fetched word, and the youngest copy
       loses the filled bytes. Since WB keeps clean copies, a write-back no longer leads to this case, because the
       written word stays in MR or WB, which come before PF.
     - serious
     - C1. The prefetch register takes every side-table write to its word, DMA scale writes included. The design has
       it.
     - Murphi ``merge_prefetch_follow``, bench run ``contention`` (a prefetched word written back before its merge).
       A bench test of the DMA fill case is pending.
   * - M8
     - A side-table write issued while a read is in R3 to R5 does not replace the read's byte. The read's fetch or
       register copy is older than the write, MR and WB no longer hold the word in R6, and the read returns the old
       scale. Since WB keeps clean copies, the counterexample needs three words.
     - serious
     - The byte of each read of the word in R3 to R5 takes the written value. The design has it.
     - Murphi ``merge_read_forward``, bench run ``contention`` (tail-page reads against write-backs)
   * - M9
     - Without forced write-backs, reads of other words on the side table in every cycle and writes that keep the word
       pending keep a merged byte out of the macro beyond the 23 cycles of the design, and for as long as the writes
       go on.
     - serious
     - L2 and C6. MR and WB are forced out at a dirty age of 8. The design has it.
     - Murphi ``merge_forced_write_back``, bench run ``core_reset`` (round 2)
   * - M10
     - The dirty age restarts when a word moves between MR and WB. In the counterexample a word at age 8, waiting for
       its forced write-back, is evicted and swapped back at age 0, and with reads of other words on the side table
       its byte is still outside the macro after 24 cycles. Writes that alternate between the key and value words of a
       token pair swap the two words at every merge, so neither age reaches 8 and the time has no bound. A core reset
       then loses groups written long before the window.
     - serious
     - The dirty age moves with the word, one cycle older, at an eviction and when MR takes the word from WB, and
       restarts only when a write-back of the word is granted (specification, section 7.2). The design has it.
     - Murphi ``merge_carry_age`` and ``merge_byte_bound``, bench run ``core_reset`` (round 3: core reset after
       alternating key and value writes of one token pair while reads fetch their scale words)
   * - M11
     - A merge evicts a dirty MR into a WB that still holds another dirty word, and that word's bytes are lost. This
       needs three words.
     - serious
     - The merge is held while MR is dirty and WB holds another dirty word, and WB's write-back is forced. The design
       has it.
     - Murphi ``merge_evict_hold``, bench run ``contention`` (writes to three scale words back to back while reads
       take the side table at lags of 0 to 8 cycles)
   * - M12
     - A DMA scale access alternates between finding its word dirty and losing the side table to reads. Each dirty
       cycle restarts both its wait count and its drain count, so after 8 waiting cycles it is neither urgent nor
       draining, and writes that keep arriving for the word can hold it off without bound.
     - serious
     - The drain counts every cycle that the access waits after its ordering wait, for a dirty word or for the side
       table, and lasts until the grant (specification, section 5.1). The design has it. The wait count of the 4-cycle
       rule still counts only cycles lost in arbitration.
     - Murphi ``merge_dma_rank``, bench run ``dma`` (scale spill of a word that the write port rewrites in every cycle
       while reads of another page take the side table; answered within 320 cycles)
   * - M13
     - The merge hold of one write was bounded at 11 cycles. Forced write-backs of MR and WB both rank above the fetch,
       and each can take a gap of the 4-cycle rule first. With three words in play the model holds one write in W5 for
       22 cycles, with MR and WB holding the other two words dirty. The forced write-back of WB, the forced write-back
       of MR and the fetch take the gaps at cycles 18, 25 and 32. With two words the model holds a write for 13
       cycles. The core reset window of 120 cycles, derived from 11, was too short.
     - minor
     - The bound is 22 cycles and the loss window of 220 cycles is derived from it (specification, sections 3 and 9.3).
       No change of the RTL is needed.
     - Murphi ``merge_hold_bound`` and ``merge_hold_reached`` (two words, 13 cycles), ``merge_hold_three`` and
       ``merge_hold_three_reached`` (three words, 22 cycles), bench run ``core_reset`` (every round checks the window
       of 220 cycles)
   * - M14
     - The read in R3 takes the fetch of the read in R5 although the word was written while that fetch was in the
       channel. With three words, read A fetches word K while MR holds K dirty, and MR's write-back of K is granted
       after the macro has sampled A's fetch, so it replaces only A's byte. Read C of another byte of K reaches R3 two
       cycles later and takes A's fetched word. K then leaves MR and WB before C reaches R6, and C returns the data of
       the earlier write with the previous scale. This is finding R1 (section 7) on the specification as written.
     - serious
     - The read in R3 skips the fetch of the read in R5 when its word was written while that fetch was in the channel,
       and takes the next source (specification, section 7.4). The design has it.
     - Murphi ``merge_stale_fetch`` and ``merge_three_word_reads``, bench run ``contention`` (the overtaken scale
       fetch of R1)
   * - M15
     - An early fetch replaces a prefetched word that W3 still needs. Word 2 is in W2, word 1 in W3 with its fetch
       arriving in PF, and word 0 in W4, held in MR. The early fetch of word 2 replaces PF. In the next cycle the write
       of word 1 in W4 needs a fetch, which waits behind the early fetch in the channel, so the early fetch delays a
       later write.
     - minor
     - The early fetch waits while PF's word is still needed by W3 (specification, section 7.3). The design has it,
       since its early fetch is not made while PF holds the word of the write in W3 and MR does not.
     - Murphi ``merge_early_wait`` and ``merge_early_delay``. A bench test is pending.
   * - M16
     - A DMA scale fill leaves the old word as a clean copy in WB. That copy is then the youngest copy of the word,
       and it lacks the filled bytes.
     - serious
     - A DMA scale write drops the WB copy of its word, and so is a clean MR word moving to WB in that cycle
       (specification, section 7.5). The design has it.
     - Murphi ``merge_dma_drop`` and ``merge_dma``. A bench test is pending.


7 Review of the architecture changes
====================================

The read pipeline of 8 stages, the six banks with their mapping of the leftover groups, and the three bank columns
were read against the requirements and the specification. The read latency, the credit loop, the read-after-write
window, the bounds of the 4-cycle rule, the six-bank mapping, the DMA beat mapping, the bank-parity argument and the
budgets were recomputed without a fault. The findings are listed below, each with the test or run that was added for
it and run on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or why none is needed
     - Covered by
   * - R1
     - A read in R3 takes the fetch of the read in R5, which the plan never disqualifies. Word K holds the key scales
       of tokens 4 and 5 of one page. Write w1 (token 5, group 2) merges into MR and leaves K dirty. Read A (token 4,
       group 0) fetches K, and the macro samples K before MR's write-back, which is granted while A's fetch is in the
       channel and patches only A's byte. Read C (token 5, group 2), held in R1 by the hazard, reaches R3 two cycles
       later and takes A's fetched word without w1's byte. K then leaves MR and WB before C reaches R6, and C returns
       w1's data with the old scale.
     - serious
     - None needed. The design disqualifies the forward from R5 when a side-table write was granted while that fetch
       was in the channel, and the read in R3 then takes its next source, the fetch of the read in R4 or a fetch of its
       own. The specification now states the rule (section 7.4).
     - bench run ``contention`` (the exact sequence, with acceptance and response edges checked; it fails on a copy
       of the RTL without the disqualification), Murphi ``merge_stale_fetch`` (a counterexample on the specification
       as written) and ``merge_three_word_reads`` (passes with the skip)
   * - R2
     - The floorplan section of the specification gave a height of 182.25 um and a 14.25 um spine, where the built
       block has 188.19 um and 20 um, and it put R5 in the east region instead of beside the banks.
     - minor
     - Section 12.1 describes the built floorplan and derives the outline at RTL freeze.
     - run r10 (the layout of that floorplan), floorplan check
   * - R3
     - The merge hold also stops the write skid buffer at the west edge, about 216 um from MR, but the budget of the
       hold's fanout counted only the gates of W1 to W3. At 0.7 ps/um that reach takes about 150 ps of its 270 ps.
     - risk, not shown failing
     - Section 13.1 takes the skid buffer into the budget. No change of the RTL.
     - run r10: the merge hold's worst path to the skid buffer's clock gates has +33.1 ps at SS on the routed,
       extracted layout (runs/r10-closure/skid_gate_enables.txt)
   * - R4
     - The specification made the early fetch only for a write whose page was found in the translation register in
       W1. The design also makes it for a write whose translation missed, once W2 is held and has captured the block
       table entry in its own register.
     - minor
     - The specification was brought to the design (section 7.3). The entry then comes from a register, so the block
       table output stays off the path. No change of the RTL.
     - Murphi ``merge_early_reads``, ``merge_early_other``, ``merge_hold_bound`` and ``merge_early_delay``, which
       choose in every cycle whether the page of the write in W2 is known


8 Review of ECO 1
=================

ECO 1 adds the READ_HOLDS counter (0x418) and raises the ID version byte to 8'h02 on the routed database of release
1.0. The change was read against the interface, the RTL patch and the sign-off command's help, and nothing was run for
the reading itself. The counter's event is a valid read in R1 that does not advance (``r1_valid & ~r1_advance``), so
it counts every hold, whatever its cause, and nothing else. It goes through the same event register and clear logic as
the other four counters, so a core reset clears it and an event that meets a clearing write is not counted. The APB
slave's core-register range now ends at word 6, which maps 0x418 and leaves 0x41C unmapped. The findings are listed
below, each with its fix and the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The final database is filled, so the new cells have no free site. Removing fillers also removes start cells,
       which the frozen check's placement item forbids.
     - serious
     - New cells take runs of abutting filler and decap cells beside their logic, one site of margin on each side,
       and the rest of each run is filled again. The removed fillers and decaps are listed under ``except`` of the
       [frozen] table with the reason and counted in the cells-removed target.
     - sign-off check ``frozen`` of ``pongola_kvc_eco1`` (placement, cells_moved = 0)
   * - E2
     - Stitching the new flops into one chain unbalances the core chains by over 30 flops, where the floorplan check
       allows 1. The scan flush reads the chain list written at placement, and a chain on the APB side would take core
       flops into chain 15.
     - serious
     - Each new flop joins the shortest of the core chains 0 to 14, after the member nearest to it, and the ECO writes
       its own chain list, which the scan flush and the views read.
     - scan flush on the ECO's database, floorplan check of the chains
   * - E3
     - The ID version moves a constant bit from ``rdata_q[8]`` to ``rdata_q[9]`` of the APB slave, outside the
       register file and the decode. A layout that replaces only those still returns 0x4B560106, and equivalence
       fails on ``apb_prdata[9:8]``.
     - serious
     - The patch is found by comparing the next-state function of every register, macro input and output of the
       released layout with the patched synthesis, so bits 9:8 of the read data are replaced with the rest.
     - sign-off checks ``equiv`` and ``rtl`` of ``pongola_kvc_eco1``, bench test of the ID
   * - E4
     - Release 1.0's timing ECO stage reads ``5_2_route_drt.odb`` and writes ``5_2_route.odb`` of the flow, so run
       unchanged after the change it works on release 1.0 before fill and loses the change. Its legalization leaves
       resized cells unlocked, so a start cell can move.
     - serious
     - A timing ECO after the change must be a copy of that stage that reads and writes the ECO's own files and locks
       every start cell, resized ones too.
     - sign-off check ``frozen`` (cells_moved = 0)
   * - E5
     - The ECO's configuration must include ``signoff/pongola_kvc_eco1.limits.toml``, not the block's file, or the
       lock check fails.
     - minor
     - ``signoff/pongola_kvc_eco1.toml`` includes its own limits file.
     - sign-off check ``lock`` of ``pongola_kvc_eco1``

The layout runs of ECO 1 found five more faults, which the reading above had missed. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E6
     - Matching nets by random simulation alone took nets that differ only under rare inputs, such as a wide tag
       compare, as equal. The patched layout then failed ``equiv`` on 36 registers.
     - serious
     - Every reused net, kept driver and patched endpoint is proved equal with z3, and every endpoint of the two
       changed modules is proved unchanged or patched (specification, section 12.6).
     - trial on the clock-tree database: ``equiv`` and ``rtl`` pass; runs r19 and r20: ``equiv`` passes
   * - E7
     - Balanced chains put two thirds of the new flops into chains whose columns lie across the core. Links of up to
       200 um, first unbuffered and then with one buffer at each end, broke the slew limit (1.53 ns, then 0.67 ns,
       against 0.32 ns), the load limit of released hold cells, setup in mode func by 64.3 ps and hold by 8.6 ps.
     - serious
     - Repeaters at most 35 um apart on every link longer than 20 um, and a delay cell in front of every chain
       member that takes a new flop's output.
     - runs r19 and r20 (electrical, slack), run r21
   * - E8
     - A new net of the patched synthesis drove 52 loads from one cell, since synthesis leaves fanout to the
       placement's repair, which an ECO does not run. Its slew reached 0.73 ns at SS.
     - serious
     - Buffers on every new net of more than 8 loads, loads grouped by place.
     - run r20 (electrical), run r21
   * - E9
     - Nets that gain a load are routed again, and near the APB slave they took free tracks beside input port nets.
       The ``dma_rsp_ready`` port net, whose own route did not change, gained a neighbour on the next M4 track over
       29.6 um and went from 10.21 fF to 12.95 fF, so every path from that input lost about 5.7 ps and release 1.0's
       worst path missed setup by 1.3 ps at SS; ``dma_req_page[0]`` lost 6.8 ps the same way.
     - serious
     - During the ECO's detailed route, every free stretch of track within two pitches of an input port net on M4 to
       M7 is kept out by an obstruction, removed after routing (``eco1_keepout.tcl``).
     - run r22 (slack), run r23
   * - E10
     - The keep-out of E9 covers signal inputs on M4 to M7 only. The ``apb_clk`` port net, a clock net routed partly
       on M2, gained neighbours there and went from 10.49 fF to 11.61 fF at SS; the slew at the root buffer rose from
       45.0 ps to 58.6 ps and every ``apb_clk`` register is clocked 6.3 ps later (74.1 to 80.5 ps in release 1.0,
       80.4 to 87.2 ps in release 1.1). No check fails, since the APB paths have over 4 ns of setup and hold passes,
       but the chip's APB clock latency of release 1.1 differs from release 1.0's.
     - minor
     - Open: the keep-out should take clock inputs and M2 and M3 too; release 1.1 keeps its layout and the
       integration notes give its ``apb_clk`` arrivals.
     - run r25 (insertion-delay report with the sign-off SPEF)


9 Review of the eight-bank derivative
=====================================

The derivative ``pongola_kvc_nb8`` has eight data banks, ten macros and 16 physical pages, with group g of every token
in bank g (specification, section 15). Its plan was read against the requirements and the rest of the plan, and
nothing was run for the reading itself. The address maps at eight banks, the field widths, the ID value, the planned
utilization, aspect and region widths, the pin pitch on each edge, the DMA port's 382 ps inside the block, the merge
loop and the power density were found sound. The findings are listed below, each with its fix and the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - The longest clock route is half the width plus the height: about 134 + 188 = 322 um in the six-bank block and
       153 + 204 = 357 um in the derivative. At 0.7 ps per um that is about 25 ps more, about 351 ps on top of
       release 1.1's 325.8 ps against the 350 ps limit, and no outline of that area gets below 353 um.
     - serious
     - The derivative's tree must be at least 15 ps faster on its longest routes than the six-bank tree would be
       there, tried on its first placement with the insertion delay reported before routing.
     - Open. The tree trials of run r34 on the first placement read 309.3 ps with the six-bank settings, and none of
       the changes tried gained 15 ps (specification, section 15.5). Of the trials of run r39, a 40 um distance
       between tree buffers with a buffer at the clock pin gained 11.2 ps (298.1 ps), the best of seven. The routed
       tree of the mended RTL reads 307.1 ps at SS after the timing ECO (run r46), 42.9 ps within the limit, but the
       faster tree has not been built.
   * - N2
     - A shared flow script changed for the derivative would change release 1.0's rebuild unseen, since CI builds the
       six-bank block only to placement, and ECO 1's frozen table names release 1.0's cells.
     - serious
     - The six-bank scripts and settings stay exactly as released. Every difference of the derivative is in its own
       files under nb8/, read through its own configuration ``nb8/flow/config.mk``, and its stages run with their own
       inputs under build/nb8.
     - Run r33: the six-bank stage hashes of synthesis, floorplan and placement equal those of commit fa032c2, and
       the placed database is the same file; CI of run r36 placed the same file from a fresh clone. The later
       six-bank stages were not rebuilt in this work.
   * - N3
     - At eight banks the page-range refusals and the top-word spill are constant, so their coverage points cannot be
       reached and a mutant there cannot be caught.
     - minor
     - Coverage exclusions with that reason in ``signoff/pongola_kvc_nb8.toml`` where the check counts such a point.
       A mutant there that survives is listed in signoff/pending, never removed.
     - No exclusion was needed: the coverage check does not count points that constants switch off, and it read
       921 of 921 lines and 395 of 395 branches at eight banks. The mutant draw caught 30 of 30 (20 of 20 in
       control) and put none in the constant logic, so the surviving-mutant case was not met. Checks ``coverage``
       and ``mutants`` of ``pongola_kvc_nb8`` in the configuration's runs (commit 03772f9) and in the full sign-off
       run of run r38 (30 of 30 caught, 2 proved equivalent; control 20 of 20).
   * - N4
     - Scaled by area, the six-bank block's largest detailed route (36.65 GB at 8 threads) gives about 46 GB for the
       derivative on a 47 GB machine.
     - minor
     - The first detailed route runs alone at 6 threads with its resident set recorded, and later routes pin the
       count that it allows.
     - Run r35: the route stage at 6 threads peaked at 35.17 GB (34.3 GB in the router); later routes keep 6
       threads. Run r37: the timing ECO's incremental route at 8 threads peaked at 35.96 GB in the router and
       37.07 GB in the stage, alone on the machine; ``make signoff`` runs it alone. On the mended RTL the route stage
       at 8 threads peaked at 36.3 GB (run r43) and the ECO's route at 36.66 GB (run r46), each alone; a route that
       shared the machine with a sign-off run was ended by the kernel (run r43).
