# DEF of a routed database, written as the flow's final step writes it, without the routing obstructions

read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(DEF)
