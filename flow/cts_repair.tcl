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
#  Skew log and the spread ahead of the balance (release 2.0.1)
# ------------------------------------------------------------------

# With BALANCE_GATES=rehang (release 2.0.1) the skew of each clock is
# logged around each move of clock cells and after the balance.
proc clock_skew_log {label} {
    estimate_parasitics -placement
    foreach clock {core_clk byte_clk} {
        set earliest ""
        set latest ""
        foreach pin [all_registers -clock_pins] {
            # The SRAM clock pins are open until the balance
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock
                || [string match u_core.u_clk_div2.* [get_full_name $pin]]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                continue
            }
            if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
                set earliest [list $arrival [get_full_name $pin]]
            }
            if {$latest eq "" || $arrival > [lindex $latest 0]} {
                set latest [list $arrival [get_full_name $pin]]
            }
        }
        puts [format "clock skew %s: %s %.3f to %.3f ns, skew %.3f ns (%s, %s)" $label $clock \
            [lindex $earliest 0] [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
            [lindex $earliest 1] [lindex $latest 1]]
    }
}

# Clock arrivals and clock cell places before the move; after it, the
# five registers whose clock rose most, each with the cells of its
# clock path that the move took and how far
proc clock_move_record {} {
    set ::clock_before [dict create]
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            dict set ::clock_before [get_full_name $pin] $arrival
        }
    }
    set ::clock_places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::clock_places [$inst getName] [$inst getLocation]
    }
}

proc clock_move_trace {} {
    set dbu [[ord::get_db_block] getDefUnits]
    set rises {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {[dict exists $::clock_before $name] && [string is double -strict $arrival]} {
            lappend rises [list [expr {$arrival - [dict get $::clock_before $name]}] $name $pin]
        }
    }
    foreach rise [lrange [lsort -real -decreasing -index 0 $rises] 0 4] {
        lassign $rise delta name pin
        set moved {}
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[dict exists $::clock_places [$inst getName]]} {
                lassign [dict get $::clock_places [$inst getName]] x0 y0
                lassign [$inst getLocation] x1 y1
                set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
                if {$distance > 0} {
                    lappend moved [format "%s %.1f um" [$inst getName] $distance]
                }
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        puts [format "clock skew trace: %s %+.3f ns, moved: %s" $name $delta \
            [expr {[llength $moved] ? [join $moved ", "] : "none"}]]
    }
}
set skew_log [expr {[info exists ::env(BALANCE_GATES)] && $::env(BALANCE_GATES) eq "rehang"}]

# With SPREAD_BEFORE_BALANCE=1 (release 2.0.1) the tree's cells leave
# the bins over 78% (see Crowded bins below) before the balance, which
# then measures them where they stand. After the balance, that spread
# moved three buffers of one gate's tree 44 to 73 um and raised its
# registers' clock by 0.149 ns (trial t1: core_clk skew 0.219 to
# 0.268 ns at placement estimates).
set spread_clock_cells {clkbuf_* clkload* clk_* scan_lockup_*}
set spread_first [expr {[info exists ::env(SPREAD_BINS)] && $::env(SPREAD_BINS) eq "1" &&
    [info exists ::env(SPREAD_BEFORE_BALANCE)] && $::env(SPREAD_BEFORE_BALANCE) eq "1"}]
if {$spread_first} {
    detailed_placement
    uplevel #0 [list source $::env(JBE_ROOT)/flow/spread.tcl]
    set_propagated_clock [all_clocks]
    if {$skew_log} {
        clock_skew_log "before spread"
    }
    spread_bins 0.78 {clkbuf_* clkload* clk_split_* clk_tap_* scan_lockup_*} 80
    if {$skew_log} {
        clock_skew_log "after spread"
    }
}

# ------------------------------------------------------------------
#  SRAM clock pins and branch balance
# ------------------------------------------------------------------

uplevel #0 [list source $::env(JBE_ROOT)/flow/clock_balance.tcl]
if {$skew_log} {
    clock_skew_log "after balance"
}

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
if {[info exists ::env(SPREAD_BINS)] && $::env(SPREAD_BINS) eq "1" && !$spread_first} {
    detailed_placement
    uplevel #0 [list source $::env(JBE_ROOT)/flow/spread.tcl]
    if {$skew_log} {
        clock_skew_log "before spread"
        clock_move_record
    }
    spread_bins 0.78 {clkbuf_* clkload* clk_delay_* clk_split_* clk_tap_* scan_lockup_*} 80
    estimate_parasitics -placement
    if {$skew_log} {
        clock_skew_log "after spread"
        clock_move_trace
    }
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
        # With SPREAD_BEFORE_BALANCE=1 the clock cells stay where the
        # balance measured them
        spread_bins 0.84 {*} 20 [expr {$spread_first ? $spread_clock_cells : {}}]
    }
}
if {$skew_log} {
    clock_skew_log "end of stage"
}
global_connect
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
