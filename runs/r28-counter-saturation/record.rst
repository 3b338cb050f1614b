=======================================================
r28: the status counters at saturation, in a unit bench
=======================================================

Run r28 is the unit bench tests/unit/counter_saturation.cpp on release 1.1's register file (rtl/ with eco/rtl.patch
applied, built by Verilator 5.046), on 2026-12-23 in the working tree of commit 86ed530 with the bench added. It
answers the section 2 test that the top-level bench cannot hold: READ_HOLDS at its saturation value. signoff's bench
may not reach inside the design, so it cannot preload a counter, and a count from 0 needs 2^32 held cycles, which is
beyond the bench's 40 seconds.

The bench holds all five counter events (DROPPED_WRITES, READ_ERRORS, DMA_ERRORS, WRITE_HOLDS, READ_HOLDS) and reads
the counters through the register file's access port. Every read is compared with a cycle model of the interface: the
event registered once, the count stopping at 0xFFFFFFFF, any write clearing the counter and losing the event that
meets it, a read not clearing, the core reset clearing all. It also reads 0x41C, which must answer with an error.

Runs
====

================================  ========================================  =========================================
Command                           Result                                    Log
================================  ========================================  =========================================
``make counter-saturation``       PASS: preloaded below 2^8, 2^16, 2^24,    preload.log
                                  2^31 and 2^32 - 1; 2,464 cycles, 0 errors
``make counter-saturation-full``  PASS: 4,294,969,494 cycles from the       full.log
                                  reset, no preload; 1,063 s; 0 errors
``make counter-saturation-test``  the preload run fails on counters that    wrap_preload.txt, wrap_preload.log
                                  wrap (tests/cases/counter_wrap.sed): 32
                                  errors, as it must
full run on the same wrapping     FAIL, as it must: 32 errors after         wrap_full.log
register file (built by hand,     4,294,969,494 cycles, 1,132 s
not a make target)
================================  ========================================  =========================================

In the full run every counter crossed 0x100, 0x10000, 0x1000000 and 0x80000000 by counting, was read on each cycle's
access slot across those carries and the last 20 counts below 0xFFFFFFFF, held 0xFFFFFFFF for 2,000 cycles more, and
read 0xFFFFFFFF twice. A write to 0x418 (data 0xFFFFFFFF) cleared READ_HOLDS alone and lost the event that met it;
a write to 0x414 (data 0) cleared WRITE_HOLDS; with its event low READ_HOLDS held its value; the core reset cleared
all five.

What this does not cover
========================

* The bench runs on the RTL only. The netlist is flat, so the register file cannot be simulated alone at gate level;
  signoff's gatesim runs the top-level bench, whose longest count passes 2^13.
* The preload writes the counter registers through Verilator's public access (``--public-flat-rw``), which the full
  run does without (it is built without public access, about four times faster a cycle).
* Release 1.0's four counters are the same generate loop with one instance fewer; its register file was not run.
