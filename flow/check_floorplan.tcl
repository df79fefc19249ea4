set flow_dir [file dirname [file normalize [info script]]]
set results [expr {[info exists env(CHECK_RESULTS)] ? $env(CHECK_RESULTS) : "$flow_dir/../build/flow/results/asap7/auckland_tic/base"}]
set placed [expr {[info exists env(CHECK_ODB)] ? $env(CHECK_ODB) : "$results/3_place.odb"}]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "pass $message"
}

# flow settings
# the settings of every stage, as config.mk includes them
set settings {}
foreach file [concat [list $flow_dir/config.mk] [lsort [glob $flow_dir/settings/*.mk]]] {
    set config [open $file]
    foreach line [split [read $config] \n] {
        if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
            dict set settings $name [string trim $value]
        }
    }
    close $config
}
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
        fail "setting $name is not $expected"
    } else {
        pass "setting $name = $expected"
    }
}

read_db $placed
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization at the floorplan, from the synthesized netlist
set synth [odb::dbDatabase_create]
odb::read_db $synth $results/1_synth.odb
set cell_area 0.0
foreach inst [[[$synth getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
if {abs($utilization - 53.0) > 1.0} {
    fail [format "utilization at the floorplan %.1f%%, not 53%% within a point" $utilization]
} else {
    pass [format "utilization at the floorplan %.1f%%" $utilization]
}
set aspect [expr {[$die dx] / double([$die dy])}]
if {$aspect < 3.8 || $aspect > 4.2} {
    fail [format "die aspect %.2f, not 4:1" $aspect]
} else {
    pass [format "die aspect %.2f" $aspect]
}

# pins
set west_names {clk_core clk_adc rst_core_n rst_adc_n}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set sig [$bterm getSigType]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        incr misplaced
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$sig in {POWER GROUND}} {
                if {$layer ne "M9"} { fail "supply pin $name on $layer" }
                continue
            }
            set expected [expr {($name in $west_names || [string match adc_d* $name]) ? "west" : "east"}]
            set edge inside
            if {[$box yMin] <= [$die yMin]} { set edge south }
            if {[$box yMax] >= [$die yMax]} { set edge north }
            if {[$box xMin] <= [$die xMin]} { set edge west }
            if {[$box xMax] >= [$die xMax]} { set edge east }
            if {$edge ne $expected} { fail "port $name on the $edge edge, expected $expected" ; incr misplaced }
            if {$layer ni {M4 M6}} { fail "port $name on $layer" ; incr misplaced }
        }
    }
}
if {!$misplaced} { pass "every port on its edge, on M4 or M6, and supply pins on M9" }

# macros, halos and channels
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $micron)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $micron)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 19} { fail "[llength $macros] macros, expected 19" }
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
}
set intruders {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            dict incr intruders $name
        }
    }
}
dict for {name rows} $intruders {
    fail "$rows rows enter the halo of $name"
}
if {![dict size $intruders]} { pass "no row inside a macro halo" }
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft < 4} { fail "$soft soft blockages at the coefficient channels, expected 4" } else { pass "$soft soft blockages" }

# each macro's pin edge faces open core for most of its length, neither the core edge nor another macro
set reach [expr {round(6.0 * $micron)}]
set facing_wrong 0
foreach inst $macros {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set sum [expr {$sum + ([$geometry xMin] + [$geometry xMax]) / 2}]
                incr count
            }
        }
    }
    set orientation [$inst getOrient]
    set flipped [expr {$orientation in {MY R180}}]
    set pins_west [expr {($sum / $count < [[$inst getMaster] getWidth] / 2) != $flipped}]
    if {$pins_west} {
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [$box xMin]
    } else {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $reach}]
    }
    set blocked 0
    set what {}
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
        set blocked [$box getDY]
        lappend what "the core edge"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMin] < $x1 && [$obox xMax] > $x0} {
            set overlap [expr {min([$obox yMax], [$box yMax]) - max([$obox yMin], [$box yMin])}]
            if {$overlap > 0} {
                incr blocked $overlap
                lappend what [$other getName]
            }
        }
    }
    if {$blocked > [$box getDY] / 2} {
        fail "[$inst getName] ($orientation) has its pins [expr {$pins_west ? "west" : "east"}], facing [join $what {, }]"
        incr facing_wrong
    }
}
if {!$facing_wrong} { pass "every macro's pin edge faces open core" }

# scan chains
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            foreach input [[$term getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return ""
}

# the next scan cell or scan_out behind a net, through buffers and inverters
proc follow {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master] || ([string match AND2* $master] && [string match scan_in_* [$inst getName]])} {
            lappend found {*}[follow [[$inst findITerm Y] getNet]]
        } elseif {[string match AND2* $master] && [string match scan_out_* [$inst getName]]} {
            lappend found [list out $inst]
        }
    }
    return $found
}

# whether a net reaches a port of the given name, directly or through buffers
proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm Y] getNet] $name]} { return 1 }
    }
    return 0
}

set domains {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_adc pclk}
set chained {}
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set flops 0
    set last ""
    set ended 0
    while {$net ne "NULL"} {
        set next [follow $net]
        if {[llength $next] != 1} { break }
        lassign [lindex $next 0] kind inst
        if {$kind eq "out"} {
            set ended [reaches_port [[$inst findITerm Y] getNet] "scan_out\[$chain\]"]
            break
        }
        set root [clock_root [$inst findITerm CLK]]
        if {$root ne [lindex $domains $chain]} {
            fail "chain $chain reaches [$inst getName] on $root"
        }
        dict set chained [$inst getName] $chain
        incr flops
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended || !$flops} {
        fail "chain $chain does not run from scan_in to scan_out ($flops flops)"
    } elseif {[regexp {meta_q} $last]} {
        fail "chain $chain ends on the synchronizer stage $last"
    } else {
        pass "chain $chain: $flops flops on [lindex $domains $chain]"
    }
}
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} { incr loose }
}
if {$loose} { fail "$loose scan flops in no chain" } else { pass "every scan flop is in a chain" }

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
