include = ["signoff/auckland_tic.limits.toml", "signoff/auckland_tic_common.toml"]
# a flat block of about 130,000 cells needs longer than the default time-outs
patience = 3
design = "design.json"

[files]
synth = "build/flow/results/asap7/auckland_tic/base/1_2_yosys.v"
odb = "build/flow/results/asap7/auckland_tic/base/6_final.odb"
gds = "build/flow/results/asap7/auckland_tic/base/6_final.gds"
