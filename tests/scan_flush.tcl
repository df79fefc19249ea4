set odb [expr {[info exists ::env(SCAN_FLUSH_ODB)] ? $::env(SCAN_FLUSH_ODB) : "build/flow/results/asap7/auckland_tic/base/3_place.odb"}]
set out [expr {[info exists ::env(SCAN_FLUSH_DIR)] ? $::env(SCAN_FLUSH_DIR) : "build/scan_flush"}]
file mkdir $out
read_db $odb
set block [ord::get_db_block]

# the clock port behind a clock pin, through gates and buffers
# a clock net has thousands of pins, so each net's answer is kept
proc clock_root {iterm} {
    global roots
    set net [$iterm getNet]
    if {[info exists roots($net)]} { return $roots($net) }
    set roots($net) [net_root $net]
    return $roots($net)
}

proc net_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set next "NULL"
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getName] in {CLK A}} {
                set next [$term getNet]
            }
        }
        set net $next
    }
    return ""
}

# the next scan input or scan_out port behind a net, through buffers, inverters and the scan gates
# returns {kind object inversions}, kind being flop, port or none
proc next_stage {start chain} {
    set queue [list [list $start 0]]
    set seen {}
    set found {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found [list port $bterm $inversions] }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {[string match SDFH* $master]} {
                if {$pin eq "SI"} { lappend found [list flop $inst $inversions] }
                continue
            }
            set pass [regexp {^(BUF|HB|INV)} $master]
            if {[regexp "^scan_(in|out)_${chain}_gate$" [$inst getName]] && $pin eq "A"} { set pass 1 }
            if {!$pass} continue
            set invert [string match INV* $master]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inversions + $invert}]]
                }
            }
        }
    }
    if {[llength $found] == 0} { return {none {} 0} }
    if {[llength $found] > 1} { utl::error FLW 961 "scan_flush: chain $chain forks at [$start getName]" }
    return [lindex $found 0]
}

# chains
set clock_index {clk_core 0 clk_adc 1 pclk 2}
set table [open $out/scan_chains.hex w]
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { utl::error FLW 962 "scan_flush: scan_in\[$chain\] is not connected" }
    set net [$port getNet]
    set length 0
    set inversions 0
    set clocks {}
    while 1 {
        lassign [next_stage $net $chain] kind object path_inversions
        incr inversions $path_inversions
        if {$kind eq "none"} { utl::error FLW 963 "scan_flush: chain $chain stops at net [$net getName] after $length flops" }
        if {$kind eq "port"} break
        incr length
        incr inversions
        if {$length > 100000} { utl::error FLW 964 "scan_flush: chain $chain does not end" }
        dict set clocks [clock_root [$object findITerm CLK]] 1
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { utl::error FLW 965 "scan_flush: [$object getName] has no QN net" }
    }
    if {[dict size $clocks] != 1 || ![dict exists $clock_index [lindex [dict keys $clocks] 0]]} {
        utl::error FLW 966 "scan_flush: chain $chain runs on clocks [dict keys $clocks]"
    }
    set clock [lindex [dict keys $clocks] 0]
    puts $table [format "%x %04x %x %04x // chain %d, %s, %d flops, %d inverting" \
        $chain $length [dict get $clock_index $clock] $inversions $chain $clock $length $inversions]
    utl::info FLW 967 "scan_flush: chain $chain on $clock, $length flops, $inversions inverting"
    incr chained $length
}
close $table

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
utl::info FLW 968 "scan_flush: $chained of $scan_flops scan flops in chains"

# netlist and the models that read_liberty leaves out
# clock gates get a latch model, and taps, fillers and decaps an empty one
write_verilog $out/auckland_tic.v
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
set models [open $out/models.v w]
dict for {name master} $masters {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {[string match ICG* $name]} {
        puts $models "module $name (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(*) begin
        if (!CLK) enable = ENA | SE;
    end

    assign GCLK = CLK & enable;
endmodule
"
    } elseif {$signals == 0} {
        puts $models "module $name ();\nendmodule\n"
    }
}
close $models
