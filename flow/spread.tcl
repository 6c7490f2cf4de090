# ------------------------------------------------------------------
#  spread.tcl    cells out of crowded 40 um bins
# ------------------------------------------------------------------

# Cells of the named kinds leave each 40 um bin above the limit for a
# free gap in a bin nearby that stays at or under it, counted as in
# flow/check_density.py. Each cell is set on free sites, because the
# legalizer would take a cell dropped on a full row to the nearest
# free site, which is back in the crowded bin.

proc spread_add_box {counter_name box step {sign 1}} {
    upvar $counter_name counter
    lassign $box x0 y0 x1 y1
    for {set y $y0} {$y < $y1} {set y $y_end} {
        set y_end [expr {min($y1, ($y / $step + 1) * $step)}]
        for {set x $x0} {$x < $x1} {set x $x_end} {
            set x_end [expr {min($x1, ($x / $step + 1) * $step)}]
            set key "[expr {$x / $step}],[expr {$y / $step}]"
            if {![info exists counter($key)]} {
                set counter($key) 0.0
            }
            set counter($key) [expr {$counter($key) + $sign * double($x_end - $x) * ($y_end - $y)}]
        }
    }
}

# Occupied spans of a row by bin column, under the key "y,column"
proc spread_occupy {spans_name x0 x1 y step {add 1}} {
    upvar $spans_name spans
    for {set column [expr {$x0 / $step}]} {$column * $step < $x1} {incr column} {
        set key $y,$column
        if {$add} {
            lappend spans($key) [list $x0 $x1]
        } elseif {[info exists spans($key)]} {
            set spans($key) [lsearch -all -inline -not -exact $spans($key) [list $x0 $x1]]
        }
    }
}

# Cells named by a pattern in keep, and clock gates when keep is not
# empty, stay where they are.
proc spread_bins {limit patterns max_move {keep {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set step [expr {40 * $dbu}]
    set reach [expr {round($max_move * $dbu)}]

    # Free row area by bin, and row segments by bin row
    array set free {}
    array set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        spread_add_box free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $step
        lappend rows([expr {[$box yMin] / $step}]) \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
    }
    set blocked {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage getMaxDensity] == 0} {
            spread_add_box free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $step -1
        }
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Used area, occupied spans and the cells that may move
    array set used {}
    array set spans {}
    array set movable {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock] || [$master isPad] || ![$master isCore]} {
            continue
        }
        spread_occupy spans [$box xMin] [$box xMax] [$box yMin] $step
        if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
            continue
        }
        spread_add_box used [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $step
        if {[$inst isFixed]} {
            continue
        }
        set kept [expr {[llength $keep] > 0 && [$master getName] eq "sg13g2_slgcp_1"}]
        foreach pattern $keep {
            if {[string match $pattern [$inst getName]]} {
                set kept 1
            }
        }
        if {$kept} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set key "[expr {([$box xMin] + [$box xMax]) / 2 / $step}],[expr {([$box yMin] + [$box yMax]) / 2 / $step}]"
                lappend movable($key) $inst
                break
            }
        }
    }

    set over {}
    foreach key [array names free] {
        if {$free($key) >= 0.5 * $step * $step && [info exists used($key)] && $used($key) / $free($key) > $limit} {
            lappend over [list $key [expr {$used($key) / $free($key)}]]
        }
    }

    set moved 0
    set stuck 0
    foreach entry [lsort -real -decreasing -index 1 $over] {
        set key [lindex $entry 0]
        lassign [split $key ,] bin_x bin_y
        set candidates [expr {[info exists movable($key)] ? $movable($key) : {}}]
        while {$used($key) / $free($key) > $limit} {
            # The candidate with the shortest move to a free gap
            set best ""
            foreach inst $candidates {
                set box [$inst getBBox]
                set width [$box getDX]
                set height [$box getDY]
                set area [expr {double($width) * $height}]
                set x [$box xMin]
                set y [$box yMin]
                foreach dx {-2 -1 0 1 2} {
                    foreach dy {-2 -1 0 1 2} {
                        set column [expr {$bin_x + $dx}]
                        set target "$column,[expr {$bin_y + $dy}]"
                        if {$target eq $key || ![info exists rows([expr {$bin_y + $dy}])]
                            || ![info exists free($target)] || $free($target) < 0.5 * $step * $step} {
                            continue
                        }
                        set filled [expr {[info exists used($target)] ? $used($target) : 0.0}]
                        if {($filled + $area) / $free($target) > $limit} {
                            continue
                        }
                        set left [expr {$column * $step}]
                        set right [expr {$left + $step}]
                        foreach row $rows([expr {$bin_y + $dy}]) {
                            lassign $row row_x0 row_y row_x1 row_y1 site orient
                            if {$row_y1 - $row_y != $height || abs($row_y - $y) > $reach} {
                                continue
                            }
                            set low [expr {max($row_x0, $left)}]
                            set high [expr {min($row_x1, $right)}]
                            set taken [expr {[info exists spans($row_y,$column)] ? $spans($row_y,$column) : {}}]
                            foreach blockage $blocked {
                                lassign $blockage b_x0 b_y0 b_x1 b_y1
                                if {$b_y0 < $row_y1 && $b_y1 > $row_y && $b_x0 < $high && $b_x1 > $low} {
                                    lappend taken [list $b_x0 $b_x1]
                                }
                            }
                            set start $low
                            foreach span [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
                                lassign $span span_x0 span_x1
                                set gap_x0 [expr {$row_x0 + int(ceil(double($start - $row_x0) / $site)) * $site}]
                                set gap_x1 [expr {min($span_x0, $high) - $width}]
                                if {$gap_x1 >= $gap_x0} {
                                    set new_x [expr {min($gap_x1, max($gap_x0, $x))}]
                                    set new_x [expr {$row_x0 + (($new_x - $row_x0) / $site) * $site}]
                                    if {$new_x < $gap_x0} {
                                        set new_x $gap_x0
                                    }
                                    set distance [expr {abs($new_x - $x) + abs($row_y - $y)}]
                                    if {$new_x <= $gap_x1 && $distance <= $reach
                                        && ($best eq "" || $distance < [lindex $best 1])} {
                                        set best [list $inst $distance $new_x $row_y $orient $target $area]
                                    }
                                }
                                set start [expr {max($start, $span_x1)}]
                            }
                        }
                    }
                }
            }
            if {$best eq ""} {
                incr stuck
                break
            }
            lassign $best inst distance new_x new_y orient target area
            set box [$inst getBBox]
            spread_occupy spans [$box xMin] [$box xMax] [$box yMin] $step 0
            $inst setOrient $orient
            $inst setLocation $new_x $new_y
            spread_occupy spans $new_x [expr {$new_x + [$box getDX]}] $new_y $step
            set used($key) [expr {$used($key) - $area}]
            set used($target) [expr {([info exists used($target)] ? $used($target) : 0.0) + $area}]
            set candidates [lsearch -all -inline -not -exact $candidates $inst]
            incr moved
        }
    }
    puts [format "spread: %d bins over %.0f%%, %d cells moved, %d bins left over" \
        [llength $over] [expr {100 * $limit}] $moved $stuck]
    detailed_placement
    return $moved
}
