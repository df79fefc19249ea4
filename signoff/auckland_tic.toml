include = ["signoff/auckland_tic.limits.toml", "signoff/auckland_tic_common.toml"]
# a flat block of about 130,000 cells needs longer than the default time-outs
patience = 3
design = "build/signoff/design_1000.json"

# release 2.0 at 1.0 GHz: the fast clocks at 1000 ps, and the crossings bounded to one fast period in both modes
[[mode]]
name = "func"
sdc = ["constraints/auckland_tic_func.sdc"]
vars = { FAST_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/auckland_tic_shift.sdc"]
vars = { FAST_PERIOD_PS = "1000" }

# the same netlist, database and GDS as signoff/auckland_tic_1100.toml, which judges them at 1.1 GHz
[files]
synth = "build/flow/results/asap7/auckland_tic/base/1_2_yosys.v"
odb = "build/flow/results/asap7/auckland_tic/base/6_final.odb"
gds = "build/flow/results/asap7/auckland_tic/base/6_final.gds"

# workload power at TT, the project's own goal since release 1.1, since four copies go on the chip
[[goal]]
figure = "power_mw"
max = 115.0
