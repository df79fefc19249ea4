# rebuilds the supply grid of a copy of a database with a trial grid script, for drop runs on a routed database
# GRID_ODB: the database, GRID_SCRIPT: the grid script, GRID_OUT: the database to write
read_db $::env(GRID_ODB)
set block [ord::get_db_block]

# old grid and pins
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
}

source $::env(GRID_SCRIPT)
pdngen
write_db $::env(GRID_OUT)
