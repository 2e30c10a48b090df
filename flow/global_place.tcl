# Global placement

source flow/settings.tcl
open_stage pdn

# Cap the density of each pin channel while cells spread
# The channels draw in lane logic besides their interface registers, and then
# overflow along their length. Legalization would read the cap as a fence, so
# the caps are removed once global placement is done.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
    if {[regexp {^(CHANNEL_.*)_[0-9]+$} [$row getName] -> channel]} {
        lappend channel_rows($channel) [$row getBBox]
    }
}
set caps {}
foreach channel [array names channel_rows] {
    set boxes $channel_rows($channel)
    set x0 [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]
    lappend caps [create_blockage -max_density 50 \
        -region [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]]
}

# Split each tie net into ties of eight pins at most, beside their pins
# Synthesis gives one tie of each level to the whole design. Repair would
# otherwise buffer them and later give each SRAM pin a tie of its own, over
# 2,000 cells, while the library's fanout limit of 8 needs one tie for every
# eight pins. The pins of each macro are grouped along its edge, and those
# of standard cells by name, which keeps the bits of a register together.
set tie_count 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8} {
        continue
    }
    set groups {}
    foreach iterm $loads {
        set load [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$load getLocation] x y
        }
        set key [expr {[[$load getMaster] isBlock] ? [$load getName] : "cells"}]
        dict lappend groups $key [list [$load getName] $x $y $iterm]
    }
    set master [$inst getMaster]
    set tie_pin [[$output getMTerm] getName]
    dict for {key members} $groups {
        if {$key eq "cells"} {
            set members [lsort -dictionary -index 0 $members]
        } else {
            set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
        }
        for {set first 0} {$first < [llength $members]} {incr first 8} {
            set group [lrange $members $first [expr {$first + 7}]]
            set tie [odb::dbInst_create $block $master tie_split_$tie_count]
            set tie_net [odb::dbNet_create $block tie_split_${tie_count}_net]
            [$tie findITerm $tie_pin] connect $tie_net
            set xs {}
            set ys {}
            foreach entry $group {
                lassign $entry name x y iterm
                $iterm disconnect
                $iterm connect $tie_net
                lappend xs $x
                lappend ys $y
            }
            $tie setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $tie setPlacementStatus PLACED
            incr tie_count
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "Split the tie nets over $tie_count ties"

# Place for timing at the slow corner, with room for routes and for the ECO
keep_eco_room
global_placement -timing_driven -routability_driven -density 0.6

# Lift the caps again
foreach cap $caps {
    odb::dbBlockage_destroy $cap
}

# Bring each cell that global placement left on a macro or in a halo out on
# the side of its nets
# Legalization would take it to the nearest free row, which can lie beyond the
# macro, far from the logic that it serves. Each cell is walked out of the
# keep-outs in the four directions, and the exit nearest its nets is taken.
set die [$block getDieArea]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        lappend keepouts [list $x $y [$die xMax] [$die yMax]]
    }
}
proc keepout_at {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return {}
}
proc exit_point {x y dx dy width height} {
    set core [[ord::get_db_block] getCoreArea]
    while {[set box [keepout_at $x $y]] ne {}} {
        lassign $box x0 y0 x1 y1
        set x [expr {$dx < 0 ? $x0 - $width / 2 - 1 : $dx > 0 ? $x1 + $width / 2 + 1 : $x}]
        set y [expr {$dy < 0 ? $y0 - $height / 2 - 1 : $dy > 0 ? $y1 + $height / 2 + 1 : $y}]
    }
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return {}
    }
    return [list $x $y]
}
proc net_distance {inst x y} {
    set total 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 30} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lassign [[$other getInst] getLocation] ox oy
                incr total [expr {abs($ox - $x) + abs($oy - $y)}]
            }
        }
    }
    return $total
}
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[keepout_at $x $y] eq {}} {
        continue
    }
    set best {}
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
        set exit [exit_point $x $y $dx $dy [$box dx] [$box dy]]
        if {$exit ne {}} {
            set distance [net_distance $inst {*}$exit]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance {*}$exit]
            }
        }
    }
    if {$best ne {}} {
        lassign $best distance x y
        $inst setLocation [expr {$x - [$box dx] / 2}] [expr {$y - [$box dy] / 2}]
        incr moved
    }
}
puts "Moved $moved cells off macros and out of halos"

# Report timing from the placement
file mkdir $build/global_place
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $build/global_place/timing.rpt

save_stage global_place
exit
