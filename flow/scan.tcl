set block [ord::get_db_block]

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 910 "scan: no master $name" }
    return $master
}

# the clock port behind a clock pin, through gates, buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set next "NULL"
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getName] in {CLK A}} {
                set next [$term getNet]
            }
        }
        set net $next
    }
    return ""
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 911 "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# a spot inside the core beside a port's pin
proc pin_location {block port} {
    set core [$block getCoreArea]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
    return [list $x $y]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

# the same file serves both hooks: after floorplan it swaps the flops, after global placement it stitches them
if {$scan_flops == 0} {

    # swap
    # only rising-edge flops without a reset have a scan twin, so reset synchronizers and falling-edge flops stay out
    set scan_enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [master_of SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    }
    utl::info FLW 912 "scan: $swapped flops swapped to SDFH"

} else {

    # stitch
    set domains {}
    set first_stages {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {$root eq ""} { utl::error FLW 913 "scan: [$inst getName] has no clock port" }
        dict lappend domains $root $inst
        set driver_root ""
        set data [[$inst findITerm D] getNet]
        if {$data ne "NULL"} {
            foreach term [$data getITerms] {
                if {[$term isOutputSignal] && [regexp {^(SDFH|DFF)} [[[$term getInst] getMaster] getName]]} {
                    set driver_root [clock_root [[$term getInst] findITerm CLK]]
                }
            }
        }
        if {[regexp {meta_q} [$inst getName]] || ($driver_root ne "" && $driver_root ne $root)} {
            lappend first_stages [$inst getName]
        }
    }
    foreach clock {clk_core clk_adc pclk} {
        if {![dict exists $domains $clock]} { utl::error FLW 914 "scan: no scan flops on $clock" }
    }
    if {[dict size $domains] != 3} { utl::error FLW 915 "scan: flops on clocks [dict keys $domains]" }

    # chains 0 to 13 are bands of clk_core, each running west along its lower half and back east along its upper half
    set chains {}
    set core [lsort -real -index 1 [lmap inst [dict get $domains clk_core] {
        list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }]]
    set count [llength $core]
    for {set band 0} {$band < 14} {incr band} {
        set members [lrange $core [expr {$band * $count / 14}] [expr {($band + 1) * $count / 14 - 1}]]
        set half [expr {[llength $members] / 2}]
        set lower [lsort -real -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set upper [lsort -real -increasing -index 2 [lrange $members $half end]]
        lappend chains [lmap item [concat $lower $upper] { lindex $item 0 }]
    }
    foreach clock {clk_adc pclk} {
        set members [lsort -real -index 1 [lmap inst [dict get $domains $clock] {
            list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
        }]]
        set half [expr {[llength $members] / 2}]
        set lower [lsort -real -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set upper [lsort -real -increasing -index 2 [lrange $members $half end]]
        lappend chains [lmap item [concat $lower $upper] { lindex $item 0 }]
    }

    # connect
    # scan_out is gated by scan_en so that it stays quiet, and untimed, in functional mode
    set scan_enable [port_net scan_en]
    set gate_master [master_of AND2x2_ASAP7_75t_R]
    set buffer_master [master_of BUFx4_ASAP7_75t_R]
    for {set chain 0} {$chain < 16} {incr chain} {
        set members [lindex $chains $chain]
        set last [expr {[llength $members] - 1}]
        while {$last > 0 && [[lindex $members $last] getName] in $first_stages} { incr last -1 }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        # scan_in enters through a gate on scan_en as well, since case analysis on SE does not stop the timer at SI
        set head [odb::dbInst_create $block $gate_master "scan_in_${chain}_gate"]
        set previous [odb::dbNet_create $block "scan_in_${chain}_net"]
        [$head findITerm A] connect [port_net "scan_in\[$chain\]"]
        [$head findITerm B] connect $scan_enable
        [$head findITerm Y] connect $previous
        $head setLocation {*}[[lindex $members 0] getLocation]
        $head setPlacementStatus PLACED
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
        }

        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        if {$old ne "NULL"} {
            $port disconnect
            if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                set tie [[lindex [$old getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
            }
        }
        set output [odb::dbNet_create $block "scan_out_${chain}_net"]
        $port connect $output
        set gated [odb::dbNet_create $block "scan_out_${chain}_gated"]
        set gate [odb::dbInst_create $block $gate_master "scan_out_${chain}_gate"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        [$gate findITerm Y] connect $gated
        set location [[lindex $members end] getLocation]
        $gate setLocation {*}$location
        $gate setPlacementStatus PLACED

        # the port gets a buffer of its own at the pin, as every other port has from the flow
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[pin_location $block $port]
        $buffer setPlacementStatus PLACED
        utl::info FLW 916 "scan: chain $chain has [llength $members] flops, last [[lindex $members end] getName]"
    }
}
