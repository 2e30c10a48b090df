# Register skew repair of the one-macro derivative

# Lane 1's servo write registers stand about 770 um below the write gate at
# lane 1's column, so their branch runs back down the west leg on a long
# wire, which came out slower once routed than the tree builder estimated.
# On sign-off's extraction it set the skew over the registers at 0.437 ns
# against the limit of 0.425 ns. Each pass here tries one size up and one
# size down for every inverter and buffer above the late registers, up to
# their gate, and keeps the one change that lowers the skew most. Sizing the
# leaves alone made it worse, because their larger inputs slow the small
# inverters at the end of the long wire.
set size_order {
    inv {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
    buf {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
}
set skew_passes 12
set skew_levels 5

# Return the skew of clk over the flip-flops, and the late pins beyond the aim
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match sg13g2_*df* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
        lappend register_pins $pin
    }
}
proc register_skew {} {
    set arrivals [lmap pin $::register_pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}
proc late_pins {} {
    set arrivals [lmap pin $::register_pins {get_property $pin arrival_max_rise}]
    set early [tcl::mathfunc::min {*}$arrivals]
    set late {}
    foreach pin $::register_pins arrival $arrivals {
        if {$arrival - $early > $::clock_skew_aim} {
            lappend late [get_full_name $pin]
        }
    }
    return $late
}

# List the inverters and buffers above a clock pin, up to its gate
proc clock_cells {pin_name} {
    set inst [$::block findInst [file dirname $pin_name]]
    set net [[$inst findITerm [file tail $pin_name]] getNet]
    set cells {}
    for {set level 0} {$level < $::skew_levels} {incr level} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || ![regexp {^sg13g2_(inv|buf)_[0-9]+$} [[$driver getMaster] getName]]} {
            break
        }
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}

# Return the sizes next to a cell's own
proc neighbour_sizes {inst} {
    set master [[$inst getMaster] getName]
    regexp {^sg13g2_(inv|buf)_} $master -> kind
    set order [dict get $::size_order $kind]
    set index [lsearch $order $master]
    return [lrange [list [lindex $order [expr {$index - 1}]] [lindex $order [expr {$index + 1}]]] 0 end]
}

# Keep the single size change that lowers the skew most, until it is within the aim
set sized {}
for {set pass 0} {$pass < $skew_passes} {incr pass} {
    set skew [register_skew]
    puts [format "Skew pass %d: %.3f ns over %d registers, aim %.3f ns" $pass $skew [llength $register_pins] $clock_skew_aim]
    if {$skew <= $clock_skew_aim} {
        break
    }
    set candidates {}
    foreach pin [late_pins] {
        foreach inst [clock_cells $pin] {
            if {$inst ni $candidates} {
                lappend candidates $inst
            }
        }
    }
    set best {}
    foreach inst $candidates {
        set master [[$inst getMaster] getName]
        foreach size [neighbour_sizes $inst] {
            if {$size eq {}} {
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster $size]
            set trial [register_skew]
            if {$best eq {} || $trial < [lindex $best 2]} {
                set best [list $inst $size $trial $master]
            }
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
    if {$best eq {} || [lindex $best 2] > $skew - 0.001} {
        puts "Skew repair stopped: no size change of [llength $candidates] clock cells lowers the skew"
        break
    }
    lassign $best inst size trial master
    $inst swapMaster [[ord::get_db] findMaster $size]
    lappend sized [format "%s %s to %s, skew %.3f ns" [$inst getName] $master $size $trial]
}
puts "Skew repair sized [llength $sized] clock cells"
foreach entry $sized {
    puts "  $entry"
}
