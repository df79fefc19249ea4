# clock cells off rails that the grid does not feed
# the core grid's M5 straps stop at the memories' grid halo (flow/pdn.tcl), so a rail in the 2.2 um above or below a
# memory has no via to the straps over the memory's width and is fed from the straps beyond its ends; in full-10 the
# west branch's head buffer, its three padding buffers and two leaf buffers stood on such a rail under
# u_snapshot.u_ram1, and the sign-off drop read 2.86% there against about 2% elsewhere
# a rail elsewhere has a via to an M5 strap of its net every 5.4 um, so no cell stands more than 2.7 um from one

# x of each via from an M2 rail up to the straps, by net and rail y, in database units
proc rail_vias {block} {
    set vias [dict create]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getBottomLayer] getName] ne "M2"} continue
                lassign [$box getViaXY] x y
                dict lappend vias $y $x
            }
        }
    }
    dict for {y xs} $vias { dict set vias $y [lsort -integer -unique $xs] }
    return $vias
}

# distance from x to the nearest of the sorted xs, or a large number where the rail has none
proc nearest_via {xs x} {
    set low 0
    set high [expr {[llength $xs] - 1}]
    if {$high < 0} { return 1000000000 }
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $xs $middle] < $x} { set low [expr {$middle + 1}] } else { set high $middle }
    }
    set best [expr {abs([lindex $xs $low] - $x)}]
    if {$low > 0} { set best [expr {min($best, abs([lindex $xs [expr {$low - 1}]] - $x))}] }
    return $best
}

# the longer of the two distances from a cell of the given bounds to its rails' nearest vias
proc feed_distance {vias x0 y0 x1 y1} {
    set x [expr {($x0 + $x1) / 2}]
    set worst 0
    foreach y [list $y0 $y1] {
        set xs [expr {[dict exists $vias $y] ? [dict get $vias $y] : {}}]
        set worst [expr {max($worst, [nearest_via $xs $x])}]
    }
    return $worst
}

# buffers, inverters and gates that drive a clock net: the cells whose switching current is highest
proc clock_drivers {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# clock drivers fed from more than this far along their rail are moved; 4 um lets a rail miss one via
set ::rails_limit_um 4.0

# a clock gate's CLK and GCLK pins stand 0.4 um apart and both nets take wide M6 wires above them; in the first
# trial on full-10 the router could not clear an M6 spacing violation over u_gate_fft.u_icg_copy10 in three
# routes once its head net was routed again for two moved middle buffers, so gates and the cells that a gate drives
# stay where they are, and the ones on starved rails are listed
proc beside_gate {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# clock drivers fed from further than the limit, except gates and the cells they drive unless all is set
proc starved_clock_cells {block vias {all 0}} {
    set micron [$block getDbUnitsPerMicron]
    set limit [expr {round($::rails_limit_um * $micron)}]
    set starved {}
    foreach inst [clock_drivers $block] {
        set box [$inst getBBox]
        set distance [feed_distance $vias [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$distance <= $limit} continue
        if {!$all && [beside_gate $inst]} {
            utl::info FLW 1019 [format "finish_rails: %s (%s) fed from %.1f um stays, at a clock gate" \
                [$inst getName] [[$inst getMaster] getName] [expr {double($distance) / $micron}]]
            continue
        }
        lappend starved [list $inst $distance]
    }
    return $starved
}

# each starved cell goes to the nearest free sites, up to 30 rows up or down and 6 um aside, whose rails have vias
# within 2.7 um of it, as elsewhere in the core; the legaliser is not used, since it put the cells back on the
# sites they had left, the nearest free ones; fillers must be removed first
proc move_off_starved_rails {block vias starved} {
    set micron [$block getDbUnitsPerMicron]
    set fed [expr {round(2.7 * $micron)}]
    set moving [dict create]
    foreach item $starved { dict set moving [lindex $item 0] 1 }
    # row segments and the cells on them
    set segments [dict create]
    set height 0
    foreach row [$block getRows] {
        lassign [$row getOrigin] rx ry
        set box [$row getBBox]
        dict lappend segments $ry [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
        set height [expr {[$box yMax] - [$box yMin]}]
    }
    set used [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $moving $inst] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            dict lappend used $y [list [$box xMin] [$box xMax]]
        }
    }
    set ys [lsort -integer [dict keys $segments]]
    set moved {}
    foreach item $starved {
        lassign $item inst distance
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        if {$y1 - $y0 != $height} { utl::error FLW 1013 "finish_rails: [$inst getName] is not one row high" }
        set here [lsearch -integer $ys $y0]
        if {$here < 0} { utl::error FLW 1001 "finish_rails: [$inst getName] stands on no row" }
        set candidates {}
        foreach y [lrange $ys [expr {max(0, $here - 30)}] [expr {$here + 30}]] {
            foreach segment [dict get $segments $y] {
                lassign $segment sx0 sx1 orient site
                for {set x [expr {$x0 - 6 * $micron}]} {$x <= $x0 + 6 * $micron} {incr x $site} {
                    set snapped [expr {$sx0 + (($x - $sx0) / $site) * $site}]
                    if {$snapped < $sx0 || $snapped + $width > $sx1} continue
                    lappend candidates [list [expr {abs($y - $y0) + abs($snapped - $x0)}] $snapped $y $orient]
                }
            }
        }
        set target ""
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate cost x y orient
            if {[feed_distance $vias $x $y [expr {$x + $width}] [expr {$y + $height}]] > $fed} continue
            set free 1
            foreach span [expr {[dict exists $used $y] ? [dict get $used $y] : {}}] {
                if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} { set free 0; break }
            }
            if {$free} { set target $candidate; break }
        }
        if {$target eq ""} { utl::error FLW 1002 "finish_rails: no free fed sites near [$inst getName]" }
        lassign $target cost x y orient
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        dict lappend used $y [list $x [expr {$x + $width}]]
        lappend moved $inst
        utl::info FLW 1003 [format "finish_rails: %s (%s) fed from %.1f um, moved by (%.3f, %.3f) um" \
            [$inst getName] [[$inst getMaster] getName] [expr {double($distance) / $micron}] \
            [expr {double($x - $x0) / $micron}] [expr {double($y - $y0) / $micron}]]
    }
    return $moved
}
