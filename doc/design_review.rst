=========================
Pongola-KVC design review
=========================

1 Scope
=======

The plan of Pongola-KVC was reviewed before any design work, against the requirements and the plan alone. The review
worked concrete cases through the plan step by step and recomputed its budgets. It looked for three kinds of fault:
in ordinary operation, at limits, errors and mode changes, and in the budgets. A second review of the plan on the same
terms added six cases. Every fault listed here was shown with its failing case, and the plan was fixed before the
design started. The specification states the fixed design.

Each row names the test or run that covers the finding. Bench runs are named by the ``+test=NAME`` argument of the
top-level testbench. No result of the bench, the Murphi models or the layout runs has been recorded yet. The last
column therefore names what is planned to show each fix.

The read pipeline was lengthened from 7 to 8 stages to fix case 5 of the second review (section 5). That change of the
architecture has not had a separate review.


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
     - merge-pipeline Murphi model, bench run ``contention`` (reads on the bank of each write at every lag)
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
     - message Murphi model (deadlock), bench run ``raw`` (decode order with reads of each newest token)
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
     - bench runs ``apb`` (block table access against reads that miss) and ``apb_reset``
   * - L2
     - A core reset separated committed groups from their scales without bound, because reads on the side table in
       every cycle kept dirty words from being written back.
     - serious
     - Write-backs are under the 4-cycle rule and the loss window is bounded (see case 6 for the present bound).
     - bench run ``core_reset``
   * - L3
     - A physical page of 2 x NB or more overwrote other pages at 6 or 7 banks. At 6 banks a fill of page 12 wrote
       over groups 6 and 7 of pages 0 to 2.
     - serious
     - Such DMA requests, and beats of 132 or more, make no access and get an error response. Such block table entries
       are refused at the APB write and unmapped at lookup.
     - bench run ``dma`` (out-of-range pages and beats, unmapped pages), bench built once at NUM_BANKS 6 and 7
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
     - Superseded by case 4. Ready and valid registers are cleared one edge before the logic behind them, and no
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
     - placed timing of the merge loop at SS, in the trial netlist run record
   * - B2
     - A read and a write could need one bank at the same sampling edge, because reads arbitrated a cycle later in
       their pipeline than writes.
     - serious
     - Every bank and the side table are arbitrated one cycle before they sample. Since case 5, reads arbitrate in R3
       against writes in W4.
     - bench run ``contention`` (reads and writes on one bank in alternate cycles), ``FIGURE read_latency_cycles`` of
       ``workload``
   * - B3
     - Hold at the SRAM inputs failed at FF by about 13 ps on all 2,244 macro input pins, about 2,200 hold buffers.
     - minor
     - The macros' clock pins hang one buffer level above their channel registers, about 20 ps earlier at FF.
     - hold report at FF after clock tree synthesis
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
     - ``signoff`` check ir


5 Second review
===============

The cases of the second review are listed below, in its order. Each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A held merge used a prefetched word that a write-back had replaced in the meantime. The even token's four new
       key scales were then written back over with the old word.
     - serious
     - Every side-table write also updates a matching prefetch, captured or still being read.
     - merge-pipeline Murphi model, bench run ``contention`` (held merge after a write-back)
   * - S2
     - A DMA spill of a page overtook a write accepted one cycle before it, because the write reaches its bank only in
       W4. HBM received old data with a new scale.
     - serious
     - Each DMA request waits until every write accepted before it has committed and merged its scale, by two
       counters. The interface states the order.
     - message Murphi model, bench run ``dma`` (spill right behind the writes of its groups)
   * - S3
     - A read that hit a read scale register in R2 lost that copy when a write-back cleared it before R4, and returned
       its group with a stale scale and no error.
     - serious
     - A side-table write loads matching read scale registers instead of clearing them, and also replaces the byte of
       each read in R3 to R5 that uses the word.
     - merge-pipeline Murphi model, bench run ``contention`` (tail-page reads against write-backs)
   * - S4
     - An asynchronous reset assertion reached synchronous flops and port outputs at any point in the cycle. Kept
       macro contents were at risk, and a running neighbour could see ready or valid change near its edge.
     - serious
     - Resets are synchronous in assertion and release. Ready and valid registers are cleared one edge before the
       logic, and the readies rise at least two edges after the logic runs.
     - bench runs ``core_reset`` and ``apb_reset``, four-state reset simulation, ``signoff`` check crossings
   * - S5
     - On a translation miss the read pipeline had no cycle for the block table data. Putting it into R2 left about
       196 ps for the page select, compares, arbitration and hold.
     - serious
     - Each read passes one more stage, and the latency of 8 cycles is within the limit. The response buffer depth was
       derived again (8 entries).
     - ``FIGURE read_latency_cycles`` of ``workload``, placed timing of R1 and R2
   * - S6
     - The core reset loss window of 17 cycles left out holds. With reads and writes all on bank 0, a write needed at
       least 20 cycles to win the bank and was lost by a reset 18 cycles after acceptance.
     - serious
     - MR is written back once it has been dirty for 8 cycles, and WB once it has waited 8 cycles. The window is
       derived with holds, and groups accepted at least 120 cycles before the reset are kept (specification, section
       9.3).
     - bench run ``core_reset`` (groups older than the window read back), which does not yet hold the writes on one
       bank before the reset


6 Model checking
================

No finding of the two Murphi models of the specification, section 14, is listed, because they have not been run yet.
