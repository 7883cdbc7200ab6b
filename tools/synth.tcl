# gatesyn script for one level: gatesyn tools/synth.tcl, with the SYNTH_* variables set by tools/tools.mk

set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)

# Libraries
# Standard cells of the slow corner first, since the first file sets the units, and the SRAMs (and any
# hardened partition) last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# Sources
set blackbox_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackbox_options -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$blackbox_options {*}$::env(SYNTH_FILES)

# Registers keep their names and polarity for the equivalence checks and for scan replacement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist -flat $out/$top.v
