# auckland-tic

auckland-tic is the time-interleaved ADC correction block of a four-channel oscilloscope acquisition chip, one copy per input. Two 10-bit sub-converters sample alternately. The block removes their offsets, equalizes the interleaved stream with a symmetric FIR, corrects the odd sub-converter's frequency response against the even one through a 256-point forward and a folded 128-point inverse transform, and returns two corrected 12-bit samples per core cycle. It is one flat level, `auckland_tic`, in ASAP7 with 19 SRAM macros, built with OpenROAD-flow-scripts and the hooks in `flow/`.

Release 2.0 is the 1.1 GHz speed grade: `clk_core` and `clk_adc` at 909 ps, 2.2 GS/s out, with the function of release 1.2 (the STATUS bit OUT_SATURATED now in `rtl/`). One database is to be signed off at 1.1 GHz (`signoff/auckland_tic_1100.toml`) and at 1.0 GHz (`signoff/auckland_tic.toml`).

![release 1.2's final database: macros in blue along the north and south edges, each unit's cells in its colour, the regional gates and memory gates in red, and the clock trunk in yellow from the clk_core pin at the west edge](runs/block.png)

The picture is release 1.2's build (eco-1). Release 2.0 has no routed build yet.

## Targets and results

Release 2.0 at 1.1 GHz. Each result names its run; `runs/runs.rst` gives each run's commit.

| Target | Limit | Release 2.0 | Run |
|---|---|---|---|
| Throughput | 2.0 samples per cycle | 2.0 | f20-1, sign-off `bench` |
| Latency, port to port, equal in every run | at most 520 cycles | 404 in every run | f20-1, sign-off `bench` |
| Mutants, all and control logic | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | f20-1, sign-off `mutants` |
| Coverage of lines and branches | 90% | 92.2% and 92.4% | f20-1, sign-off `coverage` |
| Setup slack at 909 ps, SS | 0 ps | not yet routed | |
| Power, workload | at most 126.5 mW (1.1 GHz), 115 mW (1.0 GHz) | not yet routed | |
| Static drop, worst bump offset and mirrored | at most 2.5% per rail | not yet routed | |
| Clock insertion and skew, both fast clocks | at most 350 ps and 80 ps | not yet routed | |

## Status

Release 2.0 is not signed off. The RTL with the output-saturation change folded in, the locked bench with its twelve runs, and the constraints by grade are in place, and the function checks pass at 1.1 GHz (f20-1). Placement, routing and sign-off at 909 ps are open. Release 1.2 stands signed off at its commit. What each release left open is in its record under `runs/`.

## Releases

| Release | Commit | Record | Rebuild |
|---|---|---|---|
| 1.2, output saturation by ECO | 18cd0e7 | `runs/release-1.2.rst` | `make signoff-1.2` |
| 1.1, memory clock gates, 106.3 mW | 698581d | `runs/release-1.1.rst` | `make signoff-1.1` |
| 1.0 | ce80afd | `runs/release-1.0.rst` | `make signoff` in a checkout of ce80afd |

`make signoff-1.2` and `make signoff-1.1` check out their commit as a worktree under `build/` and run that commit's own `make signoff` there, in a build folder of its own. Release 1.2's ECO scripts, RTL patch and bench patch (`eco/`) are no longer at the head. They stay in its release commit, which is what `make signoff-1.2` builds.

## Use

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout's Python module and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`): the reset simulation, the memory-gate testbench, `signoff run --only lock,design,bench,coverage,mutants` at 1.1 GHz, the flow through placement at 909 ps, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make place`, `make cts`, `make route`, `make finish` | the flow by stage, under `build/flow`, at 909 ps |
| `make timing-report REPORT_STAGE=3_place` | worst slack at each corner and the worst setup path into each unit |
| `make signoff` | release 2.0: the flow to GDS, the whole runs at 1.1 and 1.0 GHz and the release run, one after the other, with the team scripts beside them; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make reset-x`, `make memory-gates`, `make status-read` | the reset simulation, the memory-gate testbench and the STATUS read testbench |
| `make scan-flush`, `make clock-report`, `make ir-mirrored`, `make cut-search` | the scan flush through all 16 chains, the clock report at SS, TT and FF, the drop of a mirrored copy, and grid cuts outside their metals, on the final database |
| `make views`, `make views-check` | the hand-off views under `build/views` and their check |
| `make design-1000` | the 1.0 GHz grade's design file, which `signoff/auckland_tic.toml` reads |
| `make signoff-1.2`, `make signoff-1.1` | the earlier releases, each from its own commit |

The flow keeps its results while the content of its inputs is unchanged, so a new checkout resumes where the last run stopped.
