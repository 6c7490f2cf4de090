# ------------------------------------------------------------------
#  check_floorplan.tcl    floorplan and scan targets of the placed chip
# ------------------------------------------------------------------

# Run in openroad with FLOORPLAN_DB, PLACED_DB and FLOW_CONFIG set.
# Prints one line for each item and FLOORPLAN CHECK PASS or FAIL last.

set failures 0
proc item {name passed text} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "MISS"}] $name $text]
}

proc microns {value} {
    return [expr {double($value) / $::units}]
}

# ------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------

set target_utilization 53.0
set utilization_margin 2.0
set placed_utilization_limit 70.0
set halo_um 10.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layers   {Metal1 Metal5 TopMetal1 TopMetal2}

# Pad sides by interface
set interface_sides {
    west  {core_clk pix_*}
    east  {bo_*}
    north {spi_* rst_n test_mode scan_en irq}
}

# ------------------------------------------------------------------
#  Geometry
# ------------------------------------------------------------------

# A master box in die coordinates. Every macro master has its origin
# at its lower left corner.
proc to_die {inst box} {
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch [$inst getOrient] {
        R0    { set r [list $x0 $y0 $x1 $y1] }
        R90   { set r [list [expr {$h - $y1}] $x0 [expr {$h - $y0}] $x1] }
        R180  { set r [list [expr {$w - $x1}] [expr {$h - $y1}] [expr {$w - $x0}] [expr {$h - $y0}]] }
        R270  { set r [list $y0 [expr {$w - $x1}] $y1 [expr {$w - $x0}]] }
        MX    { set r [list $x0 [expr {$h - $y1}] $x1 [expr {$h - $y0}]] }
        MY    { set r [list [expr {$w - $x1}] $y0 [expr {$w - $x0}] $y1] }
        MXR90 { set r [list $y0 $x0 $y1 $x1] }
        MYR90 { set r [list [expr {$h - $y1}] [expr {$w - $x1}] [expr {$h - $y0}] [expr {$w - $x0}]] }
    }
    set bbox [$inst getBBox]
    lassign $r x0 y0 x1 y1
    return [list [expr {$x0 + [$bbox xMin]}] [expr {$y0 + [$bbox yMin]}] \
                 [expr {$x1 + [$bbox xMin]}] [expr {$y1 + [$bbox yMin]}]]
}

proc overlaps {first second} {
    lassign $first a0 b0 a1 b1
    lassign $second c0 d0 c1 d1
    return [expr {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc grow {box by} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

# Standard cell area over the core area left free by macros and halos,
# which is the area of the rows once they are cut around the halos
proc utilization {block} {
    set free 0.0
    foreach row [$block getRows] {
        set site [$row getSite]
        set free [expr {$free + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {100.0 * $cells / $free}]
}

# ------------------------------------------------------------------
#  Utilization
# ------------------------------------------------------------------

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo  [expr {round($halo_um * $units)}]
set core  [box_list [$block getCoreArea]]

# The start figure comes from the floorplan database, before placement
# repair has added buffers.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set start [utilization [[$floorplan_db getChip] getBlock]]
item utilization_start [expr {abs($start - $target_utilization) <= $utilization_margin}] \
    [format "%.1f%% of the free core area at the floorplan (target %.0f%% +- %.0f)" \
        $start $target_utilization $utilization_margin]

set placed [utilization $block]
item utilization_placed [expr {$placed <= $placed_utilization_limit}] \
    [format "%.1f%% of the free core area in %s (limit %.0f%%)" $placed [file tail $::env(PLACED_DB)] $placed_utilization_limit]

# ------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
item macro_count [expr {[llength $macros] == 10}] "[llength $macros] SRAM macros (10 planned)"

# Legal: placed and fixed, inside the core, on the manufacturing grid,
# clear of every other macro and its halo
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set illegal {}
foreach inst $macros {
    set box [box_list [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    lassign $core c0 d0 c1 d1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {$x0 < $c0 || $y0 < $d0 || $x1 > $c1 || $y1 > $d1} {
        lappend illegal "[$inst getName] leaves the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
        lappend illegal "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_list [$other getBBox]]]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
item macros_legal [expr {![llength $illegal]}] \
    [expr {[llength $illegal] ? [join [lrange $illegal 0 3] "; "] : "inside the core, fixed, on grid, no overlap"}]

# Halos: no standard cell within the keep-out of any macro
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$inst isPlaced]} continue
    set box [box_list [$inst getBBox]]
    foreach macro $macros {
        if {[overlaps $box [grow [box_list [$macro getBBox]] $halo]]} {
            lappend intruders "[$inst getName] in the halo of [$macro getName]"
        }
    }
}
item macro_halos [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells, [lindex $intruders 0]" : "no cell within $halo_um um of a macro"}]

# Orientation: the signal pins face the logic. Row buffers face the
# core's horizontal centre line, the state macros face away from its
# vertical centre line, each towards its own lane.
lassign $core c0 d0 c1 d1
set centre_x [expr {($c0 + $c1) / 2.0}]
set centre_y [expr {($d0 + $d1) / 2.0}]
set facing {}
foreach inst $macros {
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr pins
    }
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set dx [expr {$sum_x / $pins - ($x0 + $x1) / 2.0}]
    set dy [expr {$sum_y / $pins - ($y0 + $y1) / 2.0}]
    set middle_x [expr {($x0 + $x1) / 2.0}]
    set middle_y [expr {($y0 + $y1) / 2.0}]
    if {[string match *_2P_* [[$inst getMaster] getName]]} {
        set wanted [expr {$middle_x < $centre_x ? "west" : "east"}]
    } else {
        set wanted [expr {$middle_y < $centre_y ? "north" : "south"}]
    }
    if {abs($dx) > abs($dy)} {
        set side [expr {$dx < 0 ? "west" : "east"}]
    } else {
        set side [expr {$dy < 0 ? "south" : "north"}]
    }
    if {$side ne $wanted} {
        lappend facing "[$inst getName] faces $side, not $wanted"
    }
}
item macro_orientation [expr {![llength $facing]}] \
    [expr {[llength $facing] ? [join $facing "; "] : "every macro's pins face its logic"}]

# ------------------------------------------------------------------
#  Pads
# ------------------------------------------------------------------

# The side of a pad is the die edge nearest to it.
lassign [box_list [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
proc pad_side {inst} {
    global die_x0 die_y0 die_x1 die_y1
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set distances [list \
        west  [expr {$x0 - $die_x0}] \
        east  [expr {$die_x1 - $x1}] \
        south [expr {$y0 - $die_y0}] \
        north [expr {$die_y1 - $y1}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $least} {
            set best $side
            set least $distance
        }
    }
    return $best
}

set misplaced {}
set signal_pads 0
set supply {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set side [pad_side $inst]
    if {[string match sg13g2_IOPad*V* $master] && ![string match *In* $master]} {
        dict lappend supply $side $master
        continue
    }
    incr signal_pads
    set port ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
            set port [[$iterm getNet] getName]
        }
    }
    set wanted ""
    foreach {interface_side patterns} $interface_sides {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set wanted $interface_side
            }
        }
    }
    if {$wanted ne $side} {
        lappend misplaced "$port on $side, not $wanted"
    }
}
item pad_sides [expr {![llength $misplaced] && $signal_pads == 31}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] "; "] : "$signal_pads signal pads on their interface's side"}]

# core_clk is the southernmost pad of the west side
set lowest ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || [pad_side $inst] ne "west"} continue
    set y [[$inst getBBox] yMin]
    if {$lowest eq "" || $y < $lowest_y} {
        set lowest [$inst getName]
        set lowest_y $y
    }
}
item clock_pad_corner [expr {$lowest eq "u_pad_core_clk"}] "southwest pad is $lowest"

set short {}
foreach side {west east north south} {
    set masters [expr {[dict exists $supply $side] ? [dict get $supply $side] : {}}]
    foreach {kind least most} {sg13g2_IOPadVdd 1 2 sg13g2_IOPadVss 1 2 sg13g2_IOPadIOVdd 1 1 sg13g2_IOPadIOVss 1 1} {
        set count [llength [lsearch -all -exact $masters $kind]]
        if {$count < $least || $count > $most} {
            lappend short "$side has $count $kind"
        }
    }
}
item supply_pads [expr {![llength $short]}] \
    [expr {[llength $short] ? [join $short "; "] : "core supply pads on every side, one I/O pair per side"}]

# ------------------------------------------------------------------
#  Supplies
# ------------------------------------------------------------------

# Every supply pin of a cell or pad is on a supply net
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
item supply_pins_connected [expr {![llength $floating]}] \
    [expr {[llength $floating] ? "[llength $floating] supply pins on no net, [lindex $floating 0]" : "every supply pin on its net"}]

# Every macro supply pin shape is reached by a grid via or wire
proc net_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    lappend boxes [list [$layer getName] [box_list $wire]]
                }
            } else {
                lappend boxes [list [[$wire getTechLayer] getName] [box_list $wire]]
            }
        }
    }
    return $boxes
}
set grid_boxes [dict create]
foreach name {VDD VSS} {
    dict set grid_boxes $name [net_boxes [$block findNet $name]]
}
set unreached {}
set reached 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                set shape [to_die $inst $box]
                set found 0
                foreach grid_box [dict get $grid_boxes [$net getName]] {
                    lassign $grid_box grid_layer grid_shape
                    if {$grid_layer eq $layer && [overlaps $shape $grid_shape]} {
                        set found 1
                        break
                    }
                }
                if {$found} {
                    incr reached
                } else {
                    lappend unreached "[$inst getName]/[$mterm getName] $layer"
                }
            }
        }
    }
}
item macro_supply_pins [expr {![llength $unreached] && $reached > 0}] \
    [expr {[llength $unreached] ? "[llength $unreached] of [expr {$reached + [llength $unreached]}] pin shapes unreached, [lindex $unreached 0]" : "$reached pin shapes reached by the grid"}]

# Every core supply pad feeds the grid over at most two pad pitches of
# the pads' own supply rail: a strap of its net must meet the pad row
# within 200 um of the pad. The ring is joined to the rail in front of
# most pads, but not always in front of the supply pad itself.
set rail_reach [expr {round(200.0 * $units)}]
set pad_row_depth [expr {round((70 + 70 + 180) * $units)}]
set far {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set net [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
    set side [pad_side $inst]
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    switch $side {
        west  { set row [list $die_x0 $y0 [expr {$die_x0 + $pad_row_depth}] $y1] }
        east  { set row [list [expr {$die_x1 - $pad_row_depth}] $y0 $die_x1 $y1] }
        south { set row [list $x0 $die_y0 $x1 [expr {$die_y0 + $pad_row_depth}]] }
        north { set row [list $x0 [expr {$die_y1 - $pad_row_depth}] $x1 $die_y1] }
    }
    set reach [grow $row $rail_reach]
    if {$side in {west east}} {
        lassign $row r0 r1 r2 r3
        lassign $reach g0 g1 g2 g3
        set reach [list $r0 $g1 $r2 $g3]
    } else {
        lassign $row r0 r1 r2 r3
        lassign $reach g0 g1 g2 g3
        set reach [list $g0 $r1 $g2 $r3]
    }
    set found 0
    foreach grid_box [dict get $grid_boxes $net] {
        if {[overlaps $reach [lindex $grid_box 1]]} {
            set found 1
            break
        }
    }
    if {!$found} {
        lappend far [$inst getName]
    }
}
item supply_pads_joined [expr {![llength $far]}] \
    [expr {[llength $far] ? "no strap near: [join $far { }]" : "a strap within 200 um of every core supply pad"}]

# ------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------

# Grid shapes only on the grid layers, signal wires only up to Metal5
set wrong {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $grid_layers} {
                dict set wrong "[$net getName] on $layer" 1
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $signal_layers && $layer ne "TopMetal2"} {
                dict set wrong "pin [$bterm getName] on $layer" 1
            }
        }
    }
}
set channel [open $::env(FLOW_CONFIG)]
set config [read $channel]
close $channel
foreach {key wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
    if {![regexp "export\\s+$key\\s+=\\s+(\\S+)" $config -> value] || $value ne $wanted} {
        dict set wrong "$key is not $wanted" 1
    }
}
item routing_layers [expr {![dict size $wrong]}] \
    [expr {[dict size $wrong] ? [join [lrange [dict keys $wrong] 0 3] "; "] : "signals Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2"}]

# ------------------------------------------------------------------
#  Placement and scan
# ------------------------------------------------------------------

set placement_ok [expr {![catch {check_placement} message]}]
item placement_legal $placement_ok [expr {$placement_ok ? "check_placement clean" : $message}]

set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
item scan_flip_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flip-flops, $plain without scan"

# The scan enable may reach a gate through the buffers that repair adds,
# so each SCE is traced back through buffers to the pad
proc buffered_source {net} {
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set loose 0
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gates
    if {[buffered_source [[$inst findITerm SCE] getNet]] ne $scan_enable} {
        incr loose
    }
}
item clock_gate_test_enable [expr {$loose == 0}] "$gates clock gates, $loose without scan_en"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures missed)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
