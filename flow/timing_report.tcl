source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

# the flow constraints, with the tree built after the clock stage
if {[string index $::env(REPORT_STAGE) 0] >= 4} { set ::clock_tree_built 1 }
source $::env(FLOW_SDC)
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

# worst slack at each corner
foreach corner {slow fast} {
    foreach delay {max min} {
        set path [worst_path -path_delay $delay -corner $corner]
        if {$path eq ""} { utl::error FLW 990 "timing_report: no $delay path at $corner" }
        puts [format "corner %s %s: worst slack %.1f ps at %s" $corner $delay [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
report_tns -digits 1

# worst setup path into each unit
foreach unit {u_intake u_equalizer u_fft u_correction u_ifft u_output u_snapshot u_regs u_core_ctrl u_clock_ctrl} {
    set pins [get_pins -quiet ${unit}.*/D]
    if {[llength $pins] == 0} continue
    set path [worst_path -to $pins -path_delay max -corner slow]
    if {$path eq ""} continue
    puts [format "%s: worst %.1f ps from %s to %s" $unit [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
