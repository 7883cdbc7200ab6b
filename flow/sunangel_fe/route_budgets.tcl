# Before global routing: capacity, and the partition budgets that the repair holds from here on

source [file join $::env(PROJECT) flow sunangel_fe global_route.tcl]

source [file join $::env(PROJECT) flow sunangel_fe partition_budgets.tcl]
