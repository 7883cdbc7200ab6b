# Scan flops: every DFFHQN becomes the SDFH of its size and threshold, so placement sees their area and pins.
# SE takes scan_en, and so does SI until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([LRS]+)$} $master -> size flavor]} {
        continue
    }

    # A synchronizer's first stage stays a plain flop: a chain through it would give the crossing a second load.
    set name [$inst getName]
    if {[string match *first_stage* $name]} {
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $scan_enable
    incr swapped
}
puts "Scan flops swapped in: $swapped"
