# After the clock tree: SRAM clocks, port budgets against the tree, timing repair

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]

# Leaf nets of the ungated tree
# A leaf's driver is followed up through buffers and inverters; a leaf behind a clock gate never reaches the port.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$leaf getName]]} {
        continue
    }
    set net $leaf
    set ungated 0
    while {1} {
        if {[lsearch [$net getBTerms] $clock_port] >= 0} {
            set ungated 1
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            break
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [lindex $inputs 0]
    }
    if {$ungated} {
        lassign [$inst getLocation] x y
        dict set leaves [$leaf getName] [list $leaf $x $y]
    }
}

# SRAM clocks
# Each SRAM gets a copy of the leaf driver nearest its clock pin, fed from the same net, so that it is clocked
# with the flops around it.
set copies {}
foreach pin $::sram_clock_pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [$box xCenter]
    set pin_y [$box yCenter]

    if {[dict exists $copies $inst_name]} {
        $iterm connect [dict get $copies $inst_name]
        continue
    }
    set nearest ""
    set best 0
    dict for {name leaf} $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            lassign $leaf nearest near_x near_y
            set best $distance
        }
    }
    set driver ""
    foreach driver_pin [$nearest getITerms] {
        if {[$driver_pin isOutputSignal]} {
            set driver [$driver_pin getInst]
        }
    }
    if {$driver eq ""} {
        $iterm connect $nearest
        continue
    }
    foreach driver_pin [$driver getITerms] {
        if {[$driver_pin isInputSignal] && [$driver_pin getNet] ne "NULL"} {
            set input_pin $driver_pin
        }
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "sram_clock_buffer_[dict size $copies]"]
    set net [odb::dbNet_create $block "sram_clock_[dict size $copies]"]
    $net setSigType CLOCK
    foreach copy_pin [$copy getITerms] {
        set mterm [$copy_pin getMTerm]
        if {[$mterm getName] eq [[$input_pin getMTerm] getName]} {
            $copy_pin connect [$input_pin getNet]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            $copy_pin connect $net
        }
    }
    $copy setLocation $near_x $near_y
    $copy setPlacementStatus PLACED
    $iterm connect $net
    dict set copies $inst_name $net
}
global_connect
puts "SRAM clock buffers: [dict size $copies]"

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
