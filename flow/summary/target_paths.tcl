# Slack of the paths that the summary-register change touches, on one routed top at one corner

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

# Register block: the stop's request to the monitor request and the answer
set registers [get_cells -quiet {u_registers.monitor_req_valid* u_registers.reg_rsp_valid* u_registers.reg_rsp_rdata* u_registers.reg_rsp_error*}]
# Monitors: their own request registers to the response
set monitors [get_cells -quiet -hierarchical -filter "name =~ g_channel*u_monitor.monitor_rsp_rdata*"]
if {[llength $registers] == 0 || [llength $monitors] == 0} {
    error "target registers not found"
}

set path_delay [expr {$::env(CORNER) eq "fast" ? "min" : "max"}]
puts "Target paths at the $::env(CORNER) corner"
foreach group {registers monitors} {
    set data_pins {}
    foreach cell [set $group] {
        lappend data_pins [get_pins "[get_full_name $cell]/D"]
    }
    puts "group $group [llength $data_pins] endpoints"
    report_checks -path_delay $path_delay -to $data_pins -group_path_count 400 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay $path_delay -to $data_pins -digits 1
}
