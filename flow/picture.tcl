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
    }
    close $list
    puts "Marked [expr {[llength $commands] - 1}] cells from $::env(MARK_CELLS)"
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
