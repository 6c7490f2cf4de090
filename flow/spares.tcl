# ------------------------------------------------------------------
#  spares.tcl    spare cell clusters, placed and fixed ahead of global
#                placement (release 2.0, SPARE_CELLS=1)
# ------------------------------------------------------------------
#
# A later fix in metal only needs gates that already stand on the die.
# Each cluster holds one fixed mix: two scan flip-flops, two each of
# nand2, nor2 and inv, one each of a21oi, o21ai, a21o, mux2, xor2 and
# buf_4, two antenna diodes, and the tie cells that their inputs need.
# The mix covers the cell kinds of release 1.2's change (one flip-flop
# kind, and- and or-type gates, a mux) and adds a strong buffer and the
# diodes that a metal-only change cannot otherwise add.
#
# Clusters stand at corners of the 40 um bins, four rows high and 20 um
# wide, so that each of the four bins that meet there takes a quarter of
# one (about 5 points of a bin). Their places are chosen before global
# placement and fixed, so that the placer's density counts them and the
# 85% bin bound is judged with them in. The corners are chosen greedily
# until every sample point of the free rows lies within spare_reach
# (Manhattan) of a cluster's outline; the samples stand spare_sample
# apart, so that every cell on a row lies within spare_reach plus
# spare_sample of one. While other corners can serve, no bin takes
# parts of two clusters. A site that the others make redundant is
# dropped, and two sites give way to one where one serves.
#
# No cluster stands in a macro's halo, on a hard placement blockage (the
# rows kept for hold cells above and below the spine), or in the bands
# beside the state macros' pin edges where flow/macro_fence.tcl places
# the macros' pin cells and keeps every third row for hold cells.
#
# Inputs are tied: D, SCD and SCE and every gate input low, RESET_B and
# the diodes high, at most eight pins a tie cell (Liberty's fanout
# limit). Outputs stay open. The flip-flops' clock pins join core_clk's
# ungated net at the pad, so that the trunk (flow/clock_tree.tcl) hangs
# them on its taps by place and the tree builder balances them as
# sinks. Supplies are connected before the gates are set dont_touch,
# since global_connect skips dont_touch cells; the flip-flops stay free
# of it, since the tree builder stops on a dont_touch sink. The scan
# chain script (flow/scan_chains.tcl) leaves every spare_* cell out.
#
# Names: spare_<column>_<row>_<kind><n>, column and row being the
# cluster centre's bin corner in 40 um steps.
#
# Release 2.0.1 chooses the corners once, from the bin fill at global
# routing of a trial without spares (SPARE_FILL, flow/spare_sites.tcl):
# the cover takes corners whose bins stay at or under 80%, 82.5% and
# 85% with the parts of every chosen cluster, in turn, and a corner
# over 85% only for row points that no other corner reaches. The flow
# then reads the committed list (SPARE_SITES), so that every build has
# the same clusters whatever its thread count. Without either variable
# the corners are chosen in the build, as in release 2.0.

set spare_block  [ord::get_db_block]
set spare_dbu    [$spare_block getDbUnitsPerMicron]
set spare_db     [ord::get_db]

set spare_bin     40.0
set spare_reach   140.0
set spare_sample  10.0
# Release 2.0.1's choice on a trial's fill (SPARE_FILL) samples every
# second row and every 5 um, within 144 um of an outline (6.3 um at most
# from a cell's centre to a sample), since the rows north of the spine
# are reached only from a corner 142.6 um away (trial t1)
if {[info exists ::env(SPARE_FILL)] && $::env(SPARE_FILL) ne ""} {
    set spare_reach  144.0
    set spare_sample 5.0
}
set spare_halo    10.0
# Band beside a state macro's pin edge that flow/macro_fence.tcl fills:
# its fence_band of 80 um beyond the 10 um halo
set spare_fence   90.0
set spare_tie_fanout 8

# The mix, by rows from the bottom of the cluster: kind, cell
set spare_rows {
    {{dff sg13g2_sdfrbp_1}}
    {{dff sg13g2_sdfrbp_1}}
    {{mux sg13g2_mux2_1} {xor sg13g2_xor2_1} {buf sg13g2_buf_4} {ao sg13g2_a21o_1} {aoi sg13g2_a21oi_1}}
    {{oai sg13g2_o21ai_1} {nand sg13g2_nand2_1} {nand sg13g2_nand2_1} {nor sg13g2_nor2_1} {nor sg13g2_nor2_1}
     {inv sg13g2_inv_1} {inv sg13g2_inv_1} {diode sg13g2_antennanp} {diode sg13g2_antennanp}}
}
# Tie cells are appended to the rows with room, lows first
set spare_high_pins {RESET_B}
set spare_high_kinds {diode}

proc spare_um {value} {
    return [expr {double($value) / $::spare_dbu}]
}

proc spare_width {cell} {
    return [[$::spare_db findMaster $cell] getWidth]
}

# ------------------------------------------------------------------
#  Free rows and what no cluster may cover
# ------------------------------------------------------------------

set spare_core [$spare_block getCoreArea]
set spare_keepout {}
set spare_state_macros {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($spare_halo * $spare_dbu)}]
    lappend spare_keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[string match RM_IHPSG13_2P_256x32* [$master getName]]} {
        lappend spare_state_macros $inst
    }
}
if {[llength $spare_state_macros] != 2} {
    error "spares: expected 2 state macros, found [llength $spare_state_macros]"
}

# The pin edge of each state macro, by the side with more signal pins
set spare_fence_dbu [expr {round($spare_fence * $spare_dbu)}]
source [file join [file dirname [info script]] macro_edge.tcl]
foreach macro $spare_state_macros {
    set box [$macro getBBox]
    if {[catch {macro_pin_edge $macro} side]} {
        error "spares: $side"
    }
    if {$side eq "west"} {
        lappend spare_keepout [list [expr {[$box xMin] - $spare_fence_dbu}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        lappend spare_keepout [list [$box xMax] [$box yMin] [expr {[$box xMax] + $spare_fence_dbu}] [$box yMax]]
    }
}
set spare_blockages 0
foreach blockage [$spare_block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend spare_keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr spare_blockages
}

proc spare_overlaps {x0 y0 x1 y1} {
    foreach box $::spare_keepout {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# Rows by their lower edge: each a list of {xmin xmax orient site_width}
set spare_row_y {}
array unset spare_row
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![info exists spare_row($y)]} {
        lappend spare_row_y $y
        set spare_row($y) {}
    }
    lappend spare_row($y) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$row getOrigin]]
    set spare_row_height [$box dy]
}
set spare_row_y [lsort -integer $spare_row_y]

# The row segment that holds x0..x1 at height y, or an empty list
proc spare_segment {y x0 x1} {
    if {![info exists ::spare_row($y)]} {
        return {}
    }
    foreach segment $::spare_row($y) {
        lassign $segment sx0 sx1
        if {$x0 >= $sx0 && $x1 <= $sx1} {
            return $segment
        }
    }
    return {}
}

# ------------------------------------------------------------------
#  Cluster sites at the bin corners
# ------------------------------------------------------------------

set spare_row_widths {}
set spare_lows 0
set spare_highs 0
foreach row $spare_rows {
    set width 0
    foreach member $row {
        lassign $member kind cell
        incr width [spare_width $cell]
        set master [$spare_db findMaster $cell]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "CLK"} continue
            if {[$mterm getName] in $spare_high_pins || $kind in $spare_high_kinds} {
                incr spare_highs
            } else {
                incr spare_lows
            }
        }
    }
    lappend spare_row_widths $width
}
set spare_low_ties  [expr {int(ceil($spare_lows / double($spare_tie_fanout)))}]
set spare_high_ties [expr {int(ceil($spare_highs / double($spare_tie_fanout)))}]

# Tie cells go into the narrowest rows, one at a time
set tie_width [spare_width sg13g2_tielo]
set ties [concat [lrepeat $spare_low_ties {tielo sg13g2_tielo}] [lrepeat $spare_high_ties {tiehi sg13g2_tiehi}]]
foreach tie $ties {
    set narrowest 0
    for {set i 1} {$i < [llength $spare_row_widths]} {incr i} {
        if {[lindex $spare_row_widths $i] < [lindex $spare_row_widths $narrowest]} {
            set narrowest $i
        }
    }
    lset spare_rows $narrowest [concat [lindex $spare_rows $narrowest] [list $tie]]
    lset spare_row_widths $narrowest [expr {[lindex $spare_row_widths $narrowest] + $tie_width}]
}
set spare_width_dbu [tcl::mathfunc::max {*}$spare_row_widths]
set spare_height_rows [llength $spare_rows]

# A cluster centred on bin corner (cx, cy): the row whose lower edge is
# nearest cy is its upper middle row. Returns the rows' lower edges and
# the left edge on the site grid, or an empty list where it cannot stand.
proc spare_site {cx cy} {
    set nearest -1
    set best 0
    for {set i 0} {$i < [llength $::spare_row_y]} {incr i} {
        set distance [expr {abs([lindex $::spare_row_y $i] - $cy)}]
        if {$nearest < 0 || $distance < $best} {
            set nearest $i
            set best $distance
        }
    }
    set first [expr {$nearest - $::spare_height_rows / 2}]
    set last [expr {$first + $::spare_height_rows - 1}]
    if {$first < 0 || $last >= [llength $::spare_row_y]} {
        return {}
    }
    set ys [lrange $::spare_row_y $first $last]
    # consecutive rows only
    for {set i 1} {$i < [llength $ys]} {incr i} {
        if {[lindex $ys $i] - [lindex $ys [expr {$i - 1}]] != $::spare_row_height} {
            return {}
        }
    }
    set y0 [lindex $ys 0]
    set y1 [expr {[lindex $ys end] + $::spare_row_height}]
    set x0 [expr {$cx - $::spare_width_dbu / 2}]
    # the row segment nearest the centre, for its site grid
    set segment {}
    foreach candidate $::spare_row($y0) {
        lassign $candidate sx0 sx1
        if {$cx >= $sx0 && $cx <= $sx1} {
            set segment $candidate
        }
    }
    if {$segment eq {}} {
        return {}
    }
    lassign $segment sx0 sx1 orient site origin
    # On the site grid, shifted by up to ten sites either way to clear a
    # keep-out edge
    set origin_x [lindex $origin 0]
    set grid_x [expr {$origin_x + (($x0 - $origin_x) / $site) * $site}]
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
        set x0 [expr {$grid_x + $shift * $site}]
        set x1 [expr {$x0 + $::spare_width_dbu}]
        set fits 1
        foreach y $ys {
            if {[spare_segment $y $x0 $x1] eq {}} {
                set fits 0
                break
            }
        }
        if {$fits && ![spare_overlaps $x0 $y0 $x1 $y1]} {
            return [list $x0 $ys]
        }
    }
    return {}
}

# Free row area of each 40 um bin, hard blockages taken out. A quarter
# cluster in a bin that a core edge, a halo or the kept rows cut is a
# large share of it (86% at placement in trial v2a), so a corner takes a
# cluster only where all four bins are nearly whole.
set bin [expr {round($spare_bin * $spare_dbu)}]
array unset spare_free
proc spare_add_free {x0 y0 x1 y1 sign} {
    set bin $::bin
    for {set by [expr {$y0 / $bin}]} {$by * $bin < $y1} {incr by} {
        set dy [expr {min($y1, ($by + 1) * $bin) - max($y0, $by * $bin)}]
        for {set bx [expr {$x0 / $bin}]} {$bx * $bin < $x1} {incr bx} {
            set dx [expr {min($x1, ($bx + 1) * $bin) - max($x0, $bx * $bin)}]
            if {![info exists ::spare_free($bx,$by)]} {
                set ::spare_free($bx,$by) 0.0
            }
            set ::spare_free($bx,$by) [expr {$::spare_free($bx,$by) + $sign * double($dx) * $dy}]
        }
    }
}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    spare_add_free [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
}
foreach blockage [$spare_block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    spare_add_free [$box xMin] [$box yMin] [$box xMax] [$box yMax] -1
}
set spare_whole_bin 0.8
proc spare_whole_corner {cx cy} {
    set limit [expr {$::spare_whole_bin * double($::bin) * $::bin}]
    foreach bx [list [expr {$cx / $::bin - 1}] [expr {$cx / $::bin}]] {
        foreach by [list [expr {$cy / $::bin - 1}] [expr {$cy / $::bin}]] {
            if {![info exists ::spare_free($bx,$by)] || $::spare_free($bx,$by) < $limit} {
                return 0
            }
        }
    }
    return 1
}

set candidates {}
for {set cx [expr {(([$spare_core xMin] + $bin - 1) / $bin) * $bin}]} {$cx <= [$spare_core xMax]} {incr cx $bin} {
    for {set cy [expr {(([$spare_core yMin] + $bin - 1) / $bin) * $bin}]} {$cy <= [$spare_core yMax]} {incr cy $bin} {
        if {![spare_whole_corner $cx $cy]} continue
        set site [spare_site $cx $cy]
        if {$site ne {}} {
            lappend candidates [list $cx $cy {*}$site]
        }
    }
}

# Sample points along the free rows, every spare_sample in both axes
set sample [expr {round($spare_sample * $spare_dbu)}]
set points {}
set last_y -1000000000
foreach y $spare_row_y {
    if {$y - $last_y < $sample} continue
    set last_y $y
    set py [expr {$y + $spare_row_height / 2}]
    foreach segment $spare_row($y) {
        lassign $segment sx0 sx1
        for {set px [expr {$sx0 + $sample / 2}]} {$px < $sx1} {incr px $sample} {
            lappend points [list $px $py]
        }
    }
}

# With SPARE_FILL (release 2.0.1's site choice, flow/spare_sites.tcl)
# each corner is judged on the bin fill at global routing of a trial
# without spares (flow/check_density.py --table): a corner is left out
# where one of its bins would pass 85% with its part of the cluster,
# and corners whose bins stay at or under 80% serve first. Without it
# every corner is tier 1, as in release 2.0.
set spare_fill_file [expr {[info exists ::env(SPARE_FILL)] ? $::env(SPARE_FILL) : ""}]
set spare_fill_limit  0.85
# Tiers: at or under 80%, 82.5% and 85%; the cover takes each tier in
# turn and a corner over 85% only where nothing else reaches (tier 4)
set spare_fill_tiers {0.80 0.825 0.85}
set spare_tier {}
set spare_worst {}
if {$spare_fill_file ne ""} {
    array unset spare_table
    set file [open $spare_fill_file]
    set header 0
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line]} continue
        if {!$header} {
            if {$line ne "x_um,y_um,used_um2,free_um2,fill"} {
                error "spares: $spare_fill_file has the header '$line'"
            }
            set header 1
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]]
            || ![string is double -strict [lindex $fields 3]]} {
            error "spares: $spare_fill_file has the line '$line'"
        }
        lassign $fields x y used free
        set spare_table([expr {round($x / $spare_bin)}],[expr {round($y / $spare_bin)}]) [list $used $free]
    }
    close $file
    if {[array size spare_table] == 0} {
        error "spares: $spare_fill_file holds no bin"
    }
}
# The part of a candidate's cluster in each bin, in um2
proc spare_shares {c} {
    if {[info exists ::spare_share_cache($c)]} {
        return $::spare_share_cache($c)
    }
    lassign [lindex $::candidates $c] cx cy x0 ys
    set x1 [expr {$x0 + $::spare_width_dbu}]
    set y0 [lindex $ys 0]
    set y1 [expr {[lindex $ys end] + $::spare_row_height}]
    set shares {}
    for {set by [expr {$y0 / $::bin}]} {$by * $::bin < $y1} {incr by} {
        set dy [expr {min($y1, ($by + 1) * $::bin) - max($y0, $by * $::bin)}]
        for {set bx [expr {$x0 / $::bin}]} {$bx * $::bin < $x1} {incr bx} {
            set dx [expr {min($x1, ($bx + 1) * $::bin) - max($x0, $bx * $::bin)}]
            lappend shares "$bx,$by" [expr {[spare_um $dx] * [spare_um $dy]}]
        }
    }
    set ::spare_share_cache($c) $shares
    return $shares
}

# Each candidate's fullest bin with its cluster added to the fill and to
# the clusters chosen so far, and its tier
proc spare_retier {} {
    set ::spare_worst {}
    set ::spare_tier {}
    for {set c 0} {$c < [llength $::candidates]} {incr c} {
        if {$::spare_fill_file eq ""} {
            lappend ::spare_worst 0.0
            lappend ::spare_tier 1
            continue
        }
        set worst 0.0
        foreach {key area} [spare_shares $c] {
            if {![info exists ::spare_table($key)]} {
                lassign [lindex $::candidates $c] cx cy
                error "spares: bin $key of corner [spare_um $cx] [spare_um $cy] is not in $::spare_fill_file"
            }
            lassign $::spare_table($key) used free
            set worst [expr {max($worst, ($used + $area) / $free)}]
        }
        lappend ::spare_worst $worst
        lappend ::spare_tier [spare_tier_of $worst]
    }
}

proc spare_tier_of {fill} {
    set tier 1
    foreach limit $::spare_fill_tiers {
        if {$fill <= $limit} break
        incr tier
    }
    return $tier
}

# Adds (sign 1) or takes out (-1) a chosen cluster's parts
proc spare_apply {c sign} {
    if {$::spare_fill_file eq ""} {
        return
    }
    foreach {key area} [spare_shares $c] {
        lassign $::spare_table($key) used free
        set ::spare_table($key) [list [expr {$used + $sign * $area}] $free]
    }
}
spare_retier

# Corners that the greedy cover may not take: those above the fill tier
# it has reached, and, while spacing holds, those beside a chosen one
proc spare_taken {} {
    set taken {}
    for {set c 0} {$c < [llength $::candidates]} {incr c} {
        set blocked [expr {[lindex $::spare_tier $c] > $::level}]
        lassign [lindex $::candidates $c] cx cy
        foreach chosen $::chosen {
            lassign [lindex $::candidates $chosen] chosen_x chosen_y
            if {$::spacing && abs($cx - $chosen_x) < 2 * $::bin && abs($cy - $chosen_y) < 2 * $::bin} {
                set blocked 1
            }
        }
        lappend taken $blocked
    }
    return $taken
}

# With SPARE_SITES (release 2.0.1) the corners are read from the
# committed list that flow/spare_sites.tcl wrote once, so that every
# build has the same clusters and names whatever its thread count.
# Each listed corner must still be a site by the rules above.
set spare_sites_file [expr {[info exists ::env(SPARE_SITES)] ? $::env(SPARE_SITES) : ""}]
if {$spare_sites_file ne ""} {
    if {[file pathtype $spare_sites_file] eq "relative" && [info exists ::env(JBE_ROOT)]} {
        set spare_sites_file [file join $::env(JBE_ROOT) $spare_sites_file]
    }
    set chosen {}
    set file [open $spare_sites_file]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] < 2 || ![string is double -strict [lindex $line 0]]
            || ![string is double -strict [lindex $line 1]]} {
            error "spares: $spare_sites_file has the line '$line'"
        }
        set cx [expr {round([lindex $line 0] * $spare_dbu)}]
        set cy [expr {round([lindex $line 1] * $spare_dbu)}]
        set found [lsearch -exact -index 0 [lmap candidate $candidates {list "[lindex $candidate 0],[lindex $candidate 1]"}] "$cx,$cy"]
        if {$found < 0} {
            error "spares: corner [lindex $line 0] [lindex $line 1] of $spare_sites_file is not a cluster site"
        }
        lappend chosen $found
    }
    close $file
    if {[llength $chosen] == 0} {
        error "spares: $spare_sites_file lists no corner"
    }
    puts "spares: [llength $chosen] corners read from $spare_sites_file"
} else {
# Greedy cover: each round takes the candidate that reaches most of the
# points not yet reached, the first in bin order on a tie
# A point's distance is to the cluster's outline, which its cells fill
set reach [expr {round($spare_reach * $spare_dbu)}]
set half_width [expr {$spare_width_dbu / 2}]
set half_height [expr {$spare_height_rows * $spare_row_height / 2}]
set covers {}
for {set c 0} {$c < [llength $candidates]} {incr c} {
    lassign [lindex $candidates $c] cx cy
    set list {}
    for {set p 0} {$p < [llength $points]} {incr p} {
        lassign [lindex $points $p] px py
        if {max(0, abs($px - $cx) - $half_width) + max(0, abs($py - $cy) - $half_height) <= $reach} {
            lappend list $p
        }
    }
    lappend covers $list
}
set reached [lrepeat [llength $points] 0]
# With the fill, a bin's parts of two clusters count in its tier, so
# the spacing rule below stands aside
set spacing [expr {$spare_fill_file eq ""}]
set level 1
set chosen {}
set taken [spare_taken]
set left [llength $points]

# Row points that only corners over the bound reach are served first,
# each time by the corner that reaches most of them, the least full on
# a tie, so that the corners under the bound are chosen around them
set forced {}
if {$spare_fill_file ne ""} {
    set served [lrepeat [llength $points] 0]
    for {set c 0} {$c < [llength $candidates]} {incr c} {
        if {[lindex $spare_tier $c] < 4} {
            foreach p [lindex $covers $c] {
                lset served $p 1
            }
        }
    }
    for {set p 0} {$p < [llength $points]} {incr p} {
        if {![lindex $served $p]} {
            dict set forced $p 1
        }
    }
}
# The forced points take the fewest corners that reach them all, and of
# those the set whose fullest bin is least full with all their parts in
proc spare_subsets {items size} {
    if {$size == 0} {
        return [list {}]
    }
    set result {}
    for {set i 0} {$i <= [llength $items] - $size} {incr i} {
        foreach rest [spare_subsets [lrange $items [expr {$i + 1}] end] [expr {$size - 1}]] {
            lappend result [concat [list [lindex $items $i]] $rest]
        }
    }
    return $result
}
# Taking those corners can leave other points that only corners over
# the bound reach (their bins take the new parts too), so the set is
# chosen again for all such points until none is left.
proc spare_unserved {} {
    set served [lrepeat [llength $::points] 0]
    for {set c 0} {$c < [llength $::candidates]} {incr c} {
        if {[lindex $::spare_tier $c] < 4 || $c in $::chosen} {
            foreach p [lindex $::covers $c] {
                lset served $p 1
            }
        }
    }
    set unserved {}
    for {set p 0} {$p < [llength $::points]} {incr p} {
        if {![lindex $served $p]} {
            lappend unserved $p
        }
    }
    return $unserved
}
set best_set {}
set best_worst 0.0
while {[dict size $forced] > 0} {
    set reaching {}
    for {set c 0} {$c < [llength $candidates]} {incr c} {
        foreach p [lindex $covers $c] {
            if {[dict exists $forced $p]} {
                lappend reaching $c
                break
            }
        }
    }
    set best_set {}
    for {set size 1} {$size <= 4 && $best_set eq {}} {incr size} {
        foreach subset [spare_subsets $reaching $size] {
            set reached_forced [dict create]
            foreach c $subset {
                foreach p [lindex $covers $c] {
                    if {[dict exists $forced $p]} {
                        dict set reached_forced $p 1
                    }
                }
            }
            if {[dict size $reached_forced] < [dict size $forced]} continue
            foreach c $subset {
                spare_apply $c 1
            }
            set worst 0.0
            foreach c $subset {
                foreach {key area} [spare_shares $c] {
                    lassign $spare_table($key) used free
                    set worst [expr {max($worst, $used / $free)}]
                }
            }
            foreach c $subset {
                spare_apply $c -1
            }
            if {$best_set eq {} || $worst < $best_worst} {
                set best_set $subset
                set best_worst $worst
            }
        }
    }
    if {$best_set eq {}} {
        error "spares: [dict size $forced] row points lie beyond $spare_reach um of every cluster site, or need more than four"
    }
    set chosen $best_set
    foreach c $chosen {
        spare_apply $c 1
    }
    spare_retier
    set more [spare_unserved]
    if {[llength $more] == 0} {
        break
    }
    puts "spares: [llength $more] more row points that only corners over the bound reach once [llength $chosen] are taken"
    foreach p $more {
        dict set forced $p 1
    }
    foreach c $chosen {
        spare_apply $c -1
    }
    set chosen {}
    spare_retier
}
foreach c $best_set {
    lassign [lindex $candidates $c] cx cy
    set count 0
    foreach p [lindex $covers $c] {
        if {[dict exists $forced $p]} { incr count }
        if {![lindex $reached $p]} {
            lset reached $p 1
            incr left -1
        }
    }
    puts [format "spares: corner %.0f %.0f taken over the bound for %d of %d row points that no corner under it reaches" \
        [spare_um $cx] [spare_um $cy] $count [dict size $forced]]
}
if {[llength $best_set] > 0} {
    puts [format "spares: the %d corners' fullest bin %.1f%%" [llength $best_set] [expr {100 * $best_worst}]]
}
set taken [spare_taken]
while {$left > 0} {
    set best -1
    set best_count 0
    for {set c 0} {$c < [llength $candidates]} {incr c} {
        if {[lindex $taken $c]} continue
        set count 0
        foreach p [lindex $covers $c] {
            if {![lindex $reached $p]} { incr count }
        }
        if {$count > $best_count || ($level == 4 && $count > 0 && $count == $best_count
                                     && [lindex $spare_worst $c] < [lindex $spare_worst $best])} {
            set best $c
            set best_count $count
        }
    }
    if {$best < 0 && $level < 3 && $spare_fill_file ne ""} {
        puts [format "spares: %d row points left for corners whose bins stay at or under %.1f%%" \
            $left [expr {100 * [lindex $spare_fill_tiers [expr {$level - 1}]]}]]
        incr level
        set taken [spare_taken]
        continue
    }
    if {$best < 0 && $spacing} {
        set spacing 0
        set taken [spare_taken]
        puts "spares: $left row points left once no bin could hold parts of two clusters"
        continue
    }
    # Where no corner under the bound reaches a point, fill and reach
    # conflict: the corner that reaches most of the points left is
    # taken, the least full first, and the list records its tier
    # (trial t1: the rows north of the spine between the north row
    # buffers, reached only from the dense bins south of the SPI pads)
    if {$best < 0 && $level < 4 && $spare_fill_file ne ""} {
        set level 4
        set taken [spare_taken]
        puts "spares: $left row points left that only corners over [expr {round(100 * $spare_fill_limit)}]% reach"
        continue
    }
    if {$best < 0} {
        error "spares: $left of [llength $points] row points lie beyond $spare_reach um of every cluster site"
    }
    lappend chosen $best
    spare_apply $best 1
    spare_retier
    set taken [spare_taken]

    # No bin holds parts of two clusters while others can serve
    lassign [lindex $candidates $best] best_x best_y
    for {set c 0} {$spacing && $c < [llength $candidates]} {incr c} {
        lassign [lindex $candidates $c] cx cy
        if {abs($cx - $best_x) < 2 * $bin && abs($cy - $best_y) < 2 * $bin} {
            lset taken $c 1
        }
    }
    foreach p [lindex $covers $best] {
        if {![lindex $reached $p]} {
            lset reached $p 1
            incr left -1
        }
    }
}

# A chosen site whose points the other chosen sites all reach is
# dropped, the last chosen first
set reach_count [lrepeat [llength $points] 0]
foreach c $chosen {
    foreach p [lindex $covers $c] {
        lset reach_count $p [expr {[lindex $reach_count $p] + 1}]
    }
}
set greedy_count [llength $chosen]
foreach c [lreverse $chosen] {
    set needed 0
    foreach p [lindex $covers $c] {
        if {[lindex $reach_count $p] == 1} {
            set needed 1
            break
        }
    }
    if {!$needed} {
        set chosen [lsearch -all -inline -not -exact $chosen $c]
        spare_apply $c -1
        foreach p [lindex $covers $c] {
            lset reach_count $p [expr {[lindex $reach_count $p] - 1}]
        }
    }
}
# Two chosen sites whose points one other site reaches, given the rest,
# give way to it: the greedy cover put two clusters in the channels
# between the row buffers where one serves (trial v2e)
array unset spare_reaches
for {set c 0} {$c < [llength $candidates]} {incr c} {
    foreach p [lindex $covers $c] {
        set spare_reaches($c,$p) 1
    }
}
set exchanges 0
set improved 1
while {$improved} {
    set improved 0
    foreach first $chosen {
        foreach second $chosen {
            if {$second <= $first} continue
            lassign [lindex $candidates $first] x1 y1
            lassign [lindex $candidates $second] x2 y2
            if {abs($x1 - $x2) + abs($y1 - $y2) > 4 * $reach} continue
            set alone {}
            foreach c [list $first $second] {
                foreach p [lindex $covers $c] {
                    set count [lindex $reach_count $p]
                    if {[info exists spare_reaches($first,$p)] && [info exists spare_reaches($second,$p)]} {
                        incr count -2
                    } else {
                        incr count -1
                    }
                    if {$count == 0} {
                        dict set alone $p 1
                    }
                }
            }
            set alone [dict keys $alone]
            # The pair's parts are taken out while a replacement is
            # judged; it may stand no fuller than the fuller of the two
            spare_apply $first -1
            spare_apply $second -1
            spare_retier
            set tier_limit [expr {max([lindex $spare_tier $first], [lindex $spare_tier $second])}]
            set fill_limit [expr {max([lindex $spare_worst $first], [lindex $spare_worst $second])}]
            for {set c 0} {$c < [llength $candidates]} {incr c} {
                if {$c in $chosen || [lindex $spare_tier $c] > $tier_limit
                    || [lindex $spare_worst $c] > $fill_limit} continue
                set serves 1
                foreach p $alone {
                    if {![info exists spare_reaches($c,$p)]} {
                        set serves 0
                        break
                    }
                }
                if {!$serves} continue
                foreach old [list $first $second] {
                    foreach p [lindex $covers $old] {
                        lset reach_count $p [expr {[lindex $reach_count $p] - 1}]
                    }
                }
                foreach p [lindex $covers $c] {
                    lset reach_count $p [expr {[lindex $reach_count $p] + 1}]
                }
                set chosen [concat [lsearch -all -inline -not -regexp $chosen "^($first|$second)\$"] $c]
                spare_apply $c 1
                incr exchanges
                set improved 1
                break
            }
            if {!$improved} {
                spare_apply $first 1
                spare_apply $second 1
            }
            if {$improved} break
        }
        if {$improved} break
    }
}
puts "spares: greedy cover took $greedy_count sites, [llength $chosen] after dropping those that others cover and $exchanges exchanges of two for one"
spare_retier

# With SPARE_SITES_OUT the chosen corners are written, with each one's
# fullest bin, and no cell is made (flow/spare_sites.tcl)
if {[info exists ::env(SPARE_SITES_OUT)] && $::env(SPARE_SITES_OUT) ne ""} {
    set out [open $::env(SPARE_SITES_OUT) w]
    puts $out "# Spare cluster corners (bin corner x and y in um), written by flow/spare_sites.tcl"
    puts $out "# (flow/spares.tcl with SPARE_SITES_OUT); read by flow/spares.tcl with SPARE_SITES."
    foreach line [split [expr {[info exists ::env(SPARE_SITES_NOTE)] ? $::env(SPARE_SITES_NOTE) : ""}] "\n"] {
        if {$line ne ""} {
            puts $out "# $line"
        }
    }
    puts $out "# Fullest bin of a corner with the parts of every listed cluster, from $spare_fill_file;"
    puts $out "# margin in points below the 85% bound; tiers 1 to 3 at or under 80%, 82.5% and 85%,"
    puts $out "# tier 4 over 85%, taken only where no corner under it reaches a row point."
    puts $out "# cx_um cy_um fullest_bin margin tier"
    foreach c [lsort -integer $chosen] {
        lassign [lindex $candidates $c] cx cy
        # the fullest of its bins with every chosen cluster's parts in
        set worst 0.0
        foreach {key area} [spare_shares $c] {
            lassign $spare_table($key) used free
            set worst [expr {max($worst, $used / $free)}]
        }
        set spare_final($c) $worst
        puts $out [format "%.2f %.2f %.4f %.2f %d" [spare_um $cx] [spare_um $cy] $worst \
            [expr {100 * ($spare_fill_limit - $worst)}] [spare_tier_of $worst]]
    }
    close $out
    set tiers [dict create 1 0 2 0 3 0 4 0]
    foreach tier $spare_tier {
        dict incr tiers $tier
    }
    puts "spares: [llength $candidates] candidate corners, tiers 1 to 4: [dict values $tiers]"
    puts "spares: [llength $chosen] corners written to $::env(SPARE_SITES_OUT)"
    return
}
}

# ------------------------------------------------------------------
#  Cells, ties and clock
# ------------------------------------------------------------------

set clock_pad_net [[$spare_block findBTerm core_clk] getNet]
set clock_net ""
foreach pin [$clock_pad_net getITerms] {
    set pad_pin [[$pin getInst] findITerm p2c]
    if {$pad_pin ne "NULL"} {
        set clock_net [$pad_pin getNet]
    }
}
if {$clock_net eq "" || $clock_net eq "NULL"} {
    error "spares: core_clk's pad net not found"
}

proc spare_net {name} {
    set net [$::spare_block findNet $name]
    if {$net ne "NULL"} {
        error "spares: net $name exists already"
    }
    set net [odb::dbNet_create $::spare_block $name]
    $net setSigType SIGNAL
    return $net
}

set spare_insts {}
set spare_gates {}
set spare_area 0
foreach c [lsort -integer $chosen] {
    lassign [lindex $candidates $c] cx cy x0 ys
    set prefix [format "spare_%d_%d" [expr {$cx / $bin}] [expr {$cy / $bin}]]
    set counts [dict create]
    set members {}
    foreach row $spare_rows y $ys {
        set x $x0
        set segment [spare_segment $y $x0 [expr {$x0 + $spare_width_dbu}]]
        set orient [lindex $segment 2]
        foreach member $row {
            lassign $member kind cell
            set n [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$n + 1}]
            set master [$spare_db findMaster $cell]
            set inst [odb::dbInst_create $spare_block $master ${prefix}_$kind$n]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
            lappend members [list $kind $inst]
            lappend spare_insts $inst
        }
    }

    # Tie cells' nets, then every input pin in order of the rows
    set tie_nets(low) {}
    set tie_nets(high) {}
    foreach member $members {
        lassign $member kind inst
        if {$kind eq "tielo"} {
            set net [spare_net [$inst getName]_net]
            [$inst findITerm L_LO] connect $net
            lappend tie_nets(low) [list $net 0]
        } elseif {$kind eq "tiehi"} {
            set net [spare_net [$inst getName]_net]
            [$inst findITerm L_HI] connect $net
            lappend tie_nets(high) [list $net 0]
        }
    }
    foreach member $members {
        lassign $member kind inst
        if {$kind in {tielo tiehi}} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
                continue
            }
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] in $spare_high_pins || $kind in $spare_high_kinds} {
                set level high
            } else {
                set level low
            }
            set done 0
            for {set i 0} {$i < [llength $tie_nets($level)]} {incr i} {
                lassign [lindex $tie_nets($level) $i] net used
                if {$used < $spare_tie_fanout} {
                    $iterm connect $net
                    lset tie_nets($level) $i [list $net [expr {$used + 1}]]
                    set done 1
                    break
                }
            }
            if {!$done} {
                error "spares: no tie cell left in $prefix for [$inst getName]/[$mterm getName]"
            }
        }
        if {$kind ne "dff"} {
            lappend spare_gates $inst
        }
    }
    foreach member $members {
        lassign $member kind inst
        if {$kind in {tielo tiehi}} {
            lappend spare_gates $inst
        }
    }
}

set spare_clocked 0
foreach inst $spare_insts {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        if {[$clock_pin getNet] ne $clock_net} {
            error "spares: [$inst getName]/CLK is not on [$clock_net getName]"
        }
        incr spare_clocked
    }
}
if {$spare_clocked != 2 * [llength $chosen]} {
    error "spares: $spare_clocked clock pins on [$clock_net getName] for [llength $chosen] clusters"
}

# Supplies first, then the gates' flag: global_connect skips dont_touch
# cells. The flip-flops stay free of it for the tree builder.
global_connect
foreach inst $spare_gates {
    $inst setDoNotTouch 1
}
foreach inst $spare_insts {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "spares: [$inst getName]/[$mterm getName] has no supply"
        }
    }
}

puts [format "spares: %d clusters of %d cells (%d rows, %.2f um wide), %d cells, %.0f um2, %d flip-flops on %s" \
    [llength $chosen] [expr {[llength $spare_insts] / max(1, [llength $chosen])}] $spare_height_rows \
    [spare_um $spare_width_dbu] [llength $spare_insts] [expr {$spare_area / $spare_dbu / $spare_dbu}] \
    [expr {2 * [llength $chosen]}] [$clock_net getName]]
if {$spare_sites_file ne ""} {
    puts [format "spares: %d candidate corners, %d hard blockages and %d macros kept out" \
        [llength $candidates] $spare_blockages [expr {[llength $spare_keepout] - $spare_blockages - 2}]]
} else {
    puts [format "spares: %d candidate corners, %d row points within %.0f um of a cluster, %d hard blockages and %d macros kept out" \
        [llength $candidates] [llength $points] $spare_reach $spare_blockages [expr {[llength $spare_keepout] - $spare_blockages - 2}]]
}
