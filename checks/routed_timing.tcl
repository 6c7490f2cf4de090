# ------------------------------------------------------------------
#  routed_timing.tcl    flow timing of one mode and corner
# ------------------------------------------------------------------

# Run in openroad from the repository root with TIMING_DB, SPEF_FILE,
# SDC_FILE, MODE, CORNER and LIBS set. One corner is loaded per
# session, as sign-off does, so that generated clocks take one
# corner's latency. Writes one summary line and the worst paths.

# The extraction is nominal. The slow corner reads it with 12% more
# capacitance and the fast corner with 12% less, as sign-off's SPEF
# does (its C_UNIT), by a copy with the unit changed.
set capacitance_unit [dict create slow 1.12 typ 1 fast 0.88]

proc fail {message} {
    puts "FAIL routed_timing: $message"
    exit 1
}

foreach name {TIMING_DB SPEF_FILE SDC_FILE MODE CORNER LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

if {[catch {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_db $::env(TIMING_DB)
    if {![dict exists $capacitance_unit $::env(CORNER)]} {
        error "no capacitance unit for corner $::env(CORNER)"
    }
    set spef [file join [file dirname $::env(SPEF_FILE)] routed_timing.$::env(MODE).$::env(CORNER).spef]
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $capacitance_unit $::env(CORNER)] PF/" \
        $::env(SPEF_FILE) > $spef
    if {[catch {exec grep -c "^\\*C_UNIT [dict get $capacitance_unit $::env(CORNER)] PF" $spef}]} {
        error "C_UNIT of $::env(SPEF_FILE) not read"
    }
    read_spef $spef
    file delete $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} message]} {
    fail $message
}

# ------------------------------------------------------------------
#  Summary
# ------------------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    fail "no slack for $::env(MODE) $::env(CORNER)"
}
puts [format "routed timing: mode %-5s corner %-4s setup %8.3f ns  hold %8.3f ns" \
    $::env(MODE) $::env(CORNER) $setup $hold]

report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew capacitance fanout}
report_checks -path_delay min -digits 3
