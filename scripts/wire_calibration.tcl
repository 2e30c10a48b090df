# Wire probes of a global route

source flow/settings.tcl
set database $::env(WIRE_DATABASE)
set folder $::env(WIRE_DIR)
file mkdir $folder

# Open the global route as its stage does
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
source $::env(LAYOUT_HOOKS)

# Write the stage's own estimate
estimate_parasitics -global_routing -spef_file $folder/stage.spef
set listing [open $folder/probes.txt w]
puts $listing "stage\tstage\tstage.spef"

# List the signal layers and the cut layers between them
set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom top
set low [[$tech findLayer $bottom] getRoutingLevel]
set high [[$tech findLayer $top] getRoutingLevel]
set layers {}
set vias {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
        lappend layers [$layer getName]
    } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"
            && [[$layer getLowerLayer] getRoutingLevel] >= $low && [[$layer getUpperLayer] getRoutingLevel] <= $high} {
        lappend vias [$layer getName]
    }
}
puts "Probing layers $layers and cuts $vias"

# Estimate once per layer with 0.001 kohm and 0.001 pF per um on it alone,
# and once per cut layer with 1 kohm a cut on it alone
# The estimate is linear in these values, so each probe gives every net's
# length on one layer, in um, or its count of cuts in thousands of ohms.
foreach probe [concat $layers $vias] {
    foreach layer $layers {
        set value [expr {$layer eq $probe ? 0.001 : 0.0}]
        set_layer_rc -layer $layer -resistance $value -capacitance $value
    }
    foreach via $vias {
        set_layer_rc -via $via -resistance [expr {$via eq $probe ? 1.0 : 0.0}]
    }
    estimate_parasitics -global_routing -spef_file $folder/probe.$probe.spef
    puts $listing "[expr {$probe in $layers ? "layer" : "cut"}]\t$probe\tprobe.$probe.spef"
}
close $listing
puts "Wrote [expr {[llength $layers] + [llength $vias] + 1}] estimates into $folder"
