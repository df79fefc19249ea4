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
    set box [$inst getBBox]
    set group [$inst getGroup]
    set unit [expr {$group eq "NULL" ? "-" : [$group getName]}]
    set kind cell
    if {[$master isBlock]} { set kind macro } elseif {[string match ICG* [$master getName]]} { set kind gate } elseif {[$master getType] eq "CORE_WELLTAP"} { set kind tap }
    puts $out "$kind [string map {{ } _} [$inst getName]] $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "blockage - - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
