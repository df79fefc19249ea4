set block [ord::get_db_block]
if {!$::env(UNIT_GUIDES)} return

# the same file serves both hooks: before global placement it guides the units, before detailed placement it removes the guides
if {[llength [$block getRegions]]} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 0
        }
    }
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
    utl::info FLW 954 "regions: unit guides removed"
    return
}

set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set scale [expr {[$core dx] / double($micron) / 314.0}]

# x ranges in the floorplan table's 314 um strip
# the table's own ranges left the forward and inverse transforms at 85 to 90% of the free area after repair, and global
# routing overflowed there, so both transforms take some of the correction's range and the equalizer moves west
# guides sized to the units' cell areas (equalizer 28 to 55, forward transform 55 to 160) kept global placement from converging
set ranges {
    intake {0 40}
    snapshot {0 40}
    equalizer {37 70}
    fft {67 165}
    correction {165 232}
    ifft {230 290}
    east {288 314}
}
set units {
    u_intake intake
    u_intake_reset intake
    u_equalizer_reset equalizer
    u_fft_reset fft
    u_correction_reset correction
    u_ifft_reset ifft
    u_output_reset east
    u_snapshot_reset snapshot
    u_core_ctrl_reset east
    u_adc_reset_sync intake
    u_adc_reset_core_sync intake
    u_core_reset_sync intake
    u_core_reset_adc_sync intake
    u_snapshot snapshot
    u_equalizer equalizer
    u_fft fft
    u_correction correction
    u_ifft ifft
    u_output east
    u_regs east
    u_core_ctrl east
    u_clock_ctrl east
    u_apb_reset_sync east
    u_apb_reset_core_sync east
    u_core_reset_pclk_sync east
}

# neighbours overlap by 15 um, since the transforms fill more of the strip than the table gives them
# with 5 um, their guides stood at 73% and 83% of the free area, above the placement density
set overlap [expr {round(15.0 * $micron)}]

# port buffers
# global placement keeps every cell outside a group out of all regions, and with the port buffers alone there it did not converge
# so the ports are buffered here, each buffer joins the guide at its edge, and dont_touch keeps them through remove_buffers until detailed placement
set unbuffered {}
foreach inst [$block getInsts] { dict set unbuffered $inst 1 }
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
set ::env(DONT_BUFFER_PORTS) 1
array set label {}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
    if {[dict exists $unbuffered $inst]} continue
    $inst setDoNotTouch 1
    set label($inst) east
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            if {[$box xMin] < $middle} { set label($inst) intake }
        }
    }
}
set buffered [array size label]

# registers keep their unit's name in the flat netlist
array set movable {}
set named 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set movable($inst) 1
    set prefix [lindex [split [$inst getName] ./] 0]
    if {[dict exists $units $prefix]} {
        set label($inst) [dict get $units $prefix]
        incr named
    }
}

# other cells take the unit of most of their labelled neighbours, one net level at a time
# nets of more than 16 pins are left out, since clocks, resets and enables join every unit
array set adjacent {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set terms [$net getITerms]
    if {[llength $terms] > 16} continue
    set insts {}
    foreach term $terms {
        set inst [$term getInst]
        if {[info exists movable($inst)]} { lappend insts $inst }
    }
    foreach inst $insts { lappend adjacent($inst) $insts }
}

set frontier [array names label]
while {[llength $frontier]} {
    array unset votes
    foreach inst $frontier {
        if {![info exists adjacent($inst)]} continue
        set unit $label($inst)
        foreach insts $adjacent($inst) {
            foreach other $insts {
                if {![info exists label($other)]} { incr votes($other,$unit) }
            }
        }
    }
    array unset best
    foreach key [array names votes] {
        lassign [split $key ,] inst unit
        if {![info exists best($inst)] || [lindex $best($inst) 1] < $votes($key)} {
            set best($inst) [list $unit $votes($key)]
        }
    }
    set frontier [array names best]
    foreach inst $frontier {
        set label($inst) [lindex $best($inst) 0]
    }
}

# the few cells left, such as ties on wide nets, follow any labelled neighbour
set loose 0
foreach inst [array names movable] {
    if {[info exists label($inst)]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach term [$net getITerms] {
            if {[info exists label([$term getInst])]} {
                set label($inst) $label([$term getInst])
                break
            }
        }
        if {[info exists label($inst)]} break
    }
    if {![info exists label($inst)]} {
        set label($inst) east
        incr loose
    }
}
utl::info FLW 950 "regions: $buffered port buffers by edge, $named cells by name, [expr {[array size movable] - $buffered - $named - $loose}] by connection, $loose left to the east guide"

# each guide covers the rows in its x range, since a guide over a macro would count the macro's area as free
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set groups {}
dict for {unit range} $ranges {
    lassign $range from to
    set x0 [expr {max([$core xMin], round([$core xMin] + $from * $scale * $micron) - $overlap)}]
    set x1 [expr {min([$core xMax], round([$core xMin] + $to * $scale * $micron) + $overlap)}]
    set region [odb::dbRegion_create $block guide_$unit]
    $region setRegionType INCLUSIVE
    set spans {}
    foreach row $rows {
        lassign $row row_x0 row_y0 row_x1 row_y1
        set lo [expr {max($x0, $row_x0)}]
        set hi [expr {min($x1, $row_x1)}]
        if {$hi > $lo} { lappend spans [list $lo $row_y0 $hi $row_y1] }
    }
    # rows with the same span stack into one box
    set spans [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $spans]]]
    set boxes 0
    set open {}
    foreach span [concat $spans {{0 -1 0 -1}}] {
        lassign $span lo y0 hi y1
        if {[llength $open]} {
            lassign $open open_lo open_y0 open_hi open_y1
            if {$open_lo == $lo && $open_hi == $hi && $open_y1 == $y0} {
                set open [list $lo $open_y0 $hi $y1]
                continue
            }
            odb::dbBox_create $region $open_lo $open_y0 $open_hi $open_y1
            incr boxes
        }
        set open $span
    }
    dict set groups $unit [odb::dbGroup_create $region $unit]
    utl::info FLW 951 [format "regions: %s from %.1f to %.1f um in %d boxes" $unit \
        [expr {double($x0) / $micron}] [expr {double($x1) / $micron}] $boxes]
}

set area {}
foreach {inst unit} [array get label] {
    [dict get $groups $unit] addInst $inst
    set master [$inst getMaster]
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) \
        + [$master getWidth] * double([$master getHeight]) / $micron / $micron}]
}
dict for {unit cells} $area {
    utl::info FLW 952 [format "regions: %s holds %.0f um2 of cells" $unit $cells]
}
