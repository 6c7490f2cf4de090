# ------------------------------------------------------------------
#  eco.tcl    repair on the routed database with extracted wires
# ------------------------------------------------------------------

# Run by the flow's own environment (make run RUN_SCRIPT=...), which
# gives the corners' Liberty, the RC rules and the results folder.
# Writes 6_1_fill.odb and its SDC, which the final report reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set results    $::env(RESULTS_DIR)
set rounds     $::env(ECO_ROUNDS)
set spef       $results/5_4_eco.spef

set route_args [list \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $results/maze_eco.log \
    -drc_report_iter_step 5 \
    -verbose 1]

# Antenna repair reroutes the design each time, so it runs while the
# router's own check still finds a net over the ratio, at most thrice.
set antenna_rounds 3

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
        read_spef -corner $corner $copy
    }
}

proc report_state {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew  [sta::max_slew_violation_count]
    set cap   [sta::max_capacitance_violation_count]
    # The fanout count crashes unless the check's limits are read first
    sta::max_fanout_check_slack
    set fanout [sta::max_fanout_violation_count]
    puts [format "eco %-12s setup %8.3f ns  hold %8.3f ns  slew %5d  cap %5d  fanout %5d" \
        $label $setup $hold $slew $cap $fanout]
    return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0 || $fanout > 0}]
}

# ------------------------------------------------------------------
#  Routed state
# ------------------------------------------------------------------

extract_wires
report_state routed
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3

# ------------------------------------------------------------------
#  Repair rounds
# ------------------------------------------------------------------

for {set round 1} {$round <= $rounds} {incr round} {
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
    estimate_parasitics -placement
    for {set pass 1} {$pass <= 3} {incr pass} {
        repair_design -slew_margin 35 -cap_margin 35 -verbose
        repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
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

    # Every signal net is routed again from fresh guides. Rerouting only
    # the nets that repair touched failed twice: the incremental global
    # route stalled in maze routing for over 35 minutes on 1,338 nets,
    # and the detailed router joined old wires at SRAM and pad pins to
    # new access points at an angle (DRT-1010), or met 186,000 conflicts
    # between old wires and new guides.
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    source $::env(JBE_ROOT)/flow/global_route.tcl
    global_route -congestion_iterations 30 -verbose
    detailed_route {*}$route_args

    for {set pass 1} {$pass <= $antenna_rounds && [check_antennas] > 0} {incr pass} {
        repair_antennas
        detailed_route {*}$route_args
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    # Extraction drops the router's patches from the wires, which then
    # break the minimum area rule, so the database is written first
    write_db $results/6_1_fill.odb
    extract_wires
    if {![report_state "round $round"]} {
        break
    }
}

# ------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

file copy -force $results/5_route.sdc $results/6_1_fill.sdc
