# Summary-register ECO on the routed top: the derived cells go into free sites beside the logic they serve,
# with every existing cell held where it is, and only the nets whose pins changed are routed again

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PATCH)

# Names as the netlist spells them, without the escapes of the database
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}

proc instance {name} {
    global instances
    if {![dict exists $instances $name]} {
        error "summary ECO: no instance $name in the start"
    }
    return [dict get $instances $name]
}

# Existing cells stay where they are: firm through the placement of the new ones, and as they were after it
set held {}
set untouched {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}

source $::env(PROJECT)/flow/sunangel_fe/global_route.tcl
global_route -start_incremental

# Nets of the patch
set touched [dict create]
set new_nets [dict create]
set ties 0
proc patch_net {source near} {
    global block db new_nets touched ties
    if {[dict exists $source new]} {
        set name [dict get $source new]
        if {![dict exists $new_nets $name]} {
            dict set new_nets $name [odb::dbNet_create $block $name]
        }
        set net [dict get $new_nets $name]
    } elseif {[dict exists $source inst]} {
        set iterm [[instance [dict get $source inst]] findITerm [dict get $source pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "summary ECO: [dict get $source inst]/[dict get $source pin] drives no net"
        }
        set net [$iterm getNet]
    } elseif {[dict exists $source port]} {
        set bterm [$block findBTerm [dict get $source port]]
        if {$bterm eq "NULL"} {
            error "summary ECO: no port [dict get $source port]"
        }
        set net [$bterm getNet]
    } elseif {[dict exists $source const]} {
        set cell [expr {[dict get $source const] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set tie [odb::dbInst_create $block [$db findMaster $cell] eco_tie_[incr ties]]
        set net [odb::dbNet_create $block eco_tie_net_$ties]
        [$tie findITerm [expr {[dict get $source const] ? "H" : "L"}]] connect $net
        place_beside $tie $near
    } else {
        error "summary ECO: unknown net source $source"
    }
    dict set touched [$net getName] $net
    return $net
}

# A new cell starts at the middle of the cells that it serves and reads; legalization finds the free site.
proc place_beside {inst near} {
    set x 0
    set y 0
    set count 0
    foreach name $near {
        set box [[instance $name] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        error "summary ECO: [$inst getName] has nothing to be placed beside"
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

# New cells
set added {}
foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "summary ECO: no cell [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    lappend added $inst
    dict set instances [dict get $cell name] $inst
}
foreach cell [dict get $patch cells] inst $added {
    dict for {pin source} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "summary ECO: [dict get $cell master] has no pin $pin"
        }
        $iterm connect [patch_net $source [dict get $cell near]]
    }
    place_beside $inst [dict get $cell near]
}

# The changed registers take their new next state
foreach change [dict get $patch reconnect] {
    set iterm [[instance [dict get $change inst]] findITerm [dict get $change pin]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
    }
    $iterm disconnect
    $iterm connect [patch_net [dict get $change net] [list [dict get $change inst]]]
}

global_connect
detailed_placement
check_placement -verbose

# Timing repair of the new logic on placement estimates. Existing cells are held from sizing, and nets
# that the patch did not touch from buffering, so the repair sizes only the new cells and buffers only the
# patch's nets. Left free, it buffered 424 untouched routed nets whose placement estimate came near a limit.
# SLVT stays out, since the 1.5 GHz top stands just under its share.
set existing [dict create]
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        continue
    }
    dict set existing [$inst getName] 1
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend untouched $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set_dont_use [concat $::env(DONT_USE) *_ASAP7_75t_SL]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement -verbose
foreach inst $untouched {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Nets on the pins of every new cell, the repair's included, and the list of those cells for the repair on
# extracted wires
set added_total 0
set added_list [open $::env(ADDED) w]
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
        continue
    }
    puts $added_list [$inst getName]
    incr added_total
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}

close $added_list

# Only the touched nets lose their wires; the router takes them up again from the incremental global route.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1

puts "summary ECO: [llength $added] cells of the patch, $ties ties, $added_total cells added with the repair's, [dict size $touched] nets routed again"
write_db $::env(OUT)
