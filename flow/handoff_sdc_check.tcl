# Timing session on a routed netlist with the Liberty of one corner and one SDC, with the constraints as read
# and the port slacks

foreach lib $::env(LIBS) {
    read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}

# The project's SDC is read as sign-off reads it after the clock tree. A standalone one gets neither GRADE
# nor a working source command, so that it fails here where it would lean on either.
if {$::env(SDC_KIND) eq "project"} {
    set ::clock_tree_built 1
} else {
    unset -nocomplain ::env(GRADE)
    rename source project_source
    proc source {args} {
        error "the SDC sources [lindex $args end]"
    }
}
puts "sdc_check: reading $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
    puts "sdc_check: read failed: [string map {"\n" " "} $message]"
    exit
}
puts "sdc_check: read"
if {[info commands project_source] ne ""} {
    rename source {}
    rename project_source source
}

puts "sdc_check: check_setup"
check_setup -verbose
puts "sdc_check: end of check_setup"
write_sdc -no_timestamp -digits 4 $::env(OUTPUT).sdc

report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

# Worst setup and hold slack through each data port
set stream [open $::env(OUTPUT).csv.new w]
puts $stream "port,direction,setup_ps,hold_ps"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $stream [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] ","]
}
close $stream
file rename -force $::env(OUTPUT).csv.new $::env(OUTPUT).csv
puts "sdc_check: done"
