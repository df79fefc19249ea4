set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($micron)}]
set core_y [expr {[$core yMin] / double($micron)}]
set core_height [expr {[$core dy] / double($micron)}]

# macros by master and unit, each list sorted by name
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set unit fft
    if {[regexp -nocase {ifft} $name]} {
        set unit ifft
    } elseif {[regexp -nocase {output|u_out[._]} $name]} {
        set unit out
    } elseif {[regexp -nocase {snap} $name]} {
        set unit snap
    } elseif {[regexp -nocase {correction|u_cor[._]} $name]} {
        set unit cor
    }
    dict lappend units "$unit [$master getName]" $inst
}

proc macros {units unit master count} {
    set key "$unit $master"
    set found [expr {[dict exists $units $key] ? [dict get $units $key] : {}}]
    if {[llength $found] != $count} {
        utl::error FLW 920 "floorplan: $count $master expected in $unit, found [llength $found]"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# macro on the north or south edge at x of the table's 314 um strip, with its pin edge facing west or east
proc put {inst x edge pins} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_x [expr {[$core xMin] / double($micron)}]
    set core_y [expr {[$core yMin] / double($micron)}]
    set core_height [expr {[$core dy] / double($micron)}]
    set scale [expr {[$core dx] / double($micron) / 314.0}]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($micron)}]
    set height [expr {[$master getHeight] / double($micron)}]
    set left [expr {$core_x + $x * $scale}]
    # place_macro rounds up to the track grid, so the north row stands a little below the core edge
    if {$edge eq "south"} {
        set bottom $core_y
        set orientation [expr {$pins eq "west" ? "R0" : "MY"}]
    } else {
        set bottom [expr {$core_y + $core_height - $height - 0.1}]
        set orientation [expr {$pins eq "west" ? "MX" : "R180"}]
    }
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation
    return [list $left [expr {$left + $width}] $bottom [expr {$bottom + $height}]]
}

# intake and snapshot
# the two snapshot memories are taller than half the core, so they stand apart in x with their pins toward each other
lassign [macros $units snap fakeram_256x64 2] snap0 snap1
put $snap0 4.0 south east
put $snap1 24.0 north west

# forward transform
set frame {}
set lanes {}
foreach inst [macros $units fft fakeregfile_64x64 3] {
    if {[regexp -nocase {frame} [$inst getName]] && $frame eq ""} {
        set frame $inst
    } else {
        lappend lanes $inst
    }
}
if {$frame eq ""} { utl::error FLW 921 "floorplan: no frame delay among the forward transform's memories" }
lassign $lanes lane0_64 lane1_64
lassign [macros $units fft fakeregfile_32x46 2] lane0_32 lane1_32
put $frame 78.0 north west
put $lane0_64 96.0 north west
put $lane1_64 96.0 south west
put $lane0_32 114.0 north west
put $lane1_32 114.0 south west

# correction
# pairs face each other across 8 um channels, and the read flops and multiplexer sit in the central channel
set sets [macros $units cor fakeram7_128x64 8]
set columns {{160.0 east} {184.72 west} {203.56 east} {228.28 west}}
set north {}
set south {}
foreach column $columns index {0 1 2 3} {
    lassign $column x pins
    lappend north [put [lindex $sets $index] $x north $pins]
    lappend south [put [lindex $sets [expr {$index + 4}]] $x south $pins]
}

# the placer would crowd the channel mouths, so their middle is kept for buffers and the rows at the pins stay free
foreach pair {{0 1} {2 3}} {
    lassign $pair east west
    set left [expr {[lindex $north $east 1] + 2.5}]
    set right [expr {[lindex $north $west 0] - 2.5}]
    set south_top [expr {[lindex $south $east 3] + 3.0}]
    set north_bottom [expr {[lindex $north $east 2] - 3.0}]
    create_blockage -soft -region [list $left $core_y $right $south_top]
    create_blockage -soft -region [list $left $north_bottom $right [expr {$core_y + $core_height}]]
}

# inverse transform
lassign [macros $units ifft fakeregfile_32x46 1] ifft_32
lassign [macros $units ifft fakeregfile_64x64 1] ifft_64
put $ifft_32 252.0 south west
put $ifft_64 266.0 north west

# output assembly
lassign [macros $units out fakeregfile_64x64 1] out_buffer
lassign [macros $units out fakeregfile_128x64 1] even_delay
put $out_buffer 289.0 north west
put $even_delay 289.0 south west
