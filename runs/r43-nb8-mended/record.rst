======================================================================
r43: the derivative on the mended RTL, up to its detailed route
======================================================================

Run r43 is ``make nb8-cts NUM_CORES=8`` and ``make nb8-route NUM_CORES=8`` on the derivative's sources at commit
7f2826b, which carry the WRITE_HOLDS mend. The stages up to the clock tree ran beside release 1.0's rebuild (run r42)
and took 50 min 38 s: synthesis 2.8 min, global placement 12.7 min and the clock tree 21.6 min. The global route ran
beside release 1.0's detailed route. The derivative's detailed route was stopped (SIGSTOP) as it started, at 21:12 UTC,
so that the six-bank detailed routes, each of about 35 GB, could run alone first, and the end of that session killed it.
In the next session a first run from the saved global route was killed by the kernel's out-of-memory killer while
release 1.2's sign-off run and two timing sessions shared the machine. The second ran alone from 05:23 UTC, the flow's
``do-5_2_route`` on the saved global route with the stamp of the route stage written as ``make nb8-route`` writes it. It
ended with 20057, 1665, 712, 21, 6, 3, 3 and 0 violations in 94 min at 8 threads, with a largest resident set of 36.3 GB
(``drt_counts.txt``). The timing ECO, the finish stage, the sign-off run and the own checks of the derivative on the
mended RTL have not been run, so it has no sign-off of that RTL.

The stages of make signoff now run the derivative at 8 threads throughout (floorplan, clock tree, route and GDS), the
count of this run. The instance ``clock_gate_split_435`` of nb8/flow/eco_swaps.txt is present in the new clock tree, but it no
longer drives ``u_dma_port.u_skid.out_data[116]``. On the routed database, ``make nb8-eco-swap-test`` rejects its three
bad lists as it must and then stops on the project's list with "clock_gate_split_435 does not drive
u_dma_port.u_skid.out_data\[116\]$_DFF_P_/CLK: the list does not fit this build". The derivative's finish stage would
stop the same way, so the list must be written again for this build, from its own timing ECO and sign-off, before
``make nb8-gds`` can end.
