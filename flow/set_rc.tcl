# ------------------------------------------------------------------
#  set_rc.tcl    wire parasitics by corner for estimates
# ------------------------------------------------------------------

# The platform's layer and wire values are nominal. Sign-off extracts
# the slow corner with 12% more capacitance and the fast corner with
# 12% less (C_UNIT of its SPEF), so each corner here takes the
# platform's values with its capacitance scaled the same way.
source $::env(PLATFORM_DIR)/setRC.tcl

set rc_scale [dict create slow 1.12 fast 0.88]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
foreach corner [sta::scenes] {
    if {![dict exists $rc_scale $corner]} continue
    foreach line $rc_lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
        if {[llength $arguments] % 2 != 0 && $command eq "set_layer_rc"} {
            error "set_rc: unread line in setRC.tcl: $line"
        }
        set scaled {}
        foreach word $arguments {
            if {[info exists previous] && $previous eq "-capacitance"} {
                set word [expr {$word * [dict get $rc_scale $corner]}]
            }
            lappend scaled $word
            set previous $word
        }
        unset -nocomplain previous
        $command {*}$scaled -corner $corner
    }
}
