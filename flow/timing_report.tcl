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

# endpoints under REPORT_SLACK (default 0 ps) by register group, with the worst path of each, for REPORT_GROUPS endpoints at most
if {[info exists ::env(REPORT_GROUPS)]} {
    set groups [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max [expr {[info exists ::env(REPORT_SLACK)] ? $::env(REPORT_SLACK) : 0}] -group_path_count $::env(REPORT_GROUPS) -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set group [regsub -all {\[[0-9]+\]} [regsub {/[^/]*$} $endpoint {}] {[*]}]
        set group [regsub {_reg.*$|\$_.*$} $group {}]
        set slack [get_property $path slack]
        if {![dict exists $groups $group]} {
            dict set groups $group [list 0 $slack [get_full_name [get_property $path startpoint]]]
        }
        lassign [dict get $groups $group] count worst start
        incr count
        if {$slack < $worst} { set worst $slack; set start [get_full_name [get_property $path startpoint]] }
        dict set groups $group [list $count $worst $start]
    }
    dict for {group info} $groups {
        lassign $info count worst start
        puts [format "group %8.1f ps %6d endpoints %s from %s" $worst $count $group $start]
    }
}
