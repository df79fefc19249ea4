source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
source $::env(FLOW_SDC)

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 950 "eco: no master $name" }
    return $master
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the database keeps the netlist's brackets escaped in flat names
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc netlist_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# start instances, for the cone session and for the figures
set start_file $::env(ECO_DIR)/start_instances.txt
set file [open $start_file w]
foreach inst [$block getInsts] {
    set start([$inst getName]) 1
    puts $file [netlist_name [$inst getName]]
}
close $file
utl::info FLW 951 "eco: [array size start] instances in the start"

# cones of the changed registers, from the patched netlist in a session of its own
set cones $::env(ECO_DIR)/cones.txt
exec env ECO_START_REGISTERS=$start_file ECO_CONES=$cones \
    openroad -no_init -exit -threads $::env(NUM_CORES) $::env(ECO_SCRIPTS)/eco_cones.tcl >@ stdout
set file [open $cones]
set lines [split [string trim [read $file]] "\n"]
close $file

# routing state, so that the incremental global router sees every net that changes below
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# new cells: registers keep their names and become scan flops, cone gates get names of their own
set new_insts {}
set cell_count 0
foreach line $lines {
    lassign $line kind name master
    if {$kind ni {register cell}} continue
    if {$kind eq "register"} {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
            utl::error FLW 952 "eco: register $name is a $master"
        }
        set inst [odb::dbInst_create $block [master_of SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
        set register($name) $inst
    } else {
        set inst [odb::dbInst_create $block [master_of $master] eco_sat_cell$cell_count]
        incr cell_count
    }
    set inst_of($name) $inst
    lappend new_insts $inst
}

# nets: new ones inside the cones, and the start's own where a cone meets a register, macro or port
set net_count 0
set touched {}
foreach line $lines {
    lassign $line kind name how driver pin
    if {$kind ne "net"} continue
    switch $how {
        internal {
            set net [odb::dbNet_create $block eco_sat_net$net_count]
            incr net_count
        }
        port {
            # a cone meets an input port behind the port's own buffer, as the start's logic does
            set port_net [[$block findBTerm $driver] getNet]
            set net NULL
            foreach iterm [$port_net getITerms] {
                if {![$iterm isInputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { set net [$output getNet] }
                }
            }
            if {$net eq "NULL"} { utl::error FLW 970 "eco: input port $driver has no buffer to meet" }
        }
        driver {
            set inst [$block findInst [db_name $driver]]
            if {$inst eq "NULL"} { utl::error FLW 953 "eco: cone input $driver is not in the start" }
            set net [[$inst findITerm $pin] getNet]
        }
    }
    if {$net eq "NULL"} { utl::error FLW 954 "eco: cone net $name has no net in the start" }
    set net_of($name) $net
    lappend touched [$net getName]
}

# connections, and the changed endpoints of start cells taken off their old cones
set old_nets {}
set new_endpoints {}
foreach line $lines {
    lassign $line kind name pin net
    if {$kind eq "pin"} {
        [$inst_of($name) findITerm $pin] connect $net_of($net)
    } elseif {$kind eq "endpoint"} {
        set iterm [[$block findInst [db_name $name]] findITerm $pin]
        lappend old_nets [$iterm getNet]
        lappend touched [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $net_of($net)
        lappend new_endpoints [$iterm getName]
        utl::info FLW 955 "eco: $name/$pin moved to its new cone"
    }
}

# gates left without loads, back from the old cones
set removed 0
while {[llength $old_nets]} {
    set next {}
    foreach net [lsort -unique $old_nets] {
        if {[llength [$net getBTerms]]} continue
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
        }
        if {$loads} continue
        foreach inst $drivers {
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                    lappend touched [[$iterm getNet] getName]
                }
            }
            utl::info FLW 956 "eco: [$inst getName] ([[$inst getMaster] getName]) drives nothing; removed"
            odb::dbInst_destroy $inst
            incr removed
        }
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    set old_nets $next
}
utl::info FLW 957 "eco: [llength $new_insts] cells added, $removed removed"

# first places, from the cells that each new cell meets
# a net of many pins (a port, a reset) counts only with its driver
foreach inst $new_insts {
    set neighbours($inst) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set many [expr {[llength [$net getITerms]] > 16}]
        foreach other [$net getITerms] {
            if {$many && ![$other isOutputSignal]} continue
            if {[$other getInst] ne $inst} { lappend neighbours($inst) [$other getInst] }
        }
    }
}

# each new cell goes to the mean of the cells that it meets, the new ones among them as last placed
proc spread {cells rounds} {
    upvar place place neighbours neighbours
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set x 0
            set y 0
            set count 0
            foreach other $neighbours($inst) {
                if {[info exists place($other)]} {
                    if {$place($other) eq ""} continue
                    lassign $place($other) other_x other_y
                } else {
                    lassign [center $other] other_x other_y
                }
                set x [expr {$x + $other_x}]
                set y [expr {$y + $other_y}]
                incr count
            }
            if {$count} { set place($inst) [list [expr {$x / $count}] [expr {$y / $count}]] }
        }
    }
}

foreach inst $new_insts {
    set place($inst) {}
}
spread $new_insts 20

# clocks, scan enable and chains
# each new flop goes beside the start's flop on its clock that lies nearest to where its data would put it and
# whose leaf still drives fewer than 24 registers, takes that flop's leaf net and scan enable, and enters the chain
# just ahead of it, so that no leaf grows a distant sink or more than 24 loads and no chain comes to end on a
# synchronizer's first stage
set sinks {}
set gates $new_insts
foreach line $lines {
    lassign $line kind name clock siblings
    if {$kind ne "clock"} continue
    set inst $register($name)
    set here $place($inst)
    set next_flop ""
    foreach sibling $siblings {
        set other [$block findInst [db_name $sibling]]
        if {$other eq "NULL" || ![string match SDFH* [[$other getMaster] getName]]} continue
        if {[llength [[[$other findITerm CLK] getNet] getITerms]] > 24} continue
        set flop_distance [distance $here [center $other]]
        if {$next_flop eq "" || $flop_distance < $best_flop} {
            set next_flop $other
            set best_flop $flop_distance
        }
    }
    if {$next_flop eq ""} { utl::error FLW 959 "eco: no scan flop of the start on the clock of $name" }
    set place($inst) [center $next_flop]
    set gates [lsearch -all -inline -exact -not $gates $inst]
    set leaf [[$next_flop findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$next_flop findITerm SE] getNet]
    set chain_in [$next_flop findITerm SI]
    set chain_net [$chain_in getNet]
    [$inst findITerm SI] connect $chain_net
    $chain_in disconnect
    $chain_in connect [[$inst findITerm QN] getNet]
    lappend touched [$leaf getName] [[[$next_flop findITerm SE] getNet] getName] [$chain_net getName]
    lappend sinks $name
    lappend new_endpoints [$chain_in getName] [[$inst findITerm D] getName] [[$inst findITerm SI] getName]
    utl::info FLW 960 "eco: $name on leaf [$leaf getName] of [expr {[llength [$leaf getITerms]] - 1}] registers, beside and ahead of [$next_flop getName] in its chain, [expr {$best_flop / 1000.0}] um from its first place"
}
spread $gates 20
foreach inst $new_insts {
    if {$place($inst) eq ""} { utl::error FLW 958 "eco: [$inst getName] meets no placed cell" }
    lassign $place($inst) x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# timing of the extracted start with the new nets estimated from placement
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/../base/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# hold on the new paths: each endpoint short of 5 ps gets a delay buffer ahead of its pin, round after round, so
# that no start cell is resized or moved and no path outside the patch changes
set hold_buffers 0
for {set round 0} {$round < 6} {incr round} {
    set short 0
    foreach name [lsort -unique $new_endpoints] {
        set pin [get_pins $name]
        set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
        if {$path eq "" || [get_property $path slack] >= 5} continue
        set load [center [[$block findITerm $name] getInst]]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -location [list [expr {[lindex $load 0] / 1000.0}] [expr {[lindex $load 1] / 1000.0}]] \
            -buffer_name eco_hold_buffer$hold_buffers -net_name eco_hold_net$hold_buffers
        utl::info FLW 967 "eco: hold at $name is [format %.1f [get_property $path slack]] ps; delay buffer eco_hold_buffer$hold_buffers"
        incr hold_buffers
        incr short
    }
    if {$short == 0} break
}
foreach name [lsort -unique $new_endpoints] {
    foreach delay {min max} {
        set path [lindex [find_timing_paths -path_delay $delay -to [get_pins $name]] 0]
        if {$path eq ""} continue
        utl::info FLW 968 "eco: $delay slack at $name [format %.1f [get_property $path slack]] ps"
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# legal places: filler is taken off around each new cell, and only new cells move
set added {}
foreach inst [$block getInsts] {
    if {![info exists start([$inst getName])]} { lappend added $inst }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
set spans {}
foreach inst $added {
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $core_y) / $row_height}]
    foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        dict lappend spans $near [list [expr {[$box xMin] - 1500}] [expr {[$box xMax] + 1500}]]
    }
}
set fillers_removed {}
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $core_y) / $row_height}]
    if {![dict exists $spans $row]} continue
    foreach span [dict get $spans $row] {
        lassign $span x0 x1
        if {[$box xMax] > $x0 && [$box xMin] < $x1} {
            lappend fillers_removed [$inst getName]
            odb::dbInst_destroy $inst
            break
        }
    }
}
utl::info FLW 961 "eco: [llength $fillers_removed] filler cells removed around the new cells"

# two free sites on each side of a new cell, since new cells packed against the start's left the router with
# pins it could not reach (66 shorts and spacing markers after 30 rounds in the first trial)
set locked {}
foreach inst [$block getInsts] {
    if {![info exists start([$inst getName])] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set padded {}
foreach inst $added {
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL" || $cell eq ""} {
        utl::warn FLW 969 "eco: [$inst getName] is not known to the timer and gets no padding"
        continue
    }
    lappend padded $cell
}
set_placement_padding -instances $padded -left 2 -right 2
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net that meets a new or moved cell is routed again, and no other
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
    }
}
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
utl::info FLW 962 "eco: $rerouted nets routed again"
global_route -end_incremental

# the router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not touch: that net
# is routed again too, at most four times
for {set round 0} {$round < 4} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 30 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set pins [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text] { set pin }]
    if {$pins eq ""} { utl::error FLW 963 "eco: detailed routing stopped: $message" }
    foreach pin $pins {
        set net [[$block findITerm $pin] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::warn FLW 964 "eco: no access point on [join $pins {, }]; their nets are routed again"
}
if {$failed} { utl::error FLW 965 "eco: detailed routing still stopped after four rounds" }

# filler back into the gaps, and supplies
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 966 "eco: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}

# new clock sinks and removed filler, for the frozen check's list
set file [open $::env(ECO_DIR)/changes.txt w]
foreach name $sinks {
    puts $file [list sink $name]
}
foreach name $fillers_removed {
    puts $file [list filler $name]
}
close $file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
