# auckland-tic

auckland-tic is the time-interleaved ADC correction block of a four-channel oscilloscope acquisition chip, one copy per input. Two 10-bit sub-converters sample at 1 GS/s each, interleaved. The block removes their offsets, equalizes the 2 GS/s stream with a symmetric FIR, corrects the odd sub-converter's frequency response against the even one through a 256-point forward and a folded 128-point inverse transform, and returns two corrected 12-bit samples per 1.0 GHz core cycle. It is one flat level, `auckland_tic`, in ASAP7 with 19 SRAM macros, built with OpenROAD-flow-scripts and the hooks in `flow/`. Release 1.2 adds a sticky STATUS bit, OUT_SATURATED, that reports output samples clipped by the rounders, as an ECO on release 1.1's final database (`eco/`).

![the final database of eco-1, release 1.2: macros in blue along the north and south edges, each unit's cells in its colour (intake orange, equalizer yellow, forward transform green, correction blue, inverse transform violet, output assembly and registers pink), the regional gates, their copies and the memory gates at the macros' pins in red, and the clock trunk in yellow from the clk_core pin at the west edge](runs/block.png)

The GDS of the same build is drawn in `runs/layout.png`. Both pictures were drawn from eco-1 (`make block-picture`, `make layout-picture`), and they differ from release 1.1's only in the few cells and wires of the ECO.

## Targets and results

Each figure names the run that made it, and `runs/runs.rst` gives each run's commit. eco-1 is release 1.2's build: the ECO of `eco/eco.tcl` on the final database of full-7c (`runs/eco-1.rst`). full-7c, the build of release 1.1, is the flow of commit 7c7a403 (the memory clock gates) from an empty build folder (full-7b) with its final stage run again with the finish ECO of commit 698581d (`runs/release-1.1.rst`). full-6d is the build of release 1.0 (`runs/full-6.rst`), and full-4 the first full pass (`runs/full-4.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput | at least 2.0 samples per cycle | 2.0 | eco-1 sign-off, bench `workload` |
| Latency, port to port | at most 520 cycles | 404 | eco-1 sign-off, every bench run |
| Latency across reset, restart and set switch | equal | equal, spread 0 | eco-1 sign-off |
| Image spur after correction | | -87.4 dBc, from -38.8 dBc | model, workload case |
| Output saturation in STATUS | set by a saturated valid sample on either lane | the twelve runs of release 1.2's bench pass on its RTL; on release 1.1's RTL the seven that see the bit set fail, and `workload`, whose case never saturates, passes | release 1.2's bench (`eco/auckland_tic_tb.patch`) at commit 7395020, sign-off `bench` and `coverage` |
| Cells | about 125,000 after synthesis at `EQ_TAPS` 7 (planned 50,000), at most 150,000 | 126,438 after synthesis of release 1.2's RTL, 134,070 placed (133,952 in release 1.1) | eco-1 sign-off |
| ECO size | at most 240 cells added, twice the specification's estimate | 122 added, 4 removed, none resized or moved, 308 nets routed again | eco-1 sign-off `frozen` |
| Insertion delay, `clk_core` | at most 350 ps | 322.0 ps at SS, 261.6 at TT, 230.9 at FF (latest sink, macro clock pins behind their gates included), from 579.8 ps at SS (full-4) | eco-1, clock report on the final database |
| Skew, `clk_core` | at most 80 ps | 76.6 ps at SS, 67.1 at TT, 64.8 at FF (latest late arrival less earliest early one), from 166.9 ps at SS (full-4) | eco-1, clock report |
| Insertion delay and skew, `clk_adc` | at most 350 and 80 ps | 119.5 and 20.3 ps at SS | eco-1, clock report |
| `run` enable into every gate copy | one cycle | worst setup slack +322.6 ps at SS; the memory gates' enables +702.9 ps | eco-1, clock report |
| `clk_core` flops behind a regional gate | at least 90% | 95.6% (13,995 of 14,642) | eco-1, clock report |
| SLVT share of cells | at most 32% | 8.5% | eco-1, clock report |
| Utilization | 53% at the start | 52.5% at the floorplan (full-6), 58.3% routed | full-6 floorplan check, eco-1 clock report |
| Outline | 413.964 by 105.030 µm, at most 43,478.7 µm² | 43,478.6 µm² | eco-1 sign-off `goals` |
| Static IR drop, worst bump offset | at most 3% per rail, 2.5% for the block | VDD 2.18%, VSS 1.79%, from 8.93% and 7.28% (full-4); a copy mirrored about x 2.09% and 2.08% | eco-1 sign-off `ir`, `make ir-mirrored` |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 with both testbenches, 16 of 20; 25 of 30 by the locked bench alone, which binds at a release | eco-1 sign-off `mutants` at commit 94e3f65 |
| Coverage of lines and branches | 90% | 92.2% and 92.4% | eco-1 sign-off `coverage` |
| Setup slack, `func` and `shift` | 0 ps | +13.5 ps (worst over SS, TT and FF); +524.7 ps on the new paths | eco-1 sign-off `slack` |
| Hold slack, `func` and `shift` | 0 ps | +5.7 ps (worst over SS, TT and FF); +12.0 ps on the new paths | eco-1 sign-off `slack` |
| Power, workload | at most 115 mW (the project's goal from release 1.1) | 106.3 mW (132.2 mW in release 1.0) | eco-1 sign-off `power` |
| DRC | no class beyond a stock block's | passes in the sign-off draw and in 14 extra draws, which together covered 370 of the die's 462 windows | eco-1 sign-off `drc`, `make drc-draws` |
| Grid cuts outside their metals | none | none of 31,143 V6, 311,946 V7 and 332,928 V8 cuts | eco-1, `make cut-search` |
| LVS and routing | clean | 0 opens of 135,295 nets, 0 rule markers | eco-1 sign-off `lvs` and `routing` |
| Scan chains | every chain shifts | 16 chains, 15,286 flops, all pass | eco-1, `make scan-flush` |
| Hand-off views | model within tolerance of the netlist with its SPEF | within 0.14 ps at SS, TT and FF in both modes, against 2 ps | eco-1, `make views-check` |

## Release 1.2

Release 1.2 adds STATUS bit 22, OUT_SATURATED, a sticky bit set when a sample on `out_d0` or `out_d1` was saturated by its rounder in a cycle with `out_vld` high (`doc/interface.rst`, Output saturation). It is made as an ECO on release 1.1's final database, so `rtl/` and the flow scripts stay as release 1.1 froze them and still build that database. The RTL change is `eco/out_saturated.patch`, which make applies to a copy under `build/eco/rtl`. `eco/eco.tcl` copies the changed registers' cones from the patched copy's synthesis into the database, places the new cells among the locked start cells, hangs the new flops on existing clock leaves, stitches them into the scan chains, repairs hold on the new paths and routes the touched nets again (`doc/spec.rst`, Output-saturation ECO). Its configuration is `signoff/auckland_tic_eco.toml`, with the same limits, a `[frozen]` table whose start is release 1.1's final database, and its own goals (`cells_added`, `power_mw`).

Release 1.2's build, release-1, was made from a clean checkout with an empty build folder: release 1.1's rebuild (2 h 36 min), then `make signoff` at commit 18cd0e7 (`runs/release-1.2.rst`). The rebuild and the ECO repeat full-7c and eco-1, with equal report figures and GDS streams equal apart from their dates. Release 1.2 has its own testbench, `eco/auckland_tic_tb.patch` on the locked bench, which adds the output-saturation checks to the workload, reset and full-scale runs and three runs of its own (`odd`, `odd_halves`, `even`). The locked bench still runs unchanged on the patched RTL (`make locked-bench`). `signoff run --release` on release-1 ended in SIGNOFF PASS (29 checks passed), with 26 of 30 and 16 of 20 mutants caught by release 1.2's bench and `frozen` within its `except` list, and every team script passed on the same build. The whole run beside them was killed for memory, and run again alone on the same build and commit it ended in SIGNOFF PASS (28 checks passed) and wrote `runs/signoff.csv` (`runs/release-1.2.rst`). Release 1.2 is signed off at commit 18cd0e7, tagged `v1.2`, and is rebuilt with `make signoff` from an empty build folder.

## Release 1.1

Release 1.1 is commit 698581d, tagged `v1.1`. It lowers the workload power from 132.2 mW to 106.3 mW with a clock gate on each coefficient set and on the write and read clocks of the output buffer and the even-sample delay (the specification's clocking and power sections, commit 7c7a403), and it asks the trunk's non-default rule for the LEF's 0.072 µm spacing. Its build, full-7c, passed the whole `signoff` run with SIGNOFF PASS (28 checks passed, 6 not applicable), with `signoff/pending` empty and the power goal of 115 mW among the goals. The reset simulation, the memory-gate testbench, the scan flush, the clock report at SS, TT and FF, the views check and the drop of a mirrored copy passed on the same build. `signoff run --release` on the same build and commit also passed (29 checks passed, 5 not applicable). The runs, the extra DRC draws and the review findings are recorded in `runs/release-1.1.rst`, and `runs/signoff.csv` holds the whole run's figures.

Release 1.1 is rebuilt with `git checkout v1.1` (commit 698581d) and `make signoff` from an empty build folder, or at later commits with `make signoff-1.1`.

## Release 1.0

Release 1.0 is commit ce80afd, tagged `v1.0`. Its build, full-6d, passed the whole `signoff` run at that commit with SIGNOFF PASS (28 checks passed, 6 not applicable), with `signoff/pending` empty. The four-state reset simulation, the scan flush, the clock report and the views check passed on the same build. `signoff run --release` on the same build and commit also passed (29 checks passed, 5 not applicable). The runs and the views are recorded in `runs/full-6.rst`, `runs/views-1.rst` and `runs/release-1.0.rst`. Its workload power, 132.2 mW, is above the goal that release 1.1 set.

Release 1.0 is rebuilt with `git checkout v1.0` (commit ce80afd) and `make signoff` from an empty build folder.

## RTL freeze

The RTL is frozen at commit 6aeef79, whose `rtl/` the whole run of full-4 read. The outline measured on that run is 413.964 µm by 105.030 µm, a die area of 43,478.6 µm², with a core of 411.804 µm by 102.870 µm (42,362.3 µm²). A later RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.

Two changes have been made since. For a review finding on the STATUS crossing, ACTIVE_SET and LOADED cross to `pclk` as one word held by a handshake (run rtl-1, commit 222a5b7). The bench, the reset simulation and a directed STATUS test pass on it, and full-6 and full-6d are built from it. For the power goal of release 1.1, whose reason is the split in `runs/power-1.rst`, the memory clock gates were added (commit 7c7a403, review findings G1 and M1 to M14), and full-7, full-7b and full-7c are built from them.

## Status

The design is signed off at release 1.2 on release-1, built from a clean checkout, by the whole `signoff` run and its release run (above). The figures in this README come from the runs of eco-1 at commits 80e1901 (the ECO, the first whole run, the team scripts) and 94e3f65 (the second whole run), which release-1 at commit 18cd0e7 repeats (`runs/release-1.2.rst`), apart from those that name full-4, full-6, full-6d or full-7c. These limits of what was checked, and weaknesses found, stand open for the chip team:
- The first whole run of release-1 was killed for memory beside the release run and the team scripts, and passed when run again alone. `make signoff` now runs the two sign-off runs one after the other, as eco-1's were, and that order was not run again in full.
- Of the five mutants that survive on release 1.2's RTL, four lie in logic that release 1.1 already had (the forward transform's rounding limit, the fold's low sum, the even-sample frame counter's reset value and the intake's tag register). They are examined in `runs/mutants-3.rst`: three change no output (two proved, one by a bounded proof of 300 cycles), and the frame counter's reset value shows only at `out_d0` with `out_vld` low, where the specification gives no value.
- The DRC deck runs on 93 of the die's 462 windows in each draw. On eco-1, whose GDS equals release-1's apart from dates, the sign-off draw and 14 extra draws passed, and together they covered 370 of the 462 windows, so 92 were never checked (`runs/eco-1.rst`). The grid script that made the faulty via of release 1.1 is frozen and unchanged, so the finish ECO still removes such vias afterwards. `make cut-search` finds no V6 to V8 cut outside its metals in eco-1's GDS, and it fails on full-7b's, which holds the four cuts. Release 1.0, whose grid is the same, is likely to hold the same fault, and its GDS was not searched.
- The sign-off tool once failed to start one of its own bench scripts in the mutation check (`Text file busy`) while the machine was loaded and the check ran at eight cores, so CI runs that check at four.
- The ECO's detailed routing works over the whole die, takes about 28 minutes and peaks at 44 to 46.5 GB on this 47 GB machine, so nothing else can run beside it.
- The SRAM macros have typical-only timing views, so the slack of paths through them, their power and the drop are estimates. The power activity comes from a simulation without cell delays, so glitch power is left out.
- `clk_core` skew at SS is 3.4 ps inside its limit, and the ECO left it unchanged, so a change to the tree's routing needs the clock report again.
- The route ECO's last estimate of slack, from global-routing parasitics after its second detailed routing, read -22.3 ps of hold where sign-off reads +5.7 ps, so that estimate does not judge the routed block.
- The claim that each memory clock pin arrives within about 10 ps of its head's registers is not shown head by head (review finding M6). The route ECO's balancing skips the memory gates at head level and takes a buffer's delay step for them, and the heads are split before the memory gates move to their pins (M9, M10). Neither showed in full-7c, whose memory pins arrive 26 ps or more before the latest sink.
- `make memory-gates` probes the macros' clock pins by name, so it runs on the RTL only.
- On release 1.1's RTL, four of the 30 mutants and four of the 20 in control logic survive, within their limits, the same as in release 1.0. The four drawn over all modules were examined in `runs/mutants-2.rst`: two are proved by SAT to change no output, and two change nothing that the specification defines. The four in control logic (`snap_request`, the intake read's `hold_q` and `read`, and the forward transform's `tag_hold`) were examined by port traces on the mutated design and, for `tag_hold`, a bounded proof (`tests/mutants/evidence.sh`). None changes an output that the specification defines, so the testbench has no check for them (`doc/verification.rst`).
- The scan stitch connects `scan_in` after the flow has buffered the ports, and the route ECO adds the missing port buffers (`scan_in[13]`, `scan_in[15]`, `scan_en`).

Closed:
- The specification (`doc/spec.rst` with its clocking, insertion budget and power grid, `doc/interface.rst`), the review table (`doc/design_review.rst`), the verification plan (`doc/verification.rst`) and the integration notes (`doc/integration.rst`).
- The bit-accurate model (`model/`) and its test cases (`tests/cases/`).
- The RTL of every unit with all 19 macros, and the self-checking bench with its stop checks.
- The STATUS crossing (`runs/rtl-1.rst`, `make status-read`).
- `clk_core` insertion and skew at SS, TT and FF (DR9, DR10), the static drop (DR11), the pclk tree, the port buffers and the route ECO (`runs/cts-3.rst`, `runs/ir-2.rst`, `runs/full-6.rst`).
- The hand-off views and their check (`make views`, `make views-check`, `runs/views-1.rst`).
- The memory clock gates and the power goal of release 1.1 (`runs/power-1.rst`, `runs/release-1.1.rst`, `make memory-gates`, review findings G1 to G4 and M1 to M14).
- STATUS.OUT_SATURATED: its specification, the patch, its testbench and model cases, the review (S1 to S7) and the ECO (`runs/eco-1.rst`), whose whole sign-off run passes.

## Use

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with NumPy, `patch` and `rsync`.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`): the four-state reset simulation and the memory-gate testbench on the patched RTL, `signoff run signoff/auckland_tic_eco.toml --only lock,design,bench,coverage,mutants` with release 1.2's bench on the patched RTL, `make locked-bench` (the goals, among them the outline, are judged by the whole run), the flow through placement of the frozen design, `signoff run --early` on the placed database and the floorplan check |
| `make eco-rtl`, `make eco-synth` | release 1.2's RTL, a copy of `rtl/` with `eco/out_saturated.patch` applied, under `build/eco/rtl`, and its bench, a copy of `tb/auckland_tic_tb.v` with `eco/auckland_tic_tb.patch` applied, under `build/eco/tb`, and its synthesis with the flow's settings under `build/eco/flow` |
| `make eco` | release 1.1's database from the frozen scripts when it is missing, then the ECO (`eco/eco.tcl`) on it, the final report and the GDS, under `build/flow/results/asap7/auckland_tic/eco` |
| `make eco-function` | `signoff run` of the ECO configuration with `--only lock,design,bench,coverage,mutants` |
| `make locked-bench` | `signoff run --only lock,design,bench` of release 1.1's bench and its nine runs, unchanged, on the patched RTL, with a design file and configuration made under `build/eco` |
| `make cases` | regenerates the twiddle table and the test cases from the model |
| `make memory-gates` | edges on the twelve gated memory clock pins while streaming, in host accesses, a set switch, stops, resets and shift; fails on an edge without its enable or an enabled edge missing |
| `make status-read` | STATUS reads back to back across forced set switches, with the synchronizers' bits skewed; fails on a mixed or stale set |
| `make synth`, `make place`, `make cts`, `make route`, `make finish` | the flow by stage, under `build/flow` |
| `make timing-report REPORT_STAGE=3_place` | worst slack at each corner and the worst setup path into each unit, for a stage's database |
| `make picture`, `make layout-picture` | draw `runs/placed.png` from the placed database and `runs/layout.png` from the final GDS |
| `make scan-flush`, `make clock-report` | scan shift through every chain of the final netlist, and insertion, skew, gated share, SLVT share and utilization of the routed database at SS, TT and FF |
| `make views`, `make views-check` | the hand-off views under `build/views` (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, pin order), and their check against the netlist with its SPEF and against the database; `signoff` does not judge a block's Liberty against its layout, so this check is the only one of it |
| `make cut-search` | V6 to V8 cuts of the final GDS that stand outside the metal below or above them |
| `make block-picture` | draw `runs/block.png` from the final database: macros, units, regional gates and the clock trunk |
| `make drc-draws` | 14 more draws of the DRC deck's windows on the final GDS (`DRC_SEEDS`, default 1 to 14), three at a time, each into `build/signoff/drc_seedN`; `flow/drc_windows.py` counts the distinct windows over them and the whole run's draw |
| `make signoff` | release 1.2: the flow to GDS and the ECO, the team scripts (reset simulation, memory-gate testbench and locked bench on the patched RTL, scan flush, clock report, views check, mirrored drop, cut search) and the whole `signoff` run and the release run of the ECO configuration; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make signoff-1.1` | release 1.1's team scripts and whole run on the frozen design, with `signoff/auckland_tic.toml` |

The team scripts read release 1.2's patched RTL and ECO database. `RTL=rtl FINAL=build/flow/results/asap7/auckland_tic/base FINAL_TARGET=finish` points them at release 1.1's.

The flow keeps its results while the content of its inputs is unchanged, so a new checkout resumes where the last run stopped.
