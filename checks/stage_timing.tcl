# ------------------------------------------------------------------
#  stage_timing.tcl    one mode and corner of a layout stage
# ------------------------------------------------------------------

# Run in openroad from the repository root with STAGE_DB, MODE, CORNER
# and LIBS set, SPEF_FILE optional. One corner is loaded per session,
# as sign-off does, so that the divided byte clock takes one corner's
# latency. Without a SPEF the wires are estimated from placement with
# the corner's capacitance (flow/set_rc.tcl). Besides the worst setup
# and hold it gives the hold of the paths that the flow's constraints
# leave to sign-off: core_clk to byte_clk, byte_clk to core_clk and
# into the byte output ports.

proc fail {message} {
    puts "FAIL stage_timing: $message"
    exit 1
}

foreach name {STAGE_DB MODE CORNER LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set units [dict create slow 1.12 typ 1 fast 0.88]
if {![dict exists $units $corner]} {
    fail "no capacitance unit for corner $corner"
}

if {[catch {
    define_corners $corner
    foreach lib $::env(LIBS) {
        read_liberty -corner $corner $lib
    }
    read_db $::env(STAGE_DB)
    set ::clock_tree_built 1
    read_sdc constraints/jbe_chip.$::env(MODE).sdc
    set_propagated_clock [all_clocks]
    if {$spef_file ne ""} {
        set copy /tmp/stage_timing.[pid].spef
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $units $corner] PF/" $spef_file > $copy
        read_spef $copy
        file delete $copy
        set parasitics "extracted, capacitance x [dict get $units $corner]"
    } else {
        set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
        source flow/set_rc.tcl
        estimate_parasitics -placement
        set parasitics "placement estimates, capacitance x [dict get $units $corner]"
    }
} message]} {
    fail $message
}

# ------------------------------------------------------------------
#  Worst slack
# ------------------------------------------------------------------

# Slack of a path's property is in the user's unit (ns)
proc worst {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "" : [format %.3f $worst]}]
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    fail "no slack for $::env(MODE) $corner"
}
# Shift mode has no byte clock
set groups [dict create core_to_byte - byte_to_core - byte_outputs -]
if {[llength [get_clocks -quiet byte_clk]] > 0} {
    set groups [dict create \
        core_to_byte [worst min -from [get_clocks core_clk] -to [get_clocks byte_clk]] \
        byte_to_core [worst min -from [get_clocks byte_clk] -to [get_clocks core_clk]] \
        byte_outputs [worst min -to [get_ports {bo_data[*] bo_lane bo_valid bo_eos}]]]
}
if {$::env(MODE) eq "func"} {
    dict for {group slack} $groups {
        if {$slack eq ""} {
            fail "no hold path in group $group"
        }
    }
}

puts "stage timing: $::env(STAGE_DB), $parasitics"
puts [format "stage timing: mode %-5s corner %-4s setup %8.3f  hold %8.3f  core>byte %7s  byte>core %7s  byte out %7s" \
    $::env(MODE) $corner $setup $hold {*}[dict values $groups]]
