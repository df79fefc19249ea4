# share of each routing layer's track length that the supply grid of GRID_ODB takes, wire and spacing included
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set low [expr {$vertical ? [$core yMin] : [$core xMin]}]
    set high [expr {$vertical ? [$core yMax] : [$core xMax]}]
    set half [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]

    # spans that a track may not use, by track index
    set spans [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} continue
                    lassign [$box getViaXY] x y
                    set rects {}
                    foreach shape [$via getBoxes] {
                        if {[$shape getTechLayer] eq $layer} {
                            lappend rects [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
                        }
                    }
                } elseif {[$box getTechLayer] eq $layer} {
                    set rects [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                } else {
                    continue
                }
                foreach rect $rects {
                    lassign $rect x0 y0 x1 y1
                    if {$vertical} { lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1 } else { lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1 }
                    # wide shapes keep the layer's wide spacing
                    set keep [expr {$across1 - $across0 > 2 * $half && $along1 - $along0 > 2 * $half ? max($spacing, 72) : $spacing}]
                    set from [expr {$across0 - $keep - $half}]
                    set to [expr {$across1 + $keep + $half}]
                    set index [expr {[lsearch -bisect -integer $tracks $from] + 1}]
                    while {$index < [llength $tracks] && [lindex $tracks $index] < $to} {
                        if {[lindex $tracks $index] > $from} {
                            dict lappend spans $index [list [expr {max($along0 - $keep, $low)}] [expr {min($along1 + $keep, $high)}]]
                        }
                        incr index
                    }
                }
            }
        }
    }

    # merged length on each track
    set taken 0
    set count 0
    foreach track $tracks {
        if {$track >= ($vertical ? [$core xMin] : [$core yMin]) && $track <= ($vertical ? [$core xMax] : [$core yMax])} { incr count }
    }
    dict for {index list} $spans {
        set end -1
        foreach span [lsort -integer -index 0 $list] {
            lassign $span from to
            if {$to <= $end} continue
            set taken [expr {$taken + $to - max($from, $end)}]
            set end $to
        }
    }
    puts [format "grid_tracks: %s %5.1f%% of %d tracks" $name [expr {100.0 * $taken / ($count * ($high - $low))}] $count]
}
