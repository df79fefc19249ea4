set_units -time ps -capacitance fF

# speed grade: the fast clocks' period in ps, 909 at 1.1 GHz or 1000 at 1.0 GHz, from the environment variable
# FAST_PERIOD_PS that the sign-off mode and the flow set; the crossings' bound is one fast period
set fast_period $::env(FAST_PERIOD_PS)

# clocks
create_clock -name clk_core -period $fast_period [get_ports clk_core]
create_clock -name clk_adc -period $fast_period [get_ports clk_adc]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_adc}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_adc}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# scan_en and test_mode are tied low by the chip outside test, so functional mode holds them at 0.
set_case_analysis 0 [get_ports scan_en]
# test_mode low lets the reset synchronizers and their asynchronous clears act.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they carry twice the margin of the cells
set memories [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_64x64 */fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set adc [at_mean_arrival clk_adc]
set apb [at_mean_arrival pclk]

# converter inputs
set_input_delay {*}$adc -max 450 [get_ports {adc_d0[*] adc_d1[*]}]
set_input_delay {*}$adc -min 0 [get_ports {adc_d0[*] adc_d1[*]}]

# corrected samples and run
set_output_delay {*}$core -max 400 [get_ports {out_d0[*] out_d1[*] out_vld}]
set_output_delay {*}$core -min 0 [get_ports {out_d0[*] out_d1[*] out_vld}]
set_input_delay {*}$core -max 550 [get_ports run]
set_input_delay {*}$core -min 0 [get_ports run]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan ports
# chains 0 to 13 shift on clk_core, chain 14 on clk_adc and chain 15 on pclk
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 14 ? $core : ($chain == 14 ? $adc : $apb)}]
    set_input_delay {*}$clock -max 4500 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max 5000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# resets
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$adc 0 [get_ports rst_adc_n]
set_input_delay {*}$apb 0 [get_ports apb_presetn]
# each reset asserts asynchronously and is released through a two-flop synchronizer in every domain it reaches, so it is bounded to one fast period and has no hold check.
set_max_delay $fast_period -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n apb_presetn}]

# clk_adc and clk_core
# the intake fifo words are qualified by gray pointers through two-flop synchronizers, so the crossing is bounded to one period without a hold check.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
# the gray read pointer and the core reset reach clk_adc through two-flop synchronizers.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# pclk and clk_core
# commands cross by a four-phase handshake through a synchronizer, with opcode and data held stable by it.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# acknowledge and status cross through synchronizers, and read data is held until the next command.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
