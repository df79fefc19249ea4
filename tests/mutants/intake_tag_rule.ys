read_verilog rtl/tic_reset_sync.v rtl/tic_reset_pipe.v rtl/tic_sync.v rtl/tic_intake_read.v rtl/tic_intake_scale.v rtl/tic_clock_gate.v rtl/tic_clock_ctrl.v tests/mutants/intake_tag_rule.v
hierarchy -top intake_tag_rule
proc
flatten
async2sync
opt -fast
opt_clean
sat -verify -prove bad 1'b0 -prove-skip 8 -set-at 1 rst_core_n 0 -set-at 2 rst_core_n 0 -set-at 3 rst_core_n 0 -set-at 4 rst_core_n 0 -set-at 5 rst_core_n 0 -seq 300 -timeout 1200 intake_tag_rule
