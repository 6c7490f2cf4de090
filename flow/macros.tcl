# ------------------------------------------------------------------
#  macros.tcl    SRAM placement by lane
# ------------------------------------------------------------------

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_w [$core dx]
set core_h [$core dy]
set halo   [expr {round(10.0 * $units)}]
set site   [expr {round(0.48 * $units)}]
set row    [expr {round(3.78 * $units)}]

# ------------------------------------------------------------------
#  Lanes
# ------------------------------------------------------------------

# Each lane owns one two-port state macro and four row buffers. A row
# buffer belongs to the state macro with which its instance name shares
# the longest prefix, so the lane hierarchy decides and not the order.
proc shared_prefix {first second} {
    set length 0
    while {$length < [string length $first] &&
           [string index $first $length] eq [string index $second $length]} {
        incr length
    }
    return $length
}

set states {}
set rows   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_2P_256x32* $master]} {
        lappend states [$inst getName]
    } elseif {[string match RM_IHPSG13_1P_256x16* $master]} {
        lappend rows [$inst getName]
    }
}
set states [lsort -dictionary $states]
if {[llength $states] != 2 || [llength $rows] != 8} {
    error "expected 2 state macros and 8 row buffers, found [llength $states] and [llength $rows]"
}

foreach state $states {
    dict set lane_rows $state {}
}
foreach name [lsort -dictionary $rows] {
    set best ""
    set best_length -1
    foreach state $states {
        set length [shared_prefix $name $state]
        if {$length > $best_length} {
            set best $state
            set best_length $length
        }
    }
    dict lappend lane_rows $best $name
}

# ------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------

proc snap {value step} {
    return [expr {int(floor(double($value) / $step)) * $step}]
}

proc place {name orientation x y} {
    global block core_x core_y site row
    set inst [$block findInst $name]
    $inst setOrient $orientation
    set x [expr {$core_x + [snap [expr {$x - $core_x}] $site]}]
    set y [expr {$core_y + [snap [expr {$y - $core_y}] $row]}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "%-60s %-4s %9.2f %9.2f" $name $orientation \
        [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
}

# State macros: back to back on the core centre line, pins outwards.
# Lane 0's is the mirror image of lane 1's.
set state_master [[$block findInst [lindex $states 0]] getMaster]
set state_w    [$state_master getHeight]
set state_h    [$state_master getWidth]
set gap        [expr {round(5.0 * $units)}]
set centre_x   [expr {$core_x + $core_w / 2}]
set spine_y    [expr {$core_y + ($core_h - $state_h) / 2}]
place [lindex $states 0] MXR90 [expr {$centre_x - $gap / 2 - $state_w}] $spine_y
place [lindex $states 1] R90   [expr {$centre_x + $gap / 2 + $site}] $spine_y

# Row buffers: two on the south and two on the north edge of each half,
# pins towards the logic, leaving a channel at the centre of each edge
set row_master [[$block findInst [lindex $rows 0]] getMaster]
set row_w      [$row_master getWidth]
set row_h      [$row_master getHeight]
set south_y    $core_y
set north_y    [expr {$core_y + $core_h - $row_h}]
set step       [expr {$row_w + 2 * $halo}]

# With NORTH_ROW_GAP (um, release 2.2) the two inner north row buffers
# stand that far from the outer ones instead of two halos apart, which
# widens the north channel between them by twice the difference. The
# channel holds the register file, the SPI slave under its pads, two
# spare clusters that the spare reach needs there, and the clock gates
# and leaf buffers that the tree stage adds beside their registers; its
# worst 40 um bin reached 88.8% at global routing in run rel18. A gap
# between two row buffers holds no row, since both halos cover it.
set north_step $step
if {[info exists ::env(NORTH_ROW_GAP)] && $::env(NORTH_ROW_GAP) ne ""} {
    set north_step [expr {$row_w + round($::env(NORTH_ROW_GAP) * $units)}]
}

lassign [dict get $lane_rows [lindex $states 0]] first second third fourth
place $first  MX $core_x $south_y
place $second MX [expr {$core_x + $step}] $south_y
place $third  R0 $core_x $north_y
place $fourth R0 [expr {$core_x + $north_step}] $north_y

set east_x [expr {$core_x + $core_w - $row_w}]
lassign [dict get $lane_rows [lindex $states 1]] first second third fourth
place $first  R180 $east_x $south_y
place $second R180 [expr {$east_x - $step}] $south_y
place $third  MY   $east_x $north_y
place $fourth MY   [expr {$east_x - $north_step}] $north_y

# ------------------------------------------------------------------
#  Channel blockages
# ------------------------------------------------------------------

# The channels above and below the spine carry lane 1's row writes,
# lane 0's bytes and the clock trunk. A partial blockage left them
# empty in placement and legalization alike (0% in c3, with 97 to 100%
# in the bins beside them), so every third row is blocked instead,
# which holds both placers to two thirds of the area.
set spine_left  [expr {$centre_x - $gap / 2 - $state_w - $halo}]
set spine_right [expr {$centre_x + $gap / 2 + $site + $state_w + $halo}]
set blocked 0
foreach {bottom top} [list \
        [expr {$south_y + $row_h + $halo}] [expr {$spine_y - $halo}] \
        [expr {$spine_y + $state_h + $halo}] [expr {$north_y - $halo}]] {
    set first [expr {$core_y + int(ceil(double($bottom - $core_y) / $row)) * $row}]
    for {set y [expr {$first + $row}]} {$y + $row <= $top} {incr y [expr {3 * $row}]} {
        odb::dbBlockage_create $block $spine_left $y $spine_right [expr {$y + $row}]
        incr blocked
    }
}
puts "channel rows blocked: $blocked"
