set block [ord::get_db_block]

# timing of the routed wires, with the constraints of the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
exec env ECO_ODB=$::env(RESULTS_DIR)/5_2_route.odb ECO_SPEF=$spef \
    openroad -no_init -exit $::env(FLOW_DIR)/route_eco_rc.tcl >@ stdout

# clock leaves balanced at SS in a session of their own, since this one holds both corners; their swaps keep every
# footprint, so the wires and the extraction stand
set swaps $::env(RESULTS_DIR)/5_2_route_swaps.txt
exec env BALANCE_ODB=$::env(RESULTS_DIR)/5_2_route.odb BALANCE_SPEF=$spef BALANCE_SWAPS=$swaps BALANCE_SKEW_PS=70 \
    FUNC_SDC=$::env(FUNC_SDC) openroad -no_init -exit $::env(FLOW_DIR)/clock_balance.tcl >@ stdout
set file [open $swaps]
# names keep their escaped brackets as the database spells them, so the lines are split as text, not as lists; a
# padding buffer ahead of a leaf changes the netlist, so those lines wait for the incremental global router below
set lifts {}
foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    if {[regexp {^lift\s+(\S+)\s+(\S+)$} $line -> leaf master]} {
        lappend lifts $leaf $master
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)$} $line -> name twin]} { utl::error FLW 978 "route_eco: unread swap line $line" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 977 "route_eco: no instance $name to swap" }
    $inst swapMaster [[ord::get_db] findMaster $twin]
}
close $file

# a threshold-voltage twin keeps the cell's footprint and pins, so a swap to one leaves the wires standing
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master "" base
    return $base
}

# cells as routed, to find the ones that the repair moves, resizes or adds
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the fill step sets no cells aside, and in full-9b the repair sized two NAND2x1 drivers to NAND2x1p5, whose limit
# of 23.04 fF is half that of NAND2x1, leaving both nets 7% over it at FF
set_dont_use $::env(DONT_USE_CELLS)

# the global routes read back with the routed database break the repair's buffering (RSZ-0074), so they are
# dropped, new and changed nets are estimated from placement, and the others keep their extracted values
grt::clear_route_guides
estimate_parasitics -placement
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the incremental global router starts ahead of the repair, so that it sees every net that the repair changes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# padding buffers of the clock balance, each on its leaf
set micron [$block getDbUnitsPerMicron]
set padded 0
foreach {leaf master} $lifts {
    set inst [$block findInst $leaf]
    if {$inst eq "NULL"} { utl::error FLW 976 "route_eco: no leaf $leaf to pad" }
    lassign [$inst getLocation] x y
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    insert_buffer -buffer_cell $master -load_pins [get_pins $leaf/$pin] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name clock_lift$padded -net_name clock_lift${padded}_net
    incr padded
}
utl::info FLW 944 "route_eco: $padded clock leaves padded"

# an input port that meets logic directly gets a buffer beside its pin: scan stitching connects scan_in after the
# flow has buffered the ports, and only the chains whose first net got a hold or repair buffer have one
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_property $source full_name] }
}
set core [$block getCoreArea]
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 1000) / 1000.0}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 270) / 1000.0}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [sta::find_net [$net getName]] \
        -location [list $x $y] -buffer_name eco_port_buffer$port_buffers -net_name eco_port_net$port_buffers
    utl::info FLW 983 "route_eco: input port [$port getName] met logic directly; buffer eco_port_buffer$port_buffers at its pin"
    incr port_buffers
}

# slew and capacitance on the extracted wires: a port buffer beside its pin can drive a net that routing made longer
# than placement estimated, and the routing below can lengthen a net again (full-9: six pins 2 ps over the 320 ps limit
# at sign-off), so nets within a fifth of the limit are repaired too
repair_design -slew_margin 20 -cap_margin 10 -verbose
report_check_types -max_slew -max_capacitance -violators

# margins of 20 ps for setup and 10 ps for hold, since the block is routed again from its guides below: full-9 read
# +5.5 ps here after a repair to 5 ps and -10.5 ps at sign-off, on a snapshot path through a chain of six fanout buffers
# that only new buffering shortens
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 10 -verbose

# repair_timing can leave endpoints short of its margin (RSZ-0064), where a buffer at its driver would also delay
# another load: each of those gets a delay buffer of its own at the endpoint, when its setup slack allows
set hold_buffers 0
for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 10]
    if {![llength $paths]} break
    foreach path $paths {
        set pin [$path pin]
        set name [get_full_name $pin]
        set slack [format %.1f [sta::time_sta_ui [$path slack]]]
        if {[$block findBTerm $name] ne "NULL"} {
            utl::warn FLW 984 "route_eco: hold at port $name is $slack ps, left to the repair"
            continue
        }
        set setup [lindex [find_timing_paths -path_delay max -to $pin] 0]
        if {$setup ne "" && [sta::time_sta_ui [$setup slack]] < 40} {
            utl::warn FLW 945 "route_eco: hold at $name is $slack ps, but its setup slack is only [format %.1f [sta::time_sta_ui [$setup slack]]] ps"
            continue
        }
        set load [[$block findInst [get_full_name [$pin instance]]] getLocation]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -location [list [expr {[lindex $load 0] / 1000.0}] [expr {[lindex $load 1] / 1000.0}]] -buffer_name eco_hold_buffer$hold_buffers -net_name eco_hold_net$hold_buffers
        utl::info FLW 986 "route_eco: hold at $name is $slack ps; delay buffer eco_hold_buffer$hold_buffers"
        incr hold_buffers
    }
}
report_check_types -max_slew -max_capacitance -violators

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[info exists ::env(ECO_TRIAL)]} {
    utl::error FLW 987 "route_eco: trial ends after the repair, with $port_buffers port buffers and $hold_buffers delay buffers"
}

# only new and resized cells move in legalisation: the others are locked around it
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} continue
    if {[footprint [lindex $before($name) 0]] ne [footprint [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
# where the new cells find no room between locked ones, every cell may move
set placed [expr {![catch {detailed_placement}]}]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {!$placed} {
    utl::warn FLW 982 "route_eco: no room for the new cells between the locked ones; every cell may move"
    detailed_placement
}

# new, moved and resized cells, counted for the log; a cell that the repair only swapped to a threshold-voltage
# twin keeps its pins
set changed 0
set twins 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[info exists before($name)]} {
        lassign $before($name) old location orient
        if {$location eq [$inst getLocation] && $orient eq [$inst getOrient] && [footprint $old] eq [footprint $master]} {
            if {$old ne $master} { incr twins }
            continue
        }
    }
    incr changed
}
utl::info FLW 980 "route_eco: $changed cells added, resized or moved; $twins swapped to a twin"
global_route -end_incremental

# the whole block is routed again from its guides: with the other wires kept, the router lost the access to three
# scan pins (DRT-1231) and stopped at 273 violations that its later rounds never reworked (full-6c)
if {$changed} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# the router can stop on a pin without an access point (DRT-1231) on a net that the repair did not touch:
# that net's wire is taken off too and the router runs again, at most four times
proc eco_detailed_route {block} {
    for {set round 0} {$round < 4} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 30 -verbose 1 \
            -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)} message]
        set text [utl::teeStringEnd]
        if {!$failed} return
        set pins {}
        foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text] {
            lappend pins $pin
        }
        if {$pins eq ""} {
            error "route_eco: detailed routing stopped: $message"
        }
        foreach pin $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                error "route_eco: pin $pin of DRT-1231 is not in the database"
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::warn FLW 981 "route_eco: no access point on [join $pins {, }]; their nets are routed again"
    }
    error "route_eco: detailed routing still stopped on pins without access after four rounds"
}

if {$changed} {
    eco_detailed_route $block
}

# the final report extracts the result again
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
