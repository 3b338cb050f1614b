================================================
r33: floorplan and placement of the derivative
================================================

``make nb8-place NUM_CORES=8`` on the synthesis of run r32, with the outline of ``nb8/flow/floorplan.mk`` (core
304.236 x 202.77 um, die 308.556 x 207.09 um) and the macro placement of ``nb8/flow/scripts/macro_place.tcl``, at
commit ae6a7d2's inputs. Placement settings, pins, grid and scan steps are the six-bank flow's. The floorplan took
3 min 43 s and placement 27 min 52 s, 14 min of it in global placement, with the flow's metric reports (about 4
minutes). ``placement_small.png`` shows the placed cells with the ten macros outlined, and ``rudy_small.png`` the
placer's congestion estimate.

Floorplan and project checks
============================

``make nb8-checks`` on the placed database (the project's own checks):

::

    note: floorplan utilization 53.0%
    note: core 304.24 x 202.77 um, aspect 1.50
    note: 4 banks in the south row, 4 in the north row, spine 34.75 um
    note: facing pairs by bank column: 2, 2
    note: west region 46.6 um, east region 46.6 um
    note: chains 0-14 hold 864 to 864 flops, chain 15 holds 77
    floorplan check: 0 failures
    SLVT share 4.6% of 63961 cells (limit 25%)
    core edges 360, apb edges 32, unknown samples 0
    scan_flush: 16 chains, 13037 scan flops, longest chain 864, 10 loads

The insertion delay check fails on the placed database, as it must before the tree ("Clock tree not built").

Timing and congestion
=====================

At SS with ideal clocks and placement parasitics the placed block reads -56.7 ps WNS and -6,740 ps TNS on 456
endpoints. Release 1.0's placement read -58.6 ps in run r10 and -105.0 ps in run r13 at the same step. The failing
endpoints by group are in ``worst_paths_place.txt``:

=====================================================================  ==========  ============
Start and end                                                          Endpoints   Worst (ps)
=====================================================================  ==========  ============
``u_read_scale.r6_byte`` to ``u_read_response.head_fp8``               118         -56.7
``dma_rsp_ready`` to ``u_dma_port.dma_rsp_data``                       151         -47.2
``u_read_scale.r6_byte`` to ``u_read_response.g_entry[*].fp8_q``       105         -24.0
``u_dma_port.t3_bank`` to ``u_dma_port.g_entry[*].data_q``             24          -16.4
``u_read_pipeline.u_skid.out_data`` to ``u_read_response.credits``     2           -9.6
=====================================================================  ==========  ============

Two groups keep the block from the -45 ps aim before the tree. The R6 scale byte selects, through a buffer tree of
six levels, every lane of the response buffer's head register in the east region (fanout 24 to 42 at the last
buffers), and the ``dma_rsp_ready`` input enables the whole DMA response register along the north edge, which is
36 um longer than the six-bank block's. Both are the six-bank block's worst groups too (run r13), where the repair
after the tree and on the global routes closed them. The floorplan keeps them: the response buffer must sit at the
east pins and the DMA response register along the north pins. No RTL change was made; the repair after the tree
is the fix tried first (run r35).

The placer's last routability pass reported an overflow of 333.8 on 5,953 tiles (3.03%). The estimate is highest
where channel A's spine crossing meets the east-west buses (``rudy_small.png``). Global routing later converged with
no overflow (run r35).

Six-bank stages unchanged
=========================

``make place NUM_CORES=4`` of the six-bank level ran in this work tree and in a fresh clone of fa032c2, the commit
before the derivative's files. The stamps of synthesis, floorplan and placement are equal (0bfda0fc..., 04c9701a...,
0b9609fa...), and so are the placed databases (sha1 f0afa5b8307df209ee53a34b5ac555a5005a19e2). The later stages'
input lists are those of fa032c2, so their stamps follow from these.
