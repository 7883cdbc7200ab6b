# Views of a routed level for the chip: one Liberty view and SPEF for the corner of this session, and with
# the slow one the full LEF abstract, since the chip routes nothing over the block

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef

set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/$level.func.sdc
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
