# Standalone SDC of one level and mode, from the routed database with the project's SDC read as sign-off reads it

set level $::env(LEVEL)
set mode $::env(MODE)
set corners {slow typical fast}

# Libraries and parasitics of every corner
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(DATABASE)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# Constraints after the clock tree
# With every corner in one session, the port budgets take the one reference pin that lies nearest the mean
# clock arrival at all three, where sign-off's sessions of one corner each may each take another.
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/$::env(SDC)
set written $::env(OUTPUT).written
write_sdc -no_timestamp -digits 4 $written

set stream [open $written]
set constraints [read $stream]
close $stream
file delete $written

# The header below replaces the writer's leading comment lines. The driving cell's library differs by
# corner, so its name is left out and the cell is found in the libraries of whichever corner is read.
regsub {^(#[^\n]*\n)*} $constraints {} constraints
regsub -all {(set_driving_cell) -library \S+ } $constraints {\1 } constraints

# Reference pins and their arrival, against mean_clock_arrival of the helper that the project's SDC sources
set references {}
foreach {line clock pin} [regexp -all -inline -line -- {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $constraints] {
    dict set references $clock $pin 1
}
set arrivals {}
dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
        set figures {}
        foreach corner $corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                error "no rising arrival of $clock at $pin in the $corner corner"
            }
            set mean [mean_clock_arrival $clock $corner]
            lappend figures [format "%s %.1f (mean %.1f)" $corner [expr {($early + $late) / 2}] $mean]
        }
        lappend arrivals "#   $clock at $pin: [join $figures {, }]"
    }
}
if {![llength $arrivals]} {
    error "$level $mode: the written constraints have no port delay with a reference pin"
}

# Header and constraints
set titles {func "functional mode" shift "scan shift mode"}
set header [list \
    "# $level, [dict get $titles $mode], speed grade $::env(GRADE): standalone constraints (ps, fF)" \
    "#" \
    "# Written by write_sdc from $::env(SDC), commit $::env(COMMIT)," \
    "# read as sign-off reads it: on the routed database [file tail $::env(DATABASE)] with the hand-off's" \
    "# parasitics at the corners [join $corners {, }], after the clock tree, with clocks propagated. Every value" \
    "# is a number, and the file sources no script and reads no environment variable." \
    "#" \
    "# Port delays count from the clock at a reference pin, for each clock the register clock pin whose arrival" \
    "# lies nearest the mean arrival over the registers at all three corners together. Its arrival (midway" \
    "# between early and late) and the mean, in ps from the clock port:" \
    {*}$arrivals \
    "" \
    "set_units -time ps -capacitance fF" \
    ""]
set stream [open $::env(OUTPUT).new w]
puts $stream [join $header "\n"]
puts -nonewline $stream $constraints
close $stream
file rename -force $::env(OUTPUT).new $::env(OUTPUT)
puts "Wrote $::env(OUTPUT)"
puts [join $arrivals "\n"]
