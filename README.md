# Pongola-KVC

Pongola-KVC is the paged FP8 key-value cache that sits beside one attention cluster of a decode accelerator. It is a
flat hard macro on ASAP7, clocked at 1.125 GHz, with about 57,000 cells after synthesis (73,884 placed in run r13) and eight SRAM
macros at the default of six banks (six data banks of 256 x 256 bits, a 256 x 64 side table for the scales and a
256 x 32 block table). The write port quantizes one BF16 group of 32 elements per cycle to FP8 E4M3 with a shared E8M0
scale, the read port returns one rescaled BF16 group per cycle at a fixed latency of 8 cycles, a DMA port fills and
spills whole pages, and an APB slave on its own clock programs the block table. The block is specified in
doc/specification.rst, its ports and registers in doc/interface.rst, its integration in doc/integration.rst, and the
findings against the plan in doc/design_review.rst.

![Routed layout of run r13](runs/r13-clock-closure/layout_small.png)

The block is not signed off. Run r13 takes the frozen RTL (section 5) from synthesis to GDS by one `make signoff` in
a fresh clone with an empty build folder (runs/r13-clock-closure/record.rst). Its sign-off run finds routing, DRC and
LVS clean, the rtl check, the clock checks (port-register skew 34.9 ps, clock-pin slew 40.3 ps), IR drop and power
passing, and it ends SIGNOFF OPEN with 25 checks passing (runs/r13-clock-closure/signoff_record.txt); setup at SS misses by 18.5 ps on 58 endpoints, hold at FF by 0.5 ps on one SRAM
input, and 10 pins are over the slew limit and one over the load limit (signoff/pending). The project's own checks pass.
Run r10, the run before, had setup -70.1 ps, hold -26.3 ps, 248 clock pins over the slew limit and 202 signal pins over
it (runs/r10-closure/record.rst).

## 1 Targets

The targets of the specification are listed below with the measured figure and the run and commit that gave it. Each
run has a record in runs/, and runs/runs.csv has one line a run. The sign-off figures are those of the `signoff run`
inside `make signoff` of run r13, started in a fresh clone with an empty build folder (runs/r13-clock-closure/
signoff_make.txt); its stages ran at commits 472211b (synthesis to placement), 001feb2 (clock tree), 8303e40 (routing)
and e7ae863 (ECO onward), each later commit changing only the inputs of stages still to run.

| Target                               | Limit                  | Measured                                    | Run, commit     |
|--------------------------------------|------------------------|---------------------------------------------|-----------------|
| Cells, nearest 50,000 (NUM_BANKS 6)  | about 50,000           | 57,391 after synthesis                      | r13, 472211b    |
| Die area at RTL freeze               | <= 52,600 um2          | 52,518 um2 (272.81 x 192.51 um)             | r13, 472211b    |
| Starting utilization                 | 53%                    | 52.5% (floorplan), 53% after placement      | r13, 472211b    |
| Outline                              | about 1.5:1            | 268.49 x 188.19 um core, 1.43:1             | r13, 472211b    |
| Placed setup WNS at SS, ideal clocks | >= -45 ps              | -105.0 ps, TNS -6.36 ns                     | r13, 472211b    |
| Global routing overflow              | 0                      | 0 after 20 extra iterations (16 min)        | r13, 8303e40    |
| Detailed routing violations          | 0                      | 0 after 5 iterations (100 min, 8 threads)   | r13, 8303e40    |
| Routing, DRC, LVS at sign-off        | clean                  | clean, no deck class beyond a stock block's | r13, e7ae863    |
| Setup at sign-off, SS / TT / FF      | >= 0                   | -18.5 / +74.7 / +121.1 ps (func)            | r13, e7ae863    |
| Hold at sign-off, SS / TT / FF       | >= 0                   | +11.6 / +10.8 / -0.5 ps (worst of both modes) | r13, e7ae863  |
| Core insertion delay at SS, routed   | <= 350 ps              | 325.2 ps largest, 249.3 ps mean             | r13, e7ae863    |
| Port registers from the mean arrival | <= 44.5 ps             | 34.9 ps                                     | r13, e7ae863    |
| Clock-pin slew at TT                 | <= 60 ps               | 40.3 ps                                     | r13, e7ae863    |
| Slew and load at SS                  | within Liberty and SDC | 10 pins over the slew limit, 1 over load    | r13, e7ae863    |
| SLVT share                           | <= 25% of cells        | 6.0% of 73,884 cells (own check)            | r13, e7ae863    |
| Static IR drop per rail              | <= 3%                  | 1.87% (13.1 mV) at 60.30 mW (TT)            | r13, e7ae863    |
| Write throughput, sustained          | 1 group per cycle      | 1.0 at each of seeds 1 to 10                | r11, 13bbcab    |
| Read throughput, sustained           | 1 group per cycle      | 1.0 at each of seeds 1 to 10                | r11, 13bbcab    |
| Read latency                         | <= 8 cycles            | 8                                           | r13, e7ae863    |
| Scan chains                          | 16, full scan          | 16 chains, final netlist (own scan flush)   | r13, e7ae863    |
| Coverage over all runs               | 90% lines and branches | 100% lines, 100% branches                   | r13, e7ae863    |
| Mutants caught                       | 26 of 30, 14 of 20     | 100%, control mutants 100%                  | r13, e7ae863    |

Open at present:

- Setup at SS misses by 18.5 ps on 58 endpoints in func (TNS -0.45 ns), the worst from the input `dma_rsp_ready` to
  the DMA response registers. Their clock leaves were late after the tree, and the register-leaf step of
  flow/scripts/port_clocks.tcl fed them from nearer the root; judged on placement parasitics, the move took them
  before the mean, and an input budget counts from the mean (runs/r13-clock-closure/record.rst). The ECO's SLVT swap
  found no LVT cell left on those paths.
- Hold at FF misses by 0.5 ps on one SRAM input (`g_bank[2]` `ce_in`), in func and shift. The ECO's delay cells
  mended the three endpoints under its 3 ps margin on its own extraction; this one was not among them.
- Slew at SS is over the limit on 10 pins (359.1 ps worst) and one output is 0.23 fF over the capacitance limit.
- The ECO's detailed routing of new cells works on the routed database but goes over the whole block: 65 minutes at
  8 threads for three delay cells.
- Release 1.0 is not made: it waits for the items above.
- CI places without the flow's metric reports (run r12); CI has not been timed with that change outside the landing
  runs.

## 2 Tools

The flow needs the tools installed on the build machine and nothing from outside the repository.

| Tool                          | Use                                                                 |
|-------------------------------|---------------------------------------------------------------------|
| `signoff`                     | the sign-off checks, an installed command that the project needs    |
| OpenROAD-flow-scripts         | synthesis to GDS, in `$FLOW_HOME` (default /opt/orfs/flow)            |
| OpenROAD, Yosys, KLayout      | the flow's tools and the project's layout scripts                    |
| Verilator, Icarus Verilog     | the scan shift and reset simulations of the netlist                 |
| rumur (Debian package)        | the Murphi model checks of `make model`                              |
| xvfb (Debian package)         | `xvfb-run` for the layout pictures of scripts/layout_picture.tcl     |

## 3 Building

Each stage of the flow is a make target, and each saves its database under build/pongola_kvc. A stage runs again only
when the hash of its inputs changes, and it then cleans every later stage.

```
make synth floorplan place cts route eco finish gds NUM_CORES=8
make views      # GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in build/views
make signoff    # every stage to GDS, then signoff run and the project's own checks
make model      # Murphi models of the port messages and the merge pipeline
```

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

`make dft-checks` runs `reset-sim`, `scan-flush` and `dft-checks-test` together.

## 4 Testing

The test command, which CI runs through .ci/run, is

```
make ci
```

It runs `signoff run signoff/pongola_kvc.toml --only lock,design,bench,coverage,mutants` beside the flow through
global placement, then the constraint, macro and supply checks of the placed block, `signoff run --early` on it, the
floorplan check, and the layout scripts on their bad inputs. Its last line gives the parts passed and failed.

The sign-off itself is the installed `signoff` command: `make signoff` runs it on the final database with the
project's own checks. Until it reports SIGNOFF PASS, each miss stands in signoff/pending with its figure and the run
that gave it. The own checks cover only what `signoff` does not measure (insertion delay, SLVT share, utilization,
scan flush, four-state reset simulation and the floorplan rules). Synthesis maps the register file's counter array
word by word (flow/hooks/synth_canonicalize.tcl), so that its registers keep their RTL names and the rtl check pairs
them; with the array widened to two 64-bit words, as synthesis otherwise does, the check found 65 registers differing
and 32 without a partner (run r10).

The ECO stage (`make eco`, flow/scripts/eco.tcl) swaps LVT cells on the failing setup paths of the routed database to
SLVT, lists the hold endpoints still under 3 ps on its extraction, and hands both to flow/scripts/eco_apply.tcl, which
applies the swap to the router's database in a session of its own, inserts a delay cell in front of each listed pin,
legalizes the new cells with every other instance locked and routes their nets again (`ECO_HOLD=0` leaves the delay
cells out, `ECO_SLVT=0` copies the database unchanged). In run r13 it swapped 188 cells and routed three delay cells
to 0 violations, with LVS clean. With `ECO_REPAIR=1` it instead runs the resizer's repair on the routed database,
which does not work on this block (runs/r10-closure/record.rst).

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

Release 1.0 is not made and not signed off. `signoff run signoff/pongola_kvc.toml --release` would fail on the open
items of section 1: setup at SS (-18.5 ps), hold at FF (-0.5 ps) and electrical slew and load (10 and 1 pins), all
from run r13. The hand-off views of `make views` were built from r13's final database, the best routed database and
not a signed-off one (runs/r13-clock-closure/views_summary.txt); no view is committed.

