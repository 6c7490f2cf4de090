# ------------------------------------------------------------------
#  place_repair.tcl    setup repair after detailed placement
# ------------------------------------------------------------------

# The detailed placement step reads the platform's nominal wire values
source $::env(JBE_ROOT)/flow/set_rc.tcl

# ------------------------------------------------------------------
#  Macro ties
# ------------------------------------------------------------------

# The tie cells of the SRAMs' mask and test pins come out of tie
# repair in one heap on the core edge, about 50 to a 40 um bin. Each
# goes beside its own pin, just outside the macro's halo.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set offset [expr {12 * $dbu}]
set moved_ties 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    foreach pin [[$output getNet] getITerms] {
        set macro [$pin getInst]
        if {![[$macro getMaster] isBlock]} continue
        lassign [$pin getAvgXY] found x y
        set box [$macro getBBox]
        set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
            [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
            0 { set x [expr {[$box xMin] - $offset - [[$inst getMaster] getWidth]}] }
            1 { set x [expr {[$box xMax] + $offset}] }
            2 { set y [expr {[$box yMin] - $offset - [[$inst getMaster] getHeight]}] }
            3 { set y [expr {[$box yMax] + $offset}] }
        }
        $inst setLocation $x $y
        incr moved_ties
        break
    }
}
puts "macro ties placed at their pins: $moved_ties"
detailed_placement

# ------------------------------------------------------------------
#  Scan enable tree
# ------------------------------------------------------------------

# Placement repair buffers the 4,790 scan enable pins as chains of
# sg13g2_buf_1, up to 55 deep (r4). They are taken out, and the pins
# are driven by a tree built by location instead, eight loads a buffer.
proc scan_enable_pins {net} {
    get_pins -of_objects $net -filter "direction == input"
}

# Groups of eight pins, by cutting the wider side in turn
proc scan_enable_groups {pins} {
    if {[llength $pins] <= 8} {
        return [list $pins]
    }
    set points {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend points [list $x $y $pin]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {8 * ((([llength $points] + 7) / 8 + 1) / 2)}]
    set lower [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
    set upper [lmap point [lrange $points $half end] {lindex $point 2}]
    return [concat [scan_enable_groups $lower] [scan_enable_groups $upper]]
}

set scan_pad_pin [[$block findInst u_pad_scan_en] findITerm p2c]
set scan_net [$scan_pad_pin getNet]
set scan_buffers {}
set frontier [list $scan_net]
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            lappend scan_buffers [$inst getName]
            lappend next [[$inst findITerm X] getNet]
        }
    }
    set frontier $next
}
if {[llength $scan_buffers] > 0} {
    remove_buffers {*}$scan_buffers
}
set scan_net [$scan_pad_pin getNet]
set scan_net_name [$scan_net getName]
puts "scan enable: [llength $scan_buffers] repair buffers removed, [llength [scan_enable_pins $scan_net_name]] pins"

set level 0
while {[llength [scan_enable_pins $scan_net_name]] > 8} {
    set cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set index 0
    foreach group [scan_enable_groups [scan_enable_pins $scan_net_name]] {
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $group]
        insert_buffer -buffer_cell $cell -load_pins $group \
            -buffer_name scan_en_buf_${level}_$index -net_name scan_en_${level}_$index \
            -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
        incr index
    }
    puts "scan enable: level $level, $index buffers ($cell)"
    incr level
}

# The top of the tree is driven from beside the pad
lassign [$scan_pad_pin getAvgXY] found x y
set top_y [expr {min($y, [[$block getCoreArea] yMax] - 10 * $dbu)}]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [scan_enable_pins $scan_net_name] \
    -buffer_name scan_en_root -net_name scan_en_top \
    -location [list [expr {$x / double($dbu)}] [expr {$top_y / double($dbu)}]]
detailed_placement

# ------------------------------------------------------------------
#  Test mode net
# ------------------------------------------------------------------

# test_mode is a constant under case analysis, so repair leaves its
# 16 loads across the core on the pad's weak output (1.265 ns slew in
# c3f). It gets a buffer beside its pad and a repair with the case
# lifted.
set pad_pin [get_pins u_pad_test_mode/p2c]
set pad_xy [[sta::sta_to_db_pin $pad_pin] getAvgXY]
set loads [get_pins -of_objects [get_nets -of_objects $pad_pin] -filter "direction == input"]
set dbu [[ord::get_db_block] getDefUnits]
set buffer_x [lindex $pad_xy 1]
set buffer_y [expr {[[[ord::get_db_block] getCoreArea] yMax] - 10 * $dbu}]

# Straight below the pad, past any row buffer and its halo
set margin [expr {12 * $dbu}]
set moved 1
while {$moved} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$buffer_x > [$box xMin] - $margin && $buffer_x < [$box xMax] + $margin
            && $buffer_y > [$box yMin] - $margin && $buffer_y < [$box yMax] + $margin} {
            set buffer_y [expr {[$box yMin] - $margin}]
            set moved 1
        }
    }
}
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name test_mode_buf -net_name test_mode_core \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# ------------------------------------------------------------------
#  Macro crossings
# ------------------------------------------------------------------

# Placement estimates price a net at its Steiner length, but the
# macros block Metal1 to Metal4. A net from one side of the state
# macros to the other crosses them on Metal5, or, where Metal5 is
# taken, goes round the nearer end of the spine, up to 723 um further.
# The repair stage's reroute in r6b took _00580_ (an sg13g2_nor4_2,
# 395 um on the estimate) round the south end: 907 um, 0.221 pF and a
# 2.87 ns slew. Each crossing is therefore driven by a buffer placed
# beside the driver, unless the driver is a buffer or inverter of size
# 2 or more. sg13g2_buf_2 is the smallest buffer whose capacitance
# limit less the 20% margin (0.48 pF) holds the whole detour (0.17 pF
# at the slow corner with coupling) on top of its estimated load. Pad
# inputs are left out, since no row lies beside a pad.
set halo [expr {10 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# A load is across a macro when the macro lies between it and the
# driver, and one of the two faces the macro's side
proc across_macro {boxes driver_x driver_y x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {min($driver_x, $x) < $x0 && max($driver_x, $x) > $x1
            && (($driver_y > $y0 && $driver_y < $y1) || ($y > $y0 && $y < $y1))} {
            return 1
        }
        if {min($driver_y, $y) < $y0 && max($driver_y, $y) > $y1
            && (($driver_x > $x0 && $driver_x < $x1) || ($x > $x0 && $x < $x1))} {
            return 1
        }
    }
    return 0
}

proc buffer_macro_crossings {boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set crossings {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} continue
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $cell -> kind size] && $size >= 2} continue
        if {$cell in {sg13g2_tiehi sg13g2_tielo} || [[[$driver getInst] getMaster] isPad]} continue
        set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        if {[get_property [get_pins $driver_name] is_clock]} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set loads {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            lassign [$pin getAvgXY] found x y
            if {[across_macro $boxes $driver_x $driver_y $x $y]} {
                lappend loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
            }
        }
        if {[llength $loads] > 0} {
            lappend crossings [list [$net getName] $cell $driver_x $driver_y $loads]
        }
    }

    foreach crossing $crossings {
        lassign $crossing name cell x y loads
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
            -buffer_name macro_cross -net_name macro_cross \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        puts [format "macro crossing: %s (%s) buffered to %d loads" $name $cell [llength $loads]]
    }
    return [llength $crossings]
}

puts "macro crossings buffered: [buffer_macro_crossings $macro_boxes]"
detailed_placement

# ------------------------------------------------------------------
#  Setup repair
# ------------------------------------------------------------------

# Cells added by the resizer join the supply nets first.
global_connect

# Setup is repaired against the slow corner, with both corners loaded.
# Hold waits for the clock tree, since ideal clocks give it no meaning
# yet. Legalizing the repaired cells moves some of them by up to 30 um,
# which can undo a repair on a long wire, so repair and legalization
# run again while setup still fails, with a 50 ps margin each time.
estimate_parasitics -placement
for {set round 1} {$round <= 3} {incr round} {
    repair_timing_helper -setup -setup_margin 0.05
    detailed_placement
    estimate_parasitics -placement
    set slack [sta::worst_slack_cmd max]
    puts [format "repair round %d: worst setup slack %.3f ns" $round [sta::time_sta_ui $slack]]
    if {$slack >= 0} {
        break
    }
}

# Setup repair may take out a crossing buffer on a failing path
set rebuffered [buffer_macro_crossings $macro_boxes]
puts "macro crossings buffered after setup repair: $rebuffered"
if {$rebuffered > 0} {
    detailed_placement
    estimate_parasitics -placement
}
global_connect
report_tns -digits 3
