source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)

# instances of the start database, written by the ECO session
set file [open $::env(ECO_START_REGISTERS)]
foreach name [split [string trim [read $file]] "\n"] {
    set start($name) 1
}
close $file

# endpoints whose cones change: every register of the patched units that the start lacks, the read data of STATUS
# bit 22, and bit 12 of the output buffer's write data, which carries frame A's clip flag
# synthesis keeps one of two equal registers under either name, so elsewhere a name the start lacks is only a rename
set added {}
set endpoints {}
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[info exists start($name)] || [regexp {^fake} [get_property $register ref_name]]} continue
    if {![regexp {^u_(output|core_ctrl|regs)\.} $name]} {
        utl::info FLW 945 "eco_cones: $name is not in the start, but outside the patched units; not copied"
        continue
    }
    if {![string match DFF* [get_property $register ref_name]]} {
        utl::error FLW 940 "eco_cones: new register $name is a [get_property $register ref_name]"
    }
    lappend added $register
    lappend endpoints [get_pins -of_objects $register -filter "direction == input && lib_pin_name != CLK"]
}
foreach register [all_registers -cells] {
    if {[regexp {^u_regs\.prdata_q\[22\]} [get_full_name $register]]} {
        lappend endpoints [get_pins -of_objects $register -filter "direction == input && lib_pin_name != CLK"]
    }
}
lappend endpoints [get_pins {u_output.u_buffer.u_rf/wdata_in[12]}]
set endpoints [concat {*}$endpoints]
if {[llength $added] == 0 || [llength $endpoints] < [llength $added] + 2} {
    utl::error FLW 941 "eco_cones: [llength $added] new registers and [llength $endpoints] endpoints"
}

# the cones, up to registers, macros and ports
foreach register [all_registers -cells] {
    set sequential([get_full_name $register]) 1
}
set cone {}
foreach cell [get_fanin -to $endpoints -flat -only_cells] {
    if {[get_full_name $cell] eq "" || [info exists sequential([get_full_name $cell])] || [regexp {^fake} [get_property $cell ref_name]]} continue
    lappend cone $cell
}
foreach cell $cone {
    set in_cone([get_full_name $cell]) 1
}
foreach register $added {
    set in_cone([get_full_name $register]) 1
}

# the patch as lines for the ECO session: cells, their pins' nets, and each net's driver outside the cone
set out [open $::env(ECO_CONES) w]
set nets {}
foreach cell [concat $added $cone] {
    set kind [expr {[lsearch -exact $added $cell] >= 0 ? "register" : "cell"}]
    puts $out [list $kind [get_full_name $cell] [get_property $cell ref_name]]
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_property $pin lib_pin_name] eq "CLK" && $kind eq "register"} continue
        puts $out [list pin [get_full_name $cell] [get_property $pin lib_pin_name] [get_full_name $net]]
        lappend nets [get_full_name $net]
    }
}
foreach pin $endpoints {
    set cell [get_cells -of_objects $pin]
    if {[info exists in_cone([get_full_name $cell])]} continue
    set net [get_nets -of_objects $pin]
    puts $out [list endpoint [get_full_name $cell] [get_property $pin lib_pin_name] [get_full_name $net]]
    lappend nets [get_full_name $net]
}
foreach name [lsort -unique $nets] {
    set net [get_nets $name]
    set ports [get_ports -quiet -of_objects $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $ports] > 0 && [get_property [lindex $ports 0] direction] eq "input"} {
        puts $out [list net $name port [get_full_name [lindex $ports 0]]]
    } elseif {[llength $drivers] != 1} {
        utl::error FLW 942 "eco_cones: net $name has [llength $drivers] drivers"
    } elseif {[info exists in_cone([get_full_name [get_cells -of_objects $drivers]])]} {
        puts $out [list net $name internal]
    } else {
        puts $out [list net $name driver [get_full_name [get_cells -of_objects $drivers]] [get_property $drivers lib_pin_name]]
    }
}

# each new register's clock: the registers of the start on the same clock net
foreach register $added {
    set clock [get_nets -of_objects [get_pins -of_objects $register -filter "lib_pin_name == CLK"]]
    set siblings {}
    foreach pin [get_pins -quiet -of_objects $clock -filter "direction == input"] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[info exists start($name)]} { lappend siblings $name }
    }
    if {[llength $siblings] == 0} {
        utl::error FLW 943 "eco_cones: no register of the start shares the clock of [get_full_name $register]"
    }
    puts $out [list clock [get_full_name $register] [get_full_name $clock] $siblings]
}
close $out
utl::info FLW 944 "eco_cones: [llength $added] new registers, [llength $cone] cone cells, [llength $endpoints] endpoints"
