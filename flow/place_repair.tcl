# ------------------------------------------------------------------
#  place_repair.tcl    setup repair after detailed placement
# ------------------------------------------------------------------

# Cells added by the resizer join the supply nets first.
global_connect

# Setup is repaired against the slow corner, with both corners loaded.
# Hold waits for the clock tree, since ideal clocks give it no meaning
# yet. Legalizing the repaired cells moves some of them by up to 30 um,
# which can undo a repair on a long wire, so repair and legalization
# run again while setup still fails, with a 50 ps margin each time.
estimate_parasitics -placement
for {set round 1} {$round <= 3} {incr round} {
    repair_timing_helper -setup -setup_margin 0.05
    detailed_placement
    estimate_parasitics -placement
    set slack [sta::worst_slack_cmd max]
    puts [format "repair round %d: worst setup slack %.3f ns" $round [sta::time_sta_ui $slack]]
    if {$slack >= 0} {
        break
    }
}
global_connect
report_tns -digits 3
