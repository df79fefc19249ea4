set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set height [expr {([$die yMax] - [$die yMin]) / double($micron)}]
set middle [expr {round($height / 2 / 0.064) * 0.064}]

set west {clk_core clk_adc rst_core_n rst_adc_n}
foreach bterm [$block getBTerms] {
    if {[string match adc_d* [$bterm getName]]} { lappend west [$bterm getName] }
}
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ni $west && [$bterm getSigType] ni {POWER GROUND}} { lappend east $name }
}

# clock entry
# clk_core enters at the middle of the west edge, where the pre-root starts along the centre line
# the pin is as tall as the M6 wire that joins it on the same track (32 nm): the kit's M6.W.3 forbids an M6 shape
# whose vertical width is an even multiple of 32 nm, so a taller pin, or one that leaves a step of 64 nm beside the
# wire, breaks it
place_pin -pin_name clk_core -layer M6 -location [list 0 $middle] -pin_size {0.4 0.032} -force_to_die_boundary

# edges
set_io_pin_constraint -region "left:[expr {$middle - 14}]-[expr {$middle + 14}]" \
    -pin_names [lrange $west 1 end]
set_io_pin_constraint -region "right:[expr {$middle - 36}]-[expr {$middle + 36}]" -pin_names $east

place_pins -hor_layers {M4 M6} -ver_layers {M5} \
    -exclude top:* -exclude bottom:* -min_distance 2 -min_distance_in_tracks
