# Timing basis of the low-power level

# Time the routed stages as sign-off does, with the kit's library at every corner
# The post-layout basis also sets the derivative's setup margin of the timing
# ECO, so the margins in force are kept and the level sets its own after this file.
set route_eco_margins [list $route_eco_setup_margin $route_eco_hold_margin]
source flow/post_layout.tcl
lassign $route_eco_margins route_eco_setup_margin route_eco_hold_margin

# Stop a layout stage that would time at another revision
# Only the post-layout sessions, which name their own settings, may ask for the
# platform's library through POST_LAYOUT_LIBRARY.
set post_layout_session [expr {[info exists ::env(POST_LAYOUT_SETTINGS)] && $::env(POST_LAYOUT_SETTINGS) ne ""}]
if {$library_revision ne "0.1.4" && !$post_layout_session} {
    error "the low-power level's layout times at the kit's library revision 0.1.4, not $library_revision"
}

# Estimate the global routes with layer values fitted to sign-off's extraction
# The router's own estimate gave 0.32 times the extracted wire resistance of
# release 1.6's base. Every corner takes the slow corner's values, because
# the router's estimate changes its wire model where the corners' values
# differ, and that model read the base's register paths 0.39 ns worse than
# sign-off at the slow corner on average.
set global_route_wire_values flow/levels/hermippe_lp_wire_rc.tcl
proc read_wire_values {path} {
    source $path
    set scale [dict get $::signoff_cap_scale slow]
    dict for {layer pair} $wire_layer_values {
        lassign $pair resistance capacitance
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    dict for {cut resistance} $wire_cut_values {
        set_layer_rc -via $cut -resistance $resistance
    }
    puts "Wire values of $path, capacitance scaled by $scale"
}
