# Scan chain stitching

source flow/settings.tcl
open_stage global_place

set block [ord::get_db_block]
set core_chains 7
set link_chain 7

# Sort the scan flip-flops by clock
set scan_masters [dict values $scan_twins]
foreach clock {clk link_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        set clock_of([get_full_name $cell]) $clock
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        set name [string map {\\ {}} [$inst getName]]
        if {![info exists clock_of($name)]} {
            error "scan flip-flop $name is clocked by neither clk nor link_clk"
        }
        set domain($inst) $clock_of($name)
        lappend flops $inst
    }
}

# Trace which clocks, constants and ports reach a net through logic
proc sources {net} {
    global domain reach
    if {[info exists reach($net)]} {
        return $reach($net)
    }
    set reach($net) {}
    set found {}
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
        lappend found port
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[info exists domain($driver)]} {
            lappend found $domain($driver)
        } elseif {[string match sg13g2_tie* [$master getName]]} {
            lappend found constant
        } elseif {[$master isBlock]} {
            # The SRAMs run on clk
            lappend found clk
        } else {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[sources [$input getNet]]
                }
            }
        }
    }
    if {[llength $found] == 0} {
        lappend found constant
    }
    set reach($net) [lsort -unique $found]
    return $reach($net)
}

# Mark synchronizer first stages: data from the other clock, or a constant
# that only the asynchronous reset holds off
set first_stages 0
foreach flop $flops {
    set data [sources [[$flop findITerm D] getNet]]
    set other [expr {$domain($flop) eq "clk" ? "link_clk" : "clk"}]
    set first_stage($flop) [expr {$other in $data || $data eq "constant"}]
    incr first_stages $first_stage($flop)
}
puts "Found $first_stages synchronizer first stages (or flip-flops that cannot be told from one)"

# Order the flip-flops along a Hilbert curve over the die
proc hilbert {size x y} {
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}
set die [$block getDieArea]
set cell_size [expr {max([$die dx], [$die dy]) / 1024.0}]
set keyed {}
foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {min(1023, int($x / $cell_size))}]
    set row [expr {min(1023, int($y / $cell_size))}]
    lappend keyed [list [hilbert 1024 $column $row] $flop]
}
set core_order {}
set link_order {}
foreach entry [lsort -integer -index 0 $keyed] {
    set flop [lindex $entry 1]
    if {$domain($flop) eq "clk"} {
        lappend core_order $flop
    } else {
        lappend link_order $flop
    }
}

# Cut the core flip-flops into seven chains of balanced length
set chains {}
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [lrange $core_order $first $last]
}
dict set chains $link_chain $link_order

# End no chain on a first stage: move the last other flip-flop to the end
dict for {chain members} $chains {
    set end [expr {[llength $members] - 1}]
    for {set index $end} {$index >= 0 && $first_stage([lindex $members $index])} {incr index -1} {}
    if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    if {$index != $end} {
        set last [lindex $members $index]
        set members [linsert [lreplace $members $index $index] end $last]
        dict set chains $chain $members
    }
}

# Return the net on a flip-flop's Q, made if Q drives nothing yet
proc output_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $q connect $net
    }
    return [$q getNet]
}

# Stitch each chain from scan_in to scan_out
dict for {chain members} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [$port getNet]
    foreach flop $members {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }

    # Take scan_out off its tie and remove the cells left driving nothing
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    while {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
        set driver [[lindex [$tie_net getITerms] 0] getInst]
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie_net
        set tie_net $next
    }
    puts [format "Chain %d on %s: %d flip-flops" $chain $domain([lindex $members 0]) [llength $members]]
}

save_stage scan_stitch
exit
