==================================================================
r20: second layout of ECO 1, sign-off stopped on slew and hold
==================================================================

Run r20 is ``make eco1 NUM_CORES=8`` at commit 6f9270a (the scan links of run r19 fixed) on release 1.0's final
database from run r17, judged by ``signoff run signoff/pongola_kvc_eco1.toml -j 8`` in a folder of its own, which was
stopped after 15 checks to free memory for run r21 (``signoff_run_partial.txt``).

The patch was that of run r19. The 543 new cells (482 of the patch, 38 scan buffers and 23 delay cells) took the
sites of 651 fillers and decaps, 1,747 fillers refilled the gaps, and detailed routing of the 956 nets whose pins
changed converged with no bound: 3830, 251, 154, 12, 3, 3 and 0 violations in 26 min at 8 threads (peak 35.7 GB).

Passed: lock, placement, size, structure, grid, design, equiv, parasitics, corners, lvs and frozen (5 of 5 items:
no released cell moved, with the 279 replaced cells under ``except``). The goals on the frozen figures were not
reached before the stop. The project's own checks passed 6 of 6. Failed:

* electrical: 188 pins over the slew limit at SS. ``eco1_net_80``, an AND5x1 of the patched synthesis, drove 52 loads
  from one cell (``eco1_cell_117/B`` at 0.729 ns), since synthesis leaves fanout to placement's repair. The scan links
  across the core, with one BUFx4f at each end of up to 200 um of wire, still had 0.67 ns at a scan input at TT.
* slack: hold at FF by 5.5 ps from ``counter[4][14]`` to ``g_bank[5].u_channel.channel_wdata[50]/SI``, a near link on
  one clock leaf without a delay cell; setup at SS by 1.3 ps on release 1.0's worst path, ``dma_rsp_ready`` to
  ``u_dma_port.dma_rsp_data[17]``, whose port net carries 13.13 fF here against 10.21 fF in release 1.0. No cell of
  that path changed; its wire did, in the detailed router's repair around the new cells near the north edge.

Commit df36032 buffers every new net of more than 8 loads, puts repeaters at most 35 um apart on long scan links,
and a delay cell in front of every chain member that takes a new flop's output. Run r21 is that layout. The setup
miss on ``dma_rsp_ready`` has no fix in it.
