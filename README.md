# Pongola-KVC

Pongola-KVC is the paged FP8 key-value cache that sits beside one attention cluster of a decode accelerator. It is a
flat hard macro on ASAP7, clocked at 1.125 GHz, with about 57,000 cells after synthesis (73,944 placed in run r14) and eight SRAM
macros at the default of six banks (six data banks of 256 x 256 bits, a 256 x 64 side table for the scales and a
256 x 32 block table). The write port quantizes one BF16 group of 32 elements per cycle to FP8 E4M3 with a shared E8M0
scale, the read port returns one rescaled BF16 group per cycle at a fixed latency of 8 cycles, a DMA port fills and
spills whole pages, and an APB slave on its own clock programs the block table. The block is specified in
doc/specification.rst, its ports and registers in doc/interface.rst, its integration in doc/integration.rst, and the
findings against the plan in doc/design_review.rst. Release 1.1 is release 1.0's layout with ECO 1, which adds the
READ_HOLDS counter (0x418) and raises the ID version to 2 (section 7).

![Routed layout of release 1.1, run r25](runs/r25-make-signoff/layout_small.png)

Release 1.1 is signed off. Run r25, one `make signoff` from an empty build folder in a fresh clone at commit e8df500,
rebuilt release 1.0 from the frozen RTL (section 5) to GDS, made ECO 1 on its final database, and signed off both
levels in 3 h 02 min at 8 threads (runs/r25-make-signoff/record.rst):

    SIGNOFF PASS pongola_kvc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pongola_kvc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed 9 of 9 on release 1.0's database and 6 of 6 on release 1.1's. The drc check judges a
draw of a fifth of the die's windows a run; the platform's deck on every window of both releases' GDS found no marker
of a judged rule (run r29, section 4). Release 1.1's setup is
+3.6 ps and its hold +6.4 ps at their worst over both modes and all corners. Commit e8df500 differs from 3a77385, the
commit that ended ECO 1's work, only in a run record and a report script, so every input of `make signoff` is that of
3a77385. Release 1.0 (commit 897c57a, run r15) is described in section 6, release 1.1 in section 7.

## 1 Targets

The targets of the specification are listed below with the measured figure and the run and commit that gave it. Each
run has a record in runs/, and runs/runs.csv has one line a run. The sign-off rows name run r15, `make signoff` from an
empty build at commit 897c57a (runs/r15-make-signoff/record.rst), where its log gives the figure; rows that name r13 or
r14 give stage figures of runs with the same design and flow inputs that r15 did not copy into its record.

| Target                               | Limit                  | Measured                                    | Run, commit     |
|--------------------------------------|------------------------|---------------------------------------------|-----------------|
| Cells, nearest 50,000 (NUM_BANKS 6)  | about 50,000           | 57,391 after synthesis                      | r13, 472211b    |
| Die area at RTL freeze               | <= 52,600 um2          | 52,518 um2 (272.81 x 192.51 um)             | r13, 472211b    |
| Starting utilization                 | 53%                    | 52.5% (floorplan), 53% after placement      | r13, 472211b    |
| Outline                              | about 1.5:1            | 268.49 x 188.19 um core, 1.43:1             | r13, 472211b    |
| Placed setup WNS at SS, ideal clocks | >= -45 ps              | -105.0 ps, TNS -6.36 ns                     | r13, 472211b    |
| Global routing overflow              | 0                      | 0 after 20 extra iterations (16 min)        | r13, 8303e40    |
| Detailed routing violations          | 0                      | 0 after 5 iterations (100 min, 8 threads)   | r13, 8303e40    |
| Routing, DRC, LVS at sign-off        | clean                  | clean, no deck class beyond a stock block's | r15, 897c57a    |
| Setup at sign-off, worst of all      | >= 0                   | +4.4 ps (func SS/TT/FF +4.4/+88.0/+123.4)   | r17, ea2ea9e    |
| Hold at sign-off, worst of all       | >= 0                   | +5.6 ps (func SS/TT/FF +21.6/+13.9/+5.6)    | r17, ea2ea9e    |
| Core insertion delay at SS, routed   | <= 350 ps              | 325.1 ps largest (own check)                | r15, 897c57a    |
| Port registers from the mean arrival | <= 44.5 ps             | 35.2 ps                                     | r14, 3434365    |
| Clock-pin slew at TT                 | <= 60 ps               | 41.6 ps                                     | r14, 3434365    |
| Slew and load, every mode and corner | within Liberty and SDC | clean (electrical passes, 13 of 13 views)   | r15, 897c57a    |
| SLVT share                           | <= 25% of cells        | 6.0% of 73,944 cells (own check)            | r14, 3434365    |
| Static IR drop per rail              | <= 3%                  | 1.87% (13.1 mV) at 60.44 mW (TT)            | r14, 3434365    |
| Write throughput, sustained          | 1 group per cycle      | 1.0 at each of seeds 1 to 10                | r11, 13bbcab    |
| Read throughput, sustained           | 1 group per cycle      | 1.0 at each of seeds 1 to 10                | r11, 13bbcab    |
| Read latency                         | <= 8 cycles            | 8                                           | r14, 3434365    |
| Scan chains                          | 16, full scan          | 16 chains, final netlist (own scan flush)   | r14, 3434365    |
| Coverage over all runs               | 90% lines and branches | 100% lines, 100% branches                   | r14, 3434365    |
| Mutants caught                       | 26 of 30, 14 of 20     | 100%, control mutants 100%                  | r14, 3434365    |

Open at present:

- The register-leaf step of flow/scripts/port_clocks.tcl still accepts any move that brings a leaf nearer the mean,
  and judges it on placement parasitics; the DMA response registers come out of it early (run r13). The ECO's clock
  buffers now take the setup that this costs; the step itself is unchanged, so that r13's stages stand.
- Setup after placement with ideal clocks is -105.0 ps at SS against the -45 ps aimed for at that stage (run r13);
  the tree, the repair on the global routes and the ECO close it on the routed block.
- The ECO's detailed routing goes over the whole block: 59.6 minutes at 8 threads in r14.
- CI took 886 s in run r31 (runs/runs.csv), with its nine parts, under the 20-minute aim, in a fresh clone and beside
  another run; a CI time is not checked by CI itself.

## 2 Tools

The flow needs the tools installed on the build machine and nothing from outside the repository.

| Tool                          | Use                                                                 |
|-------------------------------|---------------------------------------------------------------------|
| `signoff`                     | the sign-off checks, an installed command that the project needs    |
| OpenROAD-flow-scripts         | synthesis to GDS, in `$FLOW_HOME` (default /opt/orfs/flow)            |
| OpenROAD, Yosys, KLayout      | the flow's tools and the project's layout scripts                    |
| Verilator, Icarus Verilog     | the scan shift and reset simulations of the netlist, and the counter saturation unit bench |
| rumur (Debian package)        | the Murphi model checks of `make model`                              |
| xvfb (Debian package)         | `xvfb-run` for the layout pictures of scripts/layout_picture.tcl     |

## 3 Building

Each stage of the flow is a make target, and each saves its database under build/pongola_kvc. A stage runs again only
when the hash of its inputs changes, and it then cleans every later stage.

```
make synth floorplan place cts route eco finish gds NUM_CORES=8   # release 1.0
make eco1       # ECO 1 on release 1.0's final database: release 1.1 in build/eco1/pongola_kvc
make views      # GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of release 1.1 in build/views
make views RELEASE=1.0   # the same of release 1.0 in build/views_1.0
make signoff    # both releases to GDS, signoff run on both levels and the project's own checks
make model      # Murphi models of the port messages and the merge pipeline
```

`make eco1` applies eco/rtl.patch and eco/tb.patch to copies of rtl/ and tb/ under build/eco1 (`make
eco1-sources`), synthesizes the patched RTL as the release was synthesized (`make eco1-synth`), derives the netlist
patch (`make eco1-patch`, eco/eco1_patch.py), changes and routes the released database (`make eco1-layout`,
eco/eco1_layout.tcl), and runs the flow's final report and GDS on it. Each step runs again when the hash of its
inputs changes. `make eco1-checks` runs the project's own checks on the ECO's database with its chain list.
eco/eco1_frozen.py writes signoff/pongola_kvc_eco1_frozen.toml, the sign-off's frozen table, from the ECO's change
list (build/eco1/flow/reports/asap7/pongola_kvc/base/eco1_changes.txt).

The project's own checks can also run alone on any database from placement on, given as `ODB=...`. They are listed
below.

| Target              | Check                                                                   |
|---------------------|-------------------------------------------------------------------------|
| `floorplan-check`   | outline, macros, keep-outs, pin edges and layers, routing layers, chains |
| `utilization`       | starting utilization of the floorplan, 53%                              |
| `slvt-share`        | SLVT cells at most 25% of the logic cells                               |
| `insertion-delay`   | core clock insertion delay at SS, at most 350 ps, from a built tree      |
| `reset-sim`         | four-state Icarus simulation, no control output unknown after reset     |
| `scan-flush`        | shift through every scan chain of the netlist, in the stitched order    |
| `layout-checks-test`, `insertion-delay-test`, `dft-checks-test` | each check above rejects its bad input |
| `drc-tiles`         | the platform's DRC deck on a clip of every 10 um window of the final GDS (`RELEASE=1.0` for release 1.0) |
| `drc-tiles-test`    | `drc-tiles` rejects a GDS with a 10 nm wide M2 bar over a macro          |

`make dft-checks` runs `reset-sim`, `scan-flush` and `dft-checks-test` together.

## 4 Testing

The test command, which CI runs through .ci/run, is

```
make ci
```

It runs `signoff run signoff/pongola_kvc.toml --only lock,design,bench,coverage,mutants`, then `signoff run
signoff/pongola_kvc_eco1.toml --only lock,design,bench` on the patched sources, beside the flow through global
placement, then the constraint, macro and supply checks of the placed block, `signoff run --early` on it, the
floorplan check, and the layout scripts on their bad inputs. Beside the sign-off runs it builds and runs the counter
saturation unit bench and its bad input. Its last line gives the parts passed and failed.

The status counters saturate at 0xFFFFFFFF, which the top-level bench cannot reach: signoff's bench may not reach
inside the design to preload a counter, and a write only clears one, so a count from 0 takes 2^32 held cycles. A unit
bench of release 1.1's register file (tests/unit/counter_saturation.cpp, built by Verilator from rtl/ with
eco/rtl.patch applied) holds all five counter events and reads the counters through the register file's access port,
comparing each read with a cycle model of the interface: the event registered once on its way, the count stopping at
0xFFFFFFFF, any write clearing and losing the event that meets it, a read not clearing, the core reset clearing all.

```
make counter-saturation        # counters preloaded below 2^8, 2^16, 2^24, 2^31 and 2^32 - 1 (seconds; in CI)
make counter-saturation-full   # no preload: 2^32 + 2,000 held cycles from the reset (about 17 minutes)
make counter-saturation-test   # the preload run must fail on counters that wrap (tests/cases/counter_wrap.sed)
```

The bench runs on the RTL only: the netlist is flat, so the register file cannot be simulated alone at gate level, and
the four counters of release 1.0 are the same generate loop with one instance fewer.

The sign-off itself is the installed `signoff` command: `make signoff` runs it on the final database with the
project's own checks. It builds release 1.0, then the ECO's layout alone (its detailed route takes up to 36 GB of this
machine's 47), then signs off both levels side by side, each in a folder of its own under build/signoff. Until it reports SIGNOFF PASS, each miss stands in signoff/pending with its figure and the run
that gave it. The own checks cover only what `signoff` does not measure (insertion delay, SLVT share, utilization,
scan flush, four-state reset simulation and the floorplan rules), with one stand-in: the drc check judges a draw of a
fifth of the die's windows a run and seldom draws those over the macros, so `make drc-tiles` runs the platform's deck
(platforms/asap7/drc/asap7.lydrc of the flow, where it lies) on a clip of every window of 10 um: the window with a 1 um
margin, whole cells, and the tap cells 31 um out for the latch-up rule, flattened so that each marker has its place.
Markers outside their window are dropped, those of the rules that the sign-off runs leave unjudged (read from their
drc/violations.txt) are counted, and any other fails. signoff/pending holds this as a 'tool:' row under a key of the
project's own (drc-windows). It runs by hand after `make signoff`, about 30 minutes at 13 windows at a time (run r29), and is not
part of `make signoff`. Synthesis maps the register file's counter array
word by word (flow/hooks/synth_canonicalize.tcl), so that its registers keep their RTL names and the rtl check pairs
them; with the array widened to two 64-bit words, as synthesis otherwise does, the check found 65 registers differing
and 32 without a partner (run r10).

The ECO stage (`make eco`, flow/scripts/eco.tcl) works on the routed database with parasitics extracted in a session
of its own. It swaps LVT cells on the failing setup paths to SLVT; resizes the driver of each net with a pin over 90% of
the slew limit or over its load limit, or gives a scan flop or a largest-size cell a buffer that takes its loads; puts
a clock buffer in front of the registers of each clock net under 5 ps of setup slack, trying six masters in the session
against bounds on hold, launch, lateness and clock slew; and lists the hold endpoints under 10 ps for a delay cell.
flow/scripts/eco_apply.tcl replays the lists on the router's database in a session of its own, legalizes the new and
resized cells with every other instance locked and routes their nets again (`ECO_SKEW=0`, `ECO_RESIZE=0` and
`ECO_HOLD=0` leave a part out, `ECO_SLVT=0` copies the database unchanged). In run r14 it swapped 188 cells, resized
32, inserted 22 clock buffers (145 registers), 9 drive buffers and 32 delay cells, and routed them to 0 violations.
With `ECO_REPAIR=1` it instead runs the resizer's repair on the routed database, which does not work on this block
(runs/r10-closure/record.rst).

## 5 RTL freeze

The RTL is frozen at commit 36f44a1 (the rtl/ folder has not changed since). Synthesis of the frozen RTL gave 56,986
cells and 25,166.5 um2 with the macros up to run r10 (57,391 cells and 25,241.2 um2 from run r13 on, with the counter
array mapped word by word), of which 7,355.5 um2 are cells and 17,811 um2 the eight macros; after the scan
swap the design takes 26,786 um2. At 53% utilization that is a core of 50,540 um2. The height is set at 188.19 um by
the two bank rows, the 20 um spine that global routing needs and the row grid, so the core is 268.49 x 188.19 um
(die 272.81 x 192.51 um, 52,518 um2) and starts at 52.5% (doc/specification.rst, sections 12.1 and 13.5). The review
of the architecture changes (doc/design_review.rst, section 7) and the throughput analysis (run r11) found no fault in
the RTL, and `dma_req_ready`, which missed its output budget in r07, is driven by a register and meets the budget in
r10, so no RTL change was made. A later change of the RTL needs a reason from a report, a review or a failing test,
and is listed with it here.

## 6 Release 1.0

Release 1.0 is made at commit 897c57a. Later commits add ECO 1, records and documents, and leave release 1.0's build
unchanged (run r25 rebuilt it with the same routing counts and slack tables). Its sign-off run is run r15, `make signoff` from an empty build at that commit, which ended
SIGNOFF PASS with the project's own checks passing 9 of 9, and `signoff run signoff/pongola_kvc.toml --release` on
r15's database ended SIGNOFF PASS, 29 checks passed (runs/r15-make-signoff/record.rst, signoff_release_run.txt). The
views are those that `make views` builds from r15's final database (3 min 23 s there); no view is committed.

Run r17 rebuilt release 1.0 from an empty build on a new machine in 2 h 11 min with the same routing counts as r15, and
its sign-off run, in a folder of its own, ended SIGNOFF PASS with 29 checks (runs/r17-release-rebuild/record.rst). Its
record gives the setup and hold slack of each mode and corner, the five worst paths, the slack at each interface, the
placed cells with the macros outlined.

Run r25, `make signoff` from an empty build for release 1.1 (section 7), built release 1.0 again on its way, with the
same routing counts and the same slack tables as r17, and signed off `pongola_kvc` with SIGNOFF PASS, 29 checks, and
the own checks 9 of 9 (runs/r25-make-signoff/record.rst, signoff_run_release.txt). Run r29 ran the platform's DRC
deck on a clip of every one of the 560 windows of r25's release 1.0 GDS (`make drc-tiles RELEASE=1.0`): no marker of a
rule that the sign-off runs judge (runs/r29-drc-tiles/record.rst).

## 7 Release 1.1 (ECO 1)

ECO 1 adds READ_HOLDS, the count of ``clk`` cycles in which a read request in R1 was held, and the ID version 2, as a
functional ECO on release 1.0's routed database (doc/specification.rst, section 12.6; doc/design_review.rst, section
8). rtl/, tb/ and the flow scripts stay as released; the change is eco/rtl.patch and eco/tb.patch, and `make eco1`
builds the layout. The sign-off level is `pongola_kvc_eco1` (signoff/pongola_kvc_eco1.toml), with release 1.0's
limits, a frozen table from release 1.0's final database and the ECO's own goals. The layout has no spare cells, so
the ECO adds cells on the sites of fillers and decaps beside their logic, and no released cell moves.

Five layouts of the ECO were made and judged on release 1.0's database as run r17 rebuilt it (runs r19 to r23), each
fixing what the one before failed; run r22 lost 5.7 ps on `dma_rsp_ready` to a rerouted net on the next track of its
port net, and from run r23 on the ECO's detailed route keeps the tracks beside every input port net free
(eco/eco1_keepout.tcl; doc/design_review.rst, finding E9). Release 1.1 is made at commit 3a77385 (the inputs of
`make signoff` have not changed since) and signed off by run r25, `make signoff` from an empty build folder in a fresh
clone at e8df500, which ended SIGNOFF PASS on both levels with the project's own checks passing
(runs/r25-make-signoff/record.rst). `make views` builds release 1.1's views from the ECO's database (section 3).

Open at release 1.1: the keep-out leaves out clock inputs and M2 and M3, and the `apb_clk` registers are clocked
6.3 ps later than in release 1.0 (finding E10; no check fails). The drc check judges a drawn share of the die's
windows; under ten seeds on release 1.0's database it drew 367 of the 560 windows (runs/r17-release-rebuild/record.rst),
and under sixteen draws on release 1.1's 394 (runs r26 and r29), all clean; 166 windows of release 1.1, most of them
over the macros, were never drawn, and the last seeds added 2 to 6 windows each. The sign-off check therefore does not
judge the whole die, which signoff/pending records as a 'tool:' row (drc-windows). Its stand-in, the platform's deck
on a clip of every window (`make drc-tiles`, section 4), found no marker of a judged rule in any of the 560 windows of
either release (run r29, runs/r29-drc-tiles/record.rst); it is the project's own check, not the sign-off's. The patched top-level testbench does not test READ_HOLDS at its
saturation value: a write only clears the counter, so it reaches 0xFFFFFFFF only after 2^32 held cycles, and the bench
may not preload it (eco/tb.patch says so at the read-hold tests); its longest count passes 2^13. The unit bench of the
register file (section 4) tests saturation of all five counters at RTL, preloaded and by a full count of 2^32 + 2,000
held cycles (run r28, runs/r28-counter-saturation/record.rst); no gate-level run reaches saturation.

| ECO 1 target                         | Limit                  | Run r25                                     |
|--------------------------------------|------------------------|---------------------------------------------|
| Released cells moved                 | 0                      | 0                                           |
| Cells removed                        | the replaced ones      | 259 (825 fillers besides, not counted)      |
| Cells added                          | planned, 715           | 715 (513 logic, 34 flops, 168 scan cells)   |
| Nets routed again                    | planned, 1,525         | 1,523                                       |
| Equivalence, RTL, LVS                | pass                   | pass                                        |
| DRC                                  | pass                   | pass, on the check's drawn windows          |
| Setup at sign-off, worst of all      | >= 0                   | +3.6 ps (func SS/TT/FF +3.6/+86.0/+121.7)   |
| Hold at sign-off, worst of all       | >= 0                   | +6.4 ps (func SS/TT/FF +21.6/+13.9/+6.4)    |
| Clock-pin slew at TT, slew and load  | within limits          | pass                                        |
| Core insertion delay at SS           | <= 350 ps              | 325.8 ps (own check)                        |
| Static IR drop per rail              | <= 3%                  | 1.63% VDD, 1.85% VSS at 59.56 mW            |
| Scan chains 0 to 14 balanced         | within 1 flop          | 796 to 797 flops (own scan flush passes)    |
