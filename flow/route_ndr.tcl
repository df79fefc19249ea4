# the tree builder gives every clock net a soft non-default rule, and global routing restarts all its overflow rounds
# each time it drops one of them in a congested spot, so only the trunk keeps its rule
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] eq "clock_trunk"} continue
    $net setNonDefaultRule NULL
    incr cleared
}
utl::info FLW 985 "route_ndr: rule taken off $cleared tree nets"

# the repair at global route must time the clock on the trunk that the layout will have: a trunk net that the router
# took below M6 makes its leaves late, and the repair would pad hold paths for a skew that the trunk hook later
# removes, so the hook's new routes are made ahead of the repair as well as after it (flow/route_trunk.tcl)
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
    source $::env(FLOW_DIR)/route_trunk.tcl
    estimate_parasitics -global_routing
    flow_repair_timing_helper {*}$args
}
