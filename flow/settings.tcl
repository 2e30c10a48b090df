# Layout settings shared by every stage

set design hermippe
set build $::env(BUILD)

# Take the kit's views at the slow corner
# The technology and cell LEFs are the flow platform's copies of the kit's,
# which sign-off reads the layout with: the kit's own technology LEF names
# the TopVia1 generator differently, so a grid made with it cannot be read.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macro_cells {
    lappend cell_lefs $kit/sg13g2_sram/lef/$macro.lef
    lappend slow_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    lappend fast_libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Time with the functional constraints, which hold the 5% derates and the locked uncertainty
set sdc_file $::env(SDC)

# Keep signals to Metal5 and the supply pins on TopMetal1, and leave TopMetal2 to the chip
set signal_layers Metal1-Metal5
set supply_pin_layer TopMetal1
set chip_layers {TopMetal2}

# Pair each flip-flop with its scan twin
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set_thread_count $::env(THREADS)

# Open the database of a stage with its libraries and constraints, at the
# slow corner alone or at the slow and fast corners
proc open_stage {stage {corners slow}} {
    if {[llength $corners] == 1} {
        foreach lib $::slow_libs {
            read_liberty $lib
        }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [set ::${corner}_libs] {
                read_liberty -corner $corner $lib
            }
        }
    }
    read_db $::build/$stage/$::design.odb
    read_sdc $::sdc_file
    set_routing_layers -signal $::signal_layers
    puts "Opened $::build/$stage/$::design.odb"
}

# Save a stage as database and DEF
proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$::design.odb
    write_def $::build/$stage/$::design.def
    puts "Wrote $::build/$stage/$::design.odb and .def"
}
