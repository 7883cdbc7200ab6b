# Timing of a routed level at one corner on extracted wires, for the flow's gate

set level $::env(LEVEL)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
# The constraints come after the wires, as sign-off reads them, so that the port budgets count from the
# register that clocks nearest the mean on these wires. The SPEF is read again for the SDC's port loads.
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/$level.func.sdc
read_spef $::env(SPEF)

puts "Routed $level at the $::env(CORNER) corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
