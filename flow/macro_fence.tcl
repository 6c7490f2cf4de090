# ------------------------------------------------------------------
#  macro_fence.tcl    state macro pin cells placed beside their pins
#                     ahead of global placement
# ------------------------------------------------------------------
#
# The global placer does not see a turned macro's pins where they are.
# In trial `probe` (runs/macro_fence.rst) the read registers of both
# state macros, with every net but their data input cut, came to rest
# about 290 um east of and 280 um below their pins. Lane 0's macro has
# its pins on the west edge, so its read and write registers, and lane
# 0's BIST compare behind them, were placed east of lane 1's macro and
# in the channels, up to 400 um from the pins they serve. Regions do not
# serve: with a region in place, the timing-driven placer's rebuffering
# stops (RSZ-2008, trial `fence`).
#
# Sourced before global placement (PRE_GLOBAL_PLACE_TCL) when
# MACRO_PIN_CELLS=1. Every cell that shares a net of at most
# fence_max_net_cells standard cells with a state macro's signal pin is
# placed in the rows beside the macro's pin edge, outside its halo, in
# the row nearest the mean height of its pins that has room, with free
# sites between the cells, and fixed, so that the placer places the rest
# of the logic against cells that stand where the pins are. The lane's
# BIST compare follows its state_data registers. Every third row of the
# band is blocked during global placement, so that the hold cells of the
# macro's inputs find room beside the pins later: with the drivers at
# the pins, the state macro's 0.35 ns hold time on its data and address
# inputs at the fast corner is no longer covered by 300 um of wire.
# flow/macro_fence_drop.tcl (POST_GLOBAL_PLACE_TCL) releases the cells
# and frees the rows, so that legalization and every later repair may
# use them.
#
# In trials `fence1` to `fence3`, without reserved rows, the tree
# stage's hold repair inserted 534 to 658 buffers where `rel8`'s
# inserted 205 (177 to 190 of them on scan data inputs, against 13), and
# the 40 um bins beside the middle of each state macro's pin edge, where
# its address pins are, reached 94% against the bound of 85%. With the
# reserved rows (`fence4`) it inserted 309, and the worst bin after the
# tree was 86.4%.

set fence_block [ord::get_db_block]
set fence_units [$fence_block getDbUnitsPerMicron]

set fence_max_net_cells 4
# Width of the band beside the halo, and how much of it the cells may
# fill in each row. The cells stand apart by the same ratio, so that the
# tree's and the repairs' cells find room among them. Packed to 70% of
# 40 um (trial `fence1`), spread to 40% of 60 um (`fence2`) and to 25%
# of 80 um (`fence3`), they left 40 um bins at 93.9%, 95.3% and 94.1%
# after the tree.
set fence_band          [expr {round(80.0 * $fence_units)}]
set fence_fill          0.25
set fence_site          [expr {round(0.48 * $fence_units)}]

source [file join $::env(JBE_ROOT) flow macro_edge.tcl]

proc fence_is_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isPad] && [$master getType] eq "CORE"}]
}

set fence_count 0
set fence_fixed {}
set fence_reserved_count 0
foreach macro [$fence_block getInsts] {
    if {![string match RM_IHPSG13_2P_256x32* [[$macro getMaster] getName]]} continue
    set macro_name [$macro getName]
    set box [$macro getBBox]

    # Cells on the macro's signal nets, with the heights of their pins
    set heights [dict create]
    set cells [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set loads {}
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $macro && [fence_is_cell $inst]} { lappend loads $inst }
        }
        if {[llength $loads] > $fence_max_net_cells} continue
        foreach inst $loads {
            set name [$inst getName]
            dict set cells $name $inst
            dict lappend heights $name [expr {([$pin yMin] + [$pin yMax]) / 2}]
        }
    }
    if {[catch {macro_pin_edge $macro} side]} {
        error "macro_fence: $side"
    }

    # Rows beside the pin edge, outside the halo: the cut rows end at the
    # halo, so the nearest row end on the pin side is the band's edge
    set rows {}
    foreach row [$fence_block getRows] {
        set r [$row getBBox]
        if {[$r yMin] < [$box yMin] || [$r yMax] > [$box yMax]} continue
        if {$side eq "west" && [$r xMax] <= [$box xMin] && [$r xMax] > [$box xMin] - 2 * $fence_band} {
            lappend rows [list [$r yMin] [$r xMax] [$row getOrient] [$r dy]]
        } elseif {$side eq "east" && [$r xMin] >= [$box xMax] && [$r xMin] < [$box xMax] + 2 * $fence_band} {
            lappend rows [list [$r yMin] [$r xMin] [$row getOrient] [$r dy]]
        }
    }
    if {[llength $rows] < 100} {
        error "macro_fence: only [llength $rows] rows beside $macro_name"
    }

    # Every third row of the band is blocked for global placement and
    # freed again after it, so that the tree stage's hold cells at the
    # macro's inputs find room beside the pins
    set rows [lsort -integer -index 0 $rows]
    set kept {}
    set index 0
    foreach row $rows {
        lassign $row row_y edge orient row_h
        if {$index % 3 == 1} {
            if {$side eq "west"} {
                set blockage [odb::dbBlockage_create $fence_block [expr {$edge - $fence_band}] $row_y $edge [expr {$row_y + $row_h}]]
            } else {
                set blockage [odb::dbBlockage_create $fence_block $edge $row_y [expr {$edge + $fence_band}] [expr {$row_y + $row_h}]]
            }
            incr fence_reserved_count
        } else {
            lappend kept $row
        }
        incr index
    }
    set rows $kept
    set capacity [expr {$fence_fill * $fence_band}]
    set used [lrepeat [llength $rows] 0]

    # Cells in order of their pins' mean height, each in the nearest row
    # with room
    set order {}
    dict for {name inst} $cells {
        set sum 0.0
        set list [dict get $heights $name]
        foreach y $list { set sum [expr {$sum + $y}] }
        lappend order [list [expr {$sum / [llength $list]}] $name $inst]
    }
    set area 0.0
    set worst 0
    foreach entry [lsort -real -index 0 $order] {
        lassign $entry target name inst
        set master [$inst getMaster]
        set width [$master getWidth]
        set best -1
        set best_distance 0
        for {set i 0} {$i < [llength $rows]} {incr i} {
            lassign [lindex $rows $i] row_y edge orient row_h
            if {[lindex $used $i] + $width > $capacity} continue
            set distance [expr {abs($row_y + $row_h / 2 - $target)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        if {$best < 0} {
            error "macro_fence: no room beside $macro_name for $name"
        }
        lassign [lindex $rows $best] row_y edge orient row_h
        set offset [expr {int(round([lindex $used $best] / $fence_fill / $fence_site)) * $fence_site}]
        if {$side eq "west"} {
            set x [expr {$edge - $offset - $width}]
        } else {
            set x [expr {$edge + $offset}]
        }
        lset used $best [expr {[lindex $used $best] + $width}]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend fence_fixed $name
        set area [expr {$area + double($width) * [$master getHeight]}]
        set worst [expr {max($worst, $best_distance)}]
    }
    incr fence_count
    puts [format "macro_fence: %s, pins on the %s edge: %d cells placed beside it, %.0f um2, farthest %.1f um from its pins' mean height" \
        $macro_name $side [dict size $cells] [expr {$area / $fence_units / $fence_units}] \
        [expr {double($worst) / $fence_units}]]
}
if {$fence_count != 2} {
    error "macro_fence: expected 2 state macros, placed cells beside $fence_count"
}
set ::fence_fixed $fence_fixed
set ::fence_reserved_count $fence_reserved_count
puts "macro_fence: [llength $fence_fixed] cells fixed and $fence_reserved_count rows reserved for global placement"

# With NORTH_KEEP_ROWS="N Y" (release 2.2) every Nth row of the north
# channel, between the two inner north row buffers and from Y um up to
# the core's north edge, is blocked during global placement as well.
# The channel holds the register file and the SPI slave, and after the
# global placer has filled it the tree stage adds the register file's
# clock gates and leaf buffers beside their registers and both repair
# stages their hold cells (about 10 points of a 40 um bin after the
# tree and 3 more at global routing, run rel18). flow/macro_fence_drop.tcl
# frees these rows with the band's, so that they are free for those cells.
set ::north_kept {}
if {[info exists ::env(NORTH_KEEP_ROWS)] && $::env(NORTH_KEEP_ROWS) ne ""} {
    lassign $::env(NORTH_KEEP_ROWS) keep_every keep_from
    set core [$fence_block getCoreArea]
    set north {}
    foreach inst [$fence_block getInsts] {
        if {[string match RM_IHPSG13_1P_256x16* [[$inst getMaster] getName]] && [[$inst getBBox] yMin] > ([$core yMin] + [$core yMax]) / 2} {
            lappend north [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
        }
    }
    set north [lsort -integer -index 0 $north]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set channel {}
    for {set i 0} {$i + 1 < [llength $north]} {incr i} {
        set left [lindex $north $i]
        set right [lindex $north [expr {$i + 1}]]
        if {[lindex $left 1] <= $centre_x && [lindex $right 0] >= $centre_x} {
            set channel [list [expr {[lindex $left 1] + round(10.0 * $fence_units)}] \
                [expr {[lindex $right 0] - round(10.0 * $fence_units)}] \
                [expr {[lindex $left 2] - round(10.0 * $fence_units)}]]
        }
    }
    if {$channel eq ""} {
        error "macro_fence: no north channel at the core's centre line"
    }
    lassign $channel keep_x0 keep_x1 keep_y0
    set keep_y0 [expr {max($keep_y0, round($keep_from * $fence_units))}]
    set row_h [[[lindex [$fence_block getRows] 0] getSite] getHeight]
    set first [expr {[$core yMin] + int(ceil(double($keep_y0 - [$core yMin]) / $row_h)) * $row_h}]
    for {set y [expr {$first + $row_h}]} {$y + $row_h <= [$core yMax]} {incr y [expr {$keep_every * $row_h}]} {
        lappend ::north_kept [odb::dbBlockage_create $fence_block $keep_x0 $y $keep_x1 [expr {$y + $row_h}]]
    }
    puts [format "macro_fence: %d rows of the north channel (x %.2f to %.2f um) kept for global placement" \
        [llength $::north_kept] [expr {double($keep_x0) / $fence_units}] [expr {double($keep_x1) / $fence_units}]]
}
