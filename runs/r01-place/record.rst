=====================================
r01: six-bank block through placement
=====================================

Commit 8ddbf78, ``make place NUM_CORES=8``. First synthesis and placement of
the full block at NUM_BANKS = 6 on the designed floorplan (273.0 x 182.25 um
core, 49,760 um2), with scan flops swapped in after the floorplan and the 16
chains stitched after global placement.

Results
=======

The table below gives the figures of this run.

======================================  ===================================
Item                                    Figure
======================================  ===================================
Cells after synthesis                   54,136 (11,996 flops, 111 gates)
Cell and macro area after synthesis     24,928 um2 (17,811 um2 of macros)
Scan flops                              11,978 in 16 chains (793 to 794 in
                                        chains 0 to 14, 77 in chain 15);
                                        18 synchronizer flops kept plain
Global placement congestion (RUDY)      1.150 at the end, 4.5% of tiles
                                        over capacity, target density 0.61
Setup WNS / TNS at SS, ideal clocks     -10.7 ps / -125.7 ps, 16 endpoints
Worst merge-loop path                   +39.0 ps (w5_tag to merge_data)
======================================  ===================================

The worst path runs from the DMA skid buffer's request register through the
DMA bank arbitration and the write hold into a quantizer lane's clock gate.
The placed WNS is within the -45 ps target. The rescale class printed no
path in this run, because its pattern named no pin of the flat netlist; the
script was corrected afterwards.

Notes
=====

The placer packs the logic along the spine, channel A, the center column and
the middle of the east region (``placement.png``). The south-west and
north-east corners stay nearly empty at a density of 0.60. Routing
congestion is judged at global route. Hold was not repaired at this stage.

``worst_paths.txt`` holds the report excerpt.
