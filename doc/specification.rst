=========================
Pongola-KVC specification
=========================

1 Design
========

Pongola-KVC is the paged key-value cache that sits beside one attention cluster of the decode accelerator. The chip
places 64 copies, one for each cluster. Each copy keeps the pages that its cluster is working on, in FP8 E4M3 with one
E8M0 scale byte for every group of 32 elements, while the cluster's DMA moves pages between the cache and HBM.

The block is one flat hard macro, ``pongola_kvc``, on ASAP7. The core clock runs at 1.125 GHz (889 ps). With the
chosen six data banks the design has about 54,000 cells and eight SRAM macros. It is not split into hardened
partitions, because the macros take over a third of the core and both 512-bit streams pass all of them. A partition
boundary would cut the widest buses and add budgets without shortening any wire.

The storage is counted in physical pages of 16 tokens. A token holds eight groups of 32 elements. Groups 0 to 3 are
the key head vector and groups 4 to 7 the value head vector, for a head dimension of 128. A stored group is 32 FP8
bytes (256 bits) and one scale byte.

Four interfaces reach the storage. They are listed below with the edge of the block that each uses.

=============  ======  ============================================================================================
Interface      Edge    Function
=============  ======  ============================================================================================
Write          west    takes one BF16 group per cycle from the projection unit, quantizes it and stores it
Read           east    returns one rescaled BF16 group per cycle to attention, at a fixed latency of 8 cycles
DMA            north   fills and spills whole physical pages with their scales, one 256-bit beat per transfer
APB            north   programs the block table and reads status, on its own asynchronous clock
=============  ======  ============================================================================================

The ports and registers, and the outcome of conflicts seen at the ports, are given in the Pongola-KVC interface.

The size parameter is ``NUM_BANKS`` (NB), which can be 6, 7 or 8. With NB data banks the cache holds 2 x NB physical
pages and NB + 2 macros. NB was set after the first synthesis to the value whose cell count comes nearest to the
required 50,000 cells. The counts of that synthesis are listed below.

====  ==========  ===============  ================
NB    Cells       Physical pages   Macros
====  ==========  ===============  ================
6     54,320      12               8
7     57,638      14               9
8     58,328      16               10
====  ==========  ===============  ================

NB is therefore 6, the default of ``pongola_kvc``. The block holds 12 physical pages in six 256x256 banks, the
256x64 side table and the 256x32 block table. Groups 6 and 7 of each token are stored in the top words of the banks
(section 2.3).


2 Memories
==========

2.1 Macros
----------

All NB + 2 memories are single-port kit macros with one cycle of read latency and no write mask. Each sits behind
one wrapper module of the project. The instances are listed below.

=====================  ===================  ==================  =============  ==============================
Instance               Macro                Wrapper             Size (um)      Contents
=====================  ===================  ==================  =============  ==============================
``u_bank[0..NB-1]``    fakeram7_256x256     kvc_sram_256x256    33.25 x 84.0   FP8 groups, 256 bits a word
``u_scale_table``      fakeram_256x64       kvc_sram_256x64     16.72 x 42.0   scale bytes, eight a word
``u_block_table``      fakeram7_256x32      kvc_sram_256x32     8.36 x 42.0    block table entries, four a word
=====================  ===================  ==================  =============  ==============================

The macros have only typical Liberty views. Every timing figure that depends on them is therefore an estimate, and
timing analysis applies a 10% derate to them on top of the 5% on cells and nets.

The kit's behavioural models merge each write into the old word and drive unknown data after a cycle without chip
enable. The project keeps its own model of each macro under the macro's name, in which a write stores the data as
given, a read updates the output at the clock edge, the output holds otherwise, and the memory starts at zero. No
logic uses a macro's read data later than the cycle after the read, and the design does not depend on the output
holding.

In silicon the macros power up with unknown contents and no reset reaches them. Software writes every block table
word before it enables traffic (interface, section 7).

2.2 Addressing
--------------

A token slot is s = 16 x ppage + token, where ppage is the physical page and token the position within the page
(0 to 15). The three memories are addressed from it as follows.

===============  ========================================  ====================  ================================
Memory           Word                                      Lane in the word      Lane contents
===============  ========================================  ====================  ================================
Data bank        given by the bank mapping (section 2.3)    whole word            32 FP8 bytes, byte i in bits 8i+7:8i
Side table       {s[7:1], g[2]}                            byte {s[0], g[1:0]}   scale byte of group g of slot s
Block table      {seq[5:0], lpage[3:2]}                    byte lpage[1:0]       {valid, 3'b000, ppage[3:0]}
===============  ========================================  ====================  ================================

Byte k of a side-table or block-table word is bits 8k+7:8k. A side-table word therefore holds the key scales (g[2] = 0)
or the value scales (g[2] = 1) of two neighbouring token slots, 2m and 2m+1. The four groups of one half of a token
arrive in consecutive cycles and merge into one word (section 7). Within a page the scale words are numbered
w = {token[3:1], g[2]} (0 to 15), and the page's word w is side-table word 16 x ppage + w.

2.3 Bank mapping
----------------

With eight banks, group g of slot s is stored in bank g at word s. With fewer banks, groups 0 to NB-1 keep that rule
and occupy words 0 to 32 x NB - 1 of their banks. The remaining 8 - NB groups fill the top words of the banks as

  bank = (ppage mod q) x (8 - NB) + (g - NB)

  word = 32 x NB + 16 x (ppage div q) + token

with q = NB / (8 - NB). The mapping for each allowed value of NB is listed below.

====  ======  ====  ==================  ==============================  ======================================
NB    Pages   q     Groups moved        Bank of a moved group           Words used by moved groups
====  ======  ====  ==================  ==============================  ======================================
8     16      none  none                none                            none
7     14      7     7                   ppage mod 7                     224 to 255
6     12      3     6 and 7             2 x (ppage mod 3) + (g - 6)     192 to 255
====  ======  ====  ==================  ==============================  ======================================

At NB = 7 bank b holds group 7 of page b in words 224 to 239 and of page b + 7 in words 240 to 255. At NB = 6 bank 2m
+ j holds group 6 + j of pages m, m + 3, m + 6 and m + 9, one 16-word block each. Each word of each bank is used once
and no two groups share a word, as long as ppage is below 2 x NB.

A block table entry whose ppage is 2 x NB or more cannot be written (section 10). If such a value is found in the
macro all the same, for example after power-up, the entry is treated as unmapped wherever it is looked up. A DMA
request for such a page makes no macro access (section 5).


3 Write pipeline
================

The write pipeline takes one BF16 group per cycle, quantizes it and stores it. A two-entry skid buffer at the west
edge takes the port's input, and ``wr_ready`` is a register output. A copy of both entries' tags (sequence, token and
group) serves the read hazard compare. A group accepted at edge E0 is held in the skid buffer's output register and is
loaded into W1 at E1 when the pipeline moves. The stages are listed below.

=====  =======  ===================================================================================================
Stage  Region   Work
=====  =======  ===================================================================================================
W1     west     input register (512-bit group and tags), translation register compare, block table driven on a miss
W2     west     block table data on a miss, exponent maximum over the 32 elements
W3     west     bank, bank word, side-table word and byte computed, FP8 group and scale byte formed
W4     center   FP8 group and scale byte registered, bank arbitrated, bank channel register loaded at the end of W4
W5     channel  the bank samples the write at the end of W5, scale byte merged into the merge register
=====  =======  ===================================================================================================

The group's data is committed at the end of W5. Its scale byte enters the merge register at the end of the first W5
cycle in which the merge is not held. Without holds both happen at edge E6 for a group accepted at E0.

Each port keeps its last translation (sequence, logical page, physical page) in a translation register. A write whose
sequence and logical page match it needs no block table access. On a miss W1 drives the block table in the same cycle
that it arbitrates for it, and the entry arrives in W2. A write whose entry is not valid, or whose ppage is 2 x NB or
more, passes through W5 without any bank or side-table access. It is counted as dropped when it leaves W5.

The write pipeline waits in four places, listed below. The bounds follow from the 4-cycle rule of section 6.2 and
the merge unit of section 7.

=============================================  ==================================================  ================
Wait                                           Stages held                                         Bound (cycles)
=============================================  ==================================================  ================
W1 loses the block table on a miss             W1 and the skid buffer, W2 to W5 go on              4
W4 loses its bank                              skid buffer and W1 to W4, W5 goes on                6
W5 merge hold (no source word, or WB dirty)    skid buffer and W1 to W5                            22
drain for a waiting DMA scale access           skid buffer and W1 to W3, W4 takes a bubble         see section 5.1
=============================================  ==================================================  ================

The merge hold bound is set by the side table. A forced write-back of MR and one of WB both rank above the fetch, and
each can take one gap of the 4-cycle rule. The first gap comes after at most 6 lost cycles. The merge unit's count
then starts again, so each further gap reaches the side table 7 cycles after the one before. The fetched word is on
the macro output 2 cycles after its grant, so the merge takes place after at most 6 + 7 + 7 + 2 = 22 held cycles. The
merge-pipeline model reaches this bound with three words in play, and a limit of 21 fails (section 14.2). With two words
a word that has been loaded is never dropped from MR and WB, so a write waits for a source word only before the first
fetch of its word. The model finds at most 13 held cycles in one stage there, and a limit of 12 fails.

A stage that goes on while an earlier one waits takes a bubble. A write in W4 that wins its bank while the pipeline
is held keeps its grant and does not ask again. The holds act through the enables of the stages' clock gates.

The write port sustains one group per cycle when no write waits. A write waits for the side table whenever read
fetches take it in both of its fetch cycles, so the rate under a read stream is below one (section 14.3).


4 Read pipeline
===============

The read pipeline has eight registers and a fixed latency of 8 cycles. A request accepted at edge E0 is loaded into
the request register of R1 at E0. The stages are listed below.

=====  =======  ===================================================================================================
Stage  Region   Work
=====  =======  ===================================================================================================
R1     east     request register, hazard compare, translation register compare, block table arbitrated and driven
                on a miss (the macro samples at E1)
R2     center   block table data on a miss, physical page, bank, word and side-table word computed
R3     center   bank and side table arbitrated (the read has first priority), read scale register compare
R4     channel  bank and side-table channel registers, the macros sample at the end of R4 (E4)
R5     channel  bank data captured beside the bank, side-table data captured
R6     spine    scale selected from the youngest copy, FP8 group and scale written into the response buffer
R7     east     response buffer output, FP8 to BF16 rescale, response register loaded at E7
=====  =======  ===================================================================================================

``rd_rsp_valid`` is high from the cycle after E7. A response that is taken at once transfers at E8, 8 cycles after
acceptance. The requirement allows at most 8.

The block table is arbitrated and driven in R1, in the same cycle, because it is small and placed in the center.
R2 then has a whole cycle for the block table data, which a translation miss needs before the bank and words are
known. Every other macro is arbitrated one cycle before it samples, so that its address and data come from channel
registers beside the macro.

The read pipeline never stalls after R1. A read waits in R1 for the hazard of section 6.3, for a free entry of the
response buffer, and for one cycle at each gap of the 4-cycle rule (section 6.2). A read held by the hazard makes at
most one block table lookup, in its first cycle in R1, and no other request while it waits. Every cycle in which R1
holds a valid request that does not advance is a read hold, whatever its cause. From release 1.1 the register file
counts read holds in READ_HOLDS, through the same event register as the other counters (Pongola-KVC interface, section 7.4).

4.1 Response buffer
-------------------

The response buffer holds FP8 groups with their scale byte and error flag, 265 bits an entry, and rescales at its
output. Holding FP8 rather than BF16 keeps the buffer to about half the flops. ``rd_rsp_ready`` drives the load enable
of the response register and the buffer's read pointer directly. A response can then be taken in every cycle.

The depth follows from the credit loop. A credit is taken when a read leaves R1 (E1) and returned when its group
leaves the buffer for the response register (E7). The free count is a register, so a returned credit serves a read
that leaves R1 one edge later (E8). One credit therefore serves one read every 7 cycles, and 7 entries are the least
that keeps one read per cycle. The buffer has 8 entries, and the rate also holds when a response waits one cycle for
``rd_rsp_ready``. A read without a credit waits in R1, and ``rd_req_ready`` falls once the request skid buffer is full.

4.2 Errors
----------

A read whose block table entry is not valid, or whose ppage is 2 x NB or more, makes no bank or side-table access.
It returns zero data with ``rd_rsp_error`` set, at the normal latency and in order, and it is counted.


5 DMA pipeline
==============

The DMA port moves one 256-bit beat per transfer. A request names a physical page and needs no block table. Beats
0 to 127 carry the page's FP8 groups and beats 128 to 131 its scale words (interface, section 6). A fill writes the
beat into the cache and a spill reads it out. Each request receives exactly one response, in request order. Requests
enter through a two-entry skid buffer at the north edge, whose output register holds the request being served. The
stages are listed below.

=====  =======  ===================================================================================================
Stage  Region   Work
=====  =======  ===================================================================================================
D1     north    request register, range check, ordering wait, response buffer credit, bank or side table
                arbitrated (third priority), one side-table word a cycle for a scale beat
D2     channel  channel registers drive the macro, which samples at the end of D2
D3     channel  bank data captured beside the bank, or the side-table word placed in the spill register
D4     north    spill data, or zero for a fill or an error, written into the DMA response buffer with the error flag
=====  =======  ===================================================================================================

A data beat needs one bank access. A scale beat needs four side-table accesses, one word each, and stays in D1 until
its fourth word has won the side table. The spill register collects the four words of a scale beat before D4.

A request whose page is 2 x NB or more, or whose beat is 132 or more, makes no macro access. It passes through the
same stages with ``dma_rsp_error`` set and zero data, in order with the other responses.

The DMA response buffer has 4 entries. A credit is taken when a request completes its last access in D1 and returned
when its response leaves the buffer for the response register, and a request without a credit waits in D1. This loop
takes 5 cycles, so a stream of DMA beats moves at most 4 beats in 5 cycles. ``dma_rsp_ready`` drives the load enable
of the DMA response register and the buffer's read pointer directly. DMA latency is not fixed, and the DMA port has no
throughput target.

5.1 Ordering against the write port
-----------------------------------

The DMA port sees every write that the write port accepted before it or at the same edge. Two counters implement this.
One counts the writes accepted on the write port and the other the writes whose data has been committed and whose
scale byte has been merged, a dropped write included. When a DMA request is accepted it records the accepted count,
including a write accepted at the same edge, and it is not arbitrated until the merged count has reached that value.
The counters wrap. At most 7 writes can be between acceptance and merge (two skid entries and W1 to W5), and a flag
kept for each waiting request records that the merged count has passed its value. A request that waits long is not
confused by the wrap.

A DMA scale access, fill or spill, to a side-table word that is dirty in MR or WB also waits until that word has been
written back, and the write-back of that word is forced while the access waits. A DMA scale fill also waits while W5
holds a mapped write to its word, so a DMA write and a merge never meet on one word in one cycle. A spill therefore
reads the current word from the macro, and a fill is never overwritten later by an older copy. These waits are not
counted as lost cycles of the 4-cycle rule.

A DMA scale access that has waited 4 cycles after its ordering wait, for a dirty word or for the side table, drains the
write pipeline until it is granted. W3 and the stages before it hold, and W4 takes a bubble, so no new byte reaches the
word. The drain must last until the grant and must count every waiting cycle. Writes that keep arriving for the word
can otherwise make it dirty again between two gaps of the 4-cycle rule, and a count that restarts whenever the word is
found dirty never makes the access urgent. The merge-pipeline model finds such an access after 8 waiting cycles with
neither urgency nor drain when the drain counts only consecutive cycles on a dirty word (section 14.2). The drain costs
write throughput only under side-table contention, because an access that wins the side table within 4 cycles never
drains.


6 Shared resources and ordering
===============================

6.1 Priorities
--------------

Each memory is single port, and each has a fixed order of requesters. The read port always comes first, which keeps
its latency fixed. The orders are listed below.

=============  =============================  ===========================================  =====================
Memory         First                          Second                                       Third
=============  =============================  ===========================================  =====================
Data bank      read (R3)                      write (W4)                                   DMA (D1)
Side table     read scale fetch (R3)          merge unit (fetch and write-backs)           DMA scale word (D1)
Block table    read translation (R1)          write translation (W1)                       APB access
=============  =============================  ===========================================  =====================

6.2 The 4-cycle rule
--------------------

Each requester other than the read counts the consecutive cycles in which it asked and was not granted. The counters
are kept for W1 at the block table, the APB access, W4 at its bank, the DMA port and the merge unit. A count returns
to zero in any cycle in which its requester is granted or does not ask. When a count reaches 4 in cycle c, the read in
R1 does not advance in cycle c + 1 and makes no block table request. The block table is then free of reads in cycle
c + 1, and the banks and the side table are free of reads in cycle c + 3, when the gap reaches R3. While the
requester still waits, its count runs on to 7 and returns to 4, and the same happens again every 4 cycles.

A requester that has waited 4 cycles or more is urgent. An urgent DMA access goes ahead of the write at a bank and of
the merge unit at the side table, and an urgent APB access goes ahead of W1 at the block table, unless that requester
is urgent too. The read is never passed.

The worst waits follow. They are listed below in lost cycles, for a requester whose wait has no other cause.

=====================  =============  =========================================================================
Requester              Lost cycles    Reason
=====================  =============  =========================================================================
W1 lookup              4              the gap reaches the block table one cycle after the count reaches 4
W4 bank                6              the gap reaches R3 three cycles after the count reaches 4
merge unit request     6              as W4, at the side table
APB access             8              an urgent W1 can take the first gap, the next comes 4 cycles later
DMA access             10             an urgent write or merge request can take the first gap
=====================  =============  =========================================================================

The DMA port also waits for the ordering of section 5.1 and for dirty copies of a scale word, and these waits are not
counted as lost cycles.

The read in R1 at a gap, and each read behind it, is delayed by one cycle. The latency of 8 cycles therefore holds for
reads that meet no gap, which is the case while no other requester waits 4 cycles.

6.3 Read after write
--------------------

R1 compares each read's sequence, token and group with every write in the two skid entries and in W1 to W5. A read
that matches is held in R1 until no matching write is left there, that is until the last one has committed its data
and merged its scale byte. The compare is made in every cycle that the read spends in R1, so a write of the same group
that is accepted while the read waits holds it as well. The following reads wait behind it, and responses stay in
request order. A read therefore waits for as long as writes of its group keep arriving.

The outcome for one group is listed below. An edge is the ``clk`` edge that accepted the request.

==================================================  ==============================================================
Read accepted                                       Group returned
==================================================  ==============================================================
at the same edge as a write of the group or later   that write or a later one
at an earlier edge than the write                   the older group or the write, and the order is free
==================================================  ==============================================================

A read accepted at an earlier edge returns the older group when it leaves R1 before the write is accepted. The write
then commits its data and merges its scale at E7 of the read at the earliest, after the read has sampled the bank at E4
and chosen its scale copy in R6. A read that still waits in R1 when the write is accepted, for a credit, a gap of the
4-cycle rule or an older write of its group, sees the write in the skid buffer and waits for it. In either case the
data and the scale come from one write, because a read never leaves R1 while a write of its group is in flight. The
compare uses logical addresses, so the order of two requests that reach one physical group through two block table
entries is free.

6.4 Translations and remapping
------------------------------

The write port and the read port each keep one translation register. An APB write of a block table word clears both,
and it also discards a block table read that is still on its way to a translation register. A request accepted after
the APB write has completed at the APB port uses the new mapping. A request accepted before may use either mapping.
Software therefore quiesces a sequence before it remaps it.


7 Merge unit
============

7.1 Registers
-------------

A side-table word is 64 bits and the macro has no write mask. Each scale byte is therefore stored by a
read-modify-write. The merge unit holds the registers listed below.

=========================  ==========================================================================================
Register                   Contents
=========================  ==========================================================================================
Merge register (MR)        one side-table word with its address, a dirty flag and the word's dirty age
Write-back buffer (WB)     one word moved out of MR, clean or dirty, with its address, a dirty flag and the dirty age
Prefetch register (PF)     one word fetched for a write in W2 to W5, with its address and whether it is still in flight
Read scale registers (2)   the last side-table word fetched by the read port for the key half and for the value half
=========================  ==========================================================================================

A clean word in MR or WB equals the word in the macro. MR and WB never hold the same word.

7.2 Merge
---------

In W5 the scale byte is merged as follows.

* If MR holds the byte's word, the byte is written into MR. This is the one-cycle loop from MR through the address
  compare, the hold and the byte insert back to MR.
* Otherwise MR takes the word from WB if WB holds it, or else from PF, either captured or on the side table's output in
  that cycle, with the new byte inserted. The old MR word moves to WB unless WB holds another dirty word that is not
  written back in that cycle. It arrives dirty if it was dirty in MR and its write-back is not granted in that cycle,
  and clean otherwise. When WB was the source, the two words swap. A clean MR word that cannot move is dropped.
* The merge is held while no source holds the word, or while MR is dirty and WB holds another dirty word. A write-back
  granted in the same cycle lifts the hold from the next cycle.

The hold is decided from register state alone, which keeps the merge loop within one cycle (section 13.1).

WB keeps its word after a write-back, as a clean copy. Writes in token order alternate between the key word and the
value word of a token pair, so the word that left MR is taken back from WB rather than fetched again.

The dirty age of a word counts the cycles since its oldest byte that is not yet in the macro was merged. It starts at
zero when a byte is merged into a clean word, and it returns to zero when a write-back of the word is granted. In every
other cycle the age of a dirty word grows by one, and it moves with the word. At an eviction WB takes MR's age plus
one, and when MR takes a dirty word from WB it takes WB's age plus one, unless WB is written back in that cycle. A
clean word has age zero. Restarting the age at a move is not allowed. The key word and the value word of a token pair
then swap between MR and WB in every cycle, and a restarted age would never force either word out. With a restarted
age the merge-pipeline model finds a byte still outside the macro after 24 cycles (section 14.2).

7.3 Side-table requests of the merge unit
-----------------------------------------

The merge unit makes one side-table request at a time, chosen in the order listed below. A clean word in MR or WB
makes no request.

=====  ===========================  ======================================================================
Order  Request                      Condition
=====  ===========================  ======================================================================
1      MR forced write-back         MR's dirty age reaches 8, or a DMA access waits on its word
2      WB forced write-back         WB's dirty age reaches 8, a DMA access waits on its word, or W5 is held
                                    because MR and WB both hold dirty words
3      fetch                        the word of a write in W3 to W5 is in none of MR, WB and PF
4      WB write-back                WB dirty, no write in W3 to W5 has its word
5      MR write-back                MR dirty, no write in W3 to W5 has its word
6      early fetch                  the word of a write in W2 is in none of MR, WB, PF and W3 to W5
=====  ===========================  ======================================================================

A fetch is made for the word of W5 if W5 misses MR, WB and PF, or else of W4, or else of W3, provided the word is not
that of an older stage. A new fetch waits while the previous one is still in the channel, and while PF's word is
still needed by W4 or W5. A fetch for the word of W5 does not wait for PF's word, because no write behind W5 can move
before W5 merges.

The early fetch takes the side table only in a cycle that the read, requests 1 to 5 and a DMA access able to go all
leave free, and a cycle in which it does not get the table is not a lost cycle of the 4-cycle rule. It is made only
for a write whose physical page is held in a register, which keeps the block table output off this path. The page was
found in the translation register in W1, or after a miss a held W2 has captured the block table entry at the end of its
first cycle. A write that is to be dropped makes no early fetch. The early fetch also waits while PF's word is still
needed by W3. A fetch granted in W2 is one cycle ahead of one from W3, so its write reaches W5 without a hold, where a
fetch from W3 that loses the side table once holds the merge.

MR is written back once its dirty age reaches 8 even while bytes keep hitting it, and WB once its own age reaches 8.
This bounds the time that a scale byte stays outside the macro. A byte merged at edge M is in the macro by edge M + 23
at the latest, which the merge-pipeline model confirms with reads of other words on the side table in every cycle
(section 14.2). The bound is 8 cycles of age, up to 6 lost cycles until the first gap, which a forced write-back of
the other word can take, 7 more cycles until the next gap and 2 cycles through the channel.

The early fetch never holds a later write. It is granted only when no write in W3 to W5 needs a fetch, and no copy of
their words is lost in that cycle. A merge from PF keeps PF needed, so the early fetch is not made, and a merge from WB
swaps the two words. No DMA access is granted in that cycle either. A fetch for W3 to W5 therefore never waits behind
an early fetch in the channel. An early fetch can replace a PF word that a write in W1 will need, and that write then
fetches its word like any other write, within the bounds of section 3. A clean word makes no request and the early
fetch takes only a free cycle, so no write-back and no DMA access waits for either. The merge-pipeline model finds no
fetch held behind an early fetch with three words (section 14.2).

7.4 Youngest copy
-----------------

A consumer of a side-table word takes the youngest copy. The sources of each consumer are listed below, youngest
first.

===================================  ==================================================================================
Consumer                             Sources, youngest first
===================================  ==================================================================================
Read in R3                           a side-table write issued in that cycle, the read scale register of its half, the
                                     fetch of the read in R5 unless its word was written while that fetch was in the
                                     channel, the fetch of the read in R4, a fetch of its own
Read in R4 and R5                    a side-table write to its word replaces the byte
Read in R6                           MR, then WB, when they hold the word, clean or dirty, over the byte carried from
                                     R3 to R5
Merge in W5                          MR, WB, PF
DMA scale access                     the macro, after every dirty copy of the word has been written back
===================================  ==================================================================================

A fetched word loads the read scale register of its half in R5. If the word was written while the fetch was in the
channel, the register is left invalid, unless the word is written again in that R5 cycle, when it takes the written
word. For the same reason the read in R3 skips the fetch of the read in R5 when its word was written while that fetch
was in the channel, and takes the next source. The fetched word lacks the written byte, and only the byte of the read in
R5 was replaced (section 7.5). A stale fetch of the read in R4 cannot occur, because a write issued while that fetch is
in the channel is the youngest source of the read in R3. Without the skip, the merge-pipeline model returns a stale
scale with three words, once MR and WB have dropped the word before the read reaches R6 (section 14.2). Reads of a page
in order need two side-table fetches for every 16 groups.

7.5 Updates on a side-table write
---------------------------------

A word is written to the side table by a write-back of MR or WB or by a DMA scale write. The copies of that word in
the block then change as listed below.

============================  ===============================  ========================================================
Copy                          Write-back of MR or WB           DMA scale write
============================  ===============================  ========================================================
MR                            clean after its own write-back   takes the written word
WB                            clean after its own write-back   dropped, and so is a clean MR word moving to WB
PF                            takes the written word           takes the written word
Read scale registers          take the written word            take the written word
Byte of a read in R3 to R5    takes the written value          takes the written value
============================  ===============================  ========================================================

A byte merged into MR in the cycle of its write-back leaves MR dirty at age zero. MR and WB never hold the same word,
so a write-back of one never meets a copy in the other. MR and WB are clean when a DMA scale write reaches their word,
because the DMA access waits for dirty copies. WB is loaded only from MR, so a DMA scale write drops the WB copy
instead of loading it. The next write of the word fetches it again. PF takes the written word whether it is captured
or still in flight, and the fetch in flight is then ignored. Apart from WB, no copy is cleared by a side-table write,
and no consumer that has already chosen a copy loses it.

A read copies its byte out of the read scale register in R3, so a later change of the register cannot take its scale
away. The replacement of the byte of reads in R3 to R5 is what keeps them right, and the merge-pipeline model finds a
stale scale returned without it. Loading the read scale registers and MR, rather than clearing them, saves fetches. The
model finds no error with either choice (section 14.2).


8 Numerics
==========

8.1 Quantizer
-------------

The quantizer works on one group of 32 BF16 elements, each with sign s, exponent field E (8 bits) and mantissa field M
(7 bits). It needs no divider, because the scale is a power of two.

* If any element has E = 255 (Inf or NaN), the scale byte is 0xFF and every FP8 byte is 0x7F.
* Otherwise Emax is the largest E over the group. Zero and subnormal elements have E = 0. The scale byte is
  X = Emax - 8, or 0 when Emax is below 8.
* Each element's exact value is multiplied by 2^(127 - X) and rounded to E4M3 by round to nearest, ties to even.
  E4M3 has bias 7, 3 mantissa bits and a subnormal step of 2^-9. A magnitude above 448 after rounding becomes 448.
* The sign is kept in all cases, zero included. -0 gives 0x80.

When Emax is 8 or more, the largest element of the group lands between 256 and 512 after scaling, and with a clamped
scale it lands lower. Rounding and saturation then keep each magnitude at or below 448, and the quantizer never
produces the E4M3 NaN codes 0x7F and 0xFF for a finite group. For finite groups X is at most 246.

8.2 Rescale
-----------

The rescale works on one FP8 byte (sign s, exponent e of 4 bits, mantissa m of 3 bits) with its group's scale byte X.

* If X = 0xFF, every element returns 0x7FC0.
* If e = 15 and m = 7 (E4M3 NaN, which only DMA-filled data can hold), the element returns 0x7FC0.
* Otherwise the value is (-1)^s x 0.m x 2^-6 for e = 0, or (-1)^s x 1.m x 2^(e - 7), times 2^(X - 127).
* A value in the BF16 normal range is returned exactly.
* A value whose unbiased exponent is above 127 returns signed Inf (0x7F80 or 0xFF80).
* A value below the normal range is rounded to nearest even as a BF16 subnormal. It may round to zero or up to the
  smallest normal. A zero result keeps the sign.

A group written through the write port never overflows on its way back, since 448 x 2^(246 - 127) is 1.75 x 2^127.
Overflow therefore arises only from DMA-filled pages. A subnormal result needs a scale below 10, since the smallest
nonzero FP8 value is 2^-9. It arises from DMA-filled pages and from groups whose largest magnitude is below 2^-109.

8.3 Examples
------------

The examples below follow the rules above. The first six are quantized in a group whose other elements are all 1.0
(0x3F80), so X = 0x77.

=======================================  ==========  ========  ================================================
Input                                    Scale       FP8       Read back
=======================================  ==========  ========  ================================================
1.0 (0x3F80)                             0x77        0x78      0x3F80
1.9921875 (0x3FFF), 510 after scaling    0x77        0x7E      0x3FE0 (1.75, saturated at 448)
1.0625 (0x3F88), a tie at 272            0x77        0x78      0x3F80 (tie to even)
1.1875 (0x3F98)                          0x77        0x7A      0x3FA0 (a tie at 304, to even 320)
2^-16 (0x3780)                           0x77        0x02      0x3780 (E4M3 subnormal)
-2^-20 (0xB580)                          0x77        0x80      0x8000 (rounds to -0)
32 elements of 2^-122 (0x0280)           0x00        0x60      0x0280 (scale clamped)
one +Inf (0x7F80) and 31 of 1.0          0xFF        0x7F      0x7FC0 for every element
=======================================  ==========  ========  ================================================

Rescale corners that only a DMA fill can produce are listed below.

========  ==========  ==========  ==================================================
FP8       Scale       BF16        Rule
========  ==========  ==========  ==================================================
0x7E      0xFE        0x7F80      448 x 2^127 is above the BF16 range
0xFE      0xFE        0xFF80      the same, negative
0x01      0x00        0x0000      2^-136 rounds to zero
0x04      0x00        0x0000      2^-134 is a tie between 0 and 2^-133, even is 0
0x08      0x00        0x0001      2^-133, the smallest BF16 subnormal
0x0C      0x00        0x0002      1.5 x 2^-133 is a tie, even is 2 x 2^-133
0x7F      0x10        0x7FC0      E4M3 NaN
========  ==========  ==========  ==================================================


9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. They are listed below.

=============  ===========  ===============  ===============  ===============
Clock port     Domain       Mode ``func``    Mode ``shift``   Reset port
=============  ===========  ===============  ===============  ===============
``clk``        core         889 ps           10 ns            ``rst_n``
``apb_clk``    APB slave    10 ns            10 ns            ``apb_rst_n``
=============  ===========  ===============  ===============  ===============

Both clocks carry 27 ps of setup and 8 ps of hold uncertainty in both modes. Setup is signed off at SS (0.63 V,
100 C) and hold at SS and FF, with 5% OCV on cells and nets.

In mode ``func``, ``clk`` may run slower than 889 ps, at a period of at most 8 ns. The APB slave's time-out ends an
access at the 16th ``apb_clk`` edge after its request, and its acknowledge synchronizer takes two of those edges, so
the core part of up to 15 ``clk`` cycles (section 10) must end within 14 ``apb_clk`` cycles (140 ns). The bound of
8 ns (120 ns for 15 cycles) leaves one ``apb_clk`` cycle for the acknowledge's arrival between edges and its
settling in the synchronizer.

Either clock may be stopped low while its domain is idle. No APB access to a core register is made while ``clk`` is
stopped.

The signals that cross between the domains are the APB request level, the core's acknowledge and its in-reset flag,
each through a two-flop synchronizer of the receiving domain. The address, write data and read data are held stable
while the request or acknowledge that guards them is up. The raw reset inputs are the remaining crossings. Every
crossing path is bounded by one core period (889 ps), set as a maximum delay that ignores clock latency, with its hold
check removed.

9.2 Reset synchronizers
-----------------------

Each reset input feeds a chain of six plain flops in its own domain, without asynchronous reset and outside the scan
chains. The chain gives two outputs. The port reset drives the synchronous reset of the domain's ready and valid output
registers, and the logic reset drives every other reset in the domain. Both the assertion and the release of each
reset are synchronous. The edges are listed below. A0 is the first edge of the domain's clock that samples the raw
reset low, and B0 the first edge that samples it high again.

==========================  ===============  ======================================================================
Event                       Edge             Effect
==========================  ===============  ======================================================================
port reset asserted         after A2         ready and valid output registers are cleared at A3
logic reset asserted        after A3         the logic behind the ports is cleared at A4 and at every later edge
logic reset released        after B3         the logic runs from B4
port reset released         after B5         ready and valid registers may rise at B6, first transfer at B7
==========================  ===============  ======================================================================

The last transfer that a port can complete is at A3, one edge before its logic is reset, and it is lost with the rest
of the traffic in flight. The logic runs two edges before the readies can rise and has settled when the first transfer
arrives. Every output changes only after a clock edge. A raw reset must stay low for at least 5 edges of its clock,
which also clears the chain at power-up, and the clock must run during the reset.

9.3 Core reset alone
--------------------

A core reset leaves the APB domain running. The skid buffers, the ready and valid registers and the configuration
bridge take the port reset, and every other core register takes the logic reset. At A4 the reset discards the skid
entries, W1 to W5, R1 to R7, both response buffers, the DMA requests and their tracking, MR, WB, PF, the read scale
registers, the translation registers, the ordering counters, the flags and the counters. The channel registers are
cleared too, so no macro access starts while the core is in reset. A macro access whose channel register was loaded
before A4 still takes place at A4. The contents of every macro are kept, the block table included.

A request whose handshake completes at A3 enters a skid buffer that is reset at the same edge, so it is lost. A
response handshake at A3 is a normal transfer, because the response was on the port.

While the core is in reset, the APB slave completes every access that needs the core with ``apb_pslverr``. The slave
learns of the reset from a core flop that follows the port reset, through a synchronizer, so an access that was
already with the core when the reset began may have taken effect before the slave reports the error.

A committed group whose scale byte is still in MR or WB is lost with that byte, because the data in the bank then has
no valid scale. The loss window is derived below from the waits of sections 3 and 7.

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Step
     - Cycles
   * - 7 moves from the second skid entry through W1 to W5 to the merge, each after at most 26 cycles of waiting (4
       for the block table in W1 and 22 for the merge hold, the longest hold)
     - 189
   * - merged byte until it is in the macro, with the dirty age moving with its word (section 7.3)
     - 23
   * - total
     - 212

The count is loose, because no write waits for the block table and for the longest hold in every stage. The
specification therefore promises that a group accepted on the write port at least 220 cycles before A0, the first
``clk`` edge that samples ``rst_n`` low, is kept with its scale. A group accepted later may read back with undefined
data or scale until it is written again. The four edges that the reset takes to reach the logic add further margin.
A DMA scale access that drains the write pipeline (section 5.1) extends the window by its drain.

A DMA fill beat whose response has been transferred is kept. DMA requests without a transferred response are lost and
are issued again by the DMA after the reset.

9.4 APB reset alone
-------------------

An APB reset leaves the core running. It abandons the APB access in flight. The core completes that access within its
bound and drops its acknowledge once it sees the request low. The APB slave raises its next request only after the
acknowledge has been low for 3 ``apb_clk`` cycles (section 10), so an access after the APB reset never picks up the
acknowledge of the abandoned one. An abandoned write may or may not have taken effect. The APB reset edges follow
section 9.2 in ``apb_clk``.

9.5 Modes
---------

Mode ``func`` holds ``scan_en`` at 0 and runs ``clk`` at 889 ps. Mode ``shift`` holds ``scan_en`` at 1 and runs both
clocks at 10 ns.


10 Configuration path
=====================

The APB slave runs in the ``apb_clk`` domain. Every register except the identity register lives in the core domain and
is reached by a four-phase handshake. The slave raises a request level, holding address, direction and data stable.
The core synchronizes the level, latches the access, performs it and raises its acknowledge, which the slave
synchronizes before it completes the APB transfer. The slave then lowers the request, and the core lowers its
acknowledge in turn.

The slave answers a read of the identity register, a write to it, an unmapped or unaligned address, and any access
while it sees the core in reset, without a request to the core. After an APB reset, and after an access that ended
without its acknowledge, it raises a new request only once the synchronized acknowledge has been low, and the core out
of reset, for 3 ``apb_clk`` cycles. A request therefore never takes the acknowledge of an earlier one. An access whose
acknowledge does not come, because a short core reset discarded it unseen, ends with ``apb_pslverr`` after 15
``apb_clk`` cycles. After its own reset the bridge waits for the request to fall before it accepts another, so the
core never performs one access twice.

In the core, the bridge latches the access in the cycle after its synchronized request rises, and the register file
decodes it in the next. A register access is done one cycle later. A block table access requests the block table
under the 4-cycle rule, and a write is done in the cycle after the grant, a read two cycles after it. The core part of
an access is listed below in ``clk`` cycles, from the request's arrival at the core to the acknowledge.

===========================================  ============
Step                                         Cycles
===========================================  ============
request synchronizer                         2 to 3
bridge latch                                 1
decode and first block table request         1
lost block table cycles (section 6.2)        up to 8
grant to done (read)                         2
acknowledge register                         1
total                                        up to 15
===========================================  ============

Fifteen core cycles are 13.3 ns, under 2 cycles of ``apb_clk``. With the acknowledge synchronizer and the response
register in the slave, and the fall of the previous acknowledge when accesses follow each other directly, a core
access has about 5 wait states and at most 8.

An APB write of a block table word writes all four entries at once, with bits 6:4 of each entry stored as zero. It is
refused when any valid entry names a page of 2 x NB or more. An accepted write clears both translation registers at
its grant edge, and a lookup read in flight then loads nothing, so each request that reaches R1 or W1 after the write
sees the new entry. The register map, as of release 1.2, is given in the Pongola-KVC interface, section 7.


11 Test
=======

The block has full scan with 16 chains. Chains 0 to 14 hold the core flops, balanced by count, and chain 15 holds the
APB flops. No chain crosses a clock domain. With the planned 12,850 flops the core chains are about 850 flops long,
which takes about 8.6 us to shift at 100 MHz. The flops of the two reset chains and of the two-flop synchronizers are
plain flops outside the chains, and no chain ends on the first flop of a synchronizer. The chains are stitched by
location, each over one column of the core, and since ASAP7's scan flop has only an inverting output, every chain
inverts its data at each flop.

``scan_en`` drives the scan enable of every scan flop and the test enable of every clock gate. The scan ports are
declared in the RTL with ``scan_out`` tied low, and the chains are stitched by location in the layout after global
placement.

Every register bank wider than 32 bits is clocked through a ``kvc_clock_gate`` (the kit's ICG cell). The write
pipeline's hold is applied through these gates' enables.


12 Floorplan and clocking
=========================

12.1 Floorplan
--------------

The core is 268.49 um wide and 188.19 um high at six banks, with the short edges west and east, and the die adds a
2.16 um margin on every side (272.81 x 192.51 um, 52,518 um2). The regions follow the data flow from west to east and
are listed below, with x and y from the lower left corner of the core.

==================  ================  ===============  ===============================================================
Region              x (um)            y (um)           Contents
==================  ================  ===============  ===============================================================
West                0 to 45.37        0 to 188.19      write skid buffer, W1 to W3, quantizer
Bank column A       45.37 to 133.87   0 to 188.19      banks 0 to 3 as two facing pairs around channel A
Center              133.87 to 167.87  0 to 188.19      side table (south), block table (north), W4, R2, R3, merge unit
Bank column B       167.87 to 223.12  0 to 188.19      banks 4 and 5, facing east across channel B
East                223.12 to 268.49  0 to 188.19      R1, R7, response buffer, read skid buffer
Spine               45.37 to 223.12   84 to 104.16     R6, east-west buses between the bank rows
==================  ================  ===============  ===============================================================

Column A is two banks of 33.25 um with a 22 um channel between them, 88.5 um in all. Column B holds one bank in each
row with its 22 um channel on the east side, 55.25 um in all, and the channel opens into the east region. Each
channel holds R4, R5, W5, D2 and D3 of its banks. The kit's macros have all their pins on the M4 edge at x = 0, so
every pin edge faces a channel. In each pair of column A the west bank is mirrored (MY) and the east bank is not (R0),
and the banks of column B are mirrored. The macros stand on the south and north edges of the core, and the pinless
backs of neighbouring macros abut. With seven or eight banks column B becomes a second pair of facing banks and the
core widens by 33.25 um.

The outline is derived from the design at RTL freeze (section 13.5). The height is two bank rows of 84 um and a spine
of 20.16 um, the north row being taken down to the macros' 48 nm pin grid. The spine carries both 512-bit streams and
the DMA beat between the bank rows, where the macros leave only M5 to M7 for wires across them. A 14.25 um spine
overflowed global routing on M4 at its west mouth (run r03), so it was widened to 20 um. The width is the 177.75 um of
the two bank columns and the center plus the west and east regions. At the specified 53% starting utilization the
26,786 um2 of the scan netlist needs a core of 50,540 um2, which at a height of 188.19 um is 268.56 um wide. The
core is 268.49 um (4,972 sites), 50,527 um2 at 53.0%, and the west and east regions are 45.37 um each.

Each interface takes its whole edge, in the order of its data. The write data enters the west edge and the response
data leaves the east edge, each as 32 elements of 16 bits with element 0 at the south corner, and the handshakes and
tags sit at the middle, where the spine turns east. The DMA beat's 32 elements of 8 bits, request and response bits of
one element side by side, take the north edge west of the clock pin (elements 0 to 15) and east of the DMA handshake
and APB pins (elements 16 to 31), which sit over the center column beside the block table. ``clk`` and ``rst_n`` are
at the middle of the north edge, and the scan pins on the south edge. Pins are on M4 and M6 at the west and east edges
and on M5 and M7 at the north and south edges.

12.2 Clock tree
---------------

The clock enters at the middle of the north edge. A trunk runs down the center column to the spine, where it branches
west and east to channel A, channel B, the west region and the east region. The trunk uses M5 to M7 at double width and
spacing. The macros' clock pins are connected to the register tree after it has been built, one buffer level above
their channel registers, so that they are clocked about 20 ps earlier at FF. This covers the macros' 50 ps input hold
without hold buffers on their 1,712 input pins (266 on each bank, 74 on the side table and 42 on the block table). The
read capture registers pay for it from their setup slack, which is over 500 ps.

12.3 Power grid
---------------

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps and wide M8 and M9 straps, and the block's supply
pins are on M9. M5 straps cross each macro to join its M4 supply pins.


12.4 Clock tree steps
---------------------

The clock tree stage runs four steps of the project's own around the tree builder.

* Clock gates are cloned beside their registers (``clock_gate_split.tcl``). The tree builder leaves the gated nets
  alone, so every gate drives its registers without buffers. A gate with more than 16 registers, or with registers
  spread over more than 30 um (width plus height), is cloned, its registers split by location, and each clone placed
  at the middle of its group. Every clone shares the original's clock, enable and test enable. In run r10, groups of
  32 registers over 40 um broke the 60 ps clock-pin slew limit at TT on 248 pins.
* Register leaves and port registers are clocked near the mean arrival (``port_clocks.tcl``). A port register must be
  clocked within 44.5 ps (5% of the period) of the mean register arrival. Every register leaf more than 20 ps early,
  and then every early group of port registers on one clock net, gets a BUFx12f in front of its clock pins, round by
  round, until each group is within 25 ps. Late registers are only reported, since a buffer cannot make them earlier.
  In run r10 the tree alone spread the arrivals at SS over 240.7 to 330.7 ps.
* SRAM clock pins are hung on the built tree (``sram_clocks.tcl``). Each macro clock pin gets a buffer of its own,
  fed from the ungated tree net near the macro whose clock arrives one buffer delay before the macro's input
  registers, less a lead of 25 ps. The lead covers the macro's 50 ps input hold at FF.
* Hold endpoints that the resizer leaves short of its margin (RSZ-0064) get an HB delay cell in front of their pin
  alone, where their setup slack covers it (``hold_patch.tcl``).

12.5 Timing ECO
---------------

The timing ECO (``eco.tcl``) runs between detailed routing and fill on the router's database (``5_2_route_drt.odb``)
with parasitics extracted in a session of their own. LVT cells on failing setup paths become SLVT, which needs no
routing, since the kit's LVT and SLVT cells have the same pins and obstructions. Registers that still fail setup and
are clocked early get a clock buffer, drivers of slew and load misses a stronger master, and hold endpoints under the
margin a delay cell beside their pin. The changes are written as lists (``ECO_SWAPS``, ``ECO_HOLDS``, ``ECO_SKEWS``,
``ECO_BUFFERS``, ``ECO_RESIZES``) and applied to the router's database by ``eco_apply.tcl``, which legalizes the new and
resized cells with every other instance locked and routes their nets again. The result is ``5_2_route.odb``, which the
fill stage reads.

12.6 ECO 1
----------

Release 1.2 is release 1.0's routed database with ECO 1, which adds READ_HOLDS and the ID version 8'h02 and counts
in WRITE_HOLDS each cycle in which a drain for a DMA scale access holds a write in the input buffer. Release 1.1 was
the same ECO without that count. Release 1.0 stays buildable from ``rtl/``, ``tb/`` and the flow scripts, and the change is a patch in ``eco/`` that make applies to
copies under ``build/eco1``. The patched RTL goes through the same synthesis as the release, and the layout is
changed in four steps.

* The netlist patch (``eco1_patch.py``). Every net of both netlists is simulated with the same 16,384 random patterns,
  with registers, macro outputs and input ports as free inputs and address buses drawn near the register map half of
  the time. Each register input, macro input and output port whose function differs from the patched synthesis is an
  endpoint of the patch, and each new register is added. The logic of an endpoint is copied from the patched
  synthesis, cut wherever a released net has the same function (or the opposite one, through an inverter), and a
  released driver that gives the new function with one input reconnected is kept. Released cells that are left
  without loads are removed. Simulation misses a difference that only rare inputs show, such as a wide compare, so a
  released net is reused and a driver kept only once z3 proves them equal. Every endpoint of the APB slave and the
  register file that simulation finds unchanged is proved unchanged, or patched. The patched netlist is simulated
  again and must match the patched synthesis at every endpoint, and each patched endpoint is proved equal to it. On a
  trial, the match by simulation alone took 9 nets that differ under rare inputs, and ``equiv`` failed on 36
  registers. The sign-off checks ``equiv`` and ``rtl`` of level ``pongola_kvc_eco1`` decide for the whole block.
* The layout (``eco1_layout.tcl``). New cells take the nearest run of abutting fillers and decaps wide enough for the
  cell and one site on each side, near the mean position of the cells that they connect. No released cell moves. The
  new registers are SDFH scan flops, clocked from the clock net of the released register of the same function in
  the next lower counter, and each joins the shortest of the core chains 0 to 14 after its nearest member. Every net
  whose pins changed loses its wires and is routed again by incremental global routing and detailed routing. An
  input's budget is set at the chip and its port net carries the driving cell of the constraints, so during the
  detailed route every free stretch of track within two pitches of an input port net on M4 to M7 holds an obstruction
  of one wire's width (``eco1_keepout.tcl``): a stretch ends three pitches short of any wire, via, pin, power shape or
  macro, so no released wire meets an obstruction, and the obstructions are removed after routing. The gaps are
  filled again and the chain list is written anew.
* The master swaps listed in ``eco/eco1_swaps.txt`` (``eco1_swap.tcl``, with the derivative's ``eco_swap.tcl``), each
  to a master of the same size and pins and each checked against a pin that the instance must drive, so no wire
  changes. Release 1.2 lists one, a scan flop whose rerouted output net left 0.333 ns of slew at SS on its loads
  (run r42).
* The flow's final report and GDS on the result, in the ECO's own work folder.

12.7 Report scripts
-------------------

``ci_place_check.tcl`` checks the constraints of ``CHECK_SDC`` on the placed block (``CHECK_SETUP=1`` makes
check_setup binding, ``CHECK_LAYOUT=1`` adds the macro and supply checks). ``path_classes.tcl`` reports the worst setup
paths by class on the database named by ``REPORT_STAGE``, with parasitics from placement, global routing or
``REPORT_SPEF``. ``cts_setup_repair.tcl`` repairs setup alone on the tree saved before repair, and stands in for the
stage's repair when hold repair cannot finish.

13 Budgets
==========

The budgets below are derived from the architecture and from the limits of the specification. A figure that only a
layout run can give is marked as to be measured, and it is entered with the name of the run that measured it.

13.1 Merge loop
---------------

The merge loop runs from an MR flop through the address compare, the hold decision and the byte insert back to MR. The
hold also fans out to the enables of the clock gates of the write stages, which need their enable before the clock
rises. At SS the time left for logic and wire is

  (889 - 27 - 52) / 1.05 - 94 = 677 ps

after 27 ps of setup uncertainty, 52 ps of clock-gate enable setup, the 5% late derate and 94 ps of scan flop clock to
output. It is split as listed below.

===========================================  =======
Part                                         ps
===========================================  =======
address compare, hold decision, byte insert  330
hold fanout to the write-stage clock gates   270
clock lead of the gates over their flops     77
total                                        677
===========================================  =======

The hold reaches the gates of W1 to W3, which stand on the east side of the west region, and also stops the write
skid buffer, whose output register and ``wr_ready`` stand at the west edge. With the write pins spread along the whole
edge (section 12.1) the farthest skid buffer register is about 45 um west of channel A and up to 94 um north or south
of the spine, so the hold travels about 216 um from MR in the center column. At 0.7 ps/um of buffered wire that takes
about 150 ps of the 270 ps, which leaves 120 ps for the buffers of its fanout.
The routed slack of the skid buffer's enable paths at SS is reported with the closure run.

13.2 Macro reads
----------------

A macro's clock to output is 240 ps after the 10% derate of its typical-only view. The read capture register stands
beside the bank in the channel. The read path leaves 889 - 27 - 240 = 622 ps for the wire and the register's setup.
This figure is an estimate, because it rests on the typical-only SRAM view.

13.3 Ports
----------

Every port is registered at the edge of the block. The external delays of the specification count from the mean
clock arrival at the block's registers, so the clock insertion delay is not charged to the port paths. Every input is
driven by a BUFx4_ASAP7_75t_L and every output drives 10 fF. The time left inside the block is the period less the
external delay and the setup uncertainty, and after the 5% late derate it is the delay that the cells and wires may
have. Both are listed below for mode ``func``.

=============  ===========  ================  ==================  ==================  ==========
Interface      Period       External delay    Inside the block    After 5% derate     Edge
=============  ===========  ================  ==================  ==================  ==========
Write          889 ps       355 ps            507 ps              483 ps              west
Read           889 ps       320 ps            542 ps              516 ps              east
DMA            889 ps       480 ps            382 ps              364 ps              north
APB            10 ns        5 ns              4,973 ps            4,736 ps            north
=============  ===========  ================  ==================  ==================  ==========

In mode ``shift`` the core ports keep their external delays at a period of 10 ns, and the scan ports have 3 ns, which
leaves 6,973 ps. The minimum external delay is zero on every port, so the hold check at a port register sees the
input buffer and the wire against 8 ps of hold uncertainty.

The DMA paths are the tightest. Their registers stand next to their pins, and 364 ps covers the input
buffer, the wire and the register setup with margin. ``rd_rsp_ready`` and ``dma_rsp_ready`` are the only inputs that
reach more than a register. Each drives the load enable of its response register through the clock gates and the read
pointer of its buffer, which the 516 ps and 364 ps must cover. The placed port slacks are to be measured.

13.4 Insertion delay
--------------------

The core insertion delay must be at most 350 ps at SS, so that the block matches the attention cluster and the DMA on
the same clock. The longest clock route runs from the north pin down the center column to the spine (about 84 um),
along the spine to the west edge (about 153 um) and up or down the far end of the region (about 84 um), about 321 um in
all. The budget is split as listed below, for a tree of BUFx12f_ASAP7_75t_L buffers on M5 to M7.

=========================================  ===========
Part                                       ps
=========================================  ===========
trunk, spine and branches, 321 um          about 230
leaf level to the registers                about 50
clock gate                                 about 20
margin                                     50
limit                                      350
=========================================  ===========

The SRAM clock pins hang one level above their channel registers, so they are not on the longest path. The figure rests
on an estimate of about 0.7 ps per um of buffered wire at SS and is to be measured from the routed database, where the
project's insertion delay report gives it to the clock owner of the chip.

The tree as built differs from this plan in three ways. The tree buffers are BUFx12f_ASAP7_75t_SL, which took the largest
figure from 323 to 285 ps on the placement of run r04. Every clock gate is an ICGx5 and drives its registers (at most 16,
spread over at most 30 um of width plus height; at most 32 and 40 um up to run r10, where 248 clock pins broke the
60 ps slew limit at TT) with no buffer below it, against the 20 ps of the table plus the two buffer levels that the
tree builder put under each gate. The tree builder's handling of obstructions is switched off, so that branch buffers
go where the tree needs them rather than around the banks. After the tree, every leaf whose registers arrive more than
20 ps before the mean gets a buffer, and every leaf more than 25 ps after it is fed from a tree net nearer the root
(flow/scripts/port_clocks.tcl, from run r13). In run r09, a trial of the clock tree stage alone on the placement of run
r04 with placement parasitics, the registers read 222.5 to 285.0 ps, mean 262.4 ps, and the SRAM clock pins 230.2 to
259.2 ps. Runs r04 and r07, built before these changes, read 393.1 and 412.0 ps. The routed database of run r13 reads
212.3 to 325.2 ps, mean 249.3 ps, and the SRAM clock pins 221.0 to 257.8 ps, at SS.

13.5 Area
---------

At six banks the macros take 17,811 um2 (six banks of 2,793 um2, the side table of 702 um2 and the block table of
351 um2). The cells are estimated at 8,690 um2, the planned 0.16 um2 a cell at the 54,320 cells of the first synthesis.
At 53% utilization the core needs (17,811 + 8,690) / 0.53 = 50,000 um2. The height is set by two bank rows and the
spine, 2 x 84 + 14.25 = 182.25 um, and 1.5:1 then gives 273.4 um of width. The core is 273.0 x 182.25 um, 49,760 um2,
which puts the start at 53.3%. The outline is set again from the synthesized cell area at RTL freeze.

At RTL freeze (the RTL of commit 36f44a1, run r07) synthesis gives 56,994 cells and 25,166.5 um2 with the macros,
7,355.5 um2 of cells. The scan swap makes the cells 8,975 um2 and the design 26,786 um2. At 53% that needs a core of
50,540 um2. The height stays at 188.19 um, two bank rows, the 20 um spine and the row grid, which global routing
needed (run r04), so the width is 268.49 um and the core 50,527 um2 (section 12.1). Runs up to r09 used a core of
272.97 x 188.19 um (52.1%).

The planned size by unit is listed below for eight banks. The first synthesis replaces it.

=================================================  ==========  ==========
Unit                                               Cells       Flops
=================================================  ==========  ==========
write skid buffer, W1 to W3, quantizer             12,000      2,200
W4, translation, block table control               2,500       600
bank channels, 8 banks                             14,000      4,300
merge unit and side table control                  2,500       350
R1 to R7, rescale, response buffer                 12,000      3,600
DMA port                                           5,000       1,400
APB slave, bridge, counters                        2,000       400
total                                              50,000      12,850
=================================================  ==========  ==========

13.6 Power and IR drop
----------------------

Each macro's Liberty view gives 1.345 pJ for each clock edge and 129 uW of leakage. At 1.125 GHz with both edges
counted this is 2 x 1.345 pJ x 1.125 GHz + 0.129 mW = 3.16 mW for each of the eight macros, 25.3 mW in all. The
requirement assumes 3 mW for a 256x256 macro and 1 mW for a smaller one, 20 mW in all at six banks. The Liberty power
is at least the required figure for each macro, and IR drop is analysed at the Liberty power with nothing added. The
logic is estimated at 40 to 60 mW at TT, which gives 65 to 85 mW, or 1.3 to 1.7 W/mm2 over 49,760 um2.

Static IR drop must be at most 3% on each rail, 21 mV of the 0.7 V typical supply at which the drop is analysed. At
85 mW the block draws about 120 mA. The grid from the M9 feed points to the farthest cell must therefore stay below
about 0.17 ohm of effective resistance on each rail. The drop is analysed with supply feed points every 50 um along each
M9 strap, as the chip's bump array provides, rather than along whole straps. The limit is the block's share of the
chip's drop, and the block is flat, so it is not shared further. All power figures here are estimates. The measured
drop is to be measured by the sign-off run on the routed block with the activity of the sustained workload.


14 Verification
===============

14.1 Reference model
--------------------

The reference model in Python fixes the quantizer and rescale bit for bit, the block table and the register map, and
the bank and word mapping for 6, 7 and 8 banks. It applies requests whole, in the order in which the ports accepted
them, which is one legal order. Beside it the model states the ordering rules as sets of legal outcomes: the writes
that a read or a DMA spill may return (section 6.3 and 5.1), the mixes that a DMA fill and a later write may leave, the
mappings seen across a block table write (section 6.4) and the core reset loss window (section 9.3). It generates the
numeric corner vectors and the bank maps kept in the test cases, and its self-test checks known answers and an
independent nearest-value search.

14.2 Protocol models
--------------------

Two Murphi models check the protocol. The first follows the port messages on one token slot, which is one group, its
scale byte in one side-table word and the block table entry of its page. Up to two writes, two reads, two DMA requests
(fill or spill of data or scale), two APB block table writes, one core reset and one APB reset are taken in any order
that the rules allow, and a message that a state does not expect is an error. It checks that a read returns the newest
committed data with the scale of the same write, that responses keep request order, that a DMA request sees every write
accepted before it, that an APB access completes on its own acknowledge, and that no state with work left is stuck. It
leaves out cycle timing, the 4-cycle rule (every enabled step is taken eventually) and other groups.

The second follows the merge unit cycle by cycle, with W2 to W5, R3 to R6, MR, WB with its clean copies, the prefetch
register with the early fetch, a read scale register, the side-table channel and output register, DMA scale requests
with their ordering wait, the wait counters of the 4-cycle rule with their gaps, and the drain. Two side-table words of
two bytes stand for the words that a token pair moves between, and up to two more words for the next pairs. One byte
of one bit carries a value. Reads of other words take the side table to stand for attention reading elsewhere. Each
firing is one cycle with the stalls and forwarding paths of sections 3, 4, 5.1 and 7 and no others. It checks that the
youngest copy of every word holds every merged byte, that every read returns the scale of the group that it reads, that
a DMA spill returns the current word, that no clean copy in MR, WB, PF or the read scale register differs from the
macro, that no fetch waits behind an early fetch, and the time bounds of sections 3, 5.1 and 7.3.

To finish each run within five minutes, the merge-pipeline model leaves out the following.

* Writes enter at W2 in the runs with the early fetch and at W3 in the others, and reads enter at R3. W1, R1, R2 and
  the block table are not modelled, and the read-after-write hazard is a rule on which reads may be in R3. Whether the
  page of the write in W2 is known is chosen in every cycle, which allows more than the design.
* Bank conflicts come only from a read in R3, not from DMA data beats. The DMA makes one side-table access for each
  request, not four for a beat.
* One read scale register serves both words, as the two words of one half would.
* The data runs with reads of other words, with three words or with DMA use a forced write-back age of 3 or 2 instead
  of 8, which keeps the forced and the free write-backs but not every cycle between them. The run with reads of both
  bytes of two words uses 8.
* W2 and the early fetch are left out of the data runs with three words, with DMA, of the byte bound, of the DMA
  ranking and of the three-word hold bound. With them these runs did not finish in five minutes (about 19 million
  states with reads of other words at an age of 3 and with DMA, and 29 million for the three-word hold bound, when
  stopped). The byte bound with the early fetch passed once in 265 seconds and is left out to keep a margin. The early
  fetch is checked with reads of both bytes at an age of 3, with reads of other words at an age of 2 without bank
  conflicts, and in the two-word hold bound.
* The time bounds are checked in runs of their own, each without the traffic that does not bear on it. The hold bounds
  and the early-fetch check carry no scale value, since no control decision depends on one. The early-fetch check runs
  with three words. A run with four words was stopped after 300 seconds (about 26 million states) without a result.
* The time bound of a DMA scale access after its ordering wait is not checked, because that run does not finish in five
  minutes. The model checks instead that an access that has waited 8 cycles is urgent or drains.

Where a fix of the design is switched off, a run of its own must find the counterexample that the fix removes. The
findings are listed in the Pongola-KVC design review, section 6. The runs without error check the following: reads
of both bytes of one word without and with the early fetch (``merge_reads`` and ``merge_early_reads``), reads of other
words taking the side table without and with it (``merge_other_reads`` and ``merge_early_other``), three words in MR,
WB and the fetch (``merge_three_words``), reads of both bytes with three words (``merge_three_word_reads``), DMA scale
spills and fills (``merge_dma``), a merged byte in the macro within 23 cycles (``merge_byte_bound``), no write held in
one stage for more than 13 cycles with two words (``merge_hold_bound``) or 22 cycles with three (``merge_hold_three``),
a waiting DMA access urgent or draining after 8 cycles (``merge_dma_ranked``), no fetch held behind an early fetch
(``merge_early_delay``), and the clearing of the read scale register and of MR that the plan had instead of loading
them (``merge_scale_register_clear`` and ``merge_dma_clear``). ``merge_hold_reached`` and ``merge_hold_three_reached``
set the limit one cycle lower and find a write held that long.

The results of one full run of the Murphi target of ``make model`` are listed below. Every run gave its expected
result, and the whole run took 45 minutes 21 seconds. Each run used four threads of a development machine shared with
an eight-thread layout run, and run times vary by up to about 40% with that load. The slowest run,
``merge_dma_ranked``, stays 63 seconds under the limit of five minutes. A run that finds a counterexample stops at the
first one, so its state count varies from run to run with the timing of the threads.

==========================  ==============  =======  =========  ===========  ========
Run                         Result          Finding  States     Rules fired  Time (s)
==========================  ==============  =======  =========  ===========  ========
messages_traffic            no error                 3,768,960  19,958,236   9
messages_apb                no error                 5,647,688  28,122,906   12
messages_held_read          counterexample  M1       3,996      9,547        under 1
messages_dropped_write      counterexample  M2       1,652,942  6,761,600    3
messages_dma_order          counterexample  M3       77         105          under 1
messages_dma_dirty          counterexample  M4       2,243      5,244        under 1
messages_dma_merge          counterexample  M5       5,705      14,751       under 1
messages_apb_bound          counterexample  M6       4,951      12,249       under 1
merge_reads                 no error                 1,551,333  12,447,748   75
merge_early_reads           no error                 1,277,929  10,003,935   59
merge_other_reads           no error                 1,662,968  14,835,640   80
merge_early_other           no error                 2,768,610  22,660,624   119
merge_three_words           no error                 2,725,187  19,660,497   110
merge_three_word_reads      no error                 2,424,304  23,093,974   194
merge_dma                   no error                 2,114,934  15,599,208   212
merge_byte_bound            no error                 2,005,442  11,266,567   67
merge_hold_bound            no error                 637,758    3,626,122    21
merge_hold_three            no error                 2,060,000  10,826,638   96
merge_dma_ranked            no error                 2,673,176  15,953,036   237
merge_early_delay           no error                 1,799,888  10,935,376   80
merge_scale_register_clear  no error                 1,693,251  13,559,222   86
merge_dma_clear             no error                 2,145,468  15,822,332   184
merge_hold_reached          counterexample  M13      521,074    2,713,652    19
merge_hold_three_reached    counterexample  M13      2,017,072  10,369,539   72
merge_prefetch_follow       counterexample  M7       11,545     21,993       under 1
merge_read_forward          counterexample  M8       468,984    2,212,633    16
merge_forced_write_back     counterexample  M9       1,134,876  5,793,321    40
merge_carry_age             counterexample  M10      395,236    1,891,323    13
merge_evict_hold            counterexample  M11      176,532    581,942      3
merge_dma_rank              counterexample  M12      151,199    432,244      5
merge_stale_fetch           counterexample  M14      543,134    2,488,260    17
merge_early_wait            counterexample  M15      105,865    329,553      3
merge_dma_drop              counterexample  M16      183,606    623,331      7
==========================  ==============  =======  =========  ===========  ========

The writer of the models had to settle the following. A read and a write of one byte meet only by the hazard rule of
section 6.3, so a write of the read's byte never merges between the read's bank sample and its scale select. The dirty
age follows the word (section 7.2). A DMA request stands behind the writes accepted before it and not behind later
ones. A DMA scale write loads the clean copies in MR and PF and drops the copy in WB, although clearing MR and PF passes as well. A fetch for W5 may replace PF
while W4 still needs its word. The page of the write in W2 is chosen in every cycle. The read in R3 skips a stale fetch
of the read in R5, as the design does, and without it the model finds the stale scale of finding R1 of the design
review.

14.3 Testbench
--------------

The self-checking testbench is written from this specification and the interface specification. Its sustained run
offers one group per cycle on each port, beside DMA fills and spills, in three windows of 1,024 cycles: reads of other
pages at every offset from the appends, reads of the tail page behind the appends, and reads of other pages in a
random group order within each token. Each read is chosen only to miss the bank of the write offered two cycles
before it, and neither stream is phased against the side table or the block table. The run prints ``FIGURE
write_groups_per_cycle``, ``FIGURE read_groups_per_cycle`` and ``FIGURE read_latency_cycles`` over the three windows,
and it gives the activity for power. The required values are 1.0, 1.0 and at most 8.

The write port loses a cycle to a merge hold in W5 when read scale fetches take the side table in both cycles in which
a write's word could be fetched (section 7.3), because a read fetch in R3 ranks first (section 6.1). The design
therefore does not meet 1.0 on this run, and the README gives the measured rates.

14.4 Sign-off
-------------

Sign-off uses the level ``pongola_kvc``, the modes ``func`` and ``shift`` and the clocks ``clk`` and ``apb_clk``. The
project's own scripts measure the insertion delay, the SLVT share (at most 25% of cells), the utilization, the scan
shift through all 16 chains, a four-state reset simulation and the floorplan rules of section 12. The block is flat,
and no flat-timing script across a hierarchy applies.


15 Eight-bank derivative
========================

15.1 Design
-----------

``pongola_kvc_nb8`` is the block built with NB = 8. It holds 16 physical pages, all 256 token slots, in eight
256x256 banks, and group g of every token is stored in bank g at the token's slot, with no top-word spill. It has
release 1.2's function, with the READ_HOLDS counter, and its ID reads 0x4B560208. Its ports, clocks, modes, scan
chains and budgets are those of ``pongola_kvc`` (sections 9, 11 and 13). It is a hard macro of its own, laid out from
its RTL at the same clock and targets, so that a cluster that needs the full 256 token slots can place it, and the
six-bank block stays as released.

The sources are release 1.2's, with two patches of the derivative's own. ``make nb8-sources`` copies rtl/ and tb/ to
build/nb8, applies the ECO 1 patches, renames the top level to ``pongola_kvc_nb8`` and sets NUM_BANKS to 8 in it
(nb8/rtl.patch), and points the testbench at the renamed top level with its ID (nb8/tb.patch). The testbench reads
NUM_BANKS from the ID and uses the eight-bank map. The sign-off configuration is ``signoff/pongola_kvc_nb8.toml``.

Every DMA page and block table page 0 to 15 is in range at eight banks, so the page-range refusals of sections 2 and 4
never fire, and the top-word spill of section 2.3 is never used. That logic stays in the RTL and is constant at eight
banks. A DMA beat of 132 or above is still refused.

15.2 Memories
-------------

The derivative has the ten macros listed below, 23,397 um2 in all.

=============================  ===================  ======  ================================================
Instance                       Macro                Count   Contents
=============================  ===================  ======  ================================================
``g_bank[0..7].u_bank``        fakeram7_256x256     8       FP8 groups, bank g holds group g of every slot
``u_scale_table``              fakeram_256x64       1       scale bytes, eight a word
``u_block_table``              fakeram7_256x32      1       block table, four entries a word
=============================  ===================  ======  ================================================

15.3 Size
---------

The first synthesis of the derivative (run r32) gives 59,442 cells and 31,155.0 um2 with the macros, 7,757.7 um2 of
cells, against 57,391 cells and 25,241.2 um2 for the six-bank RTL of release 1.0 in the same flow. The cells by unit
come from a hierarchical synthesis of each (``make unit-cells``), which keeps every module's boundary and so counts
about 10% more cells than the flat synthesis. They are listed below.

=================================  ===============  ===============  ==============
Unit                               Six banks        Eight banks      Change
=================================  ===============  ===============  ==============
read response and rescale          18,055           17,951           -104
bank channels                      10,056 (6)       13,408 (8)       +3,352
write quantize                     11,567           11,384           -183
DMA port                           9,235            10,506           +1,271
read pipeline                      3,263            4,248            +985
write input                        3,978            3,978            0
merge unit                         2,226            2,234            +8
read scale                         2,170            2,150            -20
register file                      1,083            1,185            +102
write stage 4                      706              722              +16
block table                        504              512              +8
APB slave, bridge, core reset      838              822              -16
top level                          29               29               0
total                              63,710           69,129           +5,419 (+8.5%)
=================================  ===============  ===============  ==============

The six-bank column is the RTL of release 1.0, and the eight-bank column adds release 1.1's counter. The growth is in
the two extra bank channels and in the read and DMA capture multiplexers, which select among eight banks. The flat
synthesis grows by 3.6%, less than the 7.4% between six and eight banks at the first synthesis of the block
(section 1, 54,320 and 58,328 cells), whose RTL differed in the merge unit and the counters.

15.4 Floorplan
--------------

The outline is derived from the scan netlist of the first synthesis. With its taps it takes 32,693 um2, of which the
macros take 23,397 um2, so 53% starting utilization needs a core of about 61,690 um2. At 1.5:1 that is 751 rows
(202.77 um) by 5,634 sites (304.24 um), 61,690 um2. The die adds 2.16 um on every side, 308.56 x 207.09 um, 63,899 um2.
The utilization script reads 53.0% on the placed database (run r33).

The regions keep the six-bank order from west to east, and column B becomes a second pair of facing banks. They are
listed below, with x and y from the lower left corner of the core.

==================  ================  ================  ==========================================================
Region              x (um)            y (um)            Contents
==================  ================  ================  ==========================================================
West                0 to 46.62        0 to 202.77       write skid buffer, W1 to W3, quantizer
Bank column A       46.62 to 135.12   0 to 202.77       banks 0 to 3 as two facing pairs around channel A
Center              135.12 to 169.12  0 to 202.77       side table (south), block table (north), W4, R2, R3, merge
Bank column B       169.12 to 257.62  0 to 202.77       banks 4 to 7 as two facing pairs around channel B
East                257.62 to 304.24  0 to 202.77       R1, R7, response buffer, read skid buffer
Spine               46.62 to 257.62   84.0 to 118.75    R6, east-west buses between the bank rows
==================  ================  ================  ==========================================================

Column B holds banks 4 and 5 in the south row and banks 6 and 7 in the north row, as column A holds banks 0 to 3, the
west bank of each pair mirrored (MY) and the east bank not (R0), so that both pin edges face the 22 um channel. The
height beyond the two bank rows goes to the spine, which grows from 20.16 um to 34.75 um, because the spine set the
six-bank block's routing limit and channel B now returns four banks' read data, as channel A does. The spine keeps
its 50% density cap and both channels their 70% cap. The center column stays under the clock pin. The macro placement
is ``nb8/flow/scripts/macro_place.tcl``, which finds the macros by master and name.

The pins keep their interfaces, edges and order (section 12.1), and the edges are longer, so the pitch widens. The
pin script finds the edges from the die, so it serves the derivative unchanged.

15.5 Clock tree and insertion delay
-----------------------------------

The longest clock route runs from the north pin down the center column to the spine, along the spine to the west or
east edge and up or down to the far corner. It is half the width plus the height, about 154 + 203 = 357 um, where the
six-bank block has about 322 um. At about 0.7 ps per um that is about 25 ps more than the six-bank tree, whose largest
routed latency is 325.8 ps in release 1.1, so the derivative's tree must be at least 15 ps faster on its longest routes
to stay within 350 ps with margin.

The first full pass uses the six-bank tree settings and steps unchanged (section 12.4). On the first placement, with
placement parasitics, its register clock pins read 244.8 to 309.3 ps, mean 280.1 ps, against 222.5 to 285.0 ps, mean
262.4 ps, for the six-bank tree at the same step (run r09). The tree builder makes 6 to 7 buffer levels down to the
clock gates. The latest registers are gated registers in the center column, whose leaves hang on a branch buffer that
the tree placed at the west edge of channel B, 40 to 50 um away, and the clock port's own wire from the north pin to
the root takes about 47 ps. The trials of run r34 on the first placement are listed below.

==========================================================  ==============  ==============
Tree                                                        Max (ps)        Mean (ps)
==========================================================  ==============  ==============
six-bank settings                                           309.3           280.1
clock gates clustered in eights over 30 um                  306.0           283.7
BUFx16f and BUFx24 tree buffers, BUFx24 root                354.8           320.3
==========================================================  ==============  ==============

Larger tree buffers made the tree slower, since their own delay rose more than their wires' fell. Routed, with
OpenRCX parasitics, the first tree reads 231.4 to 302.3 ps (run r35), 47.7 ps inside the limit, where the six-bank
tree's routed figure had come out about 40 ps above its placement figure. The margin rests on that one routed tree,
and the faster tree of the review's finding N1 is still to be built.

15.6 Power
----------

Ten macros at 3.16 mW from their Liberty views draw 31.6 mW. The logic of release 1.1 draws 34.3 mW at TT in its
sign-off run (run r25), and scaled by the flat cell count it is about 35.5 mW in the derivative, about 67 mW in all,
1.09 W/mm2 over the core. The grid keeps the six-bank pitch, and the IR feed points lie every 50 um along each M9
strap of the derivative's own outline (``signoff/power_sources_nb8.toml``, written by ``make power-sources
LEVEL=pongola_kvc_nb8``). These figures are estimates. The sign-off run of run r46 gives 69.27 mW at TT on the
workload and a static drop of 1.66% on VDD and 1.79% on VSS (section 15.8), themselves estimates, since the macros'
power is only what their Liberty views state.

15.7 First full pass
--------------------

The first full pass of the derivative ran from synthesis to GDS and through its sign-off run (runs r32 to r35). Its
figures are listed below.

=======================================  ==============================================================
Figure                                   First pass
=======================================  ==============================================================
Cells after synthesis                    59,442 and ten macros (run r32)
Utilization at the floorplan             53.0%, core 304.24 x 202.77 um, aspect 1.50 (run r33)
Global routing                           no overflow after 2 extra iterations (run r35)
Detailed routing                         0 violations after 5 iterations, 100 min at 6 threads (run r35)
Largest resident set of the route stage  35.17 GB (run r35)
Insertion delay at SS, routed            231.4 to 302.3 ps, mean 261.7 ps (run r35)
Setup at SS, func                        -25.6 ps on 57 endpoints, without the timing ECO (run r35)
SLVT share, scan chains                  pass; 16 chains, 864 flops in each core chain (run r35)
=======================================  ==============================================================

The first pass has no timing ECO. The ECO stage's own detailed route stopped on a pin without access point
(DRT-1231), so the router's database was filled and streamed to GDS by hand, and make did not rebuild that GDS. The
sign-off run's verdicts stand in run r35; section 15.8 gives the ECO stage that followed.

15.8 Timing ECO, the listed swap and sign-off
---------------------------------------------

The derivative's timing ECO stage is the six-bank one run through its own wrapper (``nb8/flow/scripts/eco.tcl``): the
released ``flow/scripts/eco.tcl`` and ``eco_apply.tcl`` run unchanged, and when the apply session's detailed route
stops on a pin without access point (DRT-1231), the wires of the nets named in the messages are destroyed and the
route runs again in a new session once the stopped one has exited (``eco_drt.tcl``, ``eco_route.tcl``). A route
that stops for another cause, or a third time, stops the stage. The finish stage then applies the master swaps listed
in ``nb8/flow/eco_swaps.txt`` before the fill cells (``eco_swap.tcl``), each to a master of the same size and pins
and each checked against a pin that the instance must drive. The layout of the RTL with the WRITE_HOLDS mend needs
none, and the list holds no swap. The six-bank stages' input lists and files are unchanged.

=========================================  ==================================================================
Figure                                     Derivative, RTL with the WRITE_HOLDS mend
=========================================  ==================================================================
Detailed route                             0 violations in 94 min at 8 threads, 36.3 GB (run r43)
Timing ECO                                 1,164 cells to SLVT, 16 resized, 16 buffers, 23 hold cells
                                           (run r46)
ECO detailed route                         0 violations in 62.7 min at 8 threads, 36.66 GB in the router
                                           (run r46)
Listed swaps                               none (run r46)
Setup and hold, worst                      +12.2 ps at SS, +7.2 ps at FF (run r46)
Insertion delay at SS, routed              236.1 to 307.1 ps, mean 266.2 ps (run r46)
Power, IR drop                             69.27 mW at TT; 1.66% VDD, 1.79% VSS (run r46)
SLVT share, utilization                    9.3% of 76,166 cells; 53.1% (run r46)
Sign-off                                   SIGNOFF OPEN, 27 checks passed, goals open (run r46)
=========================================  ==================================================================

The derivative's GDS is rebuilt by ``make nb8-gds`` from committed files, and ``signoff run
signoff/pongola_kvc_nb8.toml`` ended SIGNOFF OPEN on it (run r46): every check passes except the goals, whose one
miss is the sustained run's write rate of 0.9967 groups per cycle (section 14.3). Its clock tree is still the
six-bank tree: the faster tree of the review's finding N1 was tried but not built (runs r34 and r39).
