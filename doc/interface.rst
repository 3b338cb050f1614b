=====================
Pongola-KVC interface
=====================

1 Overview
==========

``pongola_kvc`` is the paged FP8 key-value cache beside one attention cluster. It takes BF16 groups on a write
stream, returns rescaled BF16 groups on a read stream, moves whole physical pages with the cluster's DMA, and is
programmed over APB. The structure behind the ports is given in the Pongola-KVC specification.

All ports except the APB and scan ports belong to the core clock ``clk``. ``NUM_BANKS`` (NB) is the block's parameter,
6 to 8, and the cache holds 2 x NB physical pages of 16 tokens. The block is built with NB = 6, so it holds 12 pages.
The eight-bank derivative ``pongola_kvc_nb8`` has the same ports and registers and is built with NB = 8, so it holds
16 pages and every DMA page and block table page 0 to 15 is in range.
Each token has eight groups of 32 elements. Groups 0 to 3 hold the key head vector and groups 4 to 7 the value head
vector.


2 Ports
=======

Every port of the block is listed below. Widths are in bits.

====================  =====  =====  =========  ==============================================================
Port                  Dir    Width  Clock      Function
====================  =====  =====  =========  ==============================================================
``clk``               in     1      none       core clock, period 889 ps to 8 ns in mode ``func``
``rst_n``             in     1      none       core reset, active low, synchronized inside
``wr_valid``          in     1      clk        write group offered
``wr_ready``          out    1      clk        write group can be accepted (register output)
``wr_data``           in     512    clk        32 BF16 elements, element i in bits 16i+15:16i
``wr_seq``            in     6      clk        sequence
``wr_token``          in     8      clk        token position in the sequence, bits 7:4 logical page, 3:0 token
``wr_group``          in     3      clk        group of the token, 0 to 3 key, 4 to 7 value
``rd_req_valid``      in     1      clk        read request offered
``rd_req_ready``      out    1      clk        read request can be accepted (register output)
``rd_req_seq``        in     6      clk        sequence
``rd_req_token``      in     8      clk        token position in the sequence, as ``wr_token``
``rd_req_group``      in     3      clk        group of the token
``rd_rsp_valid``      out    1      clk        read response presented (register output)
``rd_rsp_ready``      in     1      clk        read response taken
``rd_rsp_data``       out    512    clk        32 BF16 elements, element i in bits 16i+15:16i
``rd_rsp_error``      out    1      clk        the request's page was unmapped, data is zero
``dma_req_valid``     in     1      clk        DMA request offered
``dma_req_ready``     out    1      clk        DMA request can be accepted (register output)
``dma_req_write``     in     1      clk        1 for a fill (data into the cache), 0 for a spill (data out)
``dma_req_page``      in     4      clk        physical page
``dma_req_beat``      in     8      clk        beat within the page, 0 to 131
``dma_req_data``      in     256    clk        fill data, ignored for a spill
``dma_rsp_valid``     out    1      clk        DMA response presented (register output)
``dma_rsp_ready``     in     1      clk        DMA response taken
``dma_rsp_data``      out    256    clk        spill data, zero for a fill and for an error
``dma_rsp_error``     out    1      clk        the request's page or beat was out of range
``apb_clk``           in     1      none       APB clock, 10 ns, asynchronous to ``clk``
``apb_rst_n``         in     1      none       APB reset, active low, synchronized inside
``apb_psel``          in     1      apb_clk    APB select
``apb_penable``       in     1      apb_clk    APB enable
``apb_pwrite``        in     1      apb_clk    1 for a write
``apb_paddr``         in     12     apb_clk    byte address, word aligned
``apb_pwdata``        in     32     apb_clk    write data
``apb_prdata``        out    32     apb_clk    read data, valid with ``apb_pready`` in a read's access phase
``apb_pready``        out    1      apb_clk    access phase complete
``apb_pslverr``       out    1      apb_clk    access refused, valid with ``apb_pready``
``scan_en``           in     1      clk        scan enable, 0 in mode ``func``, 1 in mode ``shift``
``scan_in``           in     16     clk        scan chain inputs, chain n on bit n, chain 15 on ``apb_clk``
``scan_out``          out    16     clk        scan chain outputs, chain n on bit n, chain 15 on ``apb_clk``
====================  =====  =====  =========  ==============================================================

No input reaches an output through logic alone. Every output of the block is a register output, except ``scan_out``
in the layout, where it is the last flop of its chain.


3 Stream handshake
==================

The write, read request, read response, DMA request and DMA response ports are valid/ready streams on ``clk``. A
transfer takes place at a rising edge of ``clk`` at which valid and ready are both high.

The rules on the block's side are listed below.

* A ready output is a register and does not depend on the valid at its port in the same cycle. It may rise and fall
  without a transfer.
* A valid output stays high, with its data and error bit unchanged, until the transfer. The only exception is the
  port reset of section 9, which lowers a valid without a transfer.
* Data and error outputs are defined only while their valid is high.

The rules on the sender's side are listed below.

* The block samples a request only at a transfer. A sender may raise and lower valid and change data at any time, and
  a request that is withdrawn before a transfer has no effect.
* ``rd_rsp_ready`` and ``dma_rsp_ready`` may change in every cycle. Each is used in the same cycle, so a response can
  be taken at every edge.


4 Write port
============

4.1 Function
------------

A transfer on the write port stores one group. The block looks up the physical page of (``wr_seq``,
``wr_token[7:4]``) in the block table, quantizes the 32 elements to FP8 E4M3 with one shared E8M0 scale byte, and
writes the group and its scale to token ``wr_token[3:0]`` of that page, group ``wr_group``. The numerics are given in
the specification, section 8, and apply to all BF16 inputs, Inf, NaN and subnormals included.

The write port gives no response. Writes are performed in the order in which they are accepted. Section 8 states
when a write becomes visible to reads and to the DMA port.

4.2 Throughput and holds
------------------------

The port accepts one group in every cycle while no write loses an arbitration. A write that loses its bank or the
block table, or whose scale byte must wait for its side-table word, is held with the writes behind it. A hold lasts at
most 4 cycles in W1, 6 cycles in W4 and 22 cycles in W5, and for as long as a waiting DMA scale access drains the
pipeline (specification, sections 3 and 5.1). ``wr_ready`` falls once the
two-entry input buffer is full and rises again when it has room. Each held cycle is counted in WRITE_HOLDS.

4.3 Unmapped pages
------------------

A write whose block table entry is not valid, or names a physical page of 2 x NB or more, is dropped. It changes no
data or scale. When it leaves the write pipeline it increments DROPPED_WRITES and sets ERROR_FLAGS bit 0. The port
does not signal the drop.


5 Read port
===========

5.1 Function
------------

A transfer on the read request port asks for one group, named by sequence, token position and group as on the write
port. The response carries the group's 32 elements rescaled to BF16 (specification, section 8). Responses are
returned in request order, one for each request.

5.2 Latency
-----------

The latency is counted from the edge that accepts the request (E0) to the first edge at which ``rd_rsp_valid`` is
high. It is exactly 8 cycles for a request that is accepted while the read pipeline is moving and whose response finds
the response register free at E7. The response register is free when it is empty or when its response is taken at
E7. A response that is taken as soon as it is presented therefore transfers at E8.

The latency grows only in the cases listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cause
     - Added latency
   * - ``rd_rsp_ready`` low, or the response buffer full
     - the cycles until the responses ahead have been taken
   * - read of a group still being written (section 8)
     - until that write has committed, within 189 cycles of the write's acceptance, and longer while further writes of
       the group arrive. The reads behind it wait as long.
   * - request accepted while an earlier request is held
     - the cycles of that hold
   * - another requester has waited 4 cycles (specification, section 6.2)
     - one cycle for the read then in R1 and for each read behind it, repeated every 4 cycles while the wait lasts

``rd_req_ready`` is low while the two-entry request buffer is full, which happens only while the read at its head
waits for one of the causes above or for room in the response buffer.

5.3 Errors
----------

A read whose block table entry is not valid, or names a physical page of 2 x NB or more, returns zero data with
``rd_rsp_error`` high, at the same latency and in order. It increments READ_ERRORS and sets ERROR_FLAGS bit 1.

A read of a group that has not been written since its page was last used returns what the bank and the side table
hold, with ``rd_rsp_error`` low. After power-up this content is undefined.


6 DMA port
==========

6.1 Beats
---------

A request moves one 256-bit beat of physical page ``dma_req_page``. A page has 132 beats, laid out as listed below.

==================  ================================================================================================
Beat                Contents
==================  ================================================================================================
0 to 127            group beat[2:0] of token beat[6:3], FP8 byte i (element i) in bits 8i+7:8i
128 + k, k = 0..3   scale words 4k to 4k + 3 of the page, word j of the beat in bits 64j+63:64j
==================  ================================================================================================

Scale word w of a page (0 to 15) holds the scale bytes of tokens 2 x w[3:1] and 2 x w[3:1] + 1, key groups for
w[0] = 0 and value groups for w[0] = 1. Byte b of the word (bits 8b+7:8b) belongs to token 2 x w[3:1] + b[2] and group
4 x w[0] + b[1:0]. The scale byte of token t and group g is therefore in beat 128 + t[3:2], at bit 64 x {t[1], g[2]}
+ 8 x {t[0], g[1:0]}.

6.2 Fill and spill
------------------

A fill (``dma_req_write`` = 1) writes the beat as given. FP8 data is stored without any check, and a filled page may
hold E4M3 NaN codes and any scale byte. The rescale rules for such values are in the specification, section 8.2. A
fill's response has ``dma_rsp_data`` = 0 and ``dma_rsp_error`` = 0, and it is presented only after the beat has been
written.

A spill (``dma_req_write`` = 0) reads the beat, and its response carries the data. ``dma_req_data`` is ignored.

Every request receives exactly one response, and responses are returned in request order, fills and spills alike. A
fill is therefore complete when its response has been transferred.

6.3 Errors
----------

A request whose page is 2 x NB or more, or whose beat is 132 or more, makes no memory access. Its response has
``dma_rsp_error`` = 1 and zero data, in order with the other responses. It increments DMA_ERRORS and sets ERROR_FLAGS
bit 2. At NB = 6 pages 12 to 15 are out of range.

6.4 Latency and throughput
--------------------------

DMA latency is not fixed. A request waits for every write accepted on the write port before it or at the same edge
(section 8), for the write-back of a dirty scale word that it touches, and for its bank or the side table, where the
DMA port has the lowest priority. Once these are met a data beat wins its bank, and each word of a scale beat the side
table, after at most 10 lost cycles under the 4-cycle rule. A scale access that has waited 4 cycles stops new writes
from entering the write pipeline's fourth stage until it is granted (specification, section 5.1), so writes that keep
arriving for its word cannot hold it off. A data beat needs one memory access and a scale beat four.
The port moves at most 4 beats in 5 cycles, because its 4-entry response buffer is reserved for each request until its
response is taken.


7 APB port and registers
========================

7.1 Protocol
------------

The APB port is an APB3 slave on ``apb_clk``, with ``apb_pready`` and ``apb_pslverr`` and without strobes. Every
access is a whole 32-bit word, and an address whose bits 1:0 are not zero is unmapped.

The APB slave answers some accesses itself, normally without wait states and with ``apb_pready`` high in the first cycle
of the access phase. These are a read of the identity register, a write to it, an unmapped or unaligned address, and an
access to a core register while the slave sees the core in reset. Every other access is to a core register and waits for
the core through a four-phase handshake, with ``apb_pready`` low until the core has answered. The core part takes at
most 15 ``clk`` cycles (specification, section 10), and ``apb_pready`` rises in the cycle after the synchronized
acknowledge. With ``apb_clk`` at 10 ns and ``clk`` at 889 ps a core access has about 5 wait states, and at most 8, also
directly after another core access. Software must not depend on the count.

An access that starts while the core part of an abandoned access (section 9.3) is pending waits until that part
ends, at most 15 ``apb_clk`` cycles.

7.2 Register map
----------------

The registers are listed below. Addresses are byte addresses in ``apb_paddr``.

================  ================  ======  ========================================================================
Address           Name              Access  Function
================  ================  ======  ========================================================================
0x000 to 0x3FC    BT[0..255]        RW      block table, four entries a word (section 7.3)
0x400             ID                RO      identity, {16'h4B56, 8'h02, 4'h0, NUM_BANKS[3:0]}, 0x4B560206 at NB = 6
                                                and 0x4B560208 in ``pongola_kvc_nb8``
0x404             ERROR_FLAGS       RW1C    sticky error flags (section 7.4)
0x408             DROPPED_WRITES    RW      writes dropped for an unmapped page
0x40C             READ_ERRORS       RW      reads answered with ``rd_rsp_error``
0x410             DMA_ERRORS        RW      DMA requests answered with ``dma_rsp_error``
0x414             WRITE_HOLDS       RW      ``clk`` cycles in which the write pipeline, its input buffer or a write in W1
                                                was held
0x418             READ_HOLDS        RW      ``clk`` cycles in which a read request in R1 was held
================  ================  ======  ========================================================================

Every other address in 0x000 to 0xFFF is unmapped. The map is that of release 1.2. Release 1.0 has no READ_HOLDS, so
0x418 is unmapped there, and its ID has the version byte 8'h01 (0x4B560106 at NB = 6). Software tells release 1.0
from the later releases by that byte. Releases 1.1 and 1.2 share the version byte 8'h02. In release 1.1, WRITE_HOLDS
does not count a cycle in which a drain for a DMA scale access holds a write in the input buffer while W1 to W3 are
empty.

A read request is held in a ``clk`` cycle in which R1 holds a valid request that does not advance, whatever the
cause: a hazard against a write in flight, a missing response credit, or the block table port taken by another
requester. READ_HOLDS counts those cycles, and with WRITE_HOLDS it lets software check a read schedule and a write
schedule for bank conflicts and stalls. A request that advances in its first cycle in R1 is never counted.

7.3 Block table
---------------

BT word n covers sequence n[7:2] and logical pages 4 x n[1:0] to 4 x n[1:0] + 3. Entry k of the word (logical page
4 x n[1:0] + k) is byte k, in bits 8k+7:8k. The fields of an entry are listed below.

======  ===========  ===========================================================================
Bits    Field        Meaning
======  ===========  ===========================================================================
7       valid        the logical page is mapped
6:4     reserved     stored and read as zero
3:0     ppage        physical page, below 2 x NB for a valid entry
======  ===========  ===========================================================================

The address of the word for sequence q and logical page p is 16 x q + 4 x (p div 4). A write stores all four entries
at once. It is refused, with ``apb_pslverr`` and without any change, when any entry with valid set has ppage of 2 x NB
or more. A refused write sets ERROR_FLAGS bit 3. An accepted write also clears both translation registers, so that
requests accepted afterwards look up the new entries.

The block table is not reset and powers up with undefined contents. Until a word is written, a read returns its
undefined contents, reserved bits included. Software writes every BT word before it enables traffic. An entry found in
the macro with valid set and ppage of 2 x NB or more is treated as unmapped.

7.4 Error flags and counters
----------------------------

The bits of ERROR_FLAGS are listed below. Each is set by its event and cleared by writing 1 to it. Writing 0 has no
effect. Bits 31:4 read as zero.

=====  ============================================================
Bit    Set when
=====  ============================================================
0      a write was dropped for an unmapped page
1      a read was answered with ``rd_rsp_error``
2      a DMA request was answered with ``dma_rsp_error``
3      a block table write was refused
=====  ============================================================

The five counters are 32 bits wide. Each counts its event once and holds at 0xFFFFFFFF. Any write clears a counter to
zero, whatever the data. Reading clears nothing. Inside the core, an event that meets the clearing write of its flag
leaves the flag set, and an event that meets the clearing write of its counter is not counted. Events are
registered once on their way to the flags and counters, so the order of an event and a clearing write close to it in
time is free.

7.5 Error responses
-------------------

The cases in which the APB port answers with ``apb_pslverr`` are listed below. ``apb_prdata`` is zero with every
error response.

=======================================================  ==========================================================
Access                                                   Outcome
=======================================================  ==========================================================
read or write of an unmapped or unaligned address        ``apb_pslverr``, no effect, wait states as in section 7.1
write to ID                                              ``apb_pslverr``, no effect, wait states as in section 7.1
block table write with a valid entry of ppage >= 2 x NB  ``apb_pslverr``, no change, ERROR_FLAGS bit 3 set
access to a core register while the core is in reset     ``apb_pslverr``, the access may or may not have taken
                                                         effect if the reset began during it (section 9.2)
=======================================================  ==========================================================


8 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one address or memory, or states that their order
is free. A write, read or DMA request is said to be before another when it was accepted at an earlier edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write and read of one group accepted at the same edge
     - The read returns the data and scale of that write, or of a later write of the group accepted while the read
       waits. It is held until the write has committed, even while the write waits in the input buffer. Data and scale
       always come from the same write.
   * - Read accepted after a write of the same group
     - The read returns the data and scale of that write or of a later one, wherever the write is on its way.
   * - Read accepted before a write of the same group
     - The order is free. The read returns the older group, or the group of that write or of a later one, with data
       and scale always from one write. A read that leaves the request register before the write is accepted returns
       the older group.
   * - Two writes of one group
     - They are performed in order. A read accepted after both returns the second.
   * - Reads of the tail page during appends
     - Each group follows the three rows above. A group not yet written returns the slot's older content without an
       error. The scale bytes of the other groups in the same scale word never disturb the group read.
   * - A read takes the bank or the side table that a write needs (merge hold)
     - The read wins. The write pipeline holds for at most 6 cycles for a bank and 22 cycles for its merge, and no
       data or scale is lost. ``wr_ready`` can fall. After 4 held cycles the read port leaves a gap in its pipeline,
       and the write is served in that gap.
   * - Reads and writes on one bank in alternate or in every cycle
     - Writes are held under the rule above, and reads lose one cycle for each gap. Both ports keep moving.
   * - DMA spill of a page that the write port is writing
     - The spill returns every write accepted before the DMA request or at the same edge, with its scale. A write
       accepted after the DMA request may or may not be included, so the order is free.
   * - DMA fill of a page that the write port is writing
     - Writes accepted before the DMA request or at the same edge are overwritten by the fill. A write accepted after
       it may be performed before or after the fill, and the group may then hold the data of one and the scale of the
       other. Software does not write a page while a fill of it is outstanding.
   * - DMA fill of a page that the read port is reading
     - The order is free. A read that overlaps the fill can return any mix of old and new data and scale. A read
       accepted after the last fill response of the page has been transferred returns the filled content.
   * - DMA spill of a page that the read port is reading
     - No interaction. Both return the stored content.
   * - DMA scale beat on a word with scale bytes still waiting to be written back
     - The DMA request waits until the word has been written back. A spill returns the current bytes, and a fill
       replaces them.
   * - APB block table write while its sequence has traffic (remap)
     - A request accepted after the APB write has completed uses the new entry. A request accepted before it uses the
       old or the new entry, and the order is free. No error is reported. Software quiesces a sequence before
       remapping it.
   * - Two logical pages mapped to one physical page
     - Allowed. The read-after-write rule compares logical addresses, and the order of requests through the two
       entries is free. A read that overlaps a write of the group through the other entry may return data and scale
       from different writes.
   * - APB block table access while reads miss their translation in every cycle
     - The access wins the block table under the 4-cycle rule and completes within the bound of section 7.1.
   * - DMA request while reads and writes use its bank in every cycle
     - The request wins the bank under the 4-cycle rule, after at most 10 lost cycles once its ordering waits are met.
   * - Core reset in mid-traffic
     - Section 9.2.
   * - APB reset in mid-access
     - Section 9.3.
   * - First access after each reset
     - Section 9.4.


9 Reset behaviour
=================

9.1 Reset timing
----------------

Each reset input is synchronized in its own domain, for assertion and for release alike. The edges below count in the
domain's own clock. A0 is the first edge that samples the reset input low and B0 the first edge that samples it high
again. The reset input must stay low for at least 5 edges of its clock, with the clock running.

===========================  ==============  ===========================================================================
Event                        Edge            Effect at the ports
===========================  ==============  ===========================================================================
last possible transfer       A3              a transfer at A3 is lost with the rest of the traffic in flight
ready and valid outputs low  after A3        they stay low until the port reset ends
logic reset                  A4 onward       the logic behind the ports is cleared
logic runs                   B4              the domain's logic leaves reset
ready outputs may rise       after B6        first transfer at B7 at the earliest
===========================  ==============  ===========================================================================

The ready and valid outputs concerned are ``wr_ready``, ``rd_req_ready``, ``rd_rsp_valid``, ``dma_req_ready`` and
``dma_rsp_valid`` for the core, and ``apb_pready`` for the APB domain. Each output changes only after a clock edge of
its domain.

9.2 Core reset alone
--------------------

A core reset leaves the APB domain running. The core loses every request in flight, every response not yet
transferred and the scale bytes that have not yet been written back. It keeps each stored group and scale whose
write was accepted at least 220 cycles before A0, and each filled beat whose response was transferred before A0. A
group accepted later may read back with undefined data or scale until it is written again. The block table is kept.
The error flags and counters are cleared.

While the core is in reset, every APB access to a core register completes with ``apb_pslverr``. An access that was
already with the core when the reset began may have taken effect although it is answered with an error. If the core
reset is too short for the APB slave to see it, an access that loses its acknowledge to the reset ends with
``apb_pslverr`` after 15 ``apb_clk`` cycles. The core never performs one access twice. After its reset the bridge
waits for the request to fall before it accepts another. A core reset does not change the APB domain's state
otherwise.

9.3 APB reset alone
-------------------

An APB reset leaves the core running, and traffic on the core ports goes on undisturbed. The APB access in flight is
abandoned. If it had already reached the core, the core completes it, and an abandoned write may or may not have taken
effect. After an APB reset, and after any access that ended without its acknowledge, the APB slave raises no new
request to the core until the acknowledge has been low, and the core out of reset, for 3 ``apb_clk`` cycles. The next
access therefore never takes the acknowledge of the abandoned one. An access that the master abandons (``apb_psel`` or
``apb_penable`` low while its core part is pending) gets no ``apb_pready`` in an access phase, and its core part
still completes.

``apb_pready`` is low while the APB port reset is asserted, so an access that the master keeps up through the reset
is extended and is served after the release.

9.4 First access after a reset
------------------------------

The first transfer after a core reset is possible at B7 of ``clk``. It is served normally on every port. Both
translation registers are empty after the reset. The first request of each port reads the block table, which costs no
latency. A read of any group that was kept by the rule of section 9.2 returns it, with its scale.

An APB access whose setup phase falls within the APB reset is started in its access phase once the reset ends, with
``apb_pready`` rising after B6 of ``apb_clk`` at the earliest. Any later access is served normally.

9.5 Values during reset
-----------------------

The outputs during a reset of their domain are listed below.

=========================================================  =====================================================
Output                                                     Value
=========================================================  =====================================================
``wr_ready``, ``rd_req_ready``, ``dma_req_ready``          0 from A3 of ``clk`` until after B6
``rd_rsp_valid``, ``dma_rsp_valid``                        0 from A3 of ``clk`` until the first new response
``rd_rsp_data``, ``rd_rsp_error``                          undefined, since ``rd_rsp_valid`` is low
``dma_rsp_data``, ``dma_rsp_error``                        undefined, since ``dma_rsp_valid`` is low
``apb_pready``                                             0 from A3 of ``apb_clk`` until an access completes
``apb_pslverr``, ``apb_prdata``                            0 from A3 of ``apb_clk`` until an access completes
``scan_out``                                               the state of the last flop of each chain
=========================================================  =====================================================


10 Test ports
=============

``scan_en`` selects the scan path of every scan flop and opens every clock gate. It is 0 in mode ``func``. In mode
``shift`` it is 1 and both clocks run at 10 ns.

The block has 16 scan chains. ``scan_in[n]`` feeds chain n and ``scan_out[n]`` ends it. Chains 0 to 14 hold the core
flops, balanced by count, and are clocked by ``clk``. Chain 15 holds the APB flops and is clocked by ``apb_clk``. The
flops of the reset and clock-crossing synchronizers are in no chain. The chains are stitched in the layout. In the RTL
``scan_out`` is tied low and ``scan_in`` is unused. Each scan flop passes its data on inverted, and a value shifted
through a chain of n flops leaves it inverted n times. The chain lengths are given with the netlist.
