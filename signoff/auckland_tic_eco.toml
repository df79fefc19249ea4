include = ["signoff/auckland_tic.limits.toml", "signoff/auckland_tic_common.toml"]
name = "auckland_tic-eco"
# a flat block of about 130,000 cells needs longer than the default time-outs
patience = 3
# release 1.1's RTL with the output-saturation patch, copied by make eco-rtl
design = "eco/design.json"

[files]
synth = "build/eco/flow/results/asap7/auckland_tic/base/1_2_yosys.v"
odb = "build/flow/results/asap7/auckland_tic/eco/6_final.odb"
gds = "build/flow/results/asap7/auckland_tic/eco/6_final.gds"

[[extra_bench]]
top = "out_saturated_tb"
files = ["eco/out_saturated_tb.v"]
plusargs = ["+test=odd", "+test=even", "+test=workload", "+test=reset_core", "+test=reset_adc", "+test=reset_apb"]

[frozen]
start = "build/flow/results/asap7/auckland_tic/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.2 is an ECO on release 1.1's final database"
