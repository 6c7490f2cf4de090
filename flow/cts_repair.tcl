# ------------------------------------------------------------------
#  cts_repair.tcl    SRAM clocks, balance and repair after the tree
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Clock fanout
# ------------------------------------------------------------------

# On a tap of about 130 sinks the tree builder drives all sixteen
# fourth-level buffers from its root buffer, over the kit's fanout
# limit of 8. Each such net gets one more level: its loads are split
# by location into groups of at most 8, every group behind a buffer of
# the driver's type, so that the branches stay equal.
set fanout_limit 8
set dbu [[ord::get_db_block] getDefUnits]
set split_count 0
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
foreach net $clock_nets {
    set driver ""
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        } else {
            lassign [$pin getAvgXY] found x y
            lappend loads [list $x $y $pin]
        }
    }
    if {$driver eq "" || [llength $loads] <= $fanout_limit} {
        continue
    }
    set cell [[$driver getMaster] getName]
    set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -real -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach member $members {
            lassign $member x y pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        }
        set name clk_split_${split_count}
        insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name \
            -location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
        incr split_count
    }
    puts [format "clock fanout: %s drove %d loads, now %d buffers" [$net getName] [llength $loads] $groups]
}
detailed_placement

# ------------------------------------------------------------------
#  SRAM clock pins and branch balance
# ------------------------------------------------------------------

uplevel #0 [list source $::env(JBE_ROOT)/flow/clock_balance.tcl]

# ------------------------------------------------------------------
#  Constraints with the tree built
# ------------------------------------------------------------------

# Port budgets follow the tree's arrival, so the SDC is read again now.
# Clocks that it creates anew are ideal until propagated.
set ::clock_tree_built 1
read_sdc $::env(JBE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
#  Setup and hold repair
# ------------------------------------------------------------------

# The scan enable reaches every flop since the chains were stitched,
# 4,775 pins on one unbuffered net, so the design is repaired for
# fanout and slew before timing.
global_connect
estimate_parasitics -placement
repair_design_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint

# ------------------------------------------------------------------
#  Crowded bins
# ------------------------------------------------------------------

# Tree buffers, tap buffers and the clock gates that the tree builder
# takes to their registers fill the bins beside the densest registers
# past the 85% bound of flow/check_density.py. With SPREAD_BINS=1 the
# cells that this stage added leave every bin over 78%, which keeps
# room for the hold buffers of this stage and of global routing. Hold
# is repaired after the move, on the final tree.
if {[info exists ::env(SPREAD_BINS)] && $::env(SPREAD_BINS) eq "1"} {
    detailed_placement
    uplevel #0 [list source $::env(JBE_ROOT)/flow/spread.tcl]
    spread_bins 0.78 {clkbuf_* clkload* clk_delay_* clk_split_* clk_tap_* scan_lockup_*} 80
    estimate_parasitics -placement
}

repair_timing -hold -hold_margin 0.05 -match_cell_footprint
detailed_placement

# With MACRO_PIN_CELLS=1 the drivers of the state macros' inputs stand
# at the pins, and the macros' 0.35 ns hold time at the fast corner
# needs hold cells that 300 um of wire gave before. Those of this stage
# leave every 40 um bin over 84% for a free gap at most 28 um away, as
# at global routing (flow/grt_report.tcl): in trial `fence4` they took
# one bin of lane 1's coder to 86.4% after the tree.
if {[info exists ::env(SPREAD_BINS)] && $::env(SPREAD_BINS) eq "1" &&
    [info exists ::env(MACRO_PIN_CELLS)] && $::env(MACRO_PIN_CELLS) eq "1"} {
    spread_bins 0.84 {hold*} 28
    if {[info exists ::env(SPREAD_ALL_CELLS)] && $::env(SPREAD_ALL_CELLS) eq "1"} {
        spread_bins 0.84 {*} 20
    }
}
global_connect
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
