# ------------------------------------------------------------------
#  eco.tcl    one step of a repair round on the routed database
# ------------------------------------------------------------------

# Run by flow/eco_rounds.sh in the flow's own environment (make run
# RUN_SCRIPT=...), which gives the corners' Liberty, the RC rules and
# the results folder. ECO_STEP (repair or route), ECO_ROUND, ECO_INPUT
# and ECO_OUTPUT are set, and the databases lie in the results folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set step    $::env(ECO_STEP)
set round   $::env(ECO_ROUND)
set output  $results/$::env(ECO_OUTPUT)
set spef    [file rootname $output].spef

# The output pad pins drive the 5 pF board load, over their Liberty
# limits. Sign-off holds them to their delay tables instead, so the
# pins listed in its configuration are left out of the counts here.
set table_pins [exec python3 -c {
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    config = tomllib.load(file)
for table in config["timing"]["macro_pin"]:
    print(*table["name"])
} $::env(JBE_ROOT)/signoff/jbe_chip.toml]
if {[llength $table_pins] == 0} {
    error "eco: no pad pin listed in signoff/jbe_chip.toml"
}

# ------------------------------------------------------------------
#  Procedures
# ------------------------------------------------------------------

# Each corner reads the nominal extraction with its own capacitance
# unit, 12% up at the slow corner and down at the fast one, as in
# flow/set_rc.tcl
proc extract_wires {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::spef
    foreach {corner unit} {slow 1.12 fast 0.88} {
        set copy [file rootname $::spef].$corner.spef
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $unit PF/" $::spef > $copy
        exec grep -q "^\\*C_UNIT $unit PF" $copy
        read_spef -corner $corner $copy
        file delete $copy
    }
}

# Pins over the slew, capacitance and fanout limits at either corner,
# by check, less the pins that sign-off holds to their tables. The
# timer's own counts must match the report's pin lines.
# Sign-off counts fanout without the antenna diodes, which the router's
# antenna repair hangs on clock lanes and long nets (clk_lane_east_buf
# drives six buffers and four diodes on rel7's routed database)
set fanout_limit 8

proc fanout_without_diodes {pin_name} {
    set sta_pin [get_pins -quiet $pin_name]
    if {$sta_pin eq ""} {
        return [expr {$::fanout_limit + 1}]
    }
    set pin [sta::sta_to_db_pin $sta_pin]
    set count 0
    foreach load [[$pin getNet] getITerms] {
        if {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc over_pins {} {
    # The fanout count crashes unless the check's limits are read first
    sta::max_fanout_check_slack
    set counts [dict create \
        slew   [sta::max_slew_violation_count] \
        cap    [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]

    set report $::results/eco_limits.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 100000 > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file

    # A fanout line gives the limit and the fanout without a slack
    set pins [dict create slew {} cap {} fanout {}]
    set check ""
    foreach line $lines {
        switch -regexp -- $line {
            {^max slew$}        { set check slew }
            {^max capacitance$} { set check cap }
            {^max fanout$}      { set check fanout }
            {VIOLATED} {
                if {$check eq "" || ![regexp {^(\S+)(\s+\S+){2,3}\s+\(VIOLATED\)$} $line -> pin]} {
                    error "eco: unread line of $report: $line"
                }
                dict lappend pins $check $pin
            }
        }
    }
    dict for {check count} $counts {
        set listed [llength [lsort -unique [dict get $pins $check]]]
        if {$listed != $count} {
            error "eco: $count $check misses counted, $listed listed in $report"
        }
        set core {}
        foreach pin [lsort -unique [dict get $pins $check]] {
            if {$pin in $::table_pins} {
                continue
            }
            if {$check eq "fanout" && [fanout_without_diodes $pin] <= $::fanout_limit} {
                continue
            }
            lappend core $pin
        }
        dict set pins $check $core
    }
    return $pins
}

proc report_state {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set pins  [over_pins]
    puts [format "eco %-12s setup %8.3f ns  hold %8.3f ns  slew %5d  cap %5d  fanout %5d" \
        $label $setup $hold [llength [dict get $pins slew]] [llength [dict get $pins cap]] \
        [llength [dict get $pins fanout]]]
    return [dict create setup $setup hold $hold pins $pins]
}

# ------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------

if {$step eq "repair"} {
    extract_wires
    puts "eco: [llength $table_pins] pad pins held to their delay tables, not counted"
    if {$round == 1} {
        report_state routed
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }

    # On the extracted wires the resizer cannot insert buffers along a
    # net (RSZ-0075), but it resizes drivers and buffers at the pins.
    # On r4's routed database that cleared the four core slew pins.
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    remove_fillers

    # Repair works on placement estimates, since with extracted
    # parasitics the resizer inserts no buffer (RSZ-0075). The channel
    # north of the spine is full, so legalizing moves some repaired
    # cells up to 330 um away. Repair and legalization therefore
    # alternate while setup fails. Locking the unchanged cells made
    # those moves longer. The routed wires of some nets load their
    # drivers up to 39% more than the estimate (bf_eos[0] in r4), so
    # slew and capacitance are repaired 35% inside the limits here
    # (35 more buffers on r4), against 20% before routing.
    # From the second round on, setup repair only sizes gates and swaps
    # pins. In round 2 of trial t39p2 (release 2.2) the resizer's buffer
    # removal and its rebuffering each stopped the session with a
    # segmentation fault while building a buffered net from the global
    # router (rsz::Resizer::makeBufferedNetGroute,
    # grt::GlobalRouter::getPinGridPositions), with setup at +0.096 ns.
    set setup_options {}
    if {$round > 1} {
        set setup_options [list -sequence "sizeup,swap"]
    }
    estimate_parasitics -placement
    for {set pass 1} {$pass <= 3} {incr pass} {
        repair_design -slew_margin 35 -cap_margin 35 -verbose
        repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose {*}$setup_options
        detailed_placement
        estimate_parasitics -placement
        set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
        puts [format "eco round %d, pass %d: setup %.3f ns on placement estimates" $round $pass $slack]
        if {$slack >= 0} {
            break
        }
    }
    repair_timing -hold -hold_margin 0.1 -verbose
    detailed_placement
    global_connect

    write_db $output
    exit 0
}

if {$step ne "route"} {
    error "eco: unknown ECO_STEP $step"
}

# ------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------

# Every signal net is routed again from fresh guides. Rerouting only
# the nets that repair touched failed twice: the incremental global
# route stalled in maze routing for over 35 minutes on 1,338 nets, and
# the detailed router joined old wires at SRAM and pad pins to new
# access points at an angle (DRT-1010), or met 186,000 conflicts
# between old wires and new guides.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set route_args [list \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_${round}_drc.rpt \
    -output_maze $results/maze_eco.log \
    -drc_report_iter_step 5 \
    -verbose 1]

global_connect
source $::env(JBE_ROOT)/flow/global_route.tcl
global_route -congestion_iterations 30 -verbose
detailed_route {*}$route_args

# Antenna repair reroutes the design each time, so it runs while the
# router's own check still finds a net over the ratio, at most thrice.
for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
}
set router_violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${round}_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# Extraction drops the router's patches from the wires, which then
# break the minimum area rule, so the database is written first
write_db $output
extract_wires

# ------------------------------------------------------------------
#  Round figures
# ------------------------------------------------------------------

set state [report_state "round $round"]
puts [format "eco round %-6d router %5d  antenna %5d" $round $router_violations $antenna_nets]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3

# One figure a line for flow/eco_rounds.sh, then each pin over a limit
set file [open [file rootname $output].state w]
puts $file "setup   [dict get $state setup]"
puts $file "hold    [dict get $state hold]"
foreach check {slew cap fanout} {
    puts $file "$check [llength [dict get $state pins $check]]"
}
puts $file "router  $router_violations"
puts $file "antenna $antenna_nets"
foreach check {slew cap fanout} {
    foreach pin [dict get $state pins $check] {
        puts $file "pin $check $pin"
    }
}
close $file
