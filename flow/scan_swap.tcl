# Scan flip-flop swap

source flow/settings.tcl
open_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flip-flop by its scan twin under the same name
# The kit's scan flip-flops have two more pins, so the master cannot be
# swapped in place: the flip-flop is rebuilt with its old connections, and
# SCD stays open until the chains are stitched.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    dict incr swapped $master
}

# Report the swap
set total 0
dict for {master count} $swapped {
    puts [format "Swapped %5d %s for %s" $count $master [dict get $scan_twins $master]]
    incr total $count
}
puts "Swapped $total flip-flops"

save_stage scan_swap
exit
