# port buffers
# global placement pulls the flow's port buffers toward their loads, up to 186 um from the pin, where the port's
# own driver then drives the whole wire; each goes back beside its pin, and the repair buffers the net behind it
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
    set pin [[lindex [$port getBPins] 0] getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
utl::info FLW 934 "ports: $moved port buffers moved beside their pins"
