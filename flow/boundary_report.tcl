# Worst setup slack of each port group of a routed level on extracted wires, and of its register paths

set level $::env(LEVEL)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
# The constraints come after the wires, as sign-off reads them, so that the port budgets count from the
# register that clocks nearest the mean on these wires.
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
}

proc worst {label args} {
    set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "%-28s %8s" $label none]
        return
    }
    set path [lindex $paths 0]
    puts [format "%-28s %8.1f  %s -> %s" $label [expr {[$path slack] * 1e12}] \
        [get_full_name [[$path startpoint] pin]] [get_full_name [$path pin]]]
}

# Port groups of the partition, or the partition pins seen from the top
puts "Worst setup slack in ps at $::env(CORNER), $level"
foreach group $::env(INPUT_GROUPS) {
    worst "from $group" -from [get_ports -quiet $group]
}
foreach group $::env(OUTPUT_GROUPS) {
    worst "to $group" -to [get_ports -quiet $group]
}
worst "register to register" -from [all_registers -clock_pins] -to [all_registers -data_pins]
foreach group $::env(PIN_GROUPS) {
    worst "to pins $group" -to [get_pins -quiet $group]
}
foreach group $::env(FROM_PIN_GROUPS) {
    worst "from pins $group" -from [get_pins -quiet $group]
}
