# ------------------------------------------------------------------
#  size.tcl    die and core outline from the netlist
# ------------------------------------------------------------------

# Run in openroad. Writes the ORFS outline settings and a short record.

foreach lef $::env(SIZE_LEFS) {
    read_lef $lef
}
read_verilog $::env(SIZE_NETLIST)
link_design jbe_chip

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    global units
    return [expr {double($value) / $units}]
}

# ------------------------------------------------------------------
#  Cell area
# ------------------------------------------------------------------

# Buffers from ABC are removed at the floorplan, and every flip-flop
# becomes its scan twin before placement, so both are counted as they
# will be placed.
set cell_area   0.0
set cell_count  0
set flop_count  0
set macro_sizes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        lappend macro_sizes [list $name [microns [$master getWidth]] [microns [$master getHeight]]]
        continue
    }
    if {[$master isPad] || ![$master isCore]} continue
    if {[string match sg13g2_buf_* $name]} continue
    set scan_master [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
    if {[string match sg13g2_df* $name] && $scan_master ne "NULL"} {
        set master $scan_master
        incr flop_count
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
}

# ------------------------------------------------------------------
#  Area taken by macros and halos
# ------------------------------------------------------------------

# Row buffers stand on the north and south core edges, so their halo
# lies on three sides. The two state macros form one spine with a
# halo all round.
set halo        $::env(MACRO_HALO)
set spine_gap   $::env(SPINE_GAP)
set macro_area  0.0
set spine_width $spine_gap
set spine_height 0.0
foreach size $macro_sizes {
    lassign $size name width height
    if {[string match *_2P_* $name]} {
        set spine_width  [expr {$spine_width + $height}]
        set spine_height $width
    } else {
        set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + $halo)}]
        set buffer_width  $width
        set buffer_height $height
    }
}
set macro_area [expr {$macro_area + ($spine_width + 2 * $halo) * ($spine_height + 2 * $halo)}]

# Four row buffers side by side on each edge with a channel at the
# centre, and the spine between the two rows of buffers with a
# channel above and below it
set channel      $::env(CHANNEL)
set least_width  [expr {4 * ($buffer_width + 2 * $halo) + $channel}]
set least_height [expr {$spine_height + 2 * $halo + 2 * ($buffer_height + $halo) + 2 * $channel}]

# ------------------------------------------------------------------
#  Core
# ------------------------------------------------------------------

set utilization $::env(CORE_CELL_UTILIZATION)
set site_width  0.48
set row_height  3.78
set core_side   [expr {sqrt($macro_area + $cell_area / $utilization)}]
set core_width  [expr {ceil(max($core_side, $least_width) / $site_width) * $site_width}]
set core_height [expr {ceil(max($core_side, $least_height) / $row_height) * $row_height}]

# ------------------------------------------------------------------
#  Die from the pad plan
# ------------------------------------------------------------------

# The fullest side holds PADS_PER_SIDE pads of 80 um with an I/O filler
# of at least PAD_GAP um beside each, between two 180 um corner cells.
# Bond pads (70 um) and the seal ring allowance (70 um) lie outside.
set pad_ring   [expr {$::env(PADS_PER_SIDE) * 80.0 + ($::env(PADS_PER_SIDE) + 1) * $::env(PAD_GAP) + 2 * 180.0}]
set die_side   [expr {ceil(($pad_ring + 2 * (70.0 + 70.0)) / 10.0) * 10.0}]

# The core ring and the pad connections need RING_SPACE um between
# the core and the inner edge of the pads.
set inner_side [expr {$die_side - 2 * (70.0 + 70.0 + 180.0)}]
set needed     [expr {max($core_width, $core_height) + 2 * $::env(RING_SPACE)}]
if {$needed > $inner_side} {
    set die_side [expr {ceil(($needed + 2 * (70.0 + 70.0 + 180.0)) / 10.0) * 10.0}]
}

set core_x [expr {round(($die_side - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2.0 / $row_height) * $row_height}]

# ------------------------------------------------------------------
#  Outputs
# ------------------------------------------------------------------

set channel [open $::env(SIZE_OUT) w]
puts $channel "# Written by flow/size.tcl from [file tail $::env(SIZE_NETLIST)]"
puts $channel [format "export DIE_AREA  = 0 0 %.2f %.2f" $die_side $die_side]
puts $channel [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_x $core_y \
    [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
close $channel

set channel [open $::env(SIZE_RECORD) w]
puts $channel [format "cells            %8d" $cell_count]
puts $channel [format "flip_flops       %8d" $flop_count]
puts $channel [format "cell_area_um2    %10.0f" $cell_area]
puts $channel [format "macro_halo_um2   %10.0f" $macro_area]
puts $channel [format "core_um          %8.2f x %.2f" $core_width $core_height]
puts $channel [format "free_area_um2    %10.0f" [expr {$core_width * $core_height - $macro_area}]]
puts $channel [format "utilization_pct  %8.1f" [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts $channel [format "pad_ring_um      %8.1f" $pad_ring]
puts $channel [format "die_um           %8.1f" $die_side]
close $channel
puts [exec cat $::env(SIZE_RECORD)]
