# Cell breakdown by kind

source flow/settings.tcl

# Open the stage read-only
set stage detail_route
if {[info exists ::env(BREAKDOWN_STAGE)]} {
    set stage $::env(BREAKDOWN_STAGE)
}
set database $build/$stage/$design.odb
if {![file isfile $database]} {
    puts stderr "Error: no database $database"
    exit 1
}
set report_file $build/$stage/cell_breakdown.rpt
if {[info exists ::env(BREAKDOWN_REPORT)]} {
    set report_file $::env(BREAKDOWN_REPORT)
}
open_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the kinds
# Repair names come from repair_design and repair_timing, whichever stage ran
# them, so they tell the command's purpose but not the stage.
set repair_names {^(rebuffer|split|wire|input|output|max_cap|load_slew|fanout|clone|remap)[0-9]+$}
set synthesis_name {^_[0-9]+_$}
set flop_masters [concat [dict keys $scan_twins] [dict values $scan_twins]]
set cell_classes {
    logic          "logic from synthesis"
    repair_logic   "logic added by repair"
    flop           "flip-flops"
    clock_gate     "clock gates"
    clock_tree     "clock tree"
    port_buffer    "port buffers"
    sram_buffer    "SRAM output buffers"
    repair_buffer  "repair buffers"
    hold           "hold cells"
    tie            "tie cells"
    antenna        "antenna diodes"
    spare          "spares and their ties"
    other          "other"
}
set physical_classes {
    fill   "filler"
    decap  "decap"
    tap    "tap"
    macro  "macros"
}

proc leaf {inst} {
    regexp {[^./]*$} [string map {\\ {}} [$inst getName]] name
    return $name
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_buffer {cell} {
    return [expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]
        || [string match sg13g2_dlygate* $cell]}]
}

proc classify {inst} {
    global repair_names synthesis_name flop_masters
    set master [$inst getMaster]
    set cell [$master getName]
    set type [$master getType]
    set name [leaf $inst]
    if {[$master isBlock]} {
        return macro
    } elseif {$type eq "CORE_SPACER" || [string match sg13g2_fill* $cell]} {
        return fill
    } elseif {[string match sg13g2_decap* $cell]} {
        return decap
    } elseif {$type eq "CORE_WELLTAP" || [string match sg13g2_tap* $cell]} {
        return tap
    } elseif {[string match spare_* $name]} {
        return spare
    } elseif {$type eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $cell]} {
        return antenna
    } elseif {[string match sg13g2_tie* $cell]} {
        return tie
    } elseif {[string match sg13g2_*lgcp* $cell]} {
        return clock_gate
    } elseif {$cell in $flop_masters} {
        return flop
    } elseif {[string match sg13g2_*df* $cell] || [string match sg13g2_dl\[hl\]* $cell]} {
        return other
    } elseif {[is_buffer $cell]} {
        set net [output_net $inst]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return clock_tree
        } elseif {[string match port_buffer_* $name]} {
            return port_buffer
        } elseif {[string match sram_out_buffer_* $name]} {
            return sram_buffer
        } elseif {[regexp {^hold[0-9]+$} $name]} {
            return hold
        } elseif {[regexp $repair_names $name]} {
            return repair_buffer
        } elseif {[regexp $synthesis_name $name]} {
            return logic
        }
        return other
    } elseif {[regexp $synthesis_name $name]} {
        return logic
    } elseif {[regexp $repair_names $name]} {
        return repair_logic
    }
    return other
}

# Count every instance by kind, areas in database units
puts "Classifying [llength [$block getInsts]] instances of $database"
set all_count 0
set all_area 0
foreach key [dict keys [concat $cell_classes $physical_classes]] {
    set count($key) 0
    set area($key) 0
}
set others {}
set unscanned 0
set synthesis_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight]}]
    incr all_count
    incr all_area $size
    set class [classify $inst]
    set class_of($inst) $class
    incr count($class)
    incr area($class) $size
    if {$class eq "other"} {
        set key [list [$master getName] [regsub -all {[0-9]+} [leaf $inst] N]]
        dict incr others $key
    }
    if {$class eq "flop" && [$master getName] in [dict keys $scan_twins]} {
        incr unscanned
    }
    if {$class eq "logic" && [is_buffer [$master getName]]} {
        incr synthesis_buffers
    }
}

# Drop a class on request, to see the total check fail
if {[info exists ::env(BREAKDOWN_DROP)]} {
    set dropped $::env(BREAKDOWN_DROP)
    if {![info exists count($dropped)]} {
        puts stderr "Error: no class $dropped to drop"
        exit 1
    }
    puts "Dropping $dropped from the table"
    set count($dropped) 0
    set area($dropped) 0
}

# Write the table
set report [open $report_file w]
proc say {text} {
    puts $text
    puts $::report $text
}
proc row {label cells size} {
    say [format "%-24s %8d %12.2f" $label $cells [expr {$size / double($::dbu * $::dbu)}]]
}
say "Cell breakdown of $database"
say ""
say [format "%-24s %8s %12s" class cells area_um2]
set cell_count 0
set cell_area 0
foreach {key label} $cell_classes {
    row $label $count($key) $area($key)
    incr cell_count $count($key)
    incr cell_area $area($key)
}
row "cell total" $cell_count $cell_area
set sum_count $cell_count
set sum_area $cell_area
foreach {key label} $physical_classes {
    row $label $count($key) $area($key)
    incr sum_count $count($key)
    incr sum_area $area($key)
}
row "all instances" $all_count $all_area

# List what no rule took
if {[dict size $others] > 0} {
    say ""
    say "Other cells by master and name"
    dict for {key cells} $others {
        say [format "%8d  %s  %s" $cells {*}$key]
    }
}

# Follow buffers to the pins that a cell feeds
proc fed_pins {net} {
    global fed
    if {[info exists fed($net)]} {
        return $fed($net)
    }
    set fed($net) {}
    set pins {}
    foreach bterm [$net getBTerms] {
        lappend pins "[string tolower [$bterm getIoType]] port"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [regsub {\[[0-9]+\]} [[$iterm getMTerm] getName] {}]
        switch $::class_of($inst) {
            macro {lappend pins "SRAM $pin"}
            flop {lappend pins "flip-flop $pin"}
            clock_gate {lappend pins "clock gate $pin"}
            default {
                if {[is_buffer [$master getName]] && [output_net $inst] ne "NULL"} {
                    lappend pins {*}[fed_pins [output_net $inst]]
                } else {
                    lappend pins logic
                }
            }
        }
    }
    set fed($net) [lsort -unique $pins]
    return $fed($net)
}

# Show what the tie and hold cells feed
foreach class {tie hold} {
    set served {}
    set widest 0
    foreach inst [$block getInsts] {
        if {$class_of($inst) ne $class} {
            continue
        }
        set net [output_net $inst]
        set pins nothing
        if {$net ne "NULL"} {
            set pins [join [fed_pins $net] " + "]
            set widest [expr {max($widest, [$net getITermCount] + [$net getBTermCount] - 1)}]
        }
        dict update served $pins entry {
            lassign [expr {[info exists entry] ? $entry : {0 0}}] cells delay_cells
            set entry [list [incr cells] [expr {$delay_cells + [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]]
        }
    }
    say ""
    say "[dict get $cell_classes $class] by the pins they feed (largest fanout $widest)"
    say [format "%8s %8s  %s" cells dlygate pins]
    foreach {pins entry} [lsort -stride 2 -index {1 0} -integer -decreasing $served] {
        say [format "%8d %8d  %s" {*}$entry $pins]
    }
}

# Say what the names cannot tell
say ""
if {$count(spare) == 0} {
    say "No instance is named spare_*."
}
if {$unscanned > 0} {
    say "$unscanned flip-flops have no scan input."
}
say "Logic from synthesis holds $synthesis_buffers buffers and inverters under their synthesis names."
say "Repair names tell the repair's purpose, not the stage that ran it."
say "Hold buffers that repair_timing -setup inserted cannot be told from those of repair_timing -hold."

# Check that the classes hold every instance and all of its area
say ""
if {$sum_count != $all_count || $sum_area != $all_area} {
    say [format "FAIL the classes hold %d instances and %.2f um2, the design %d and %.2f um2" \
        $sum_count [expr {$sum_area / double($dbu * $dbu)}] $all_count [expr {$all_area / double($dbu * $dbu)}]]
    close $report
    puts stderr "Error: the class totals do not add up, see $report_file"
    exit 1
}
say "PASS the classes hold all $all_count instances and their area"
close $report
puts "Wrote $report_file"
exit 0
