set flow_dir [file dirname [file normalize [info script]]]
set odb $env(REPORT_ODB)
set corner [expr {[info exists env(REPORT_CORNER)] ? $env(REPORT_CORNER) : "SS"}]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc check {name value limit unit} {
    if {$value > $limit} {
        fail [format "%s %.1f %s, limit %s" $name $value $unit $limit]
    } else {
        puts [format "pass %s %.1f %s, limit %s" $name $value $unit $limit]
    }
}

# libraries of one corner, every flavour in use
foreach group {AO INVBUF OA SIMPLE} {
    foreach vt {LVT RVT SLVT} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
}
foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
foreach memory {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty $lib_dir/$memory.lib
}

read_db $odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/auckland_tic_func.sdc
if {[info exists env(REPORT_SPEF)]} {
    read_spef $env(REPORT_SPEF)
} else {
    source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# registers and memories clocked by each fast clock, each with its regional gate or none
# the gate nearest the port is the regional one, since a memory gate stands below it
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gate ""
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gate]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return [list "" $gate] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { set gate [$inst getName] }
        set next "NULL"
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {CLK A}} { set next [$term getNet] }
        }
        set net $next
    }
    return [list "" $gate]
}

set sinks {}
set largest_fanout 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {CLK clk rclk wclk}} continue
        lassign [clock_source $iterm] port gate
        if {$port ni {clk_core clk_adc}} continue
        dict lappend sinks $port [list [$inst getName]/$pin $gate]
        set fanout [llength [[$iterm getNet] getITerms]]
        if {$fanout > $largest_fanout} { set largest_fanout $fanout }
    }
}

# a net that still drives hundreds of sinks has no tree below it
if {$largest_fanout > 200} {
    fail "no clock tree: a clock net drives $largest_fanout pins"
}

# insertion delay and skew, for each clock and each region of clk_core
foreach port {clk_core clk_adc} {
    set latest 0.0
    set earliest 1e9
    set regions {}
    foreach sink [dict get $sinks $port] {
        lassign $sink pin gate
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set early [get_property [get_pins $pin] arrival_min_rise]
        if {$arrival eq "" || $early eq ""} {
            fail "no clock arrival at $pin"
            continue
        }
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $early)}]
        set region [expr {$gate eq "" ? "ungated" : [regsub {.*u_gate_([a-z]+).*} $gate {\1}]}]
        dict lappend regions $region $arrival
    }
    check "$port insertion at $corner" $latest 350 ps
    check "$port skew at $corner" [expr {$latest - $earliest}] 80 ps
    foreach region [lsort [dict keys $regions]] {
        set values [dict get $regions $region]
        puts [format "  %s %s: %d sinks, insertion %.1f to %.1f ps" $port $region [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

# registers behind a port's buffers, toward its loads or toward its driver
proc port_registers {net direction} {
    set registers {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend registers $inst
                continue
            }
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach next [$inst getITerms] {
                if {($direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return $registers
}

# port registers against the mean clock arrival of their clock's port registers, which the port budgets count from
# the window is the larger of 5% of the period and 30 ps
foreach port {clk_core clk_adc} {
    set period [get_property [get_clocks $port] period]
    set window [expr {max(0.05 * $period, 30.0)}]
    set clock_pins [dict create]
    foreach sink [dict get $sinks $port] { dict set clock_pins [lindex $sink 0] 1 }
    set registers {}
    foreach bterm [$block getBTerms] {
        if {![string match {adc_*} [$bterm getName]] && ![string match {out_*} [$bterm getName]] && [$bterm getName] ne "run"} continue
        foreach inst [port_registers [$bterm getNet] [$bterm getIoType]] {
            set name [$inst getName]/CLK
            if {![dict exists $clock_pins $name]} continue
            dict set registers $name [get_property [get_pins $name] arrival_max_rise]
        }
    }
    if {![dict size $registers]} {
        if {$port eq "clk_core"} { fail "no port register found on $port" }
        continue
    }
    set arrivals [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set outside 0
    dict for {pin arrival} $registers {
        set offset [expr {$arrival - $mean}]
        if {abs($offset) > $window} {
            fail [format "%s port register %s offset %+.1f ps from the mean %.1f ps, window %.1f ps" $port $pin $offset $mean $window]
            incr outside
        } else {
            puts [format "  %s port register %s offset %+.1f ps" $port $pin $offset]
        }
    }
    puts [format "%s %s port registers: %d, mean arrival %.1f ps, offsets %+.1f to %+.1f ps, window %.1f ps" \
        [expr {$outside ? "FAIL" : "pass"}] $port [dict size $registers] $mean \
        [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] $window]
}

# run enable path into every copy of the regional gates, and the enables of the memory gates
set enable_pins {}
set memory_enable_pins {}
set memory_sinks {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set memory [expr {[llength $loads] > 0}]
    foreach iterm $loads {
        if {![[[$iterm getInst] getMaster] isBlock]} { set memory 0 }
    }
    if {$memory} {
        lappend memory_enable_pins [$inst getName]/ENA
        foreach iterm $loads { lappend memory_sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    } else {
        lappend enable_pins [$inst getName]/ENA
    }
}
foreach kind {regional memory} pins [list $enable_pins $memory_enable_pins] {
    if {![llength $pins]} {
        if {$kind eq "regional"} { fail "no regional gate found" }
        continue
    }
    set enable_path [find_timing_paths -to [get_pins $pins] -path_delay max -group_path_count 1]
    if {$enable_path eq ""} {
        fail "no timed path into the [llength $pins] $kind gate enables"
    } else {
        puts [format "  enable path into %d %s gates: worst setup slack at %s %.1f ps at %s" [llength $pins] $kind $corner \
            [get_property $enable_path slack] [get_full_name [get_property $enable_path endpoint]]]
    }
}
if {[llength $memory_sinks]} {
    set values [lmap pin $memory_sinks { get_property [get_pins $pin] arrival_max_rise }]
    puts [format "  clk_core memory pins behind memory gates: %d sinks, insertion %.1f to %.1f ps" [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# share of clk_core registers behind a regional gate
set gated 0
set total 0
foreach sink [dict get $sinks clk_core] {
    lassign $sink pin gate
    incr total
    if {$gate ne ""} { incr gated }
}
set share [expr {100.0 * $gated / $total}]
if {$share < 90.0} {
    fail [format "gated share of clk_core sinks %.1f%%, at least 90%%" $share]
} else {
    puts [format "pass gated share of clk_core sinks %.1f%% (%d of %d), at least 90%%" $share $gated $total]
}

# slvt share of placed cells, and utilization
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
check "slvt share" [expr {100.0 * $slvt / $cells}] 32 %
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, %d cells)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area $cells]

if {$failures} {
    puts "clock_report: $failures failures"
    exit 1
}
puts "clock_report: all passed"
