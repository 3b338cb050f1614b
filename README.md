# Pongola-KVC

Pongola-KVC is the paged FP8 key-value cache beside one attention cluster of a decode accelerator, built as a flat hard
macro on ASAP7 at 1.125 GHz. The write port quantizes one BF16 group of 32 elements per cycle to FP8 E4M3 with a shared
E8M0 scale, the read port returns rescaled BF16 groups at a latency of 8 cycles without contention, a DMA port fills
and spills whole pages, and an APB slave on its own clock programs the block table. The released block has six data
banks. The eight-bank derivative (`pongola_kvc_nb8`, ten SRAM macros, 16 physical pages) is not released.

![Routed layout of release 1.2, run r42](runs/r42-release-1.2/layout_small.png)

Release 1.2 (level `pongola_kvc_eco1`) is release 1.0 (level `pongola_kvc`) with ECO 1, which adds the READ_HOLDS
counter at 0x418, raises the ID version to 2 and counts in WRITE_HOLDS each cycle in which a drain for a DMA scale
access holds a write in the input buffer. It replaces release 1.1, which had ECO 1 without that count. Run r42 rebuilt
release 1.0 from the frozen RTL with the routing counts of run r25 and made ECO 1 on its final database, and its
sign-off ended SIGNOFF OPEN, with only the sustained run's goals open (section 1).
doc/ holds the specification, the interface, the integration notes, the design review and the release notes.

## 1 Targets

The targets of the specification are listed below against release 1.2 and the derivative. Release 1.2's figures come
from its sign-off run and own checks in run r42, and its window rates from run r44. The derivative's figures come
from its sign-off run and own checks in run r46, on the mended RTL and the present sustained run, and its window rates
from run r44. Slack through the SRAMs, power and IR drop are estimates, because the SRAMs' timing and power views are
typical only.

| Target                         | Limit             | Release 1.2 (r42)                          | `pongola_kvc_nb8` (r46) |
|--------------------------------|-------------------|--------------------------------------------|-------------------|
| Cells after synthesis          | about 50,000      | 58,470 (r42)                               | 59,882 (r46) |
| Outline, starting utilization  | about 1.5:1, 53%  | release 1.0's 52,518 um2 die, 52.6% (r42)  | 308.56 x 207.09 um die, 53.1% (own check) |
| Setup, worst of all            | >= 0              | +3.6 ps (func SS/TT/FF +3.6/+86.5/+122.0)  | +12.2 ps (func SS/TT/FF +12.2/+90.0/+127.7) |
| Hold, worst of all             | >= 0              | +6.2 ps (func SS/TT/FF +21.6/+13.9/+6.2)   | +7.2 ps (func SS/TT/FF +27.3/+16.3/+7.2) |
| Core insertion delay at SS     | <= 350 ps         | 325.8 ps largest (own check)               | 307.1 ps largest (own check) |
| Port budgets, skew, slew, load | within limits     | pass (sdc, clocks, electrical)             | pass (sdc, clocks, electrical) |
| SLVT share                     | <= 25% of cells   | 6.0% (own check)                           | 9.3% (own check) |
| Static IR drop per rail        | <= 3%             | 1.86% (13.0 mV) at 60.30 mW (TT)           | 1.66% VDD, 1.79% VSS (12.6 mV) at 69.27 mW (TT) |
| Routing, DRC, LVS              | clean             | pass, drc on 112 drawn windows of 560      | pass, drc on 131 drawn windows of 651 |
| Write and read throughput      | 1 group per cycle | miss: 0.9954 and 0.9993 (r42, r44)         | miss: 0.9967 and 1.0000 (r44, r46) |
| Read latency                   | <= 8 cycles       | miss: 9 cycles on the sustained run (r42)  | 8 cycles (r44, r46) |
| Scan chains                    | 16, full scan     | 16, core chains at 796 to 797 (own check)  | 16, core chains at 864 (own check) |
| Coverage and mutants           | 90%, 26/30, 14/20 | pass: 921/921, 395/395, 30/30, 20/20 (r42) | pass: 921/921, 395/395, 30/30, 20/20 (r46) |

The sustained run offers one group per cycle on each port beside DMA traffic, with every read chosen to miss the bank
of the write it meets, in three windows of 1,024 cycles: reads of other pages at every offset from the appends, reads
of the tail page behind the appends, and reads in a random group order within each token (specification, section
14.3). The write port loses a cycle to a merge hold in W5 whenever read scale fetches take the side table in both
cycles in which a write's word could be fetched. At six banks the windows measure 0.9922, 0.9941 and 1.0000 writes
per cycle and 1.0000, 0.9980 and 1.0000 reads per cycle, and at eight banks 0.9951, 0.9951 and 1.0000 writes with
every read window at 1.0000 (run r44). One read at six banks took 9 cycles, pushed back one cycle at the side table by
the 4-cycle rule while DMA traffic contended for it. These are misses of the goals and stand in signoff/pending.

## 2 Closed and open

Release 1.0 stands at SIGNOFF PASS on the inputs of commit 3a77385 (run r25), and run r42 rebuilt it with r25's
routing counts. Release 1.2 ended SIGNOFF OPEN in run r42: every check passes except its goals, whose three misses,
the sustained run's write and read rates and its read latency, stand in signoff/pending. Its first sign-off run failed
on 0.333 ns of slew at SS on one net that the ECO routed again, and the listed swap of eco/eco1_swaps.txt gives that
net's driver the SLVT master of the same size. The derivative `pongola_kvc_nb8`, laid out
again on the RTL with the WRITE_HOLDS mend, ended SIGNOFF OPEN in run r46: every check passes except its goals, whose
one miss, the sustained run's write rate, stands in signoff/pending. That layout needs no listed master swap
(nb8/flow/eco_swaps.txt lists none). The swap list that finished the derivative's earlier layout, signed off in run r38
on the RTL before the mend, fits only that layout's clock tree. It is kept as nb8/retired/eco_swaps_r38.txt, outside
the build and CI, and runs at commit 0bf5165. signoff/pending lists the sustained run's misses of both levels and the
'tool:' row drc-windows, and there is no tb/pending. A trial mend of the merge unit's fetch halved the sustained run's merge
holds but met the rate at neither bank count and is not adopted (run r45).

Open without a failing check:

- The `apb_clk` registers are clocked 6.3 ps later than in release 1.0, because the keep-out beside the input port
  nets leaves out clock inputs and M2 and M3 (doc/design_review.rst, finding E10; run r25).
- The top-level testbench does not reach READ_HOLDS at saturation, which takes 2^32 held cycles, since it may not
  preload the counter. The unit bench of the register file tests all five counters at saturation at RTL (run r28).
  No gate-level run reaches saturation.
- Releases 1.1 and 1.2 share the ID version 2, so software cannot tell them apart by the ID.
- The derivative's clock tree is the six-bank tree. The faster tree that the design review's finding N1 asks for was
  tried (11.2 ps of the 15 ps gained at placement, runs r34 and r39) but not built. The routed tree of run r46 reads
  307.1 ps against the 350 ps limit, with a hold margin of 7.2 ps at FF.

The drc check judges a draw of a fifth of the die's windows a run (112 of 560) and seldom draws those over the macros.
Ten seeds on release 1.0 drew 367 of the 560 windows (run r17), and sixteen draws on release 1.1 drew 394 (runs r25, r26
and r29), all clean. Of release 1.1's windows 166, most of them over the macros, were never drawn, and the last seeds
added 2 to 6 windows each. The sign-off check therefore does not judge the whole die, as the 'tool:' row records. Its
stand-in, `make drc-tiles`, runs the platform's deck (platforms/asap7/drc/asap7.lydrc of the flow, as it lies) on a clip
of every 10 um window with a 1 um margin, whole cells and the tap cells 31 um out for the latch-up rule, flattened so
that each marker has its place. Markers outside their window are dropped, those of the rules that the sign-off runs
leave unjudged (read from their drc/violations.txt) are counted, and any other fails. It found no marker of a judged
rule in any of the 560 windows of releases 1.0 and 1.1 (run r29). On release 1.2's GDS (560 windows) and on the
derivative's of run r46 (651) it passes once the sign-off drc runs under seeds 2 to 4 and 2 and 3 are read (`make
drc-tiles-judge`, run r47). Read with each level's own sign-off draw alone, it counts as judged 48 LIG.LISD.S.7
markers at the block table macro's six tie cells and one M1.S.4-5 marker (four in the derivative), which release 1.1
has too: those draws show neither rule, and the seeds' draws, which reach those windows (all but the derivative's c16_r15), count both among the rules
that stock blocks break. It is the project's own
check, not the sign-off's, and runs by hand after `make signoff`, about 30 minutes at 13 windows at a time (run r29).

## 3 Tools

The flow needs the tools listed below, installed on the build machine, and nothing from outside the repository. Only
a SIGNOFF PASS of `signoff` counts as signed off.

| Tool                      | Use                                                                                   |
|---------------------------|---------------------------------------------------------------------------------------|
| `signoff`                 | the sign-off, an installed command that the project needs                             |
| OpenROAD-flow-scripts     | synthesis to GDS, in `$FLOW_HOME` (default /opt/orfs/flow)                            |
| OpenROAD, Yosys, KLayout  | the flow's tools and the project's layout scripts                                     |
| Verilator, Icarus Verilog | the netlist's scan shift and reset simulations, and the counter saturation unit bench |
| rumur (Debian package)    | the Murphi model checks of `make model`                                               |
| xvfb (Debian package)     | `xvfb-run` for the layout pictures of scripts/layout_picture.tcl                      |

## 4 Building and testing

The test command, which CI runs through .ci/run, is

```
make ci
```

It runs `signoff run signoff/pongola_kvc.toml --only lock,design,bench,coverage,mutants` and the same with `--only
lock,design,bench` on `pongola_kvc_eco1` side by side, the latter on `pongola_kvc_nb8`, and the counter saturation
bench with its bad input,
beside the flow of each block through placement, the placed six-bank block's constraint, macro and supply checks,
`signoff run --early` on both placements, the floorplan check of both and the layout scripts on their bad inputs.
Before the derivative joined it, its nine parts took 886 s (run r31); with the derivative its 13 parts took 1,800 s
on a machine busy with a sign-off run, where the two placements set the time (run r40). CI does not check its own
time.

The main targets are listed below. A flow stage runs again only when the hash of its inputs changes. The derivative is
signed off by `signoff run signoff/pongola_kvc_nb8.toml`.

| Target                              | Work                                                                           |
|-------------------------------------|--------------------------------------------------------------------------------|
| `make synth` ... `make gds`         | release 1.0's stages in build/pongola_kvc (`NUM_CORES=8`)                      |
| `make eco1`                         | ECO 1 on release 1.0's final database, release 1.2 in build/eco1/pongola_kvc   |
| `make eco1-swap`                    | ECO 1's listed master swaps (eco/eco1_swaps.txt) on its routed database        |
| `make signoff`                      | every level to GDS, `signoff run` on each and the project's checks             |
| `make views`                        | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of release 1.2           |
| `make views RELEASE=1.0`            | the same of release 1.0 in build/views_1.0                                     |
| `make drc-tiles`                    | the platform's deck on every window of release 1.2 (`RELEASE=1.0` for 1.0)     |
| `make drc-tiles-judge`              | the judgement of `drc-tiles` alone, reading newer sign-off runs' markers       |
| `make drc-tiles-test`               | `drc-tiles` must reject a GDS with a 10 nm wide M2 bar over a macro            |
| `make counter-saturation`           | counters preloaded below 2^8, 2^16, 2^24, 2^31 and 2^32 - 1 (seconds, in CI)   |
| `make counter-saturation-full`      | no preload, 2^32 + 2,000 held cycles from the reset (about 17 minutes)         |
| `make counter-saturation-test`      | the preload run must fail on counters that wrap (tests/cases/counter_wrap.sed) |
| `make model`                        | Murphi models of the port messages and the merge pipeline, outside CI          |
| `make nb8-sources`                  | release 1.2's sources with nb8/rtl.patch and nb8/tb.patch, in build/nb8        |
| `make nb8-synth` ... `make nb8-gds` | the derivative's stages, with nb8/flow/config.mk, under build/nb8              |
| `make nb8-checks`                   | the project's checks on the derivative (`ODB=...`, its placement by default)   |
| `make nb8-eco-swap-test`            | the derivative's listed master swaps must refuse their three bad lists         |
| `make views RELEASE=nb8`            | the derivative's views in build/nb8/views                                      |

`make signoff` builds release 1.0, then the ECO's layout alone (its detailed route takes up to 36 GB of 47), then the
derivative's stages, whose detailed route also runs alone, then signs off the three levels side by side under
build/signoff. Until it reports SIGNOFF PASS, each miss stands in signoff/pending
with its figure and run. The project's checks cover only what `signoff` does not measure, with `make drc-tiles` as the
one stand-in. They are the make targets `insertion-delay`, `slvt-share`, `utilization`, `scan-flush`, `reset-sim`
(four-state) and `floorplan-check`, each of which runs alone on a database from placement on, given as `ODB=...`. The
`-test` targets show each check rejecting its bad input, and `make dft-checks` runs `reset-sim`, `scan-flush` and
`dft-checks-test` together.
