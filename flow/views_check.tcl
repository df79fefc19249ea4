set dir $env(VIEWS_DIR)
set corner $env(VIEWS_CORNER)
set side $env(VIEWS_CHECK_SIDE)
set mode $env(VIEWS_CHECK_MODE)
set model_corner [expr {[info exists env(VIEWS_CHECK_MODEL_CORNER)] ? $env(VIEWS_CHECK_MODEL_CORNER) : $corner}]
set netlist $dir/auckland_tic.v
set result $env(VIEWS_CHECK_OUT)

# the block's ports, from the netlist view
set file [open $netlist]
set ports {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
        break
    }
}
close $file
if {![llength $ports]} { error "views_check: no port declarations in $netlist" }

if {$side eq "model"} {
    # one instance of the model, in a top with the block's ports
    read_liberty -max $dir/auckland_tic_$model_corner.lib
    read_liberty -min $dir/auckland_tic_${model_corner}_early.lib
    set wrapper [file rootname $result].v
    set file [open $wrapper w]
    puts $file "module auckland_tic_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $file "  $direction $range $name;"
    }
    puts $file "  auckland_tic u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design auckland_tic_top
} else {
    foreach lib $env(VIEWS_LIBS) { read_liberty $lib }
    read_verilog $netlist
    link_design auckland_tic
    read_spef $dir/auckland_tic_$corner.spef
}

# the model was written with the scan controls free, so both sides are timed so, at the 1.1 GHz grade the block is built for
set ::auckland_tic_corner $corner
read_sdc $dir/auckland_tic_${mode}_1100.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# the model's reset arcs are recovery checks at the synchronizers, from the clock at the block's pin
# the block's own bound ignores that latency, so both sides are compared on the recovery checks
unset_path_exceptions -setup -from [get_ports {rst_core_n rst_adc_n apb_presetn}]

# setup and hold slack at each input, clock to output at each output
proc arrival {port delay} {
    set path [find_timing_paths -to $port -path_delay $delay]
    if {$path eq ""} { return none }
    return [get_property [lindex [get_property $path points] end] arrival]
}

set file [open $result w]
foreach port $ports {
    lassign $port direction range name
    foreach bit [get_ports $name] {
        set bit_name [get_full_name $bit]
        if {$bit_name in {clk_core clk_adc pclk}} continue
        if {$direction eq "input"} {
            puts $file [join [list $bit_name setup [get_property $bit slack_max]] \t]
            puts $file [join [list $bit_name hold [get_property $bit slack_min]] \t]
        } else {
            puts $file [join [list $bit_name late [arrival $bit max]] \t]
            puts $file [join [list $bit_name early [arrival $bit min]] \t]
        }
    }
}
close $file
puts "views_check: $side, $mode at $corner, written to $result"
