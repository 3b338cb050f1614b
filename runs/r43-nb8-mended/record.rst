======================================================================
r43: the derivative on the mended RTL, up to the held detailed route
======================================================================

Run r43 is ``make nb8-cts NUM_CORES=8`` and ``make nb8-route NUM_CORES=8`` on the derivative's sources at commit
7f2826b, which carry the WRITE_HOLDS mend. The stages up to the clock tree ran beside release 1.0's rebuild (run r42)
and took 50 min 38 s: synthesis 2.8 min, global placement 12.7 min and the clock tree 21.6 min. The global route ran
beside release 1.0's detailed route. The derivative's detailed route was stopped (SIGSTOP) as it started, at
21:12 UTC, so that the six-bank detailed routes, each of about 35 GB, could run alone first. It had not been resumed
when this record was committed, so the derivative has no layout on the mended RTL and no sign-off of it.

The stages of make signoff now run the derivative at 8 threads throughout (floorplan, clock tree, route and GDS), the
count of this run. The instance ``clock_gate_split_435`` of nb8/flow/eco_swaps.txt is present in the new clock tree.
