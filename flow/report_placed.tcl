# Timing of a placed level at the slow corner, and its DEF for the checks

set level $::env(LEVEL)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(PROJECT)/constraints/$level.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_def $::env(PROJECT)/$::env(BUILD)/$level/placed.def

puts "Placed $level"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
