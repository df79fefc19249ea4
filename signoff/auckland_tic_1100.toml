include = ["signoff/auckland_tic_1100.limits.toml", "signoff/auckland_tic_common.toml"]
name = "auckland_tic_1100"
# a flat block of about 130,000 cells needs longer than the default time-outs
patience = 3
design = "design.json"

# release 2.0 at 1.1 GHz: the fast clocks at 909 ps, and the crossings bounded to one fast period in both modes
[[mode]]
name = "func"
sdc = ["constraints/auckland_tic_func.sdc"]
vars = { FAST_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/auckland_tic_shift.sdc"]
vars = { FAST_PERIOD_PS = "909" }

# the same netlist, database and GDS as signoff/auckland_tic.toml, which judges them at 1.0 GHz
[files]
synth = "build/flow/results/asap7/auckland_tic/base/1_2_yosys.v"
odb = "build/flow/results/asap7/auckland_tic/base/6_final.odb"
gds = "build/flow/results/asap7/auckland_tic/base/6_final.gds"
