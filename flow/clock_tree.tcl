# ------------------------------------------------------------------
#  clock_tree.tcl    core clock trunk and taps for the tree builder
# ------------------------------------------------------------------

# Sourced on the placed design with Liberty and the SDC loaded. The
# flow sources it inside a procedure, so the names that the procedures
# below share are global.
global block dbu database centre_x

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set database [ord::get_db]

set trunk_cell  sg13g2_buf_16
set delay_cell  sg13g2_buf_2
set trunk_step  200.0
set lane_offset 20.0

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Buffer at x, y (um) between two nets, named after its output net.
# Verilog readers refuse a cell and a net of one name, so the cell
# takes a suffix.
proc add_clock_buffer {name cell x y input_net output_net} {
    set master [$::database findMaster $cell]
    set inst [odb::dbInst_create $::block $master ${name}_buf]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    return $inst
}

proc move_pins {pins net} {
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

# ------------------------------------------------------------------
#  Floorplan by query
# ------------------------------------------------------------------

set core [$block getCoreArea]
set core_xmin [microns [$core xMin]]
set core_ymin [microns [$core yMin]]
set core_xmax [microns [$core xMax]]
set core_ymax [microns [$core yMax]]

set spine_xmin $core_xmax
set spine_xmax $core_xmin
set spine_ymin $core_ymax
set spine_ymax $core_ymin
set state_macros {}
set row_buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        lappend state_macros $inst
        set box [$inst getBBox]
        set spine_xmin [expr {min($spine_xmin, [microns [$box xMin]])}]
        set spine_xmax [expr {max($spine_xmax, [microns [$box xMax]])}]
        set spine_ymin [expr {min($spine_ymin, [microns [$box yMin]])}]
        set spine_ymax [expr {max($spine_ymax, [microns [$box yMax]])}]
    } elseif {$master eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
        lappend row_buffers $inst
    }
}
if {[llength $state_macros] != 2} {
    error "clock_tree: expected two state macros, found [llength $state_macros]"
}
set centre_x [expr {($spine_xmin + $spine_xmax) / 2}]
set centre_y [expr {($spine_ymin + $spine_ymax) / 2}]

# The trunk runs in the channel between the south row buffers and the spine
set south_top $core_ymin
foreach inst $row_buffers {
    set top [microns [[$inst getBBox] yMax]]
    if {$top < $spine_ymin} {
        set south_top [expr {max($south_top, $top)}]
    }
}
set trunk_y [expr {($south_top + $spine_ymin) / 2}]

# Clock pad and its core-side net
set pad_net [[$block findBTerm core_clk] getNet]
set clock_pad ""
foreach pin [$pad_net getITerms] {
    set clock_pad [$pin getInst]
}
set root_net [[$clock_pad findITerm p2c] getNet]

set west_x [expr {$spine_xmin - $lane_offset}]
set east_x [expr {$spine_xmax + $lane_offset}]
puts [format "clock_tree: core %.1f %.1f %.1f %.1f, spine %.1f..%.1f x %.1f..%.1f, trunk at y %.1f" \
    $core_xmin $core_ymin $core_xmax $core_ymax $spine_xmin $spine_xmax $spine_ymin $spine_ymax $trunk_y]

# ------------------------------------------------------------------
#  Sinks by region
# ------------------------------------------------------------------

# The test clock mux and the divider buffer are dont_touch for the
# SDC's clock definitions. They are released while pins are moved.
set protected {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend protected $inst
        $inst setDoNotTouch 0
    }
}

# Named shared units on the west side (pixel input, lane feed,
# registers) get a tap of their own. Flattened glue logic carries no
# unit name and goes by location like the lanes.
proc region_of {name x} {
    if {[string match u_core.u_byte_out.* $name] || [string match u_core.u_clk_* $name]} {
        return byte
    }
    set side [expr {$x < $::centre_x ? "west" : "east"}]
    if {$side eq "west" && [string match u_core.u_*.* $name] && ![string match u_core.u_lane* $name]} {
        return shared
    }
    return $side
}

set band_height [expr {($core_ymax - $core_ymin) / 3}]
set sinks [dict create]
set sram_pins {}
foreach pin [$root_net getITerms] {
    if {[$pin isOutputSignal]} {
        continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    lassign [$pin getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    if {[string match RM_IHPSG13_* $master]} {
        lappend sram_pins $pin
        continue
    }
    set region [region_of [$inst getName] $x]
    set band [lindex {south middle north} [expr {min(2, int(($y - $core_ymin) / $band_height))}]]
    if {$master eq "sg13g2_slgcp_1"} {
        set key gates_[expr {$x < $centre_x ? "west" : "east"}]_$band
    } elseif {$region eq "west" || $region eq "east"} {
        set key ${region}_$band
    } else {
        set key $region
    }
    dict lappend sinks $key $pin
}

# SRAM clock pins leave the tree until the register tree is built,
# because the tree builder would give them a macro tree of their own
# that arrives far earlier than the registers.
foreach pin $sram_pins {
    $pin disconnect
}

# A tap of many sinks gets a deep tree that sets the latest arrival
# for every other tap, so large regions are split by location
set tap_limit 160
foreach key [dict keys $sinks] {
    set pins [dict get $sinks $key]
    if {[llength $pins] <= $tap_limit} {
        continue
    }
    set points {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend points [list $x $y $pin]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$width > $height ? 0 : 1}] $points]
    set parts [expr {int(ceil([llength $pins] / double($tap_limit)))}]
    set size [expr {int(ceil([llength $pins] / double($parts)))}]
    dict unset sinks $key
    for {set part 0} {$part < $parts} {incr part} {
        set members [lrange $points [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        dict set sinks ${key}_$part [lmap member $members {lindex $member 2}]
    }
}

# ------------------------------------------------------------------
#  Trunk
# ------------------------------------------------------------------

# Buffers spread east along the south channel from the core's west
# edge to the centre line, so that the corner holds only the first.
set trunk_x0 [expr {$core_xmin + 10.0}]
set segments [expr {int(ceil(($centre_x - $trunk_x0) / $trunk_step))}]
set net $root_net
for {set i 0} {$i <= $segments} {incr i} {
    set x [expr {$trunk_x0 + $i * ($centre_x - $trunk_x0) / $segments}]
    set next [odb::dbNet_create $block clk_trunk_$i]
    $next setSigType CLOCK
    add_clock_buffer clk_trunk_$i $trunk_cell $x $trunk_y $net $next
    set net $next
}
set centre_net $net

# North along each lane beside the spine, from its middle
foreach side {west east} {
    set lane_net($side) [odb::dbNet_create $block clk_lane_$side]
    $lane_net($side) setSigType CLOCK
    add_clock_buffer clk_lane_$side $trunk_cell [set ${side}_x] $centre_y $centre_net $lane_net($side)
}

# The clock gates' lanes leave the trunk one buffer before the centre,
# so that a gate's own delay and its registers' leaf land with the
# lanes' leaves
set early_net [$block findNet clk_trunk_[expr {$segments - 1}]]
foreach side {west east} {
    set gate_lane($side) [odb::dbNet_create $block clk_gate_lane_$side]
    $gate_lane($side) setSigType CLOCK
    add_clock_buffer clk_gate_lane_$side $trunk_cell [set ${side}_x] [expr {$centre_y - 20.0}] $early_net $gate_lane($side)
}

# ------------------------------------------------------------------
#  Taps
# ------------------------------------------------------------------

# Tap buffers sit on the lane lines at the middle of their sinks, a
# split tap at the middle of its part. The clock gates get taps of
# their own by band on the gate lanes, whose trees end at the gates.
# The divider hangs two
# trunk buffers before the centre, so that the divider register, its
# buffer and the test clock mux land the byte registers near the
# lanes' leaves.
set earlier_net [$block findNet clk_trunk_[expr {max(0, $segments - 2)}]]
set tap_nets {}
dict for {key pins} $sinks {
    set count [llength $pins]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
    }
    set mean_x [expr {$sum_x / $count}]
    set mean_y [expr {$sum_y / $count}]
    switch -glob $key {
        gates_west_* { set driver $gate_lane(west); set x $west_x; set y $mean_y }
        gates_east_* { set driver $gate_lane(east); set x $east_x; set y $mean_y }
        west_*_*   { set driver $lane_net(west); set x $mean_x; set y $mean_y }
        east_*_*   { set driver $lane_net(east); set x $mean_x; set y $mean_y }
        west_*     { set driver $lane_net(west); set x $west_x; set y $mean_y }
        east_*     { set driver $lane_net(east); set x $east_x; set y $mean_y }
        shared     { set driver $lane_net(west); set x $mean_x; set y $mean_y }
        byte       { set driver $earlier_net; set x $mean_x; set y $mean_y }
    }
    set tap [odb::dbNet_create $block clk_tap_$key]
    $tap setSigType CLOCK
    add_clock_buffer clk_tap_$key $trunk_cell $x $y $driver $tap
    move_pins $pins $tap
    if {$key ne "byte"} {
        lappend tap_nets clk_tap_$key
    }
    puts [format "clock_tree: tap %-14s %5d sinks at %7.1f %7.1f" $key $count $x $y]
}

# Gated branches: every clock gate output, whatever its fanout, so
# that the weak gate drives only tree buffers and the flops see a
# sharp edge
set gate_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# Byte clock after the test clock mux, and the pixel and SPI clocks
set mux [$block findInst u_core.u_clk_mux.u_mux]
set byte_net [[$mux findITerm X] getNet]

# With BYTE_MUX_BUFFER=1 (release 2.2) the mux, a kept sg13g2_mux2_2,
# drives one buffer beside it, and that buffer drives every load the mux
# had: the byte root buffer, the bo_clk pad and, with
# BALANCE_GATES=rehang, the byte gate buffers (flow/clock_balance.tcl).
# Those loads span the die from the bo_clk pad on the east side to lane
# 0's byte gates on the west. On the mux's own output in run rel18 they
# made a net of 1,994 um and 0.414 pF, the mux's late delay was 0.97 ns
# with a 1.31 ns slew at the slow corner, and byte_clk's insertion
# 3.605 ns. Every byte path takes the buffer, so the gates' buffers
# still start one stage ahead of the byte taps.
if {[info exists ::env(BYTE_MUX_BUFFER)] && $::env(BYTE_MUX_BUFFER) eq "1"} {
    set mux_loads {}
    foreach pin [$byte_net getITerms] {
        if {[$pin isInputSignal]} {
            lappend mux_loads $pin
        }
    }
    lassign [[$mux findITerm X] getAvgXY] found x y
    set byte_mux_net [odb::dbNet_create $block clk_byte_mux]
    $byte_mux_net setSigType CLOCK
    add_clock_buffer clk_byte_mux $trunk_cell [microns $x] [microns $y] $byte_net $byte_mux_net
    move_pins $mux_loads $byte_mux_net
    set byte_net $byte_mux_net
    puts [format "clock_tree: byte mux buffer for %d loads at %.1f %.1f" [llength $mux_loads] [microns $x] [microns $y]]
}

# The byte clock's registers lie in both lanes and at the east output.
# One tree over all of them leaves long leaf wires into lane 0, so each
# side gets a tap of its own behind a root buffer at the mux. The
# bo_clk pad stays on the mux output (or the byte mux buffer's).
lassign [[$mux findITerm X] getAvgXY] found mux_x mux_y
set byte_root [odb::dbNet_create $block clk_byte_root]
$byte_root setSigType CLOCK
set byte_sinks [dict create]
set byte_gates {}
foreach pin [$byte_net getITerms] {
    if {[$pin isOutputSignal] || [string match sg13g2_IOPad* [[[$pin getInst] getMaster] getName]]} {
        continue
    }
    lassign [$pin getAvgXY] found x y
    if {[[[$pin getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend byte_gates $pin
        continue
    }
    dict lappend byte_sinks [expr {[microns $x] < $centre_x ? "byte_west" : "byte_east"}] $pin
}
add_clock_buffer clk_byte_root $trunk_cell [microns $mux_x] [microns $mux_y] $byte_net $byte_root

# The byte path's gates wait on the root net, like the core gates on
# their taps, until flow/clock_balance.tcl hangs them in the byte tree
move_pins $byte_gates $byte_root
set byte_taps {}
dict for {key pins} $byte_sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
    }
    set count [llength $pins]
    set tap [odb::dbNet_create $block clk_tap_$key]
    $tap setSigType CLOCK
    add_clock_buffer clk_tap_$key $trunk_cell [expr {$sum_x / $count}] [expr {$sum_y / $count}] $byte_root $tap
    move_pins $pins $tap
    lappend byte_taps clk_tap_$key
    puts [format "clock_tree: tap %-14s %5d sinks at %7.1f %7.1f" $key $count \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set pixel_net [[[$block findInst u_pad_pix_clk] findITerm p2c] getNet]
set spi_net [[[$block findInst u_pad_spi_sclk] findITerm p2c] getNet]

# The pixel port registers (pix_ready and the input capture) take the
# first pix_clk buffer at the pad, for pix_ready's output margin and so
# that the port registers stay within 0.5 ns of their mean arrival.
# With only pix_ready there, the capture registers behind the leaf tree
# came 0.54 ns later (r2). The other pix_clk registers follow.
# pix_ready's register hangs on the first buffer's net itself, and the
# eight capture registers take one buffer of their own beside them. With
# all nine and the leaf tap on that net (ten loads), the stage's fanout
# split put pix_ready behind a second buf_16, 0.137 ns later at the slow
# corner, and its output then closed setup with 4 ps (rel7,
# runs/margins.rst).
set pixel_pad_pin [[$block findInst u_pad_pix_clk] findITerm p2c]
lassign [$pixel_pad_pin getAvgXY] found x y
set pixel_first [odb::dbNet_create $block clk_pix_first]
$pixel_first setSigType CLOCK
set pixel_tap [odb::dbNet_create $block clk_pix_tap]
$pixel_tap setSigType CLOCK
set pixel_capture [odb::dbNet_create $block clk_pix_capture]
$pixel_capture setSigType CLOCK
set pixel_loads {}
set ready_pins {}
set capture_pins {}
set capture_x 0.0
set capture_y 0.0
foreach pin [$pixel_net getITerms] {
    if {[$pin isOutputSignal]} {
        continue
    }
    set name [[$pin getInst] getName]
    if {[string match *pix_ready_reg $name]} {
        lappend ready_pins $pin
    } elseif {[string match u_core.u_pix_in.captured_* $name]} {
        lappend capture_pins $pin
        lassign [$pin getAvgXY] found pin_x pin_y
        set capture_x [expr {$capture_x + $pin_x}]
        set capture_y [expr {$capture_y + $pin_y}]
    } else {
        lappend pixel_loads $pin
    }
}
if {[llength $ready_pins] != 1 || [llength $capture_pins] == 0 || [llength $capture_pins] > 8} {
    error "clock_tree: [llength $ready_pins] pix_ready and [llength $capture_pins] capture registers on pix_clk, expected 1 and 1 to 8"
}
set capture_x [expr {$capture_x / [llength $capture_pins] / $dbu}]
set capture_y [expr {$capture_y / [llength $capture_pins] / $dbu}]
add_clock_buffer clk_pix_first $trunk_cell [expr {$core_xmin + 5.0}] [microns $y] $pixel_net $pixel_first
add_clock_buffer clk_pix_tap $trunk_cell [expr {$core_xmin + 15.0}] [microns $y] $pixel_first $pixel_tap
add_clock_buffer clk_pix_capture $trunk_cell $capture_x $capture_y $pixel_first $pixel_capture
move_pins $ready_pins $pixel_first
move_pins $capture_pins $pixel_capture
move_pins $pixel_loads $pixel_tap

# ------------------------------------------------------------------
#  Leaf trees
# ------------------------------------------------------------------

# Every clock buffer is legalized before the tree builder sees it
detailed_placement

foreach inst $protected {
    $inst setDoNotTouch 1
}

# The stage's own clock_tree_synthesis call builds the leaves below
# the taps with these arguments. Given the list, it leaves the trunk
# alone. A second call in the same session stops (CTS-0065), so the
# tree builder must not be called here as well.
set clock_nets [concat $tap_nets $gate_nets $byte_taps clk_pix_tap [$spi_net getName]]
# Left to itself the tree builder takes sg13g2_buf_16 for every level,
# 1,025 of them (46,500 um2) in c3, 92 of them in the full
# channel north of the spine. A leaf drives at most eight flops, which
# sg13g2_buf_4 does with a sharp edge.
set ::env(CTS_ARGS) [list -clk_nets $clock_nets \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -macro_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -distance_between_buffers 150 \
    -repair_clock_nets]
puts "clock_tree: [llength $clock_nets] nets for the tree builder"
