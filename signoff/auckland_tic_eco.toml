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

[frozen]
start = "build/flow/results/asap7/auckland_tic/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = [
    # the old cone of STATUS read data bit 22, which the new cone replaces and which then drives nothing
    "_167740_", "_167741_", "_167742_", "_167743_",
    # the ten new registers, each a new sink on an existing leaf of its clock
    "u_core_ctrl.sticky[5]$_SDFF_PN0_",
    "u_output.buffered_clip$_DFF_P_",
    "u_output.sample_even_clip$_DFF_P_",
    "u_output.sample_odd_clip$_DFF_P_",
    "u_output.saturated$_SDFF_PN0_",
    "u_output.u_round_a.clip$_DFF_P_",
    "u_output.u_round_b.clip$_DFF_P_",
    "u_regs.cmd_clear[5]$_SDFFE_PN0P_",
    "u_regs.status_synchronizer.meta_q[11]$_DFF_P_",
    "u_regs.status_synchronizer.sync_q[11]$_DFF_P_",
]
reason = "release 1.2 is an ECO on release 1.1's final database: four gates of the replaced read-data cone are removed, and the ten registers of the patch are new clock sinks"

# the patch's own bound: twice the specification's estimate of 120 cells from the patched synthesis
[[goal]]
figure = "cells_added"
max = 240
