# ------------------------------------------------------------------
#  hold_estimate.tcl    hold on placement estimates against extraction
# ------------------------------------------------------------------

# Run in openroad from the repository root with TIMING_DB, SPEF_FILE,
# SDC_FILE and LIBS (one corner's Liberty) set, and CORNER (slow, typ
# or fast). Times hold on one routed database twice: on placement
# estimates (flow/set_rc.tcl, as the repair stage does) and on the
# extraction read with the corner's capacitance unit, as sign-off
# reads it. Writes one line an endpoint whose extracted hold slack is
# under LIMIT ns (default 0.1):
#   hold_estimate: EXTRACTED est ESTIMATE PIN
# with ESTIMATE ">0.3" where the endpoint is not among the estimate's
# endpoints under 0.3 ns. Findings in runs/margins.rst, section 5.

set capacitance_unit [dict create slow 1.12 typ 1 fast 0.88]

proc fail {message} {
    puts "FAIL hold_estimate: $message"
    exit 1
}

foreach name {TIMING_DB SPEF_FILE SDC_FILE LIBS CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set limit 0.1
if {[info exists ::env(LIMIT)]} {
    set limit $::env(LIMIT)
}
if {![dict exists $capacitance_unit $::env(CORNER)]} {
    fail "no capacitance unit for corner $::env(CORNER)"
}

if {[catch {
    define_corners $::env(CORNER)
    foreach lib $::env(LIBS) {
        read_liberty -corner $::env(CORNER) $lib
    }
    read_db $::env(TIMING_DB)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    source flow/set_rc.tcl
    estimate_parasitics -placement
} message]} {
    fail "design not loaded ($message)"
}

proc endpoints {slack_max} {
    set result [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $slack_max] {
        dict set result [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]
    }
    return $result
}

set estimate [endpoints 0.3]
set estimate_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]

set spef [file join [file dirname $::env(SPEF_FILE)] hold_estimate.$::env(CORNER).spef]
if {[catch {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $capacitance_unit $::env(CORNER)] PF/" \
        $::env(SPEF_FILE) > $spef
    exec grep -q "^\\*C_UNIT [dict get $capacitance_unit $::env(CORNER)] PF" $spef
    read_spef $spef
} message]} {
    fail "$::env(SPEF_FILE) not read ($message)"
}
file delete $spef

set extracted [endpoints $limit]
set extracted_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {![string is double -strict $estimate_worst] || ![string is double -strict $extracted_worst]} {
    fail "no hold slack"
}

set lines {}
dict for {pin slack} $extracted {
    if {[dict exists $estimate $pin]} {
        set on_estimate [format %.3f [dict get $estimate $pin]]
    } else {
        set on_estimate ">0.3"
    }
    lappend lines [list $slack $on_estimate $pin]
}
foreach line [lsort -real -index 0 $lines] {
    lassign $line slack on_estimate pin
    puts [format "hold_estimate: %7.3f est %6s %s" $slack $on_estimate $pin]
}
puts [format "hold_estimate: corner %s worst %.3f ns on estimates, %.3f ns extracted, %d endpoints under %.3f ns extracted" \
    $::env(CORNER) $estimate_worst $extracted_worst [llength $lines] $limit]
