set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($micron)}]
set core_width [expr {[$core dx] / double($micron)}]
set centre [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
set tap_x [lmap eighth {1 3 5 7} { expr {$core_x + $core_width * $eighth / 8.0} }]

# regional gates
# each gate stands on the trunk beside its region, at the tap that serves the region
# a gate that drives only macro clock pins is a memory gate, left to the placer and the tree stage
set taps {eq 0 snap 0 fft 1 cor 2 ifft 3 out 3}
set rows {eq -2.16 snap 2.16 fft 0 cor 0 ifft -2.16 out 2.16}
set placed {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set memory 1
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { set memory 0 }
    }
    if {$memory} continue
    if {![regexp {u_gate_([a-z]+)} [$inst getName] -> region] || ![dict exists $taps $region]} {
        utl::error FLW 930 "clock: [$inst getName] serves no known region"
    }
    set x [lindex $tap_x [dict get $taps $region]]
    set y [expr {$centre + [dict get $rows $region]}]
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    lappend placed $region
}
if {[llength $placed] != 6} { utl::error FLW 931 "clock: regional gates found for $placed" }

# ungated branches
# the registers on clk_core itself split into a west branch on the 1/8 tap and an east branch on the 7/8 tap
set root [[$block findBTerm clk_core] getNet]
set west {}
set east {}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[lindex [$inst getLocation] 0] < ([$core xMin] + [$core xMax]) / 2} {
        lappend west $iterm
    } else {
        lappend east $iterm
    }
}
set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach branch {west east} loads [list $west $east] x [list [lindex $tap_x 0] [lindex $tap_x 3]] {
    if {![llength $loads]} continue
    set net [odb::dbNet_create $block clk_core_$branch]
    set inst [odb::dbInst_create $block $buffer clk_core_${branch}_branch]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $root
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $micron)}] [expr {round(($centre - 4.32) * $micron)}]
    $inst setPlacementStatus PLACED
    utl::info FLW 932 "clock: $branch branch of clk_core has [llength $loads] registers"
}

source $::env(FLOW_DIR)/ports.tcl
