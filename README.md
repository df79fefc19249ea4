# auckland-tic

auckland-tic is the time-interleaved ADC correction block of a four-channel oscilloscope acquisition chip, one copy per input. Two 10-bit sub-converters sample at 1 GS/s each, interleaved. The block removes their offsets, equalizes the 2 GS/s stream with a symmetric FIR, corrects the odd sub-converter's frequency response against the even one through a 256-point forward and a folded 128-point inverse transform, and returns two corrected 12-bit samples per 1.0 GHz core cycle. It is one flat level, `auckland_tic`, in ASAP7 with 19 SRAM macros, built with OpenROAD-flow-scripts and the hooks in `flow/`.

![the final database of full-6d: macros in blue along the north and south edges, each unit's cells in its colour (intake orange, equalizer yellow, forward transform green, correction blue, inverse transform violet, output assembly and registers pink), the regional gates and their copies in red, and the clock trunk in yellow from the clk_core pin at the west edge](runs/block.png)

## Targets and results

Each figure names the run that made it, and `runs/runs.rst` gives each run's commit. full-6 is the build of commit eae3e4a (RTL with the STATUS handshake, the clock structure of `runs/cts-3.rst`, the grid of `runs/ir-2.rst`) through detailed routing. full-6d is the same routed database with the route ECO of commit 9eda3ef, which balances the clock, repairs the ports, slew and hold, and routes the block again from its guides (`runs/full-6.rst`). full-4 is the first full pass (`runs/full-4.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput | at least 2.0 samples per cycle | 2.0 | full-6d sign-off, bench `workload` |
| Latency, port to port | at most 520 cycles | 404 | full-6d sign-off, every bench run |
| Latency across reset, restart and set switch | equal | equal, spread 0 | full-6d sign-off |
| Image spur after correction | | -87.4 dBc, from -38.8 dBc | model, workload case |
| Cells | about 125,000 after synthesis at `EQ_TAPS` 7 (planned 50,000), at most 150,000 | 126,890 after synthesis, 134,255 routed | full-6 synthesis, full-6d clock report |
| Insertion delay, `clk_core` | at most 350 ps | 328.2 ps at SS, 264.7 at TT, 233.7 at FF (latest sink), from 579.8 ps at SS (full-4) | full-6d, clock report on the final database |
| Skew, `clk_core` | at most 80 ps | 78.8 ps at SS, 68.2 at TT, 65.1 at FF (latest late arrival less earliest early one), from 166.9 ps at SS (full-4) | full-6d, clock report |
| Insertion delay and skew, `clk_adc` | at most 350 and 80 ps | 135.6 and 30.4 ps at SS | full-6d, clock report |
| `run` enable into every gate copy | one cycle | worst setup slack +339.6 ps at SS | full-6d, clock report |
| `clk_core` flops behind a regional gate | at least 90% | 95.6% (13,990 of 14,635) | full-6d, clock report |
| SLVT share of cells | at most 32% | 13.2% | full-6d, clock report |
| Utilization | 53% at the start | 52.5% at the floorplan, 58.3% routed | full-6 floorplan check, full-6d clock report |
| Outline | 413.964 by 105.030 µm, at most 43,478.7 µm² | 43,478.6 µm² | full-6d sign-off `goals` |
| Static IR drop, worst bump offset | at most 3% per rail, 2.5% for the block | VDD 2.23%, VSS 2.04%, from 8.93% and 7.28% (full-4); a copy mirrored about x 2.09% and 2.13% | full-6d sign-off `ir`, `make ir-mirrored` |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | full-6d sign-off `mutants` |
| Coverage of lines and branches | 90% | 92.1% and 92.0% | full-6d sign-off `coverage` |
| Setup slack, `func` and `shift` | 0 ps | +5.3 ps (worst over SS, TT and FF) | full-6d sign-off `slack` |
| Hold slack, `func` and `shift` | 0 ps | +6.6 ps (worst over SS, TT and FF) | full-6d sign-off `slack` |
| Power, workload | at most 115 mW (the project's goal for release 1.1) | 132.2 mW at TT in release 1.0; 106.27 mW in full-7 | full-6d sign-off `power`; full-7 `signoff run --only power` |
| DRC | no class beyond a stock block's | passes | full-6d sign-off `drc` |
| LVS and routing | clean | 0 opens of 135,473 nets, 0 rule markers | full-6d sign-off `lvs` and `routing` |
| Scan chains | every chain shifts | 16 chains, all pass | full-6d, `make scan-flush` |
| Hand-off views | model within tolerance of the netlist with its SPEF | within 0.16 ps at SS, TT and FF in both modes, against 2 ps; abstract and pin order as the database | views-3, `make views-check` |

## Release 1.0

Release 1.0 is commit ce80afd, tagged `v1.0`. Its build, full-6d, passed the whole `signoff` run at that commit with SIGNOFF PASS (28 checks passed, 6 not applicable), with `signoff/pending` empty. The four-state reset simulation, the scan flush, the clock report and the views check passed on the same build. `signoff run --release` on the same build and commit also passed (29 checks passed, 5 not applicable). The runs and the views are recorded in `runs/full-6.rst`, `runs/views-1.rst` and `runs/release-1.0.rst`, and `runs/signoff.csv` holds the whole run's figures.

## Release 1.1, in progress

Release 1.1 lowers the workload power with a clock gate on each coefficient set and on the write and read clocks of the output buffer and the even-sample delay (the specification's clocking and power sections, commit 7c7a403). Its first build, full-7, draws 106.27 mW at TT in the sign-off `power` check, against 132.15 mW for release 1.0 rebuilt, and its clock report at SS passes with 321.9 ps of insertion and 76.6 ps of skew (`runs/power-1.rst`). The whole sign-off run, the team scripts at every corner, the views and the extra DRC draws have not been run on it, so release 1.1 is not signed off and release 1.0 stands as the signed-off build.

Release 1.0 is rebuilt with `git checkout v1.0` (commit ce80afd) and `make signoff` from an empty build folder.

## RTL freeze

The RTL is frozen at commit 6aeef79, whose `rtl/` the whole run of full-4 read. The outline measured on that run is 413.964 µm by 105.030 µm, a die area of 43,478.6 µm², with a core of 411.804 µm by 102.870 µm (42,362.3 µm²). A later RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.

One change has been made since, for a review finding on the STATUS crossing: ACTIVE_SET and LOADED now cross to `pclk` as one word held by a handshake (run rtl-1, commit 222a5b7). The bench, the reset simulation and a directed STATUS test pass on it, and full-6 and full-6d are built from it.

## Status

The design is signed off at release 1.0, and `signoff/pending` has no rows. The figures in this README come from the runs at commit ce80afd, apart from the full-7 figures of release 1.1, which come from commit 7c7a403. These limits of what was checked, and weaknesses found, stand open for the chip team:
- The SRAM macros have typical-only timing views, so the slack of paths through them, their power and the drop are estimates.
- The DRC deck ran on 93 of the die's 462 windows, drawn by the run; `--seed` draws others.
- In release 1.0 the clock trunk's non-default rule asks for 0.064 µm spacing, below the LEF's 0.072 µm, and the routing check held those nets to the LEF's spacing (review finding C7 in `doc/design_review.rst`). From commit 7c7a403 the rule asks for 0.072 µm.
- Release 1.1 (full-7) is not signed off: the whole run has not read it, the route ECO estimated its worst hold slack at -22.3 ps, and the review of the memory gates and a testbench of their own are not yet done.
- Four of the 30 mutants and four of the 20 in control logic survive, within their limits. The four drawn over all modules were examined in `runs/mutants-2.rst`: two are proved by SAT to change no output, and two change nothing that the specification defines. The four in control logic (`snap_request`, the intake read's `hold_q` and `read`, and the forward transform's `tag_hold`) were examined after the release run by port traces on the mutated design and, for `tag_hold`, a bounded proof (`tests/mutants/evidence.sh`). None changes an output that the specification defines, so the testbench has no check for them (`doc/verification.rst`).
- `clk_core` skew at SS is 1.2 ps inside its limit, so a change to the tree's routing needs the clock report again.
- The scan stitch connects `scan_in` after the flow has buffered the ports, and the route ECO adds the missing port buffers (`scan_in[15]`, `scan_en`).

Closed:
- The specification (`doc/spec.rst` with its clocking, insertion budget and power grid, `doc/interface.rst`), the review table (`doc/design_review.rst`), the verification plan (`doc/verification.rst`) and the integration notes (`doc/integration.rst`).
- The bit-accurate model (`model/`) and its test cases (`tests/cases/`).
- The RTL of every unit with all 19 macros, and the self-checking bench with its stop checks.
- The STATUS crossing (`runs/rtl-1.rst`, `make status-read`).
- `clk_core` insertion and skew at SS, TT and FF (DR9, DR10), the static drop (DR11), the pclk tree, the port buffers and the route ECO (`runs/cts-3.rst`, `runs/ir-2.rst`, `runs/full-6.rst`).
- The hand-off views and their check (`make views`, `make views-check`, `runs/views-1.rst`).

## Use

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`): the four-state reset simulation, the memory-gate testbench, `signoff run --only lock,design,bench,coverage,mutants` (the goals, among them the outline, are judged by the whole run), the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make cases` | regenerates the twiddle table and the test cases from the model |
| `make memory-gates` | edges on the twelve gated memory clock pins while streaming, in host accesses, a set switch, stops, resets and shift; fails on an edge without its enable or an enabled edge missing |
| `make status-read` | STATUS reads back to back across forced set switches, with the synchronizers' bits skewed; fails on a mixed or stale set |
| `make synth`, `make place`, `make cts`, `make route`, `make finish` | the flow by stage, under `build/flow` |
| `make timing-report REPORT_STAGE=3_place` | worst slack at each corner and the worst setup path into each unit, for a stage's database |
| `make picture`, `make layout-picture` | draw `runs/placed.png` from the placed database and `runs/layout.png` from the final GDS |
| `make scan-flush`, `make clock-report` | scan shift through every chain of the final netlist, and insertion, skew, gated share, SLVT share and utilization of the routed database at SS, TT and FF |
| `make views`, `make views-check` | the hand-off views under `build/views` (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, pin order), and their check against the netlist with its SPEF and against the database; `signoff` does not judge a block's Liberty against its layout, so this check is the only one of it |
| `make block-picture` | draw `runs/block.png` from the final database: macros, units, regional gates and the clock trunk |
| `make signoff` | the flow to GDS, the team scripts (reset simulation, memory-gate testbench, scan flush, clock report, views check) and the whole `signoff` run; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |

The flow keeps its results while the content of its inputs is unchanged, so a new checkout resumes where the last run stopped.
