# ------------------------------------------------------------------
#  pad_straps.tcl    pad connections without a ring via, and the
#                    TopMetal2 wide-line spacing, after pdngen
# ------------------------------------------------------------------

# The ring's pad connections are TopMetal2 straps over the pad ring's
# supply rails, several to each pad or filler. Where a TopMetal1 core
# strap of the other net crosses the ring under a strap's end, pdngen
# can place no via stack to the ring: the strap keeps its via to the
# pad rail alone and carries no current. Such a stub may stand closer
# to its neighbour than the kit's recommended spacing beside a wide
# TopMetal2 line (TM2.bR in the kit's rule deck: 5.0 um beside a line
# wider than 5.0 um over a parallel run of more than 50.0 um), which
# the technology LEF does not carry, so pdngen does not keep it.
#
# This step removes every TopMetal2 pad connection that has no via to
# a ring of its net, with the vias under it, and then stops the stage
# if any two TopMetal2 supply shapes still break that spacing.
#
# Run as the flow's POST_PDN_TCL; the lines it prints also go to
# pad_straps.txt in the flow's report folder (or PAD_STRAPS_REPORT).

set tm2_space   5.0
set tm2_wide    5.0
set tm2_run     50.0

# The flow sources this file inside a procedure: the procedures below
# read the database units and the core from the global namespace
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set ::pad_straps_dbu  $dbu
set ::pad_straps_core $core
set tm2   [$tech findLayer TopMetal2]
if {$tm2 eq "NULL"} {
    error "pad_straps: no TopMetal2 in the technology"
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::pad_straps_dbu}]]
}

proc box_text {box} {
    return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc inside {inner outer} {
    return [expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax] &&
                  [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]}]
}

proc within_core {box} {
    set core $::pad_straps_core
    return [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                  [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
}

set report_lines {}
set removed 0
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        set rings {}
        set vias {}
        set straps {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias $box
            } elseif {[$box getWireShapeType] eq "RING"} {
                lappend rings $box
            } elseif {[$box getTechLayer] eq $tm2 && [$box getWireShapeType] eq "STRIPE" &&
                      ![within_core $box]} {
                lappend straps $box
            }
        }
        foreach strap $straps {
            # A pad connection crosses a ring; a core strap's end stops on one
            set crosses 0
            foreach ring $rings {
                if {[$ring xMin] < [$strap xMax] && [$ring xMax] > [$strap xMin] &&
                    [$ring yMin] < [$strap yMax] && [$ring yMax] > [$strap yMin]} {
                    set crosses 1
                }
            }
            set under {}
            set to_ring 0
            foreach via $vias {
                if {![inside $via $strap]} {
                    continue
                }
                lappend under $via
                foreach ring $rings {
                    if {[inside $via $ring]} {
                        set to_ring 1
                    }
                }
            }
            if {!$crosses || $to_ring} {
                incr kept
                continue
            }
            lappend report_lines "removed [$net getName] TopMetal2 [box_text $strap] with [llength $under] via(s)"
            foreach via $under {
                odb::dbSBox_destroy $via
            }
            odb::dbSBox_destroy $strap
            incr removed
        }
    }
}

# The spacing beside a wide line, on every TopMetal2 supply shape
set shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $tm2} {
                lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set space [expr {round($tm2_space * $dbu)}]
set wide  [expr {round($tm2_wide * $dbu)}]
set run   [expr {round($tm2_run * $dbu)}]
set breaks 0
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
    set a_wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
        set b_wide [expr {min($bx1 - $bx0, $by1 - $by0) > $wide}]
        if {!$a_wide && !$b_wide} {
            continue
        }
        # side by side in x (gap in x, run in y) or in y
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set hit ""
        if {$gap_x > 0 && $gap_x < $space && $run_y > $run} {
            set hit "space [um $gap_x] um over [um $run_y] um"
        } elseif {$gap_y > 0 && $gap_y < $space && $run_x > $run} {
            set hit "space [um $gap_y] um over [um $run_x] um"
        }
        if {$hit ne ""} {
            incr breaks
            lappend report_lines "breaks TM2.bR: $net_a [um $ax0] [um $ay0] [um $ax1] [um $ay1] and $net_b [um $bx0] [um $by0] [um $bx1] [um $by1], $hit"
        }
    }
}

lappend report_lines "pad_straps: $removed TopMetal2 pad connection(s) without a ring via removed, $kept kept; $count TopMetal2 supply shapes, $breaks pair(s) under $tm2_space um beside a line wider than $tm2_wide um over more than $tm2_run um"
foreach line $report_lines {
    puts $line
}
set report_file ""
if {[info exists ::env(PAD_STRAPS_REPORT)]} {
    set report_file $::env(PAD_STRAPS_REPORT)
} elseif {[info exists ::env(REPORTS_DIR)]} {
    set report_file $::env(REPORTS_DIR)/pad_straps.txt
}
if {$report_file ne ""} {
    set out [open $report_file w]
    puts $out [join $report_lines "\n"]
    close $out
}
if {$breaks} {
    error "pad_straps: $breaks TopMetal2 pair(s) break the spacing beside a wide line"
}
