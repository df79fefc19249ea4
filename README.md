# auckland-tic

auckland-tic is the time-interleaved ADC correction block of a four-channel oscilloscope acquisition chip, one copy per input. Two 10-bit sub-converters sample alternately. The block removes their offsets, equalizes the interleaved stream with a symmetric FIR, corrects the odd sub-converter's frequency response against the even one through a 256-point forward and a folded 128-point inverse transform, and returns two corrected 12-bit samples per core cycle. It is one flat level, `auckland_tic`, in ASAP7 with 19 SRAM macros, built with OpenROAD-flow-scripts and the hooks in `flow/`.

Release 2.0 is the 1.1 GHz speed grade: `clk_core` and `clk_adc` at 909 ps and 2.2 GS/s out, with release 1.2's function (the STATUS bit OUT_SATURATED, now in `rtl/`) and three repairs: a command's outcome against a core reset is now what the core did, a snapshot capture that meets a stop of the intake's stream is abandoned and reported, and a core reset while `run` is low no longer runs the stopped regions for one edge out of reset, which put out the stopped pair with `out_vld` high. full-10, eco-2 (full-10's routed database through the finish ECO), full-11 and full-12 carry all three; full-12 is the build that reads SIGNOFF PASS at both grades with no fault left in the project's measure of the kit's layout rules over the whole die. full-9 and full-9b carry the first two and the third fault, and every build before full-9, the releases 1.0 to 1.2 and full-8 included, carries all three faults. One database is to be signed off at 1.1 GHz (`signoff/auckland_tic_1100.toml`) and at 1.0 GHz (`signoff/auckland_tic.toml`).

![full-12's final database: macros in blue along the north and south edges, each unit's cells in its colour, the regional gates and memory gates in red, and the clock trunk in yellow from the clk_core pin at the west edge](runs/block.png)

## Targets and results

Release 2.0 at 1.1 GHz. full-12 (`runs/full-12.rst`) is full-11's placed and clock-tree database (commit 062c3f0: release 2.0's RTL with its three repairs, the `clk_core` pin one M6 track tall, and a run-time copy of the technology LEF with the ASAP7 design rule manual's end-of-line spacing on M1 to M3) routed again with V1 vias inside the cells' M1 pins: global route, detailed route and the route ECO with the scripts of commit 7cc6888, the finish stage with those of commit c118d72. Its sign-off runs and team scripts ran on that database with the scripts of the commit that records them, which differ from c118d72 only in records and documents. `runs/runs.rst` gives each run's commit.

| Target | Limit | Release 2.0 | Run |
|---|---|---|---|
| Throughput | 2.0 samples per cycle | 2.0 | full-12, sign-off `bench` |
| Latency, port to port, equal in every run | at most 520 cycles | 404 in every run | full-12, sign-off `bench` |
| Mutants, all and control logic | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | full-12, sign-off `mutants` |
| Coverage of lines and branches | 90% | 92.3% and 92.4% | full-12, sign-off `coverage` |
| Setup and hold slack, 909 ps | 0 ps | +0.6 ps setup at SS, +3.7 ps hold | full-12, sign-off `slack` |
| Setup and hold slack, 1000 ps | 0 ps | +91.6 ps setup at SS, +3.7 ps hold | full-12, sign-off `slack` |
| Slew, capacitance | Liberty limits | met | full-12, sign-off `electrical` |
| Power, workload at 1.1 GHz | at most 126.5 mW | 116.2 mW | full-12, sign-off `power` |
| Static drop, worst bump offset and mirrored | at most 2.5% per rail | 2.02% (VDD), 1.69% (VSS); mirrored 2.05% | full-12, sign-off `goals`, `make ir-mirrored` |
| `clk_core` insertion, SS | at most 350 ps | 303.3 ps | full-12, clock report |
| `clk_core` skew, SS, TT and FF | at most 80 ps | 73.3, 66.2 and 66.8 ps | full-12, clock report |
| Port registers from their clock's mean arrival | within 45.5 ps | -4.5 to +3.0 ps at SS | full-12, clock report |
| `clk_core` flops behind a regional gate | at least 90% | 95.5% | full-12, clock report |
| SLVT share of cells | under 25% planned, at most 32% | 8.5% | full-12, clock report |
| The kit's rules over the whole die: gaps at short edges on M1 to M3, even widths on M4 to M7 | none (design rule manual, table 3.12.1 and W.3) | none | full-12, `make die-rules` |

## Status

Release 2.0 reads SIGNOFF PASS on full-12 at both grades, and the project's own measure of the kit's layout rules over the whole die (`make die-rules`) passes on it: the whole runs of `signoff/auckland_tic_1100.toml` and `signoff/auckland_tic.toml` with `--record` each read SIGNOFF PASS (29 passed; frozen, antenna, rebuilt, levels and record not applicable), side by side at 6 and 5 cores. At 1.0 GHz setup reads +91.6 ps, the drop 1.85% and 1.55%, and power 107.2 mW against the goal of 115 mW. `signoff/pending` is empty. The release run (`--release`) after them reads SIGNOFF PASS, 30 passed, `record` among them (18 of 18 figures within 2% of the csv). `runs/signoff.csv` holds full-12's figures of both whole runs. The team scripts on full-12: reset-x, memory-gates, status-read, scan-flush (15,293 scan flops in 16 chains), clock-report, views-check, ir-mirrored (2.05%), cut-search and grid-vias pass, and the sign-off `drc` draw with `--seed 2` passes. `make die-rules` passes (`runs/full-12.rst`). Release 1.2 stands signed off at its commit and is rebuilt with `make signoff-1.2`.

eco-2, the database that release 2.0 first read SIGNOFF PASS on, breaks two families of the kit's rules that sign-off's `drc` does not report, since its deck reads sampled windows of the die and its M1 to M3 spacing rules do not report a tip facing a side (`doc/design_review.rst`, Layout faults of eco-2):
- The `clk_core` pin on M6 was 0.4 × 0.064 µm, twice M6's minimum width, which M6.W.3 forbids. full-11 and full-12 draw it 0.032 µm tall; `make die-rules` finds no M4 to M7 shape of an even multiple of the minimum width over full-12's die, and the sign-off `drc` draw with `--seed 2`, whose windows cover the pin at (0, 52.560) µm, passes on full-12 (93 of 462 windows, 0 markers in rules that stock blocks do not break).
- The kit's technology LEF lets the router leave 18 nm where the manual asks 25 to 31 nm at an edge of at most 36 nm. The run-time LEF carries the manual's end-of-line rule on M1 to M3, and the router and both ECOs place V1 vias within the cells' M1 pins. full-12 has no such gap on M1 to M3; full-11, routed with the run-time LEF alone, had none on M2 and M3 and 9,156 on M1, every one at a V1 pad that jutted out of a cell pin. eco-2 was not measured, since its build no longer exists on this machine.

Against full-11, full-12 is better in hold (+3.7 against +1.6 ps), `clk_core` insertion and skew (303.3 against 306.2 ps at SS; 73.3, 66.2 and 66.8 against 77.6, 71.5 and 70.8 ps) and the M1 gaps, and worse in setup at 909 ps (+0.6 against +16.3 ps, from `u_correction.host_set[1]` to `u_correction.host_rdata[42]` at SS), within the limit. Three figures are worse than full-8's, all within their limits:
- Setup slack at 909 ps: +0.6 ps against +1.5 ps.
- Hold slack: +3.7 ps against +7.4 ps, from `u_fft.g_stage[2].u_stage.u_sdf0.out_im[16]` to `u_cmul0.data_im[16]` of that stage at FF, in both modes.
- Power: 116.2 mW against 114.8 mW at 1.1 GHz, and 107.2 against 106.0 mW at 1.0 GHz.

Closed for release 2.0:
- The RTL with the output-saturation change folded in, and the locked bench with its twelve runs.
- The command-handshake, snapshot and stopped-region reset repairs in `rtl/`, stated in the interface specification (APB transfers, STATUS fields, Commands and their outcomes, Where requests meet, Resets) and the specification (Snapshot, Clocks and regional gates, Resets and crossings). The restart bench (`tests/auckland_tic_restart_tb.v`, `make restart-bench`, thirteen runs) fails on the RTL before each repair and passes now; the sign-off faults check repeats this with `tests/faults/` (5 of 5). The sign-off `bench` check runs only the locked bench; `coverage` and `mutants` run both.
- Setup and hold in both modes at both grades, slew and capacitance.
- `clk_core` insertion and skew at SS, TT and FF, with the trunk's long wires on M6 and M7.
- Static drop: clock buffers stand where the grid feeds their rails (specification, Power grid and IR drop).
- Constraints by grade (`FAST_PERIOD_PS` of 909 or 1000) and a configuration for each grade, naming the same files.
- The `clk_core` pin's width (M6.W.3), and no even-width shape on M4 to M7 over the whole die.
- Gaps at short edges on M1, M2 and M3 over the whole die.
- The grid script's faulty via: no cut outside its metals in full-12's GDS.
- The hand-off views of full-12 (`make views`, `make views-check`).

Open:
- Setup at 909 ps has 0.6 ps of margin on full-12, on the host's read of a coefficient set; it was not worked on.
- The repair at global route timed the clock with `clk_core_middle3` routed 185.2 µm below M6, which the trunk hook routes again on M6 and M7 only after the repair, and put in 1,362 hold buffers where full-11 took 426. Running the hook ahead of the repair stopped `repair_timing` with EST-0104 (inconsistent parasitics state), so the buffers stay (`runs/full-12.rst`).
- The three figures above that are worse than full-8's.
- The finish stage's detailed routing peaks at 44.7 GB, on a machine of 47 GB, so it runs alone.
- After a core reset, STATUS can show LOADED 0 with the old ACTIVE_SET for up to twelve `pclk` cycles. The interface allows the delay but promises no mixed word only for switches and applies.
- The clean-checkout release run (`make signoff` at a release commit). full-12 ran in this checkout on full-11's kept placement, with the whole runs side by side rather than through `make signoff`.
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
| `make test` | the test command that CI runs (`.ci/run`): the die-rules script's test, the reset simulation, the memory-gate testbench, `signoff run --only lock,design,bench,coverage,mutants` at 1.1 GHz, the flow through placement at 909 ps, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow by stage, under `build/flow`, at 909 ps |
| `make timing-report REPORT_STAGE=3_place` | worst slack at each corner and the worst setup path into each unit; `REPORT_GROUPS=N REPORT_SLACK=PS` adds the endpoints under `PS` by register group |
| `make signoff` | release 2.0: the flow to GDS, the whole runs at 1.1 and 1.0 GHz and the release run, one after the other, with the team scripts beside them; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make reset-x`, `make memory-gates`, `make status-read`, `make restart-bench` | the reset simulation, the memory-gate testbench, the STATUS read testbench and the restart bench |
| `make scan-flush`, `make clock-report`, `make ir-mirrored`, `make cut-search`, `make grid-vias` | the scan flush through all 16 chains, the clock report at SS, TT and FF with the routed layers of the trunk, the drop of a mirrored copy, grid cuts outside their metals in the final GDS and in the grid stage's database |
| `make views`, `make views-check` | the hand-off views under `build/views`, with the SDC by mode and grade, and their check |
| `make drc-draws` | more seeded draws of the DRC windows, and where the windows never drawn lie |
| `make die-rules`, `make die-rules-test` | gaps at short edges on M1 to M3 and even widths on M4 to M7 over the whole final GDS (`flow/die_rules.py`); the script on a layout drawn with one fault of each kind and on the same shapes at the rules' values |
| `make design-1000` | the 1.0 GHz grade's design file, which `signoff/auckland_tic.toml` reads |
| `make signoff-1.2`, `make signoff-1.1` | the earlier releases, each from its own commit |

The flow keeps its results while the content of its inputs is unchanged, so a new checkout resumes where the last run stopped.
