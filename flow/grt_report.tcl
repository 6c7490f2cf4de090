# ------------------------------------------------------------------
#  grt_report.tcl    timing of the legalized global-route database
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Crowded bins
# ------------------------------------------------------------------

# With SPREAD_BINS=1 the repair's hold and rebuffer cells leave every
# 40 um bin over 84% for a free gap at most 28 um from where the repair
# left them, inside the 30 um move bound of flow/check_density.py for
# the cells that the tree stage placed. Their nets are routed again.
# SPREAD_REACH (release 2.0.1: 25 um) shortens that reach, so that the
# legalization after it keeps a tree-stage hold cell inside the bound:
# run rel14's largest move was such a cell, 28 um by the spread and
# 2.1 um by legalization.
if {[info exists ::env(SPREAD_BINS)] && $::env(SPREAD_BINS) eq "1"} {
    source $::env(JBE_ROOT)/flow/spread.tcl
    global_route -start_incremental
    set spread_reach 28
    if {[info exists ::env(SPREAD_REACH)] && $::env(SPREAD_REACH) ne ""} {
        set spread_reach $::env(SPREAD_REACH)
    }
    spread_bins 0.84 {hold* rebuffer* wire* load_slew*} $spread_reach

    # Release 2.0 (SPREAD_ALL_CELLS=1): any movable cell then leaves a
    # bin still over 84%, by at most 20 um, so that its tree-stage move
    # stays inside the bound. Trial v2f's bins reached 90.0% with the
    # hold cells of this stage where a spare cluster took a quarter.
    if {[info exists ::env(SPREAD_ALL_CELLS)] && $::env(SPREAD_ALL_CELLS) eq "1"} {
        # With SPREAD_BEFORE_BALANCE=1 (release 2.0.1) the clock cells
        # stay where the tree stage's balance measured them
        set keep {}
        if {[info exists ::env(SPREAD_BEFORE_BALANCE)] && $::env(SPREAD_BEFORE_BALANCE) eq "1"} {
            set keep {clkbuf_* clkload* clk_* scan_lockup_*}
        }
        spread_bins 0.84 {*} 20 $keep
    }
    global_route -end_incremental
}

# ------------------------------------------------------------------
#  Timing
# ------------------------------------------------------------------

# The stage's repair reports its slack before legalization. These
# figures are taken on the database that detailed routing reads.
estimate_parasitics -global_routing
puts "grt final: worst setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts "grt final: worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
report_tns -digits 3
foreach scene [sta::scenes] {
    puts "grt final: scene $scene"
    report_checks -path_delay min_max -scenes $scene -format slack_only -digits 3
}
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {capacitance slew fanout}
