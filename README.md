# auckland-tic

auckland-tic is the time-interleaved ADC correction block of a four-channel oscilloscope acquisition chip, one copy per input. Two 10-bit sub-converters sample alternately. The block removes their offsets, equalizes the interleaved stream with a symmetric FIR, corrects the odd sub-converter's frequency response against the even one through a 256-point forward and a folded 128-point inverse transform, and returns two corrected 12-bit samples per core cycle. It is one flat level, `auckland_tic`, in ASAP7 with 19 SRAM macros, built with OpenROAD-flow-scripts and the hooks in `flow/`.

Release 2.0 is the 1.1 GHz speed grade: `clk_core` and `clk_adc` at 909 ps and 2.2 GS/s out, with release 1.2's function (the STATUS bit OUT_SATURATED, now in `rtl/`). One database is to be signed off at 1.1 GHz (`signoff/auckland_tic_1100.toml`) and at 1.0 GHz (`signoff/auckland_tic.toml`).

![release 1.2's final database: macros in blue along the north and south edges, each unit's cells in its colour, the regional gates and memory gates in red, and the clock trunk in yellow from the clk_core pin at the west edge](runs/block.png)

The picture is release 1.2's build (eco-1). Release 2.0's first full build, full-8, is not drawn.

## Targets and results

Release 2.0 at 1.1 GHz. f20-1 is the function check of commit 7570a34, and full-8 the first full build at 909 ps, made with release 1.2's grid (`runs/full-8.rst`). `runs/runs.rst` gives each run's commit.

| Target | Limit | Release 2.0 | Run |
|---|---|---|---|
| Throughput | 2.0 samples per cycle | 2.0 | f20-1, sign-off `bench` |
| Latency, port to port, equal in every run | at most 520 cycles | 404 in every run | f20-1, sign-off `bench` |
| Mutants, all and control logic | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | f20-1, sign-off `mutants` |
| Coverage of lines and branches | 90% | 92.2% and 92.4% | f20-1, sign-off `coverage` |
| Setup and hold slack, 909 ps | 0 ps | +1.5 ps setup at SS, +7.4 ps hold | full-8, sign-off `slack` |
| Power, workload at 1.1 GHz | at most 126.5 mW | 114.8 mW | full-8, sign-off `power` |
| Static drop, worst bump offset and mirrored | at most 2.5% per rail | 2.35% on full-8 with release 1.2's grid; the new grid read 1.83% and 1.85% mirrored on release 1.1's database at 106 mW, about 2.2% at 126.5 mW | full-8 sign-off `ir`; ir-3 |
| `clk_core` insertion, SS | at most 350 ps | 359.4 ps, missed | full-8, clock report |
| `clk_core` skew, SS, TT and FF | at most 80 ps | 90.4, 86.0 and 85.7 ps, missed | full-8, clock report |
| Port registers from their clock's mean arrival | within 45.5 ps | -19.9 to +14.2 ps at SS | full-8, clock report |
| `clk_core` flops behind a regional gate | at least 90% | 95.6% | full-8, clock report |
| SLVT share of cells | under 25% planned, at most 32% | 10.1% | full-8, clock report |

## Status

Release 2.0 is not signed off. Release 1.2 stands signed off at its commit and is rebuilt with `make signoff-1.2`.

The whole sign-off runs on full-8 each passed 28 checks, slack, power, drop, DRC, LVS, mutants and the goals among them, and failed only `record`: at 1.1 GHz `runs/signoff.csv` has no row yet, and at 1.0 GHz its rows are release 1.2's (setup +92.5 ps against +13.5 ps recorded, 106.0 mW). full-8 misses the clock report's insertion and skew limits, and carries release 1.2's grid.

Closed for release 2.0:
- The RTL with the output-saturation change folded in, and the locked bench with its twelve runs (f20-1).
- Constraints by grade (`FAST_PERIOD_PS` of 909 or 1000) and a configuration for each grade, naming the same files; the budgets at 909 ps in the specification (Timing plan, Speed grades).
- Timing at 909 ps without new pipeline stages: met after the flow's repair at placement and global route, and +1.5 ps of setup and +7.4 ps of hold at sign-off on full-8 (`runs/place-9.rst`, `runs/full-8.rst`). A product register in the complex multipliers was tried and not taken.
- The grid for 126.5 mW (K1) and the grid script's faulty via, fixed at its cause (`runs/ir-3.rst`, `make grid-vias`). Measured on release 1.1's database with the grid rebuilt, not yet on a release 2.0 build.
- The clock report prints each port register's offset against the window (K3), and `make ir-mirrored` holds the drop to 2.5%. Review rows K1 to K3 are in `doc/design_review.rst`.

Open:
- `clk_core` insertion and skew miss on full-8 (359.4 ps and 90.4 ps at SS). The latest sinks are the snapshot's and the intake's heads at the west end, whose padding buffers are too slow once routed. The fix is not yet made (`runs/full-8.rst`).
- No build has the new grid. A full build with it, then both whole runs, the release run, the team scripts and the views, from a clean checkout, are still to come.
- The DRC draws of release 1.2 stalled at 370 of 462 windows. The windows never drawn lie mostly over the macros along the north and south edges and at the die edge, which the draw seldom picks (`runs/release-1.2.rst`, `flow/drc_windows.py --def`).

## Releases

| Release | Commit | Record | Rebuild |
|---|---|---|---|
| 1.2, output saturation by ECO | 18cd0e7 | `runs/release-1.2.rst` | `make signoff-1.2` |
| 1.1, memory clock gates, 106.3 mW | 698581d | `runs/release-1.1.rst` | `make signoff-1.1` |
| 1.0 | ce80afd | `runs/release-1.0.rst` | `make signoff` in a checkout of ce80afd |

`make signoff-1.2` and `make signoff-1.1` check out their commit as a worktree under `build/` and run that commit's own `make signoff` there, in a build folder of its own. Release 1.2's ECO scripts, RTL patch and bench patch (`eco/`) are no longer at the head. They stay in its release commit, which is what `make signoff-1.2` builds.

## Use

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with NumPy, and SciPy for the drop split scripts in `signoff/`.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`): the reset simulation, the memory-gate testbench, `signoff run --only lock,design,bench,coverage,mutants` at 1.1 GHz, the flow through placement at 909 ps, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow by stage, under `build/flow`, at 909 ps |
| `make timing-report REPORT_STAGE=3_place` | worst slack at each corner and the worst setup path into each unit; `REPORT_GROUPS=N REPORT_SLACK=PS` adds the endpoints under `PS` by register group |
| `make signoff` | release 2.0: the flow to GDS, the whole runs at 1.1 and 1.0 GHz and the release run, one after the other, with the team scripts beside them; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make reset-x`, `make memory-gates`, `make status-read` | the reset simulation, the memory-gate testbench and the STATUS read testbench |
| `make scan-flush`, `make clock-report`, `make ir-mirrored`, `make cut-search`, `make grid-vias` | the scan flush through all 16 chains, the clock report at SS, TT and FF, the drop of a mirrored copy, grid cuts outside their metals in the final GDS and in the grid stage's database |
| `make views`, `make views-check` | the hand-off views under `build/views`, with the SDC by mode and grade, and their check |
| `make drc-draws` | more seeded draws of the DRC windows, and where the windows never drawn lie |
| `make design-1000` | the 1.0 GHz grade's design file, which `signoff/auckland_tic.toml` reads |
| `make signoff-1.2`, `make signoff-1.1` | the earlier releases, each from its own commit |

The flow keeps its results while the content of its inputs is unchanged, so a new checkout resumes where the last run stopped.
