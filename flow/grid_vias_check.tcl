# fails when a supply via of GRID_ODB has a cut outside its own metal
source [file dirname [info script]]/grid_vias.tcl
read_db $::env(GRID_ODB)
set found [grid_vias_outside [ord::get_db_block]]
foreach item $found {
    lassign $item net box x y
    puts "grid_vias: [$net getName] via [[$box getBlockVia] getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) has a cut outside its metal"
}
if {[llength $found] > 0} {
    puts "grid_vias: [llength $found] supply vias with a cut outside their metal"
    exit 1
}
puts "grid_vias: all passed"
