# auckland-tic

auckland-tic is the time-interleaved ADC correction block of a four-channel oscilloscope acquisition chip, one copy per input. Two 10-bit sub-converters sample alternately. The block removes their offsets, equalizes the interleaved stream with a symmetric FIR, corrects the odd sub-converter's frequency response against the even one through a 256-point forward and a folded 128-point inverse transform, and returns two corrected 12-bit samples per core cycle. It is one flat level, `auckland_tic`, in ASAP7 with 19 SRAM macros, built with OpenROAD-flow-scripts and the hooks in `flow/`.

Release 2.0 is the 1.1 GHz speed grade: `clk_core` and `clk_adc` at 909 ps and 2.2 GS/s out, with release 1.2's function (the STATUS bit OUT_SATURATED, now in `rtl/`) and three repairs: a command's outcome against a core reset is now what the core did, a snapshot capture that meets a stop of the intake's stream is abandoned and reported, and a core reset while `run` is low no longer runs the stopped regions for one edge out of reset, which put out the stopped pair with `out_vld` high. full-10, eco-2 (full-10's routed database through the finish ECO) and full-11 carry all three; full-11 is the build that reads SIGNOFF PASS at both grades. full-9 and full-9b carry the first two and the third fault, and every build before full-9, the releases 1.0 to 1.2 and full-8 included, carries all three faults. One database is to be signed off at 1.1 GHz (`signoff/auckland_tic_1100.toml`) and at 1.0 GHz (`signoff/auckland_tic.toml`).

![full-11's final database: macros in blue along the north and south edges, each unit's cells in its colour, the regional gates and memory gates in red, and the clock trunk in yellow from the clk_core pin at the west edge](runs/block.png)

## Targets and results

Release 2.0 at 1.1 GHz. full-11 is the head's flow from synthesis to GDS in one `make finish` with the scripts of commit 062c3f0 (`runs/full-11.rst`): release 2.0's RTL with its three repairs, the `clk_core` pin one M6 track tall, and a run-time copy of the technology LEF with the ASAP7 design rule manual's end-of-line spacing on M1 to M3. Its whole sign-off runs, release run and team scripts ran on that database with the scripts of the commit that records them, which differ from 062c3f0 only in `flow/die_rules.py`'s count of notches and its test. `runs/runs.rst` gives each run's commit.

| Target | Limit | Release 2.0 | Run |
|---|---|---|---|
| Throughput | 2.0 samples per cycle | 2.0 | full-11, sign-off `bench` |
| Latency, port to port, equal in every run | at most 520 cycles | 404 in every run | full-11, sign-off `bench` |
| Mutants, all and control logic | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | full-11, sign-off `mutants` |
| Coverage of lines and branches | 90% | 92.3% and 92.5% | full-11, sign-off `coverage` |
| Setup and hold slack, 909 ps | 0 ps | +16.3 ps setup at SS, +1.6 ps hold | full-11, sign-off `slack` |
| Setup and hold slack, 1000 ps | 0 ps | +107.3 ps setup at SS, +1.6 ps hold | full-11, sign-off `slack` |
| Slew, capacitance | Liberty limits | met | full-11, sign-off `electrical` |
| Power, workload at 1.1 GHz | at most 126.5 mW | 116.1 mW | full-11, sign-off `power` |
| Static drop, worst bump offset and mirrored | at most 2.5% per rail | 2.02% (VDD), 1.69% (VSS); mirrored 2.05% | full-11, sign-off `goals`, `make ir-mirrored` |
| `clk_core` insertion, SS | at most 350 ps | 306.2 ps | full-11, clock report |
| `clk_core` skew, SS, TT and FF | at most 80 ps | 77.6, 71.5 and 70.8 ps | full-11, clock report |
| Port registers from their clock's mean arrival | within 45.5 ps | -4.5 to +3.9 ps at SS | full-11, clock report |
| `clk_core` flops behind a regional gate | at least 90% | 95.5% | full-11, clock report |
| SLVT share of cells | under 25% planned, at most 32% | 8.6% | full-11, clock report |
| The kit's rules over the whole die: gaps at short edges on M1 to M3, even widths on M4 to M7 | none (design rule manual, table 3.12.1 and W.3) | none on M2 to M7; 9,156 gaps on M1 at V1 pads on cell pins, a miss | full-11, `make die-rules` |

## Status

Release 2.0 reads SIGNOFF PASS on full-11 at both grades, while the project's own whole-die measure still finds gaps at short edges on M1 (below): the whole runs of `signoff/auckland_tic_1100.toml` and `signoff/auckland_tic.toml` with `--record` each read SIGNOFF PASS (29 passed; frozen, antenna, rebuilt, levels and record not applicable), side by side at 6 and 5 cores. At 1.0 GHz setup reads +107.3 ps, the drop 1.85% and 1.55%, and power 107.2 mW against the goal of 115 mW. `signoff/pending` is empty. The release run (`--release`) after them reads SIGNOFF PASS, 30 passed, `record` among them (18 of 18 figures within 2% of the csv). `runs/signoff.csv` holds full-11's figures of both whole runs. The team scripts on full-11: reset-x, memory-gates, status-read, scan-flush (15,293 scan flops in 16 chains), clock-report, views-check, ir-mirrored (2.05%), cut-search and grid-vias pass; die-rules fails on 9,156 M1 gaps (below). Release 1.2 stands signed off at its commit and is rebuilt with `make signoff-1.2`.

eco-2, the database that release 2.0 first read SIGNOFF PASS on, breaks two families of the kit's rules that sign-off's `drc` does not report, since its deck reads sampled windows of the die and its M1 to M3 spacing rules do not report a tip facing a side (`doc/design_review.rst`, Layout faults of eco-2):
- The `clk_core` pin on M6 was 0.4 × 0.064 µm, twice M6's minimum width, which M6.W.3 forbids. full-11 draws it 0.032 µm tall; `make die-rules` finds no M4 to M7 shape of an even multiple of the minimum width over the whole die, and the sign-off `drc` draw with `--seed 2`, whose windows cover the pin at (0, 52.560) µm, passes (93 of 462 windows, 0 markers in rules that stock blocks do not break).
- The kit's technology LEF lets the router leave 18 nm where the manual asks 25 to 31 nm at an edge of at most 36 nm. With the manual's end-of-line rule in the run-time LEF, M2 and M3 of full-11 have no such gap. M1 has 9,156, each at the pad of a V1 via on a standard cell's pin: 9,111 are notches where the pad joins its own pin, and 45 lie between a pad on an `SDFHx2` pin and the next shape of that cell. They stay open; `make die-rules` fails on them. eco-2 was not measured, since its build no longer exists on this machine.

Against full-8, the last build before the three repairs, full-11 meets every item that full-8 met at 909 ps and is better in setup (+16.3 against +1.5 ps), the drop (2.02% against 2.35%), and `clk_core` insertion and skew (306.2 against 359.4 ps at SS; 77.6, 71.5 and 70.8 against 90.4, 86.0 and 85.7 ps at SS, TT and FF). Two figures are worse than full-8's, both within their limits, as they were on eco-2:
- Hold slack: +1.6 ps against +7.4 ps, from `u_fft.g_stage[2].u_stage.u_sdf0.out_re[0]` to `u_cmul0.data_sum[0]` of that stage at FF, in both modes.
- Power: 116.1 mW against 114.8 mW at 1.1 GHz, and 107.2 against 106.0 mW at 1.0 GHz. On eco-2 the difference lay in the clock tree that full-10 built (743 of 757 leaf buffers SLVT against 426 of 738 in full-8); full-11's tree was not counted.

Closed for release 2.0:
- The RTL with the output-saturation change folded in, and the locked bench with its twelve runs.
- The command-handshake, snapshot and stopped-region reset repairs in `rtl/`, stated in the interface specification (APB transfers, STATUS fields, Commands and their outcomes, Where requests meet, Resets) and the specification (Snapshot, Clocks and regional gates, Resets and crossings). The restart bench (`tests/auckland_tic_restart_tb.v`, `make restart-bench`, thirteen runs) fails on the RTL before each repair and passes now; the sign-off faults check repeats this with `tests/faults/` (5 of 5). The sign-off `bench` check runs only the locked bench; `coverage` and `mutants` run both.
- Setup and hold in both modes at both grades, slew and capacitance.
- `clk_core` insertion and skew at SS, TT and FF, with the trunk's long wires on M6 and M7.
- Static drop: clock buffers stand where the grid feeds their rails (specification, Power grid and IR drop).
- Constraints by grade (`FAST_PERIOD_PS` of 909 or 1000) and a configuration for each grade, naming the same files.
- The `clk_core` pin's width (M6.W.3), and no even-width shape on M4 to M7 over the whole die.
- Gaps at short edges on M2 and M3 over the whole die.
- The grid script's faulty via: no cut outside its metals in full-11's GDS.
- The hand-off views of full-11 (`make views`, `make views-check`).

Open:
- 9,156 gaps at short edges on M1, at V1 pads on cell pins (above; `make die-rules` fails). On the platform's gcd example, vias inside M1 pins (`VIA_IN_PIN_MIN_LAYER` and `VIA_IN_PIN_MAX_LAYER` of M1) with the run-time LEF left none, and pin access with that setting succeeds on full-11's placed database; it has not been routed at full size (`runs/full-11.rst`).
- The two figures above that are worse than full-8's.
- The finish stage's detailed routing peaks at 45.5 GB, on a machine of 47 GB, so it runs alone.
- After a core reset, STATUS can show LOADED 0 with the old ACTIVE_SET for up to twelve `pclk` cycles. The interface allows the delay but promises no mixed word only for switches and applies.
- The clean-checkout release run (`make signoff` at a release commit). full-11 ran from an empty build folder in this checkout, with the whole runs side by side rather than through `make signoff`.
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
