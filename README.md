# auckland-tic

auckland-tic is the time-interleaved ADC correction block of a four-channel oscilloscope acquisition chip, one copy per input. Two 10-bit sub-converters sample at 1 GS/s each, interleaved. The block removes their offsets, equalizes the 2 GS/s stream with a symmetric FIR, corrects the odd sub-converter's frequency response against the even one through a 256-point forward and a folded 128-point inverse transform, and returns two corrected 12-bit samples per 1.0 GHz core cycle. It is one flat level, `auckland_tic`, in ASAP7 with 19 SRAM macros, built with OpenROAD-flow-scripts and the hooks in `flow/`.

![placed layout](runs/placed.png)

## Targets and results

Figures from commit FIGURES_COMMIT unless a row says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput | at least 2.0 samples per cycle | 2.0 | bench, `workload` |
| Latency, port to port | at most 520 cycles | 402 | bench, every run |
| Latency across reset, restart and set switch | equal | equal (spread 0) | bench, every run |
| Image spur after correction (workload case) | | -87.4 dBc, from -38.8 dBc | model, `tests/cases/workload/info.txt` |
| Cells | about 50,000 planned, 150,000 synthesized at most | 128,348 after synthesis | synth-3 |
| Setup slack at SS, placed | 0 ps (placement within 50 ps) | open | see `runs/runs.rst` |
| Insertion delay and skew, both fast clocks | 350 ps and 80 ps | not yet built | |
| clk_core flops behind a regional gate | at least 90% | not yet measured | |
| SLVT share of cells | at most 32% | not yet measured on a placed design | |
| Static IR drop per rail | at most 3% | not yet run | |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-accurate model and its cases, the RTL of every unit with all 19 macros, and the self-checking bench, which passes all nine runs under `signoff` (lock, design, bench, coverage and goals). The four-state reset simulation passes.

Open: mutants catch 24 of 30 over all modules against 26 (listed in `signoff/pending` with the survivors' reasons). The block is about 2.6 times the planned 50,000 cells after the transforms were changed to radix 2² (`runs/synthesis-size.rst`). Placement timing, clock tree, routing and the whole sign-off run are the next work. The design is not signed off.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants,goals`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make cases` | regenerates the twiddle table and the test cases from the model |
| `make place`, `make route`, `make finish` | the flow by stage, under `build/flow` |
| `make signoff` | the flow to GDS and the whole `signoff` run |

`build/` is a link to a folder under `/var/cache` on the development machine and is created by the flow elsewhere.
