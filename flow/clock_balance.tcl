# clock leaves balanced by threshold voltage, at SS alone and on the extracted routing
# the routed tree spreads more than the tree stage's estimate, and the earliest registers set the skew; the middle
# and leaf buffers above them take the LVT or RVT twin of their BUFx12f, which keeps the footprint and the wires
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
    foreach vt {LVT RVT SLVT} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
foreach memory {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty $lib_dir/$memory.lib
}
read_db $env(BALANCE_ODB)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
read_spef $env(BALANCE_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]

# register clock pins below each leaf buffer of clk_core, and memory clock pins below each memory gate
set sinks {}
foreach inst [$block getInsts] {
    set output "NULL"
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set output [$inst findITerm GCLK]
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { set output "NULL" }
        }
    } elseif {[string match *_leaf*_buffer [$inst getName]] && ![string match pclk_* [$inst getName]]} {
        set output [$inst findITerm Y]
    }
    if {$output eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend sinks [$inst getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {![dict size $sinks]} { utl::error FLW 992 "clock balance: no leaf buffers of clk_core found" }

proc spread {sinks} {
    set latest 0.0
    set early {}
    set late {}
    dict for {leaf pins} $sinks {
        set lowest 1e9
        set highest 0.0
        foreach pin $pins {
            set highest [expr {max($highest, [get_property [get_pins $pin] arrival_max_rise])}]
            set lowest [expr {min($lowest, [get_property [get_pins $pin] arrival_min_rise])}]
        }
        set latest [expr {max($latest, $highest)}]
        dict set early $leaf $lowest
        dict set late $leaf $highest
    }
    return [list $latest $early $late]
}

# the buffer or gate that drives a cell's input net
proc driver {inst pin} {
    return [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
}

# padding buffers above the latest registers take their SLVT twin first, about 4 ps faster at SS each, since routing
# can make a head that the tree stage padded the latest one (full-8's west heads)
set swaps {}
for {set round 0} {$round < 2} {incr round} {
    lassign [spread $sinks] latest early late
    set hastened 0
    dict for {leaf highest} $late {
        if {$highest < $latest - 5.0} continue
        set inst [$block findInst $leaf]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        while {1} {
            set inst [driver $inst $pin]
            set pin A
            set name [$inst getName]
            if {[string match *_middle*_buffer $name]} continue
            if {![string match clock_pad* $name]} break
            set master [[$inst getMaster] getName]
            if {[string match *_SL $master]} continue
            set twin [regsub {_(L|R)$} $master _SL]
            if {[$db findMaster $twin] eq "NULL"} continue
            $inst swapMaster [$db findMaster $twin]
            dict set swaps $name $twin
            incr hastened
        }
    }
    if {!$hastened} break
}
lassign [spread $sinks] latest early late
utl::info FLW 993 [format "clock balance: %d padding buffers above the latest registers hastened, latest now %.1f ps" \
    [dict size $swaps] $latest]

# registers earlier than the latest one less the target are delayed at their head (gate, branch or padding buffer),
# their middle buffer and their leaf, twice over; LVT adds about 4 ps to a BUFx12f at SS and RVT about 11, and a
# head or middle buffer is left alone where that would make one of its registers the latest
set skew_target [expr {$env(BALANCE_SKEW_PS)}]
lassign [spread $sinks] latest early late
set lowest [tcl::mathfunc::min {*}[dict values $early]]
utl::info FLW 990 [format "clock balance: latest %.1f ps, earliest %.1f ps, %.1f ps apart" $latest $lowest [expr {$latest - $lowest}]]
foreach level {head middle leaf head middle leaf} {
    lassign [spread $sinks] latest early late
    set floor [expr {$latest - $skew_target}]
    set needs {}
    set highest {}
    dict for {leaf lowest} $early {
        set inst [$block findInst $leaf]
        if {$level ne "leaf" && [string match ICG* [[$inst getMaster] getName]]} continue
        if {$level ne "leaf"} {
            set inst [driver $inst A]
            if {![string match *_middle*_buffer [$inst getName]]} continue
        }
        if {$level eq "head"} {
            set inst [driver $inst A]
        }
        set name [$inst getName]
        if {![dict exists $highest $name] || [dict get $highest $name] < [dict get $late $leaf]} {
            dict set highest $name [dict get $late $leaf]
        }
        if {$lowest >= $floor} continue
        set need [expr {$floor - $lowest}]
        if {![dict exists $needs $name] || [dict get $needs $name] > $need} { dict set needs $name $need }
    }
    dict for {name need} $needs {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {$need >= 7.0 && ![string match *_R $master]} {
            set twin [regsub {_(SL|L)$} $master _R]
            set lift 11.0
        } elseif {$need >= 2.0 && [string match *_SL $master]} {
            set twin [regsub {_SL$} $master _L]
            set lift 4.0
        } else {
            continue
        }
        if {$level ne "leaf" && [dict get $highest $name] + $lift > $latest} continue
        if {[$db findMaster $twin] eq "NULL"} continue
        $inst swapMaster [$db findMaster $twin]
        dict set swaps $name $twin
    }
}
# leaves still below the floor get a padding buffer at their input, on the leaf: its SLVT twin first, then the slower
# ones while the leaf stays short and none of its registers becomes the latest (full-9's snapshot leaves, whose middle
# and head buffers were already RVT)
proc leaf_range {pins} {
    set lowest 1e9
    set highest 0.0
    foreach pin $pins {
        set highest [expr {max($highest, [get_property [get_pins $pin] arrival_max_rise])}]
        set lowest [expr {min($lowest, [get_property [get_pins $pin] arrival_min_rise])}]
    }
    return [list $lowest $highest]
}

# a leaf buffer or a memory gate is padded at its clock input, so that its own output net keeps its extracted wire
proc lift_pin {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [get_pins [$inst getName]/CLK]
    }
    return [get_pins [$inst getName]/A]
}

# the twins' swaps leave their nets marked for estimation, which the buffer insertion refuses (EST-0104), so the
# parasitics are read again ahead of each round; nets that a padding buffer changes are estimated from placement
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
set micron [$block getDbUnitsPerMicron]
set twins {BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R}
set lifts {}
set lift_cells {}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    read_spef $env(BALANCE_SPEF)
    lassign [spread $sinks] latest early late
    set floor [expr {$latest - $skew_target}]
    if {$round == 2} break

    dict for {leaf lowest} $early {
        if {[dict exists $lifts $leaf] || $lowest >= $floor - 2.0 || [dict get $late $leaf] + 12.0 > $latest} continue
        set inst [$block findInst $leaf]
        lassign [$inst getLocation] x y
        set name clock_lift[dict size $lifts]
        set pin [lift_pin $inst]
        insert_buffer -buffer_cell [lindex $twins 0] -load_pins $pin \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name $name -net_name ${name}_net
        set net [get_nets -of_objects $pin]
        dict set lift_cells $leaf [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
        dict set lifts $leaf [lindex $twins 0]
    }

    dict for {leaf master} $lifts {
        set lift [dict get $lift_cells $leaf]
        foreach twin [lrange $twins [expr {[lsearch $twins $master] + 1}] end] {
            lassign [leaf_range [dict get $sinks $leaf]] low high
            if {$low >= $floor} break
            $lift swapMaster [$db findMaster $twin]
            lassign [leaf_range [dict get $sinks $leaf]] low high
            if {$high > $latest} {
                $lift swapMaster [$db findMaster $master]
                break
            }
            set master $twin
        }
        dict set lifts $leaf $master
    }
}
dict for {leaf master} $lifts {
    utl::info FLW 994 [format "clock balance: %s padded by %s, earliest %.1f ps" $leaf $master [dict get $early $leaf]]
}
dict for {leaf lowest} $early {
    if {$lowest < $floor} {
        utl::info FLW 995 [format "clock balance: %s still short, earliest %.1f ps, latest below it %.1f ps" $leaf $lowest [dict get $late $leaf]]
    }
}
set lowest [tcl::mathfunc::min {*}[dict values $early]]
dict for {leaf highest} $late {
    if {$highest >= $latest} { utl::info FLW 997 [format "clock balance: latest registers below %s, %.1f ps" $leaf $highest] }
}
utl::info FLW 991 [format "clock balance: %d buffers swapped, %d leaves padded, latest %.1f ps, earliest %.1f ps, %.1f ps apart" \
    [dict size $swaps] [dict size $lifts] $latest $lowest [expr {$latest - $lowest}]]

set out [open $env(BALANCE_SWAPS) w]
dict for {name twin} $swaps {
    puts $out "$name $twin"
}
dict for {leaf master} $lifts {
    puts $out "lift $leaf $master"
}
close $out
