source $::env(FUNC_SDC)

# scan_en and test_mode stay free in the flow so that the shift paths get hold repair.
unset_case_analysis [get_ports {scan_en test_mode}]
# the scan ports and test controls are timed at 100 MHz in the shift mode, so the flow checks only their hold at the fast clocks' period.
set_false_path -setup -from [get_ports {scan_en test_mode scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
