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
