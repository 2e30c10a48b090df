# Floorplan and scan check

source flow/settings.tcl
set layout_def $::env(LAYOUT_DEF)

# Set the floorplan and scan targets
set target_utilization 53.0
set halo 40.0
set channel 50.0
set street 60.0
set notch_size {1750.0 1036.0}
set corner_reach 100.0
set core_chains 7
set link_chain 7

# Set the macro and port counts by lanes
# At two lanes each lane has four template macros in two pairs.
set lane_templates 2
set macro_words {twelve two}
set signal_port_count 231
if {[llength $lanes] == 2} {
    set lane_templates 4
    set macro_words {ten four}
    set signal_port_count 137
}

# A level with the 1024x64 template SRAM has one a lane, in a column with its servo SRAM
set one_macro [expr {"RM_IHPSG13_1P_1024x64_c2_bm_bist" in $macro_cells}]
if {$one_macro} {
    set lane_templates 1
    set macro_words {eight one}
}

# Read the placed design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $layout_def
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "Checking $layout_def"

# Record a verdict
set failures 0
proc verdict {ok item text} {
    global failures
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}

# Return an object's box in microns
proc box {object} {
    set b [$object getBBox]
    return [list [expr {[$b xMin] / $::dbu}] [expr {[$b yMin] / $::dbu}] [expr {[$b xMax] / $::dbu}] [expr {[$b yMax] / $::dbu}]]
}

# Check the outline, an L with its notch in the north-east
set die_area_box [$block getDieArea]
lassign [list [expr {[$die_area_box xMax] / $dbu}] [expr {[$die_area_box yMax] / $dbu}]] die_width die_height
set points [[$block getDieAreaPolygon] getPoints]
set notch_x {}
foreach point $points {
    lassign $point x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
        set notch_x $x
        set notch_y $y
    }
}
set is_l [expr {[llength $points] == 6 && $notch_x ne {}
    && [lsearch -exact $points [list [expr {round($die_width * $dbu)}] [expr {round($notch_y * $dbu)}]]] >= 0
    && [lsearch -exact $points [list [expr {round($notch_x * $dbu)}] [expr {round($die_height * $dbu)}]]] >= 0}]
verdict $is_l outline "die [format %.2f $die_width] x [format %.2f $die_height] um, an L with a north-east notch"
if {!$is_l} {
    puts "Stopped: the rest of the check needs the L"
    exit 1
}
set notch_width [expr {$die_width - $notch_x}]
set notch_height [expr {$die_height - $notch_y}]
lassign $notch_size planned_width planned_height
verdict [expr {abs($notch_width / $planned_width - 1) < 0.05 && abs($notch_height / $planned_height - 1) < 0.05}] notch \
    [format "%.2f x %.2f um, planned about %.0f x %.0f um" $notch_width $notch_height $planned_width $planned_height]

# Report the utilization, cells and macros over the L-shaped core
set core [$block getCoreArea]
set margin_x [expr {[$core xMin] / $dbu}]
set margin_y [expr {[$core yMin] / $dbu}]
set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) - $notch_width * $notch_height}]
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "REPORT utilization: %.1f %% over the L-shaped core (%.0f um2 of cells, %.0f um2 of macros, core %.0f um2), target %.0f %% with the projected final cells" \
    $utilization $cell_area $macro_area $core_area $target_utilization]

# Find the macros by master and instance path
proc plain {name} {
    return [string map {\\ {}} $name]
}
foreach inst $macros {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![regexp {^lane\[([0-9])\]\.(u_store|u_servo)\.} $name -> lane unit]} {
        verdict 0 macros "$name ($master) belongs to no lane's store or servo"
        continue
    }
    lappend unit_macros($unit,$lane) $inst
}
set macro_count [expr {[llength $lanes] * ($lane_templates + 1)}]
set found 1
foreach lane $lanes {
    set found [expr {$found && [llength [lindex [array get unit_macros u_store,$lane] 1]] == $lane_templates
        && [llength [lindex [array get unit_macros u_servo,$lane] 1]] == 1}]
}
verdict [expr {$found && [llength $macros] == $macro_count}] macros \
    "[llength $macros] macros, [lindex $macro_words 1] template [expr {$lane_templates == 1 ? "macro" : "macros"}] and one servo macro in each lane"
if {!$found} {
    puts "Stopped: the rest of the check needs the [lindex $macro_words 0] macros"
    exit 1
}

# Check the orientations, R0 and MX only, so that the Metal4 supply pins stay upright
foreach inst $macros {
    set orientation [$inst getOrient]
    verdict [expr {$orientation in {R0 MX}}] orientation "[plain [$inst getName]] is $orientation"
}

# Check each pair, R0 above MX around a pin channel
proc pair {item members} {
    global channel
    lassign $members first second
    if {[lindex [box $first] 1] < [lindex [box $second] 1]} {
        lassign [list $second $first] first second
    }
    lassign [box $first] upper_x0 upper_y0 upper_x1 upper_y1
    lassign [box $second] lower_x0 lower_y0 lower_x1 lower_y1
    set gap [expr {$upper_y0 - $lower_y1}]
    set upper_centre [expr {($upper_x0 + $upper_x1) / 2}]
    set lower_centre [expr {($lower_x0 + $lower_x1) / 2}]
    verdict [expr {[$first getOrient] eq "R0" && [$second getOrient] eq "MX"}] pairs \
        "$item: upper [$first getOrient], lower [$second getOrient]"
    verdict [expr {$gap >= $channel - 0.01 && $gap <= $channel + 8}] pairs [format "%s: pin channel %.2f um" $item $gap]
    verdict [expr {abs($upper_centre - $lower_centre) < 1}] pairs [format "%s: centres at x %.2f and %.2f um" \
        $item $upper_centre $lower_centre]
    return [list [expr {min($upper_x0, $lower_x0)}] $lower_y0 [expr {max($upper_x1, $lower_x1)}] $upper_y1]
}
proc above {upper lower} {
    return [expr {[lindex $upper 1] - [lindex $lower 3]}]
}

# Check the two-lane ring: lane 0's pairs in the west column, lane 1's in
# columns A and B under the notch, the servo pair in the south-west block
if {[llength $lanes] == 2} {
    foreach lane $lanes {
        set stores($lane) [lsort -command {apply {{a b} {string compare [plain [$a getName]] [plain [$b getName]]}}} \
            $unit_macros(u_store,$lane)]
    }
    set west_lower [pair "TT0 macros 0 and 1" [lrange $stores(0) 0 1]]
    set west_upper [pair "TT0 macros 2 and 3" [lrange $stores(0) 2 3]]
    set column_a [pair "TT1 macros 0 and 1" [lrange $stores(1) 0 1]]
    set column_b [pair "TT1 macros 2 and 3" [lrange $stores(1) 2 3]]
    set ss01 [pair SS01 [concat $unit_macros(u_servo,0) $unit_macros(u_servo,1)]]
    set pair_boxes [list $west_lower $west_upper $column_a $column_b $ss01]

    verdict [expr {[above $west_upper $west_lower] >= $halo - 0.01 && abs([lindex $west_upper 0] - [lindex $west_lower 0]) < 1}] ring \
        [format "west column: lane 0's macros 2 and 3 %.2f um above its macros 0 and 1" [above $west_upper $west_lower]]
    verdict [expr {[lindex $west_upper 2] + $street <= $notch_x + 0.01 && [lindex $west_lower 1] >= $notch_y + $halo - 0.01}] ring \
        "west column beside the notch, with a street to its west edge"
    verdict [expr {[lindex $column_a 0] >= $notch_x + $street - 0.01 && [lindex $column_a 3] <= $notch_y - $halo + 0.01
        && [lindex $column_b 0] >= [lindex $column_a 2] + $street - 0.01 && [lindex $column_b 3] <= $notch_y - $halo + 0.01}] ring \
        "columns A and B of lane 1 under the notch, streets between them"
    verdict [expr {[lindex $ss01 1] >= $halo - 0.01 && [lindex $ss01 1] <= $halo + 2
        && [lindex $ss01 2] + $street <= $notch_x + 0.01 && [lindex $ss01 2] + $street >= $notch_x - 2}] ring \
        [format "servo pair on the south edge, %.2f um from the elbow's street" [expr {$notch_x - $street - [lindex $ss01 2]}]]
} elseif {$one_macro} {
    foreach lane $lanes {
        set column($lane) [pair "lane $lane column" [concat $unit_macros(u_store,$lane) $unit_macros(u_servo,$lane)]]
    }
    set pair_boxes [lmap lane $lanes {set column($lane)}]
    set tt2 $column(2)
    set tt3 $column(3)

    # Check lanes 1 above 0 in the west leg, lanes 2 and 3 side by side under the notch
    verdict [expr {[above $column(1) $column(0)] >= $halo - 0.01 && abs([lindex $column(1) 0] - [lindex $column(0) 0]) < 1}] ring \
        [format "west leg: lane 1's column %.2f um above lane 0's" [above $column(1) $column(0)]]
    verdict [expr {[lindex $column(0) 2] + $street <= $notch_x + 0.01 && [lindex $column(1) 2] + $street <= $notch_x + 0.01}] ring \
        "west leg's columns beside the notch, with a street to its west edge"
    verdict [expr {[lindex $column(2) 0] >= $notch_x + $street - 0.01 && [lindex $column(2) 3] <= $notch_y - $halo + 0.01
        && [lindex $column(3) 0] >= [lindex $column(2) 2] + $street - 0.01 && [lindex $column(3) 3] <= $notch_y - $halo + 0.01}] ring \
        "columns of lanes 2 and 3 under the notch, streets between them"
} else {
    set tt0 [pair TT0 $unit_macros(u_store,0)]
    set tt1 [pair TT1 $unit_macros(u_store,1)]
    set tt2 [pair TT2 $unit_macros(u_store,2)]
    set tt3 [pair TT3 $unit_macros(u_store,3)]
    set ss01 [pair SS01 [concat $unit_macros(u_servo,0) $unit_macros(u_servo,1)]]
    set ss23 [pair SS23 [concat $unit_macros(u_servo,2) $unit_macros(u_servo,3)]]
    set pair_boxes [list $tt0 $tt1 $tt2 $tt3 $ss01 $ss23]

    # Check the ring, west column TT1 above TT0, columns A and B under the notch
    verdict [expr {[above $tt1 $tt0] >= $halo - 0.01 && abs([lindex $tt1 0] - [lindex $tt0 0]) < 1}] ring \
        [format "west column: TT1 %.2f um above TT0" [above $tt1 $tt0]]
    verdict [expr {[above $tt2 $ss01] >= $halo - 0.01}] ring [format "column A: TT2 %.2f um above SS01" [above $tt2 $ss01]]
    verdict [expr {[above $tt3 $ss23] >= $halo - 0.01}] ring [format "column B: TT3 %.2f um above SS23" [above $tt3 $ss23]]
    verdict [expr {[lindex $tt0 2] + $street <= $notch_x + 0.01 && [lindex $tt0 1] >= $notch_y + $halo - 0.01}] ring \
        "west column beside the notch, with a street to its west edge"
    verdict [expr {[lindex $tt2 0] >= $notch_x + $street - 0.01 && [lindex $tt2 3] <= $notch_y - $halo + 0.01
        && [lindex $tt3 0] >= [lindex $tt2 2] + $street - 0.01 && [lindex $tt3 3] <= $notch_y - $halo + 0.01}] ring \
        "columns A and B under the notch, streets between them"
}

# Check 40 um from the outline, the notch and every other pair
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    set clear [expr {min($x0, $y0, $die_width - $x1, $die_height - $y1)}]
    if {$x1 > $notch_x} {
        set clear [expr {min($clear, $notch_y - $y1)}]
    }
    if {$y1 > $notch_y} {
        set clear [expr {min($clear, $notch_x - $x1)}]
    }
    verdict [expr {$clear >= $halo - 0.01}] spacing [format "%s is %.2f um from the outline" [plain [$inst getName]] $clear]
}
for {set i 0} {$i < [llength $pair_boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $pair_boxes]} {incr j} {
        lassign [lindex $pair_boxes $i] ax0 ay0 ax1 ay1
        lassign [lindex $pair_boxes $j] bx0 by0 bx1 by1
        set distance [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
        if {$distance < $halo - 0.01} {
            verdict 0 spacing [format "pairs %d and %d are %.2f um apart" $i $j $distance]
        }
    }
}

# Check that no cell lies in the notch, on a macro or in a halo away from the pin channel
set keepouts [list [list $notch_x $notch_y $die_width $die_height notch]]
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    set name [plain [$inst getName]]
    lappend keepouts [list $x0 $y0 $x1 $y1 $name] \
        [list [expr {$x0 - $halo}] $y0 $x0 $y1 "halo of $name"] [list $x1 $y0 [expr {$x1 + $halo}] $y1 "halo of $name"]
    if {[$inst getOrient] eq "MX"} {
        lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0 "halo of $name"]
    } else {
        lappend keepouts [list [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}] "halo of $name"]
    }
}
set intruders {}
foreach inst $cells {
    lassign [box $inst] x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1 what
        if {$x1 > $kx0 + 0.001 && $x0 < $kx1 - 0.001 && $y1 > $ky0 + 0.001 && $y0 < $ky1 - 0.001} {
            lappend intruders "[plain [$inst getName]] in $what"
        }
    }
}
verdict [expr {[llength $intruders] == 0}] keepout "[llength $intruders] cells in the notch, on macros or in halos"
foreach intruder [lrange $intruders 0 9] {
    puts "    $intruder"
}

# Check that each interface has its pins on its edge
# Pins on the notch edges may stand up to 0.25 um inside, because the notch
# is an obstruction and a pin flush with it counts as a short.
proc edge {bterm} {
    global notch_x notch_y
    set pin [lindex [$bterm getBPins] 0]
    lassign [box $pin] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$y0 <= 0.001} {
        return [list south $x]
    } elseif {$x0 <= 0.001} {
        return [list west $y]
    } elseif {$x1 <= $notch_x && $notch_x - $x1 < 0.25 && $y0 >= $notch_y} {
        return [list notch_west [expr {$y - $notch_y}]]
    } elseif {$y1 <= $notch_y && $notch_y - $y1 < 0.25 && $x0 >= $notch_x} {
        return [list notch_south [expr {$x - $notch_x}]]
    }
    return [list other $x]
}
set signal_ports 0
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name has no pin"
        continue
    }
    lassign [edge $bterm] side position
    if {[regexp {^(adc|dac)([0-3])_} $name -> kind lane]} {
        lappend lane_pins($lane) $position
        set wanted south
    } elseif {[string match stim_* $name]} {
        set wanted notch
        if {$position > $corner_reach} {
            lappend misplaced [format "%s is %.0f um from the inner corner" $name $position]
        }
    } elseif {$name in {clk rst_n}} {
        set wanted south
        if {abs($position - $notch_x) > $corner_reach} {
            lappend misplaced [format "%s is %.0f um from the elbow" $name [expr {abs($position - $notch_x)}]]
        }
    } else {
        set wanted west
    }
    if {![string match $wanted* $side]} {
        lappend misplaced "$name on the $side edge, wanted $wanted"
    }
}
verdict [expr {$signal_ports == $signal_port_count}] pins "$signal_ports signal ports"
foreach lane $lanes {
    set lane_span($lane) [list [tcl::mathfunc::min {*}$lane_pins($lane)] [tcl::mathfunc::max {*}$lane_pins($lane)]]
}

# Check lane 0's pins west of the servo pair and lane 1's under its columns
if {[llength $lanes] == 2} {
    verdict [expr {[lindex $lane_span(0) 1] < [lindex $ss01 0] && [lindex $lane_span(1) 0] > $notch_x}] pins \
        "ADC and DAC pins of lane 0 west of the servo pair, of lane 1 east of the elbow"
    verdict [expr {[lindex $lane_span(1) 0] >= [lindex $column_a 0] && [lindex $lane_span(1) 1] <= [lindex $column_b 2]}] pins \
        [format "ADC and DAC pins of lane 0 from %.1f to %.1f um, of lane 1 from %.1f to %.1f um under columns A and B" \
            {*}$lane_span(0) {*}$lane_span(1)]
} else {
    set in_order [expr {[lindex $lane_span(0) 1] < [lindex $lane_span(1) 0] && [lindex $lane_span(1) 1] < $notch_x
        && $notch_x < [lindex $lane_span(2) 0] && [lindex $lane_span(2) 1] < [lindex $lane_span(3) 0]}]
    verdict $in_order pins "ADC and DAC pins by lane from west to east, lanes 0 and 1 west of the elbow"
    verdict [expr {[lindex $lane_span(2) 0] >= [lindex $tt2 0] && [lindex $lane_span(2) 1] <= [lindex $tt2 2]
        && [lindex $lane_span(3) 0] >= [lindex $tt3 0] && [lindex $lane_span(3) 1] <= [lindex $tt3 2]}] pins \
        [format "ADC and DAC pins of lane 2 from %.1f to %.1f um under column A, of lane 3 from %.1f to %.1f um under column B" \
            {*}$lane_span(2) {*}$lane_span(3)]
}
verdict [expr {[llength $misplaced] == 0}] pins "[llength $misplaced] ports off their edge or corner"
foreach entry [lrange $misplaced 0 9] {
    puts "    $entry"
}

# Check the layers: settings, signal wiring and pins up to Metal5, supply
# pins on TopMetal1, nothing on TopMetal2
verdict [expr {$signal_layers eq "Metal1-Metal5" && $supply_pin_layer eq "TopMetal1"}] layers \
    "settings give signals $signal_layers and supply pins $supply_pin_layer"
set signal_layer_names {Metal1 Metal2 Metal3 Metal4 Metal5}
set bad_layers {}
set section {}
set net {}
set file [open $layout_def]
while {[gets $file line] >= 0} {
    if {[regexp {^(PINS|NETS|SPECIALNETS) } $line -> section]} {
        continue
    }
    if {[regexp {^END (PINS|NETS|SPECIALNETS)} $line]} {
        set section {}
        continue
    }
    if {$section eq {}} {
        continue
    }
    if {[regexp {^\s*- (\S+)} $line -> net]} {
        set special_pin [regexp {\+ SPECIAL} $line]
    }
    foreach {match layer} [regexp -all -inline {(?:LAYER|ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\w+)} $line] {
        if {$layer in $chip_layers} {
            lappend bad_layers "$net on $layer"
        } elseif {$section eq "NETS" && $layer ni $signal_layer_names} {
            lappend bad_layers "signal $net on $layer"
        } elseif {$section eq "PINS" && $net ni {VDD VSS} && $layer ni $signal_layer_names} {
            lappend bad_layers "signal pin $net on $layer"
        } elseif {$section eq "PINS" && $net in {VDD VSS} && $layer ne $supply_pin_layer} {
            lappend bad_layers "supply pin $net on $layer"
        }
    }
}
close $file
verdict [expr {[llength $bad_layers] == 0}] layers "[llength $bad_layers] shapes off their layers, none allowed on $chip_layers"
foreach entry [lrange [lsort -unique $bad_layers] 0 9] {
    puts "    $entry"
}

# Follow each scan chain from scan_in through buffers to scan_out
foreach clock {clk link_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        set clock_of([get_full_name $cell]) $clock
    }
    set clock_pins($clock) [lmap pin [all_registers -clock $clock -clock_pins] {get_full_name $pin}]
}
# Find the scan inputs and scan_out ports that a net reaches through buffers and inverters
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads $inst
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [plain [$bterm getName]]]} {
            lappend loads [plain [$bterm getName]]
        }
    }
    return $loads
}
set scan_flops {}
foreach inst $cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set chained 0
set core_lengths {}
for {set chain 0} {$chain <= $link_chain} {incr chain} {
    set wanted_clock [expr {$chain == $link_chain ? "link_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set ending {}
    set problem {}
    while {$problem eq {}} {
        set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
        if {[llength $loads] != 1} {
            set problem "[llength $loads] scan loads after [llength $members] flip-flops"
            break
        }
        set load [lindex $loads 0]
        if {[string match scan_out* $load]} {
            set ending $load
            break
        }
        if {[info exists on_chain($load)]} {
            set problem "a loop at [plain [$load getName]]"
            break
        }
        set on_chain($load) $chain
        lappend members $load
        set name [plain [$load getName]]
        if {![info exists clock_of($name)] || $clock_of($name) ne $wanted_clock} {
            set problem "$name is not on $wanted_clock"
            break
        }
        set net [[$load findITerm Q] getNet]
    }
    incr chained [llength $members]
    if {$chain != $link_chain} {
        lappend core_lengths [llength $members]
    }
    verdict [expr {$problem eq {} && $ending eq "scan_out\[$chain\]"}] scan \
        "chain $chain: [llength $members] flip-flops on $wanted_clock to [expr {$ending eq {} ? $problem : $ending}]"

    # Check that the last flip-flop samples neither the other clock nor a constant
    if {[llength $members] > 0} {
        set last [lindex $members end]
        set other [expr {$wanted_clock eq "clk" ? "link_clk" : "clk"}]
        set data_pin [get_pins [string map {[ \\[ ] \\]} [plain [$last getName]]]/D]
        set starts [lmap pin [get_fanin -to $data_pin -startpoints_only -flat] {get_full_name $pin}]
        set from_other 0
        foreach pin $starts {
            if {$pin in $clock_pins($other)} {
                incr from_other
            }
        }
        set constant [expr {[llength $starts] == 1 && [string match */D [lindex $starts 0]]}]
        verdict [expr {!$from_other && !$constant}] scan \
            "chain $chain ends on [plain [$last getName]], [expr {$from_other || $constant ? "a synchronizer first stage" : "no synchronizer first stage"}]"
    }
}
verdict [expr {$chained == [llength $scan_flops]}] scan "$chained of [llength $scan_flops] scan flip-flops on the chains"
verdict [expr {[llength $core_lengths] == $core_chains
    && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] scan \
    "core chain lengths $core_lengths"

# Check that scan_en reaches every scan flip-flop through buffers and pairs of inverters
proc enable_source {net} {
    global enable_of
    if {[info exists enable_of($net)]} {
        return $enable_of($net)
    }
    set source none
    if {[llength [$net getBTerms]] > 0} {
        set source [list [plain [[lindex [$net getBTerms] 0] getName]] 0]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            lassign [enable_source [[$inst findITerm A] getNet]] source inversions
            set source [list $source [expr {$inversions + ($kind eq "inv")}]]
        } else {
            set source [list [plain [$inst getName]] 0]
        }
    }
    set enable_of($net) $source
    return $source
}
set wrong_enables 0
foreach flop $scan_flops {
    set net [[$flop findITerm SCE] getNet]
    if {$net eq "NULL"} {
        incr wrong_enables
        continue
    }
    lassign [enable_source $net] source inversions
    if {$source ne "scan_en" || $inversions % 2} {
        incr wrong_enables
    }
}
verdict [expr {$wrong_enables == 0}] scan "$wrong_enables scan flip-flops without scan_en on SCE"

# Give the verdict
if {$failures > 0} {
    puts "Layout check failed: $failures failures"
    exit 1
}
puts "Layout check passed"
exit 0
