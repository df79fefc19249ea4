# rows too short to meet an M5 strap pair would stay unpowered, so they go with their end caps and taps
set block [ord::get_db_block]
set shortest [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
set short {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $shortest} continue
    dict lappend short [$box yMin] [list [$box xMin] [$box xMax]]
    odb::dbRow_destroy $row
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set cell [$inst getBBox]
    if {![dict exists $short [$cell yMin]]} continue
    foreach span [dict get $short [$cell yMin]] {
        lassign $span left right
        if {[$cell xMin] >= $left && [$cell xMax] <= $right} {
            odb::dbInst_destroy $inst
            break
        }
    }
}
utl::info FLW 940 "rows: [llength [concat {*}[dict values $short]]] rows under 6 um removed"
