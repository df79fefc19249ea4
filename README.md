# auckland-tic

auckland-tic is the time-interleaved ADC correction block of a four-channel oscilloscope acquisition chip, one copy per input. Two 10-bit sub-converters sample alternately. The block removes their offsets, equalizes the interleaved stream with a symmetric FIR, corrects the odd sub-converter's frequency response against the even one through a 256-point forward and a folded 128-point inverse transform, and returns two corrected 12-bit samples per core cycle. It is one flat level, `auckland_tic`, in ASAP7 with 19 SRAM macros, built with OpenROAD-flow-scripts and the hooks in `flow/`.

Release 2.0 is the 1.1 GHz speed grade: `clk_core` and `clk_adc` at 909 ps and 2.2 GS/s out, with release 1.2's function (the STATUS bit OUT_SATURATED, now in `rtl/`) and two repairs: a command's outcome against a core reset is now what the core did, and a snapshot capture that meets a stop of the intake's stream is abandoned and reported. The builds full-9 and full-9b carry both repairs. Every build before full-9, the releases 1.0 to 1.2 and full-8 included, carries both faults. One database is to be signed off at 1.1 GHz (`signoff/auckland_tic_1100.toml`) and at 1.0 GHz (`signoff/auckland_tic.toml`).

![full-9b's final database: macros in blue along the north and south edges, each unit's cells in its colour, the regional gates and memory gates in red, and the clock trunk in yellow from the clk_core pin at the west edge](runs/block.png)

## Targets and results

Release 2.0 at 1.1 GHz. full-9b is the build of the head's scripts: full-9's detailed route (commit 86f1403) with the route ECO and final stage of commit 716596d (`runs/full-9b.rst`). Its sign-off runs and team scripts ran at commit 8db4284. `runs/runs.rst` gives each run's commit.

| Target | Limit | Release 2.0 | Run |
|---|---|---|---|
| Throughput | 2.0 samples per cycle | 2.0 | full-9b, sign-off `bench` |
| Latency, port to port, equal in every run | at most 520 cycles | 404 in every run | full-9b, sign-off `bench` |
| Mutants, all and control logic | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | full-9b, sign-off `mutants` |
| Coverage of lines and branches | 90% | 92.1% and 92.2% | full-9b, sign-off `coverage` |
| Setup and hold slack, 909 ps | 0 ps | -6.3 ps setup at SS on 2 endpoints, missed; +5.1 ps hold | full-9b, sign-off `slack` |
| Setup and hold slack, 1000 ps | 0 ps | +84.7 ps setup, +5.1 ps hold | full-9b, sign-off `slack` |
| Slew, capacitance | Liberty limits | capacitance 24.7 fF against 23.04 at FF on 2 nets, missed | full-9b, sign-off `electrical` |
| Power, workload at 1.1 GHz | at most 126.5 mW | 115.8 mW | full-9b, sign-off `power` |
| Static drop, worst bump offset and mirrored | at most 2.5% per rail | 2.00% (VDD), 1.93% (VSS); mirrored 2.04% | full-9b, sign-off `ir`, `make ir-mirrored` |
| `clk_core` insertion, SS | at most 350 ps | 353.0 ps, missed | full-9b, clock report |
| `clk_core` skew, SS, TT and FF | at most 80 ps | 86.0, 89.2 and 96.0 ps, missed | full-9b, clock report |
| Port registers from their clock's mean arrival | within 45.5 ps | -9.6 to +3.2 ps at SS | full-9b, clock report |
| `clk_core` flops behind a regional gate | at least 90% | 95.6% | full-9b, clock report |
| SLVT share of cells | under 25% planned, at most 32% | 10.2% | full-9b, clock report |

## Status

Release 2.0 is not signed off. Release 1.2 stands signed off at its commit and is rebuilt with `make signoff-1.2`. On full-9b the whole run at 1.1 GHz fails `slack` and `electrical`, the whole run at 1.0 GHz fails `electrical` alone, and the clock report fails. Each miss stands in `signoff/pending` with its figure. The other team scripts (reset-x, memory-gates, status-read, scan-flush through all 16 chains, views-check, ir-mirrored, cut-search, grid-vias) and the restart bench pass. `runs/signoff.csv` holds full-9b's figures of both whole runs.

Closed for release 2.0:
- The RTL with the output-saturation change folded in, and the locked bench with its twelve runs.
- The command-handshake and snapshot repairs in `rtl/`, stated in the interface specification (APB transfers, STATUS fields, Commands and their outcomes, Where requests meet, Resets) and the specification (Snapshot). The restart bench (`tests/auckland_tic_restart_tb.v`, `make restart-bench`) fails on the RTL before each repair and passes now; the sign-off faults check repeats this with `tests/faults/` (4 of 4). The sign-off `bench` check runs only the locked bench; `coverage` and `mutants` run both.
- Constraints by grade (`FAST_PERIOD_PS` of 909 or 1000) and a configuration for each grade, naming the same files.
- The grid for 126.5 mW and the grid script's faulty via: 2.00% and 2.04% mirrored on full-9b, and no cut outside its metals in its GDS.
- The hand-off views of full-9b (`make views`, `make views-check`).

Open:
- Setup at 1.1 GHz: 2 snapshot endpoints at -6.3 ps, on a chain of six fanout buffers from the capture state's decode (`runs/full-9b.rst`).
- Capacitance at FF: two NAND2x1p5 nets, 7% over.
- `clk_core` insertion and skew. The route ECO now pads early clock leaves (skew at SS 91.2 ps on full-9, 86.0 on full-9b), but the trunk's wire to the east taps came out 10 ps slower after the ECO's second detailed route, and its delay does not fall with the cells at FF. A repeater in that wire is the next step, from the tree stage on.
- The clean-checkout release run (`make signoff` at a release commit).
- The DRC draws of release 1.2 stalled at 370 of 462 windows (`runs/release-1.2.rst`, `flow/drc_windows.py --def`).

## Releases

| Release | Commit | Record | Rebuild |
|---|---|---|---|
| 1.2, output saturation by ECO | 18cd0e7 | `runs/release-1.2.rst` | `make signoff-1.2` |
| 1.1, memory clock gates, 106.3 mW | 698581d | `runs/release-1.1.rst` | `make signoff-1.1` |
| 1.0 | ce80afd | `runs/release-1.0.rst` | `make signoff` in a checkout of ce80afd |

`make signoff-1.2` and `make signoff-1.1` check out their commit as a worktree under `build/` and run that commit's own `make signoff` there, in a build folder of its own. Release 1.2's ECO script and patches stay in `eco/`, outside the build and CI. The head's RTL carries their change, so they run only at release 1.2's commit 18cd0e7, with that commit's Makefile and `signoff/auckland_tic_eco.toml` (`make signoff-1.2`).

## Use

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with NumPy, and SciPy for the drop split scripts in `signoff/`.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`): the reset simulation, the memory-gate testbench, `signoff run --only lock,design,bench,coverage,mutants` at 1.1 GHz, the flow through placement at 909 ps, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow by stage, under `build/flow`, at 909 ps |
| `make timing-report REPORT_STAGE=3_place` | worst slack at each corner and the worst setup path into each unit; `REPORT_GROUPS=N REPORT_SLACK=PS` adds the endpoints under `PS` by register group |
| `make signoff` | release 2.0: the flow to GDS, the whole runs at 1.1 and 1.0 GHz and the release run, one after the other, with the team scripts beside them; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make reset-x`, `make memory-gates`, `make status-read`, `make restart-bench` | the reset simulation, the memory-gate testbench, the STATUS read testbench and the restart bench |
| `make scan-flush`, `make clock-report`, `make ir-mirrored`, `make cut-search`, `make grid-vias` | the scan flush through all 16 chains, the clock report at SS, TT and FF, the drop of a mirrored copy, grid cuts outside their metals in the final GDS and in the grid stage's database |
| `make views`, `make views-check` | the hand-off views under `build/views`, with the SDC by mode and grade, and their check |
| `make drc-draws` | more seeded draws of the DRC windows, and where the windows never drawn lie |
| `make design-1000` | the 1.0 GHz grade's design file, which `signoff/auckland_tic.toml` reads |
| `make signoff-1.2`, `make signoff-1.1` | the earlier releases, each from its own commit |

The flow keeps its results while the content of its inputs is unchanged, so a new checkout resumes where the last run stopped.
