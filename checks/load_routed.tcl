# ------------------------------------------------------------------
#  load_routed.tcl    a routed database at one corner, for the checks
# ------------------------------------------------------------------

# Sourced by checks/routed_timing.tcl and checks/margins.tcl, which run
# one mode and corner a session. load_routed reads LIBS, TIMING_DB,
# SPEF_FILE at the corner's capacitance and SDC_FILE with the tree
# built. The extraction is nominal: the slow corner reads it with 12%
# more capacitance and the fast corner with 12% less, as sign-off's SPEF
# does (its C_UNIT), by a copy with the unit changed at the path given.
# An error is left to the caller.
set capacitance_unit [dict create slow 1.12 typ 1 fast 0.88]

proc load_routed {spef} {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_db $::env(TIMING_DB)
    if {![dict exists $::capacitance_unit $::env(CORNER)]} {
        error "no capacitance unit for corner $::env(CORNER)"
    }
    set unit [dict get $::capacitance_unit $::env(CORNER)]
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $unit PF/" $::env(SPEF_FILE) > $spef
    if {[catch {exec grep -c "^\\*C_UNIT $unit PF" $spef}]} {
        file delete $spef
        error "C_UNIT of $::env(SPEF_FILE) not read"
    }
    read_spef $spef
    file delete $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}
