set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# clock pins below a net, through the tree's buffers and the memory gates, which trunk.tcl leaves on the head nets
proc clock_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master] || [memory_gate $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[clock_leaves [$out getNet]]
                }
            }
        } else {
            lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $leaves
}

# the heads of the clk_core regions: the six gates and the two ungated branch buffers
set heads {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[memory_gate $inst]} continue
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clk_core_*_branch $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { dict set heads $name $iterm }
        }
    }
}
if {[dict size $heads] < 8} { utl::error FLW 970 "post_cts: [dict size $heads] region heads found, at least 8 expected" }

proc region_insertion {head_iterm} {
    set total 0.0
    set count 0
    foreach pin [clock_leaves [$head_iterm getNet]] {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} { utl::error FLW 971 "post_cts: no clock arrival below [[$head_iterm getInst] getName]" }
    return [expr {$total / $count}]
}

# padding
# every region is built to the insertion of the deepest one, so the shallower regions get buffers at their head
# one buffer a round, since each changes the head's load and the estimate, and the target stays that of the first
# round, since a buffer that overshoots would otherwise raise it and pad every other head again
set pad_master [$db findMaster BUFx12f_ASAP7_75t_L]
set padded 0
for {set round 0} {$round < 8} {incr round} {
    set insertion {}
    dict for {name iterm} $heads {
        dict set insertion $name [region_insertion $iterm]
    }
    if {$round == 0} { set target [tcl::mathfunc::max {*}[dict values $insertion]] }
    set changed 0
    dict for {name iterm} $heads {
        set short [expr {$target - [dict get $insertion $name]}]
        utl::info FLW 972 [format "post_cts: round %d, %s mean insertion %.1f ps, %.1f ps short" \
            $round $name [dict get $insertion $name] $short]
        if {$short < 15.0} continue
        set head_net [$iterm getNet]
        set net [odb::dbNet_create $block ${name}_pad$padded]
        $net setSigType CLOCK
        # the net to the middle buffers keeps the head's wide rule, which the tree stage's estimate assumes
        assign_ndr -ndr clock_trunk -net [$net getName]
        foreach load [$head_net getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $net
            }
        }
        set pad [odb::dbInst_create $block $pad_master clock_pad$padded]
        [$pad findITerm A] connect $head_net
        [$pad findITerm Y] connect $net
        set location [[$iterm getInst] getLocation]
        $pad setLocation [lindex $location 0] [expr {[lindex $location 1] + round(0.27 * $micron)}]
        $pad setPlacementStatus PLACED
        dict set heads $name [$pad findITerm Y]
        incr padded
        incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
}
utl::info FLW 973 "post_cts: $padded padding buffers"
detailed_placement

# timing repair after the tree
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
