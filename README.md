# auckland-tic

auckland-tic is the time-interleaved ADC correction block of a four-channel oscilloscope acquisition chip, one copy per input. Two 10-bit sub-converters sample at 1 GS/s each, interleaved. The block removes their offsets, equalizes the 2 GS/s stream with a symmetric FIR, corrects the odd sub-converter's frequency response against the even one through a 256-point forward and a folded 128-point inverse transform, and returns two corrected 12-bit samples per 1.0 GHz core cycle. It is one flat level, `auckland_tic`, in ASAP7 with 19 SRAM macros, built with OpenROAD-flow-scripts and the hooks in `flow/`.

![placed layout of full-2, units coloured from west to east: intake, equalizer, forward transform, correction, inverse transform, output](runs/placed.png)

## Targets and results

Each figure names the run that made it. `runs/runs.rst` gives each run's commit, and its record gives the tool's own lines. The layout figures come from full-3 (flow of commit 0b1fd6f with the routing settings of commit 6acfac6, RTL of commit 6aeef79) unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput | at least 2.0 samples per cycle | 2.0 | bench `workload`, commit 9a52d4e |
| Latency, port to port | at most 520 cycles | 404 | bench, every run, commit 9a52d4e |
| Latency across reset, restart and set switch | equal | equal, spread 0 | bench, every run, commit 9a52d4e |
| Image spur after correction | | -87.4 dBc, from -38.8 dBc | model, workload case |
| Cells | about 50,000 planned, at most 150,000 after synthesis | 125,411 after synthesis | full-1 |
| Setup slack at SS, placed | within 50 ps of the period | +0.1 ps | full-3 |
| Setup slack at SS after the tree | 0 ps | +0.1 ps (flow's figure, placement parasitics) | full-3 |
| Setup slack at SS at global routing | 0 ps | +0.3 ps (flow's figure, global-routing parasitics) | full-3 |
| Hold slack at FF, placed, before hold repair | | -14.1 ps | full-3 |
| Insertion delay, `clk_core` at SS | at most 350 ps | region means 472 to 505 ps after padding (tree stage, placement parasitics); 422 to 450 ps with unit guides in full-2 | full-3 |
| Utilization at the floorplan | 53% | 52.2% | full-3, floorplan check |
| Global routing overflow | none | 0 (74,780 in full-1 and 2,039 in full-2, both with unit guides) | full-3 |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 16 of 20 | `make function`, commit 9a52d4e |
| Coverage of lines and branches | 90% | passes | `make function`, commit 9a52d4e |

## Status

Closed:
- The specification (`doc/spec.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the verification plan (`doc/verification.rst`).
- The bit-accurate model (`model/`) and its test cases (`tests/cases/`).
- The RTL of every unit with all 19 macros, and the self-checking bench. `signoff run --only lock,design,bench,coverage,goals` passes.
- Constraints for the `func` and `shift` modes.
- Placement and global routing: placed setup slack at SS is +0.1 ps with a TNS of 0, global routing ends without overflow at +0.3 ps, and the floorplan check and `signoff run --early` pass (full-3).

Open:
- Mutants catch 25 of 30 over all modules against 26 (`signoff/pending`).
- Clock insertion is about 500 ps against 350 ps (DR9). A two-level trunk and gates split by x took the deepest region from 480 to 435 ps before padding in the guided placement. The trees below the gates take about 200 ps at SS, and without guides the snapshot's registers lie further from their gate.
- Detailed routing of full-3 had reached its second iteration (34,404 violations after the first) when this was handed in. The ECO stage, GDS, the clock report on a routed database, the scan flush of the final netlist, power, IR drop and the whole sign-off run in both modes have not been run on any routed database, so RTL freeze is not declared. The design is not signed off.

## Use

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`): the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants,goals`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make cases` | regenerates the twiddle table and the test cases from the model |
| `make synth`, `make place`, `make cts`, `make route`, `make finish` | the flow by stage, under `build/flow` |
| `make timing-report REPORT_STAGE=3_place` | worst slack at each corner and the worst setup path into each unit, for a stage's database |
| `make picture`, `make layout-picture` | draw `runs/placed.png` from the placed database and `runs/layout.png` from the final GDS |
| `make scan-flush`, `make clock-report` | scan shift through every chain of the final netlist, and insertion, skew, gated share, SLVT share and utilization of the routed database at SS, TT and FF |
| `make signoff` | the flow to GDS, the team scripts and the whole `signoff` run |

The flow keeps its results while the content of its inputs is unchanged, so a new checkout resumes where the last run stopped.
