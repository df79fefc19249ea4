source $::env(FLOW_DIR)/finish_rc.tcl

# grid vias with a cut outside their own metal
# the grid of full-7b had one (V7.AUX.1 at the north edge of u_snapshot.u_ram0), which flow/pdn.tcl no longer makes;
# any such via is still removed, since the strap keeps its vias to every other M8 strap that crosses the memory
source $::env(FLOW_DIR)/grid_vias.tcl
set removed 0
foreach item [grid_vias_outside [ord::get_db_block]] {
    lassign $item net box x y
    utl::info FLW 975 "finish_eco: [$net getName] via [[$box getBlockVia] getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) has a cut outside its metal; removed"
    odb::dbSBox_destroy $box
    incr removed
}
utl::info FLW 976 "finish_eco: $removed grid vias removed"

# clock drivers off rails that the grid does not feed, and a delay buffer at each scan chain's first flop
source $::env(FLOW_DIR)/finish_rails.tcl
source $::env(FLOW_DIR)/finish_scan.tcl
set block [ord::get_db_block]
set vias [rail_vias $block]
set starved [starved_clock_cells $block $vias]
set heads [chain_heads $block]

# only the moved cells and the new buffers are placed again, and only their nets are routed again
# clock nets that drive only buffers and gates keep to M6 and M7, as the platform's global routing setup puts them
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
grt::clear_route_guides
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set moved [move_off_starved_rails $block $vias $starved]
foreach inst $moved { $inst setPlacementStatus LOCKED }
set buffers [buffer_chain_heads $block $heads]
detailed_placement
foreach inst [concat $locked $moved] { $inst setPlacementStatus PLACED }
check_placement
filler_placement $::env(ECO_FILL_CELLS)
global_route -end_incremental

# every clock driver now stands within the limit of its rails' vias
set left [starved_clock_cells $block $vias]
if {[llength $left]} {
    utl::error FLW 1007 "finish_eco: [llength $left] clock drivers still on starved rails, first [[lindex $left 0 0] getName]"
}

set nets {}
foreach inst [concat $moved $buffers] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
}
foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# every clock net above the leaves is routed again too, so that the router places the wide wires and the narrow
# ones beside them together, as in the route ECO's full route: in the third trial on full-10 it kept the wide rule's
# 0.072 um spacing only from the wires it routed, and left three narrow M6 wires of moved leaf buffers' nets 0.032 um
# from kept trunk and gate wires, which sign-off's routing check found
proc above_leaves {net} {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} { return 0 }
    }
    return 1
}
set clock_nets 0
foreach net [$block getNets] {
    if {[above_leaves $net]} {
        lappend nets $net
        incr clock_nets
    }
}
set nets [lsort -unique $nets]
foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# the trunk nets keep to M6 and M7, as flow/route_trunk.tcl makes them at global routing
foreach net $nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [llength [$net getBTerms]]} continue
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set trunk 0 }
    }
    if {!$trunk} continue
    # guides longer than two gcells below M6 add up to at most 3 um, the step next to a pin that route_trunk.tcl allows
    set below 0
    set layers {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getRoutingLevel] < 6 && max([$box dx], [$box dy]) > 1200} {
            incr below [expr {max([$box dx], [$box dy])}]
            lappend layers [[$guide getLayer] getName]
        }
    }
    if {$below > 3000} {
        utl::error FLW 1014 [format "finish_eco: trunk net %s has %.1f um of guides on %s" [$net getName] [expr {$below / 1000.0}] [join [lsort -unique $layers] {, }]]
    } elseif {$below > 0} {
        utl::info FLW 1020 [format "finish_eco: trunk net %s keeps %.1f um of guides on %s" [$net getName] [expr {$below / 1000.0}] [join [lsort -unique $layers] {, }]]
    }
}
utl::info FLW 1008 "finish_eco: [llength $moved] clock drivers moved, [llength $buffers] scan heads buffered, [llength $nets] nets to route, $clock_nets of them clock nets above the leaves"

# the router can stop on a pin without an access point (DRT-1231) on a net that was not touched: that net's wire
# is taken off too and the router runs again, at most four times
proc eco_detailed_route {block report} {
    for {set round 0} {$round < 4} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -droute_end_iter 30 -verbose 1 \
            -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)} message]
        set text [utl::teeStringEnd]
        if {!$failed} return
        set pins [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text] { set pin }]
        if {![llength $pins]} { utl::error FLW 1009 "finish_eco: detailed routing stopped: $message" }
        foreach pin $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} { utl::error FLW 1010 "finish_eco: pin $pin of DRT-1231 is not in the database" }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        utl::warn FLW 1011 "finish_eco: no access point on [join $pins {, }]; their nets are routed again"
    }
    utl::error FLW 1012 "finish_eco: detailed routing still stopped on pins without access after four rounds"
}

# the violations that the router left, and the signal nets named in them
proc eco_violations {block report} {
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all {violation type:} $text]
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
    return [list $count [lsort -unique $nets]]
}

# in the first trial the router left one M6 spacing violation between a trunk net whose wires it kept and a moved
# gate's net beside it, through 30 rounds; the wires of every signal net named in a violation are taken off and
# routed again, at most twice
set report $::env(REPORTS_DIR)/6_eco_drc.rpt
eco_detailed_route $block $report
for {set round 0} {$round < 2} {incr round} {
    lassign [eco_violations $block $report] count named
    if {!$count} break
    if {![llength $named]} { utl::error FLW 1015 "finish_eco: $count violations left on no signal net" }
    foreach net $named {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::warn FLW 1016 "finish_eco: $count violations left on [join [lmap net $named { $net getName }] {, }]; routed again"
    eco_detailed_route $block $report
}
lassign [eco_violations $block $report] count named
if {$count} { utl::error FLW 1017 "finish_eco: $count violations left after two more routes" }
utl::info FLW 1018 "finish_eco: routed with no violations"
