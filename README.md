# auckland-tic

auckland-tic is the time-interleaved ADC correction block of a four-channel oscilloscope acquisition chip, one copy per input. Two 10-bit sub-converters sample at 1 GS/s each, interleaved. The block removes their offsets, equalizes the 2 GS/s stream with a symmetric FIR, corrects the odd sub-converter's frequency response against the even one through a 256-point forward and a folded 128-point inverse transform, and returns two corrected 12-bit samples per 1.0 GHz core cycle. It is one flat level, `auckland_tic`, in ASAP7 with 19 SRAM macros, built with OpenROAD-flow-scripts and the hooks in `flow/`.

![placed layout, units coloured from west to east: intake, equalizer, forward transform, correction, inverse transform, output](runs/placed.png)

## Targets and results

The bench and model figures come from commit 60733c0. The layout figures come from the run named, whose commit `runs/runs.rst` gives (place-2 is commit efdd366).

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput | at least 2.0 samples per cycle | 2.0 | bench, `workload` |
| Latency, port to port | at most 520 cycles | 403 | bench, every run |
| Latency across reset, restart and set switch | equal | equal, spread 0 | bench, every run |
| Image spur after correction | | -87.4 dBc, from -38.8 dBc | model, workload case |
| Cells | about 50,000 planned, at most 150,000 after synthesis | 128,367 after synthesis | synth-3 |
| Utilization at the floorplan | 53% | 53.0% | place-2, floorplan check |
| Setup slack at SS, placed | 0 ps after routing, within 50 ps at placement | -1025 ps (-651 ps without the reset fan-out) | place-2, open |
| Hold slack at FF, placed, before hold repair | 0 ps | -14.3 ps | place-2, open |
| SLVT share of cells | at most 32% | 11.0% | place-2 |
| clk_core registers behind a regional gate | at least 90% | 95.7% | clock report on the floorplan of place-2 |
| Insertion delay and skew, both fast clocks | 350 ps and 80 ps | stock tree only: clk_core 632 ps and 177 ps, clk_adc 165 ps and 29 ps; the planned trunk is not built | cts-0 |
| Static IR drop per rail | at most 3% | not run | |

## Status

Closed:
- The specification (`doc/spec.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the verification plan (`doc/verification.rst`).
- The bit-accurate model (`model/`) and its nine test cases (`tests/cases/`).
- The RTL of every unit with all 19 macros, and the self-checking bench. `signoff run --only lock,design,bench,coverage,goals` passes: all nine runs, coverage of lines and branches, throughput, latency and latency spread.
- Constraints for the `func` and `shift` modes. `signoff run --early` on the placed database passes (lock, placement, constrained, exceptions, sdc).
- The flow through placement: floorplan by query, pins on the west and east edges, power grid up to M9, scan flops swapped and stitched into 16 chains, regional gates and ungated branches at their trunk taps, and each unit guided to its column. The floorplan check passes.
- The four-state reset simulation (`make reset-x`) and the scan flush of all 16 chains (`make scan-flush`), the latter run on the first scan-stitched placement only.

Open:
- Mutants catch 24 of 30 over all modules against 26. The survivors and their reasons are in `signoff/pending`.
- Placed setup timing misses the period by 1,025 ps (`runs/place-2.rst`). The two causes found there, the reset fan-out and the intake's start decision, are fixed in the RTL but not yet placed again. The equalizer's byte products follow at -599 ps and are not yet addressed. Global routing overflows (20,372).
- The block is about 2.6 times the planned 50,000 cells even after the transforms became radix 2² (`runs/synthesis-size.rst`).
- The clock trunk and trees, routing, GDS, the clock report on a routed database (`flow/clock_report.tcl`), power, IR drop and the whole sign-off run have not been done. The design is not signed off.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`): the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants,goals`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make cases` | regenerates the twiddle table and the test cases from the model |
| `make synth`, `make place`, `make route`, `make finish` | the flow by stage, under `build/flow` |
| `make picture` | draws `runs/placed.png` from the placed database |
| `make signoff` | the flow to GDS, the team scripts and the whole `signoff` run |

The flow keeps its results while the content of its inputs is unchanged, so a new checkout resumes where the last run stopped.
