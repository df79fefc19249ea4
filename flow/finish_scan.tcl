# a delay buffer at the first flop of every scan chain
# the flow and the route ECO time the functional mode alone, and in full-10 five chains missed hold in shift at FF by
# 0.8 to 5.2 ps from scan_in to their first flop in the inverse transform, behind three BUFx2 that the repair had
# put on the port; each chain's first flop gets one more BUFx2 at SI, since shift setup from the ports has hundreds
# of ps to spare

# the first scan input behind a scan_in port, through the buffers that repair put on the port
proc chain_head {block port} {
    set net [[$block findBTerm $port] getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            set next $iterm
        }
        if {$next eq "NULL"} break
        set output "NULL"
        foreach term [[$next getInst] getITerms] {
            if {[$term isOutputSignal]} { set output $term }
        }
        if {$output eq "NULL"} break
        set net [$output getNet]
    }
    utl::error FLW 1004 "finish_scan: no scan flop found behind $port"
}

proc chain_heads {block} {
    set heads {}
    foreach port [$block getBTerms] {
        if {[regexp {^scan_in\[\d+\]$} [$port getName]]} { lappend heads [chain_head $block [$port getName]] }
    }
    if {[llength $heads] != 16} { utl::error FLW 1005 "finish_scan: [llength $heads] chain heads found, 16 expected" }
    return $heads
}

# one BUFx2 at each head's SI, placed at the flop; insert_buffer appends a number to the names it is given, so each
# buffer is found as the driver of the SI net; returns the new buffers, still to be legalised
proc buffer_chain_heads {block heads} {
    set micron [$block getDbUnitsPerMicron]
    set buffers {}
    set index 0
    foreach iterm $heads {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$inst getName]/SI] \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name scan_head_buffer$index -net_name scan_head_net$index
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match scan_head_buffer* [$buffer getName]]} {
            utl::error FLW 1006 "finish_scan: [$inst getName]/SI is driven by [$buffer getName], not by the new buffer"
        }
        lappend buffers $buffer
        incr index
    }
    return $buffers
}
