# Channel logic beside its partitions

source [file join $::env(PROJECT) flow outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Column of each channel register
# The spine slice, monitor and strobe stage of partition p belong to column p % 4. The west logic has no
# region: fenced into the west channel, it cost up to 120 ps after placement, on the one-cycle reset paths to
# the far columns and inside the servo, which was then pulled between the west channel and the monitors.
set ::register_masters {^(SDF|DFF|ICG|DHL|DLL)}
set columns {}
foreach inst [$block getInsts] {
    if {[string match *u_relay.* [$inst getName]]} {
        continue
    }
    if {[regexp {^g_channel\\?\[(\d)\\?\]\.} [$inst getName] -> group]} {
        dict set columns [$inst getName] [expr {$group % 4}]
    }
}

# Broadcast drivers
# Placement leaves the dont_touch broadcast nets out of its wire lengths, so the gate that drives one would
# drift away from its spine register, as far as the strips. It joins the register's column.
dict for {name column} $columns {
    if {![string match *u_spine.* $name]} {
        continue
    }
    set output [[$block findInst $name] findITerm QN]
    foreach load [[$output getNet] getITerms] {
        set gate [$load getInst]
        foreach pin [$gate getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] isDoNotTouch]} {
                dict set columns [$gate getName] $column
            }
        }
    }
}

# Columns that a gate feeds, with "other" for any other register, a port, a partition or a repeater
# Synthesis keeps only the registers' names, so a gate joins a column when every register that it feeds is one
# of that column's. Gates that also feed elsewhere, such as the monitors' read-back ORs, stay free, and so do
# the repair buffers added later. The regions are inclusive, so free cells may still sit among the members.
proc fed_columns {inst columns_var seen_var} {
    upvar $columns_var columns $seen_var seen
    set name [$inst getName]
    if {[dict exists $seen $name]} {
        return [dict get $seen $name]
    }
    dict set seen $name other
    set fed {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getBTerms]]} {
            lappend fed other
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set sink [$load getInst]
            if {[dict exists $columns [$sink getName]]} {
                lappend fed [dict get $columns [$sink getName]]
            } elseif {[[$sink getMaster] isBlock] || [regexp $::register_masters [[$sink getMaster] getName]]
                      || [$sink isDoNotTouch]} {
                lappend fed other
            } else {
                lappend fed {*}[fed_columns $sink columns seen]
            }
        }
    }
    set fed [lsort -unique $fed]
    dict set seen $name $fed
    return $fed
}

set members {}
set seen {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[dict exists $columns [$inst getName]]} {
        dict lappend members [dict get $columns [$inst getName]] $inst
        continue
    }
    if {[regexp $::register_masters [$master getName]]} {
        continue
    }
    set fed [fed_columns $inst columns seen]
    if {[llength $fed] == 1 && $fed ne "other"} {
        dict lappend members $fed $inst
    }
}

# Regions, one a column, over the central channel's full height
set bottom [expr {round(($link_strip_um + $group_height_um) * $dbu)}]
set top [expr {round(($link_strip_um + $group_height_um + $central_channel_um) * $dbu)}]
for {set column 0} {$column < 4} {incr column} {
    set partition [[$block findInst u_group$column] getBBox]
    set region [odb::dbRegion_create $block channel_column$column]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$partition xMin] $bottom [$partition xMax] $top
    set group [odb::dbGroup_create $region channel_column$column]
    foreach inst [dict get $members $column] {
        $group addInst $inst
    }
    puts [format "Channel region of column %d: %d cells" $column [llength [dict get $members $column]]]
}
