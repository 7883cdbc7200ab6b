# Partition input budgets on the top's side
# The repair holds the data at each partition input to the partition's budget after the partitions' mean, that
# is the pin's clock plus the partition's insertion delay. The sign-off SDC has no such bound, since the
# partition's view times the pins as they are. Every layout session from global routing on sources this, the
# routed ECO's too.
source [file join $::env(PROJECT) flow sunangel_fe clock_targets.tcl]
set text [read [set channel [open $::env(PROJECT)/constraints/link_group.func.sdc]]]
close $channel
regexp "\n\\s*$::grade \\{(\[^\}\]*)\\}" $text -> budget
set partition_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins clock_partitions0/Y]] -filter "direction == input"] 0]
set insertion [partition_insertion [get_property $partition_pin slew_max_rise]]
foreach {group pattern} {bcast {bcast_*} seq {seq_*} reg_in {reg_in_*} rst {rst_n}} {
    set_max_delay [expr {$insertion + [dict get $budget $group]}] -to [get_pins u_group*/$pattern]
    puts [format "Partition budget of %s: %.1f ps from the partition's clock pin" $group [expr {$insertion + [dict get $budget $group]}]]
}
