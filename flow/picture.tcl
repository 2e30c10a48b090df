# Layout picture

source flow/settings.tcl
set stage $::env(STAGE)
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}

# Read the stage's DEF
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build/$stage/$design.def

# Mark the cells that a change list names, added or freed cells and taken spares in two colours
# The wires are hidden then, so that the marks show.
proc marked_cells {} {
    if {![info exists ::env(MARK_CELLS)]} {
        return {}
    }
    set commands {{gui::set_display_controls "Nets/*" visible false}}
    set list [open $::env(MARK_CELLS)]
    foreach line [split [read $list] \n] {
        if {![regexp {^(\S+)\s+(\S+)} $line -> kind name]} {
            continue
        }
        set groups {added 1 freed 1 spare 3}
        if {[info exists ::picture_mark_groups]} {
            set groups [dict merge $groups $::picture_mark_groups]
        }
        if {[dict exists $groups $kind]} {
            lappend commands [list gui::highlight_inst $name [dict get $groups $kind]]
        }
        if {[info exists ::picture_net_kinds] && $kind in $::picture_net_kinds} {
            lappend commands {*}[cell_nets $name [dict get $groups $kind]]
        }
        if {[info exists ::picture_labels] && [dict exists $::picture_labels $kind]} {
            dict lappend labelled $kind $name
        }
    }
    close $list
    if {[info exists labelled]} {
        lappend commands {*}[kind_labels $labelled]
    }
    puts "Marked [expr {[llength $commands] - 1}] cells from $::env(MARK_CELLS)"
    return $commands
}

# Highlight the signal and clock nets on a cell's pins, so that a marked tree shows its wires
proc cell_nets {name group} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name to mark"
    }
    set commands {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend commands [list gui::highlight_net [$net getName] $group]
        }
    }
    return $commands
}

# Label each kind of marked cell once, beside its westernmost cell
proc kind_labels {labelled} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set commands {{gui::set_display_controls "Misc/Labels" visible true}}
    dict for {kind names} $labelled {
        lassign [dict get $::picture_labels $kind] text colour
        set west {}
        foreach name $names {
            lassign [[$block findInst $name] getLocation] x y
            if {$west eq {} || $x < [lindex $west 0]} {
                set west [list $x $y]
            }
        }
        lassign $west x y
        lappend commands [list gui::add_label [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 30}] \
            $text "bottom left" $colour 20]
    }
    return $commands
}

# Draw cells, macros, blockages, pins and the top supply straps
# The display controls only exist inside the GUI, so the view runs there.
set image [file normalize $build/$stage/$design.png]
if {[info exists ::env(IMAGE_FILE)]} {
    set image [file normalize $::env(IMAGE_FILE)]
}
set view [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Layers/*" visible true} \
    {gui::set_display_controls "Nets/*" visible true} \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Shape Types/*" visible true} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Misc/Instances/Pins" visible true} \
    {gui::set_display_controls "Misc/Instances/Blockages" visible true} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    {*}[marked_cells] \
    "save_image -width $width $image"]
gui::show [join $view "\n"] false
puts "Wrote $image"
exit
