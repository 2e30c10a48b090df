# Basis of a level's post-layout wires

# Sign-off scales one extraction's capacitance by corner, and the view build
# writes that scale as the SPEF's capacitance unit. The router's own
# extraction writes 1 PF at every corner, so its typical SPEF alone would
# pass. Every corner of the level is therefore checked before any is read.
set scales {slow 1.12 typ 1.0 fast 0.88}

if {[llength $argv] == 0 || [llength $argv] % 2} {
    puts "FAIL: give each corner with its SPEF"
    exit 1
}

set failed 0
foreach {corner spef} $argv {
    if {![dict exists $scales $corner]} {
        puts "FAIL $corner: sign-off has no capacitance scale for this corner"
        set failed 1
        continue
    }
    set scale [dict get $scales $corner]
    if {![file isfile $spef]} {
        puts "FAIL $corner: no $spef"
        set failed 1
        continue
    }

    # Read the capacitance unit from the header
    set channel [open $spef]
    set unit {}
    for {set count 0} {$count < 100 && [gets $channel line] >= 0} {incr count} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value name]} {
            set unit [list $value $name]
            break
        }
    }
    close $channel

    if {$unit eq {}} {
        puts "FAIL $corner: $spef has no *C_UNIT in its header"
        set failed 1
    } elseif {![string is double -strict [lindex $unit 0]] || [lindex $unit 1] ne "PF"
            || abs([lindex $unit 0] - $scale) > 1e-9} {
        puts "FAIL $corner: $spef has *C_UNIT [join $unit], not the $scale PF of sign-off's basis"
        set failed 1
    } else {
        set stamp [clock format [file mtime $spef] -format {%Y-%m-%d %H:%M}]
        puts "PASS $corner: $spef has *C_UNIT [join $unit] ($stamp, [file size $spef] bytes)"
    }
}
exit $failed
