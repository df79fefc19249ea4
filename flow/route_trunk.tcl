set block [ord::get_db_block]

# trunk nets between clock buffers route on M6 and M7 at the wide rule, but when the overflow rounds drop a net's
# rule to ease congestion (GRT-0273) its new route may take any layer: full-9 ran the east trunk wire 155 um on M4,
# 75 ps against 37 for the same length on M6 in the west. Such a net is made again under its own name, which the
# incremental router takes as new and routes within the clock layers and the rule.
proc trunk_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [llength [$net getBTerms]]} continue
        set buffers 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffers 0 }
        }
        if {$buffers} { lappend nets $net }
    }
    return $nets
}

# a pin's access takes one 0.57 um gcell on each lower layer, so only longer guides count
proc off_layers {net} {
    set length 0.0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] >= 6} continue
        set box [$guide getBox]
        set long [expr {max([$box dx], [$box dy]) / 1000.0}]
        if {$long > 1.2} { set length [expr {$length + $long}] }
    }
    return $length
}

set nets [trunk_nets $block]
set off {}
foreach net $nets {
    set length [off_layers $net]
    if {$length > 0} {
        utl::warn FLW 941 [format "route_trunk: %s has %.1f um below M6" [$net getName] $length]
        lappend off [$net getName]
    }
}

if {[llength $off]} {
    global_route -start_incremental
    foreach name $off {
        set net [$block findNet $name]
        set rule [$net getNonDefaultRule]
        set iterms [$net getITerms]
        foreach iterm $iterms { $iterm disconnect }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        $net setNonDefaultRule $rule
        foreach iterm $iterms { $iterm connect $net }
    }
    global_route -end_incremental
}

# a new route may keep a few gcells below M6 where it reaches a pin; more than 3 um there stops the flow
foreach name $off {
    set length [off_layers [$block findNet $name]]
    if {$length > 3.0} {
        utl::error FLW 942 [format "route_trunk: %s still has %.1f um below M6 after its new route" $name $length]
    }
    if {$length > 0} {
        utl::info FLW 944 [format "route_trunk: %s keeps %.1f um below M6 after its new route" $name $length]
    }
}
utl::info FLW 943 "route_trunk: [llength $nets] trunk nets, [llength $off] routed again on M6 and M7"
