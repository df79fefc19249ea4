source $::env(FLOW_DIR)/finish_rc.tcl

# grid vias with a cut outside their own metal
# the grid generator put a row of 32 nm V7 cuts into the 28 nm overlap where the M7 strap of u_snapshot.u_ram0's grid
# ends on the edge of an M8 strap (V7.AUX.1 in an extra DRC draw of full-7b); such a via is removed, since the strap
# keeps its vias to every other M8 strap that crosses the memory
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            lassign [$box getViaXY] x y
            set cuts {}
            set metals {}
            foreach shape [[$box getBlockVia] getBoxes] {
                set rect [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
                if {[[$shape getTechLayer] getType] eq "CUT"} { lappend cuts $rect } else { lappend metals $rect }
            }
            set outside 0
            foreach cut $cuts {
                lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
                foreach metal $metals {
                    lassign $metal metal_x0 metal_y0 metal_x1 metal_y1
                    if {$cut_x0 < $metal_x0 || $cut_y0 < $metal_y0 || $cut_x1 > $metal_x1 || $cut_y1 > $metal_y1} { set outside 1 }
                }
            }
            if {!$outside} continue
            utl::info FLW 975 "finish_eco: [$net getName] via [[$box getBlockVia] getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) has a cut outside its metal; removed"
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
utl::info FLW 976 "finish_eco: $removed grid vias removed"
