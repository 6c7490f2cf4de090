# ------------------------------------------------------------------
#  routed_timing.tcl    flow timing of one mode and corner
# ------------------------------------------------------------------

# Run in openroad from the repository root with TIMING_DB, SPEF_FILE,
# SDC_FILE, MODE, CORNER and LIBS set. One corner is loaded per
# session, as sign-off does, so that generated clocks take one
# corner's latency. Writes one summary line and the worst paths.

# The extraction is nominal and read at the corner's capacitance
# (checks/load_routed.tcl).
source [file join [file dirname [info script]] load_routed.tcl]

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
    load_routed [file join [file dirname $::env(SPEF_FILE)] routed_timing.$::env(MODE).$::env(CORNER).spef]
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
