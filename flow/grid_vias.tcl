# supply vias with a cut outside their own metal, as {net via x y} in database units
proc grid_vias_outside {block} {
    set found {}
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
                if {$outside} { lappend found [list $net $box $x $y] }
            }
        }
    }
    return $found
}
