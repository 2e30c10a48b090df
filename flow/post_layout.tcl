# Post-layout timing basis
#
# Sourced after flow/settings.tcl, and after a level's settings where the
# session reads them, by the sessions that open a level's saved final
# database for its hand-off timing views and post-layout reports, and by
# the ECO revision's timing change and the metal-only stage, which time
# their routed result on it. No other layout stage reads this file, so the
# other layouts keep the basis they were closed on.
#
# The basis is sign-off's: the kit's own standard-cell library (revision
# 0.1.4), which sign-off's configuration names for every corner, and
# OpenROAD's extraction of the routed DEF, its capacitance scaled by corner
# (flow/timing_match.tcl). POST_LAYOUT_LIBRARY=platform keeps that
# extraction and times with the flow platform's copy of the library
# (revision 0.1.3), which sign-off read by default up to release 1.5.
set match_signoff_timing 1
source flow/timing_match.tcl

# Take the library of the basis asked for, and name its revision
set library_basis signoff
if {[info exists ::env(POST_LAYOUT_LIBRARY)] && $::env(POST_LAYOUT_LIBRARY) ne ""} {
    set library_basis $::env(POST_LAYOUT_LIBRARY)
}
switch -- $library_basis {
    signoff {
        set library_revision 0.1.4
        foreach corner {slow typ fast} {
            set libs [set ::${corner}_libs]
            lset libs 0 $::kit/sg13g2_stdcell/lib/[file tail [lindex $libs 0]]
            set ::${corner}_libs $libs
        }
    }
    platform {
        set library_revision 0.1.3
    }
    default {
        error "POST_LAYOUT_LIBRARY is '$library_basis', not signoff or platform"
    }
}

# Stop unless the standard-cell library of every corner has the revision of its basis
proc liberty_revision {path} {
    set channel [open $path]
    set head [read $channel 20000]
    close $channel
    if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $head -> revision]} {
        error "no revision in the header of $path"
    }
    return $revision
}
foreach corner {slow typ fast} {
    set lib [lindex [set ::${corner}_libs] 0]
    set revision [liberty_revision $lib]
    if {$revision ne $library_revision} {
        error "$lib has revision $revision, not $library_revision of the $library_basis basis"
    }
}
puts "Post-layout basis: $library_basis library, revision $library_revision, sign-off's extraction"
