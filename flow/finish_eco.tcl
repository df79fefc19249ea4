source $::env(FLOW_DIR)/finish_rc.tcl

# grid vias with a cut outside their own metal
# the grid of full-7b had one (V7.AUX.1 at the north edge of u_snapshot.u_ram0), which flow/pdn.tcl no longer makes;
# any such via is still removed, since the strap keeps its vias to every other M8 strap that crosses the memory
source $::env(FLOW_DIR)/grid_vias.tcl
set removed 0
foreach item [grid_vias_outside [ord::get_db_block]] {
    lassign $item net box x y
    utl::info FLW 975 "finish_eco: [$net getName] via [[$box getBlockVia] getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) has a cut outside its metal; removed"
    odb::dbSBox_destroy $box
    incr removed
}
utl::info FLW 976 "finish_eco: $removed grid vias removed"
