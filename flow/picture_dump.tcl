read_db $::env(RENDER_ODB)
set block [ord::get_db_block]
set out [open $::env(RENDER_TXT) w]
set die [$block getDieArea]
puts $out "die - - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach region [$block getRegions] {
    set x0 1e12
    set x1 0
    foreach box [$region getBoundaries] {
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
    }
    puts $out "guide - [string range [$region getName] 6 end] $x0 0 $x1 0"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set group [$inst getGroup]
    set unit [expr {$group eq "NULL" ? "-" : [$group getName]}]
    set kind cell
    if {[$master isBlock]} { set kind macro } elseif {[string match ICG* [$master getName]]} { set kind gate } elseif {[$master getType] eq "CORE_WELLTAP"} { set kind tap }
    puts $out "$kind [string map {{ } _} [$inst getName]] $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
# clock trunk and region heads as straight lines from each driver to its loads
foreach net [$block getNets] {
    if {![regexp {^clk_core(_pre_root|_middle[0-9]?|_tap[0-9](_[0-9]+|[ns])?)?$} [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getLocation] }
    }
    foreach bterm [$net getBTerms] {
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set driver [list [$pin xMin] [$pin yMin]]
    }
    if {$driver eq ""} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { puts $out "trunk - - [join $driver { }] [join [[$iterm getInst] getLocation] { }]" }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "blockage - - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
