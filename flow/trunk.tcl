set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($micron)}]
set core_width [expr {[$core dx] / double($micron)}]
set centre [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]

# wide clock wires
# non-leaf clock nets route on M6 and M7 (MIN_CLK_ROUTING_LAYER), and the trunk and gate nets there are 0.16 um wide,
# so their estimate takes the minimum-width M6 resistance scaled to that width and 1.4 times its capacitance
# the LEF's spacing table asks 0.072 um beside any wire wider than 0.033 um
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
set_wire_rc -clock -resistance [expr {0.0118619 * 0.032 / 0.16}] -capacitance [expr {0.176146 * 1.4}]

set repeater [$db findMaster BUFx16f_ASAP7_75t_SL]
set tree_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]

# hooks are sourced inside a procedure, so these procedures are given everything they use
proc pin_point {micron iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}] $iterm]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# groups of at most size points and extent um on either side, split at the median of the longer side
# the split follows the group count, so every group of one call gets about the same number of points
proc bisect {points size extent} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set groups [expr {max(int(ceil([llength $points] / double($size))), int(ceil(max($dx, $dy) / $extent)))}]
    if {$groups <= 1 || [llength $points] < 2} { return [list $points] }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $points]
    set first [expr {max(1, round([llength $points] * ($groups / 2) / double($groups)))}]
    return [concat [bisect [lrange $sorted 0 [expr {$first - 1}]] $size $extent] [bisect [lrange $sorted $first end] $size $extent]]
}

proc clock_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc place {micron inst x y} {
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
}

proc buffer {block micron master name x y input} {
    set net [clock_net $block $name]
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    place $micron $inst $x $y
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc loads {micron net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend points [pin_point $micron $iterm] }
    }
    return $points
}

# a memory gate is a clock gate that drives only macro clock pins
proc memory_gate {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} { return 0 }
    set net [output_net $inst]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { return 0 }
    }
    return 1
}

# region heads
# the six regional gates and the two ungated branch buffers of the placement, each split into heads of at most
# 360 registers and 60 um by location; a copy takes the same clock, enable and test enable, and stands at its registers' centroid
# at 110 um the output assembly kept one gate over 88 by 85 um of registers, whose 300 ps at the tree stage's estimate
# stood 20 ps above every other head and gave each of them two or three padding buffers
set head_size 360
set heads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[memory_gate $inst]} continue
    if {[string match ICG* $master] || [string match clk_core_*_branch [$inst getName]]} { lappend heads $inst }
}
set clock_heads {}
foreach head $heads {
    set groups [bisect [loads $micron [output_net $head]] $head_size 60.0]
    set part 0
    foreach group $groups {
        if {$part == 0} {
            set inst $head
        } else {
            set name [expr {[string match ICG* [[$head getMaster] getName]] ? "[$head getName]_copy$part" : [regsub {_branch$} [$head getName] "${part}_branch"]}]
            set inst [odb::dbInst_create $block [$head getMaster] $name]
            foreach iterm [$head getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$inst findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set net [clock_net $block ${name}_clock]
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} { $term connect $net }
            }
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
        place $micron $inst {*}[centroid $group]
        lappend clock_heads $inst
        incr part
    }
    if {$part > 1} { utl::info FLW 963 "trunk: [$head getName] split into $part heads of about [llength [lindex $groups 0]] registers" }
}

# the wrapper's ICGx2 in RVT took 100 to 120 ps at SS into the root of a tree, ICGx5 in SLVT about 50
# the ungated branch buffers of the placement are LVT and take the trunk's repeater
foreach inst $clock_heads {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    } else {
        $inst swapMaster $repeater
    }
}

# two tree levels below every head
# leaf buffers drive at most 24 registers within 30 um, or one memory clock pin, whose 25 fF load as much as
# 40 registers, and middle buffers drive at most five leaf buffers within 60 um, so that every head has
# the same depth and the heads' insertion differs only by their wires
# a memory gate stays on the head net beside the middle buffers and stands at its memory's clock pin, since the
# gate into one pin takes about as long as a middle buffer and a leaf
proc two_levels {block micron master gate_master net name} {
    set registers {}
    set groups {}
    foreach point [loads $micron $net] {
        set inst [[lindex $point 2] getInst]
        if {[memory_gate $inst]} {
            set pin [lindex [loads $micron [output_net $inst]] 0]
            $inst swapMaster $gate_master
            place $micron $inst [lindex $pin 0] [lindex $pin 1]
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lappend groups [list $point]
        } else {
            lappend registers $point
        }
    }
    if {[llength $registers]} { set groups [concat $groups [bisect $registers 24 30.0]] }
    set leaves {}
    set index 0
    foreach group $groups {
        lassign [centroid $group] x y
        set leaf_net [buffer $block $micron $master ${name}_leaf$index $x $y $net]
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        lappend leaves [list $x $y [[$block findInst ${name}_leaf${index}_buffer] findITerm A]]
        incr index
    }
    set index 0
    foreach group [bisect $leaves 5 60.0] {
        lassign [centroid $group] x y
        set middle_net [buffer $block $micron $master ${name}_middle$index $x $y $net]
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $middle_net
        }
        incr index
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
    return [llength $leaves]
}

# a head whose middle buffers spread over more than 100 um (half perimeter) takes the ICGx8DC, since an ICGx5
# took 66 ps into the 170 um net of the output assembly's gate, against about 45 ps elsewhere
set strong_gate [$db findMaster ICGx8DC_ASAP7_75t_SL]
set leaf_count 0
set strong 0
foreach inst $clock_heads {
    set net [output_net $inst]
    incr leaf_count [two_levels $block $micron $tree_buffer $gate_master $net [$inst getName]]
    set box [$net getTermBBox]
    if {[string match ICG* [[$inst getMaster] getName]] && ([$box dx] + [$box dy]) / double($micron) > 100.0} {
        $inst swapMaster $strong_gate
        incr strong
    }
}
utl::info FLW 968 "trunk: $strong heads take the ICGx8DC"
utl::info FLW 964 "trunk: [llength $clock_heads] heads, $leaf_count leaf buffers below them"

# trunk
# pre-root from the pin to the middle of the strip, where one buffer for each tap drives that tap's buffers at 1/8, 3/8,
# 5/8 or 7/8, and each tap has a buffer for every six heads or fewer, at least two
# one middle buffer for all four taps took 56 ps into 630 um of the wide wire, and tap buffers of up to 11 heads 40
# to 50 ps, which left the heads' inputs at 172 to 193 ps at the tree stage's estimate; split so they read 142 to 166
# the inner taps' middle buffers are LVT, which makes up most of the 15 ps that their shorter wires save
# a BUFx16f in SLVT drives 150 to 200 um of the wide wire at about 25 ps per 100 um at SS, and a quarter-point
# level took 34 ps where it saved the middle buffer about 15
set root [[$block findBTerm clk_core] getNet]
set at [list apply {{x width fraction} { expr {$x + $width * $fraction} }} $core_x $core_width]
set tap_x [lmap eighth {1 3 5 7} { {*}$at [expr {$eighth / 8.0}] }]
set tap_loads [dict create 0 {} 1 {} 2 {} 3 {}]
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst ni $clock_heads} {
        utl::error FLW 960 "trunk: [$inst getName] on clk_core is neither a regional gate nor a branch buffer"
    }
    set x [lindex [pin_point $micron $iterm] 0]
    set nearest 0
    foreach tap {1 2 3} {
        if {abs($x - [lindex $tap_x $tap]) < abs($x - [lindex $tap_x $nearest])} { set nearest $tap }
    }
    dict lappend tap_loads $nearest $iterm
}

set pre_root [buffer $block $micron $repeater clk_core_pre_root [expr {$core_x + 2.0}] $centre $root]
set inner_repeater [$db findMaster BUFx16f_ASAP7_75t_L]
set created [list $pre_root]
foreach tap {0 1 2 3} {
    set points [lmap iterm [dict get $tap_loads $tap] { pin_point $micron $iterm }]
    if {![llength $points]} continue
    set middle [buffer $block $micron [expr {$tap in {1 2} ? $inner_repeater : $repeater}] clk_core_middle$tap [{*}$at 0.5] $centre $pre_root]
    lappend created $middle
    set part 0
    set parts [expr {max(2, int(ceil([llength $points] / 6.0)))}]
    foreach group [bisect $points [expr {int(ceil([llength $points] / double($parts)))}] 1000.0] {
        set y [lindex [centroid $group] 1]
        set name clk_core_tap[expr {2 * $tap + 1}]_$part
        set net [buffer $block $micron $repeater $name [lindex $tap_x $tap] $y $middle]
        lappend created $net
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        utl::info FLW 961 "trunk: $name drives [llength $group] heads"
        incr part
    }
}
foreach net $created {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# the trunk alone, with placement estimates: arrival at every head's clock pin and its output at SS
set_propagated_clock [get_clocks clk_core]
estimate_parasitics -placement
report_worst_slack -max
set arrivals {}
foreach inst $clock_heads {
    set name [$inst getName]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set output [expr {$input eq "CLK" ? "GCLK" : "Y"}]
    lappend arrivals [get_property [get_pins $name/$input] arrival_max_rise]
    utl::info FLW 966 [format "trunk: %s input %.1f ps, output %.1f ps" $name \
        [get_property [get_pins $name/$input] arrival_max_rise] [get_property [get_pins $name/$output] arrival_max_rise]]
}
utl::info FLW 967 [format "trunk: head inputs at %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
unset_propagated_clock [get_clocks clk_core]

# pclk
# the register file's clock gets the same two levels below a root buffer at its pin, so that no register at the
# east edge hangs off a far leaf (151 ps of slew at u_regs.error_q with the tree builder's clusters)
set pclk [[$block findBTerm pclk] getNet]
set pin_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set pclk_x [expr {min([$pin_box xMin], [$core xMax]) / double($micron) - 3.0}]
set pclk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
set pclk_sinks [lmap point [loads $micron $pclk] { lindex $point 2 }]
set pclk_root [buffer $block $micron $repeater pclk_root $pclk_x $pclk_y $pclk]
foreach iterm $pclk_sinks {
    $iterm disconnect
    $iterm connect $pclk_root
}
set pclk_leaves [two_levels $block $micron $tree_buffer $gate_master $pclk_root pclk]
utl::info FLW 965 "trunk: pclk has [llength $pclk_sinks] registers on $pclk_leaves leaf buffers"

# the tree builder builds only the converter clock's small tree
set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets [[[$block findBTerm clk_adc] getNet] getName] \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}]
