set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($micron)}]
set core_width [expr {[$core dx] / double($micron)}]
set centre [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
set row_height 0.27

# x of a fraction of the core width
set at [list apply {{x width fraction} { expr {$x + $width * $fraction} }} $core_x $core_width]

# the trunk is estimated on the layers it is routed on, not at the platform's clock wire resistance
set_wire_rc -clock -layer M6

set root [[$block findBTerm clk_core] getNet]
set buffer [$db findMaster BUFx24_ASAP7_75t_SL]

# hooks are sourced inside a procedure, so the buffer procedure is given everything it uses
proc trunk_buffer {block buffer micron name x y input} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block $buffer ${name}_buffer]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    return $net
}

# a gate with more registers than a tree of three levels serves gets copies on the same enable and test enable,
# and so does a gate whose registers spread over more than 100 um, since the tree builder moves each gate to the
# middle of its registers and the far ones then sit one or two levels deeper (the snapshot's 230 um took 500 ps)
# each copy takes the registers of one part of the region, split by x
set sinks_per_gate 2000
set span_per_gate 100.0
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach gate $gates {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
    }
    set loads [lsort -integer -index 0 $loads]
    set span [expr {([lindex $loads end 0] - [lindex $loads 0 0]) / double($micron)}]
    set parts [expr {max(int(ceil([llength $loads] / double($sinks_per_gate))), int(ceil($span / $span_per_gate)))}]
    if {$parts < 2} continue
    set share [expr {int(ceil([llength $loads] / double($parts)))}]
    lassign [$gate getLocation] gate_x gate_y
    for {set part 1} {$part < $parts} {incr part} {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$part]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gate getName]_copy${part}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        $copy setLocation $gate_x [expr {$gate_y + 2 * $part * round($row_height * $micron)}]
        $copy setPlacementStatus PLACED
        foreach load [lrange $loads [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $net
        }
    }
    utl::info FLW 963 [format "trunk: %s split into %d gates of about %d registers over %.0f um" [$gate getName] $parts $share $span]
}

# the wrapper's ICGx2 in RVT took 100 to 120 ps at SS into the root of a tree, ICGx5 in SLVT about 50
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}

# tap loads: the regional gates and the two ungated branch buffers, each on the tap nearest the middle of its registers
set tap_x [lmap eighth {1 3 5 7} { {*}$at [expr {$eighth / 8.0}] }]
set tap_loads [dict create 0 {} 1 {} 2 {} 3 {}]
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output ""
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set output [$term getNet] }
    }
    if {$output eq "" || !([string match ICG* [[$inst getMaster] getName]] || [string match clk_core_*_branch [$inst getName]])} {
        utl::error FLW 960 "trunk: [$inst getName] on clk_core is neither a regional gate nor a branch buffer"
    }
    set sum 0.0
    set count 0
    foreach load [$output getITerms] {
        if {![$load isInputSignal]} continue
        set sum [expr {$sum + [lindex [[$load getInst] getLocation] 0] / double($micron)}]
        incr count
    }
    set x [expr {$count ? $sum / $count : [lindex [$inst getLocation] 0] / double($micron)}]
    set nearest 0
    foreach tap {1 2 3} {
        if {abs($x - [lindex $tap_x $tap]) < abs($x - [lindex $tap_x $nearest])} { set nearest $tap }
    }
    dict lappend tap_loads $nearest $iterm
}

# pre-root from a buffer at the pin along the centre line to the middle of the strip
# the wire costs a few picoseconds where each buffer level costs about 45 ps at SS, so the trunk has two levels only
set pre_root [trunk_buffer $block $buffer $micron clk_core_pre_root [expr {$core_x + 2.0}] [expr {$centre + 2 * $row_height}] $root]

# balanced binary trunk, the middle buffer drives the four taps over both branches
set middle [trunk_buffer $block $buffer $micron clk_core_middle [{*}$at 0.5] $centre $pre_root]
set created [list $pre_root $middle]
foreach tap {0 1 2 3} {
    set net [trunk_buffer $block $buffer $micron clk_core_tap[expr {2 * $tap + 1}] [lindex $tap_x $tap] [expr {$centre - 2 * $row_height}] $middle]
    lappend created $net
    foreach iterm [dict get $tap_loads $tap] {
        $iterm disconnect
        $iterm connect $net
    }
    utl::info FLW 961 "trunk: tap [expr {2 * $tap + 1}]/8 drives [llength [dict get $tap_loads $tap]] gates and branches"
}

# wide wires on the trunk layers, so that the trunk's own wire delay stays a few picoseconds
# the kit's width table allows 0.16 um as the next width above the minimum on M6 and M7
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.064}
foreach net $created {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# the tree builder builds only below the gates, the branch buffers and the other clocks' ports
# its buffers are SLVT, since each tree level at SS costs about 40 ps in LVT, and they are a few hundred cells against the SLVT cap
set tree_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clk_core_*_branch [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend tree_nets [[$iterm getNet] getName] }
        }
    }
}
foreach port {clk_adc pclk} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
utl::info FLW 962 "trunk: [llength $created] trunk nets, tree below [llength $tree_nets] nets"

# without -repair_clock_nets, since it put repeaters into the trunk's long nets and added about 60 ps to the taps
set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets $tree_nets \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}]
