# ------------------------------------------------------------------
#  clock_balance.tcl    SRAM clock pins and core clock balance
# ------------------------------------------------------------------

# Sourced after flow/clock_tree.tcl and the tree builder, in the same
# session, and before any timing repair. It uses the buffer procedures
# of flow/clock_tree.tcl.
global block dbu database centre_x

set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set database [ord::get_db]

set delay_cell sg13g2_buf_2

# Optional delay cells for the gate branches, each with its delay at
# the slow corner (BALANCE_DELAY_CELLS="sg13g2_dlygate4sd2_1 0.38 ...").
# Off by default: tried at the tree stage only (runs/closure.rst).
set delay_cells {}
if {[info exists ::env(BALANCE_DELAY_CELLS)]} {
    set delay_cells $::env(BALANCE_DELAY_CELLS)
}

# Optional padding of the ungated byte leaves up to the byte clock's
# gated branches (BALANCE_BYTE_LEAVES=1). Off by default. Release 2.2
# sets it: with the byte mux buffer (flow/clock_tree.tcl) the byte gates
# come up to 0.14 ns later than the byte taps' registers, the output
# stage's ungated registers launch before bo_clk leaves its pad, and in
# one trial the fast corner's port hold stood at -0.349 ns before repair.
set ::balance_byte_leaves [expr {[info exists ::env(BALANCE_BYTE_LEAVES)] && $::env(BALANCE_BYTE_LEAVES) eq "1"}]

# BALANCE_GATES=rehang: release 2.0.1's order of the gates' balance
# (see Balance below); empty keeps the former order
set balance_gates [expr {[info exists ::env(BALANCE_GATES)] ? $::env(BALANCE_GATES) : ""}]
if {$balance_gates ni {"" rehang}} {
    error "clock_balance: BALANCE_GATES is $balance_gates, not empty or rehang"
}
set ::balance_rehang [expr {$balance_gates eq "rehang"}]

# ------------------------------------------------------------------
#  Macros by query
# ------------------------------------------------------------------

# The SRAM clock pins were left open by flow/clock_tree.tcl
set state_macros {}
set row_buffers {}
set sram_pins {}
set spine_xmin ""
set spine_xmax ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        lappend state_macros $inst
        set box [$inst getBBox]
        set xmin [microns [$box xMin]]
        set xmax [microns [$box xMax]]
        set spine_xmin [expr {$spine_xmin eq "" ? $xmin : min($spine_xmin, $xmin)}]
        set spine_xmax [expr {$spine_xmax eq "" ? $xmax : max($spine_xmax, $xmax)}]
    } elseif {$master eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
        lappend row_buffers $inst
    } else {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[string match *CLK [[$pin getMTerm] getName]] && [$pin getNet] eq "NULL"} {
            lappend sram_pins $pin
        }
    }
}
set centre_x [expr {($spine_xmin + $spine_xmax) / 2}]
if {[llength $sram_pins] == 0} {
    error "clock_balance: no open SRAM clock pin, flow/clock_tree.tcl has not run"
}

# ------------------------------------------------------------------
#  SRAM clock pins
# ------------------------------------------------------------------

proc drives_register {inst} {
    foreach pin [[[$inst findITerm X] getNet] getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK"
            && [string match sg13g2_*df* [[[$pin getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Each SRAM gets a buffer of its own beside its clock pins, driven
# from the net that feeds the nearest register leaf of its lane, so
# that it is clocked at the same depth as the registers.
set macro_count 0
foreach inst [concat $state_macros $row_buffers] {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $sram_pins {
        if {[$pin getInst] eq $inst} {
            lappend pins $pin
            lassign [$pin getAvgXY] found x y
            set sum_x [expr {$sum_x + [microns $x]}]
            set sum_y [expr {$sum_y + [microns $y]}]
        }
    }
    if {[llength $pins] == 0} {
        continue
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set side [expr {$x < $centre_x ? "west" : "east"}]
    set best ""
    set best_distance 0
    foreach leaf [$block getInsts] {
        # The tree builder names its last level clkbuf_leaf_* on a large
        # tap and clkbuf_*_f_* on a small one, so a leaf is any buffer
        # of a register tap of the lane that drives a flop.
        if {![regexp "^clkbuf_.*_clk_tap_${side}_(south|middle|north)(_\[0-9\]+)?\$" [$leaf getName]]
            || ![drives_register $leaf]} {
            continue
        }
        if {[llength [[[$leaf findITerm A] getNet] getITerms]] > 8} {
            continue
        }
        set box [$leaf getBBox]
        set distance [expr {abs([microns [$box xMin]] - $x) + abs([microns [$box yMin]] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock_balance: no register leaf with room for [$inst getName]"
    }
    set leaf_master [[$best getMaster] getName]
    set parent [[$best findITerm A] getNet]
    set name clk_sram_$macro_count
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    # Just outside the macro edge that holds the pins. The offsets
    # allow for the buffer's width and height on the west and south.
    set box [$inst getBBox]
    set gaps [list [expr {$x - [microns [$box xMin]]}] [expr {[microns [$box xMax]] - $x}] \
        [expr {$y - [microns [$box yMin]]}] [expr {[microns [$box yMax]] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[microns [$box xMin]] - 12.0}] }
        1 { set x [expr {[microns [$box xMax]] + 4.0}] }
        2 { set y [expr {[microns [$box yMin]] - 8.0}] }
        3 { set y [expr {[microns [$box yMax]] + 4.0}] }
    }
    add_clock_buffer $name $leaf_master $x $y $parent $output
    move_pins $pins $output
    incr macro_count
}

# With BALANCE_GATES=rehang the byte path's gates of each side get a
# buffer of their own beside them, on the test clock mux's output, the
# byte root buffer's input. That buffer stands at the mux, up to 860 um
# from lane 0's gates, and the hang's distance cost preferred a leaf net
# of the west byte tap, which left lane 0's FIFO read registers 0.5 ns
# late (run rel14, byte_clk skew 0.540 ns). A gate's own delay is one
# stage more than a byte tap's, so its buffer starts one stage earlier,
# and the leaves pad what it lacks.
if {$::balance_rehang} {
    set byte_root_net [$block findNet clk_byte_root]
    set byte_mux_net [[[$block findInst u_core.u_clk_mux.u_mux] findITerm X] getNet]
    # With BYTE_MUX_BUFFER=1 the buffer beside the mux drives them
    if {[$block findNet clk_byte_mux] ne "NULL"} {
        set byte_mux_net [$block findNet clk_byte_mux]
    }
    set byte_gate_pins [dict create]
    foreach pin [$byte_root_net getITerms] {
        if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            lassign [$pin getAvgXY] found x y
            dict lappend byte_gate_pins [expr {[microns $x] < $centre_x ? "west" : "east"}] [list [microns $x] [microns $y]]
        }
    }
    dict for {side points} $byte_gate_pins {
        set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]] / [llength $points]}]
        set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]] / [llength $points]}]
        set output [odb::dbNet_create $block clk_byte_gates_$side]
        $output setSigType CLOCK
        add_clock_buffer clk_byte_gates_$side sg13g2_buf_16 $x $y $byte_mux_net $output
        puts [format "clock_balance: byte gate buffer %s for %d gates at %.1f %.1f" clk_byte_gates_$side \
            [llength $points] $x $y]
    }
}
detailed_placement

# ------------------------------------------------------------------
#  Balance
# ------------------------------------------------------------------

# The tree builder balances each tap net on its own. Branches whose
# latest register arrives early at the slow corner get buffers in front
# of them: first the taps, each measured over everything below it,
# within 0.08 ns, then each gate and SRAM buffer within its tap, within
# 0.2 ns, which keeps the padding to a few cells inside the skew bound.
# The target is the latest core_clk register. A chain in front of a tap
# buffer adds more than its buffers' own delay, so the taps count a
# larger step. byte_clk stays out of it: with both corners loaded its
# arrival takes the slow latency up to the divider, about 1 ns late,
# which padded every other branch in c3. The clock gates are hung in
# the tree between the two stages.
set_propagated_clock [all_clocks]
set balance_tolerance 0.08
set leaf_tolerance    0.2
set balance_step      0.11
set tap_step          0.14
set balance_rounds    12
set balance_spacing   8.0
set balance_tap_target [expr {[info exists ::env(BALANCE_TAP_TARGET)] ? $::env(BALANCE_TAP_TARGET) : "registers"}]
if {$balance_tap_target ni {registers taps}} {
    error "clock_balance: BALANCE_TAP_TARGET is $balance_tap_target, not registers or taps"
}

# BALANCE_GATES=rehang (release 2.0.1) balances the hung gates after the
# taps: a gate hung inside a tap rides on that tap's padding, which
# left release 2.0's perf counter gate 0.45 ns after the earliest
# registers (run rel14). The taps meet the latest core_clk register
# below any tap, without the hung gates (as BALANCE_TAP_TARGET=taps);
# the gates are then hung again on the padded tree, and the leaves pad
# what a gate still lacks within the taps' tolerance. Empty keeps the
# former order (releases 1.1, 1.2 and 2.0).
if {$::balance_rehang} {
    set balance_tap_target taps
    set leaf_tolerance $balance_tolerance
}

# Latest register arrival below a net, through buffers and gates, but
# not through the gates in ::skipped_gates
set skipped_gates [dict create]
proc latest_below {net arrivals} {
    set latest ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] || [dict exists $::skipped_gates [$pin getInst]]} {
            continue
        }
        set arrival ""
        if {[dict exists $arrivals $pin]} {
            set arrival [dict get $arrivals $pin]
        } elseif {[string match sg13g2_*buf_* [[[$pin getInst] getMaster] getName]] ||
                  [[[$pin getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            foreach output [[$pin getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set arrival [latest_below [$output getNet] $arrivals]
                }
            }
        }
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    return $latest
}

proc branch_pins {stage} {
    set pins {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        # The byte clock's own taps follow the divider's tap, which is
        # balanced on the byte registers
        if {$stage eq "taps" && [string match clk_tap_* $name] && ![string match clk_tap_byte_*_buf $name]} {
            lappend pins [$inst findITerm A]
        } elseif {$stage eq "leaves" && [string match clk_sram_* $name]} {
            lappend pins [$inst findITerm A]
        } elseif {$stage eq "leaves" && $::balance_byte_leaves && [string match clkbuf_*clk_tap_byte_* $name]
                  && [drives_register $inst]} {
            lappend pins [$inst findITerm A]
        } elseif {$stage eq "leaves" && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set clocks [get_property [get_pins $name/CLK] clocks]
            if {[get_full_name $clocks] eq "core_clk"} {
                lappend pins [$inst findITerm CLK]
            } elseif {$::balance_rehang && [get_full_name $clocks] eq "byte_clk"} {
                # Release 2.0.1: the byte gates meet the latest byte register
                lappend pins [$inst findITerm CLK]
                dict set ::byte_gates $inst 1
            }
        }
    }
    return $pins
}

proc driver_location {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lassign [$pin getAvgXY] found x y
            return [list $x $y]
        }
    }
    foreach term [$net getBTerms] {
        lassign [$term getFirstPinLocation] found x y
        return [list $x $y]
    }
    error "clock_balance: no driver on [$net getName]"
}

proc branch_output {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    return [$output getNet]
}

set byte_gates [dict create]

# Pads the branches of a stage up to the target, in rounds
proc pad_stage {stage} {
    global target delay_count balance_tolerance leaf_tolerance balance_step tap_step balance_rounds balance_spacing delay_cells
    for {set round 0} {$round < $balance_rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals [dict create]
        set slowest 0.0
        set core_arrivals [dict create]
        foreach pin [all_registers -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            dict set arrivals [sta::sta_to_db_pin $pin] $arrival
            set clocks [get_full_name [get_property $pin clocks]]
            if {$clocks eq "core_clk"} {
                dict set core_arrivals [sta::sta_to_db_pin $pin] $arrival
                if {$arrival > $slowest} {
                    set slowest $arrival
                }
            }
        }

        # The divider is the byte clock's source, so the byte registers
        # stand for the byte tap
        set byte_latest 0.0
        foreach pin [all_registers -clock_pins -clock byte_clk] {
            if {[get_full_name [get_property $pin clocks]] eq "byte_clk"} {
                set byte_latest [expr {max($byte_latest, [dict get $arrivals [sta::sta_to_db_pin $pin]])}]
            }
        }

        set branches {}
        set branch_slowest 0.0
        foreach pin [branch_pins $stage] {
            set inst [$pin getInst]
            if {[$inst getName] eq "clk_tap_byte_buf"} {
                set latest $byte_latest
            } else {
                set latest [latest_below [branch_output $inst] $arrivals]
            }
            lappend branches $pin $latest
            if {$::balance_tap_target eq "taps" && $stage eq "taps" && [$inst getName] ne "clk_tap_byte_buf"} {
                set core_latest [latest_below [branch_output $inst] $core_arrivals]
                if {$core_latest ne "" && $core_latest > $branch_slowest} {
                    set branch_slowest $core_latest
                }
            }
        }

        # With BALANCE_TAP_TARGET=taps the taps meet the latest core_clk
        # register below any tap, not the latest register. A register
        # behind a gate hung late in a tap is left out of that tap's
        # measure, so padding the tap delays it too, and the target
        # climbed 0.1 ns a round to the round limit in trials v2b and v2c
        # (insertion 3.9 ns, 583 leaf buffers).
        # The gates and SRAM leaves then meet the taps' target too, not
        # the registers of a late gate (414 leaf buffers in trial v2d).
        if {$stage eq "taps" && $::balance_tap_target eq "taps"} {
            set slowest $branch_slowest
        } elseif {$stage eq "leaves" && $::balance_tap_target eq "taps"} {
            set slowest $::balance_tap_final
        }

        # The leaves' target is held through the stage, because a delay
        # buffer can also slow the branches that share its net. The taps
        # follow the latest register, so that a tap that overshoots
        # raises the others at their roots, not at every gate.
        # With BALANCE_GATES=rehang the taps' target is held too: a tap
        # padded by one step more than it lacked overshoots by up to
        # 0.12 ns, and the others chased it by a few buffers a round to
        # the round limit (trial t2: 2.687 to 3.002 ns in twelve rounds).
        if {![info exists target] || ($stage eq "taps" && !$::balance_rehang)} {
            set target $slowest
        }

        set added 0
        foreach {pin latest} $branches {
            set inst [$pin getInst]
            set goal $target
            if {[string match clkbuf_*clk_tap_byte_* [$inst getName]] || [dict exists $::byte_gates $inst]} {
                set goal $byte_latest
            }
            set tolerance [expr {$stage eq "taps" ? $balance_tolerance : $leaf_tolerance}]
            if {$latest eq "" || $goal - $latest <= $tolerance} {
                continue
            }
            # The chain runs from the branch root back towards its driver,
            # one buffer every few rows, so that no pin gets a pile
            lassign [$pin getAvgXY] found x y
            lassign [driver_location [$pin getNet]] driver_x driver_y
            # Delay cells first, largest to smallest, if the build names
            # them, and buffers for the rest
            set remaining [expr {$goal - $latest}]
            set cells {}
            if {$stage eq "leaves"} {
                foreach {cell step} $delay_cells {
                    while {$remaining >= $step} {
                        lappend cells $cell
                        set remaining [expr {$remaining - $step}]
                    }
                }
            }
            set step [expr {$stage eq "taps" ? $tap_step : $balance_step}]
            set buffers [expr {int($remaining / $step)}]
            if {[llength $cells] == 0} {
                set buffers [expr {max(1, $buffers)}]
            }
            lappend cells {*}[lrepeat $buffers $::delay_cell]
            set count [llength $cells]
            set dx [expr {$driver_x - $x}]
            set dy [expr {$driver_y - $y}]
            set length [expr {hypot($dx, $dy)}]
            if {$length < 1.0} {
                set dx 1.0
                set dy 0.0
                set length 1.0
            }
            set spacing [expr {max($length / ($count + 1), $balance_spacing * $::dbu)}]
            for {set i 0} {$i < $count} {incr i} {
                set distance [expr {($count - $i) * $spacing}]
                set name clk_delay_$delay_count
                set load [get_pins [$inst getName]/[[$pin getMTerm] getName]]
                insert_buffer -buffer_cell [lindex $cells $i] -load_pins $load \
                    -location [list [microns [expr {$x + $dx / $length * $distance}]] \
                                    [microns [expr {$y + $dy / $length * $distance}]]] \
                    -buffer_name $name -net_name $name
                incr delay_count
                incr added
            }
        }
        puts [format "clock_balance: round %d, %s, target %.3f ns, latest %.3f ns, %d buffers added" \
            $round $stage $target $slowest $added]
        if {$added == 0} {
            break
        }
    }
    if {$stage eq "taps"} {
        set ::balance_tap_final $target
    }
    unset target
}

# ------------------------------------------------------------------
#  Gates hung in the tree
# ------------------------------------------------------------------

# The byte path's gates wait on the byte root net, and a core gate
# whose registers arrive later than most of its gate tap's (a gate of
# many registers) is taken off the tap. Each moves to the
# tree net whose arrival, plus the gate's own depth to its latest
# register, brings that register to the latest ungated register of its
# clock, less a margin. Nets keep at most eight loads, and a driver
# beyond reach costs extra. What a gate still lacks is padded later,
# at the roots and leaves.
set hang_margin    0.08
set hang_tolerance 0.05
set hang_reach     250.0
set hang_wire      0.0002
set hang_distance  0.0004
set hang_rounds    3
set fanout_limit   8

proc driver_pin {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc pin_arrival {pin} {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    return [get_property [get_pins $name] arrival_max_rise]
}

proc pin_location {pin} {
    lassign [$pin getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

proc input_count {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc register_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# Nets below a root through buffers only
proc branch_nets {root} {
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach pin [[lindex $nets $i] getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [driver_pin [[$inst findITerm X] getNet]]
                if {$output ne ""} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc ungated_latest {root arrivals} {
    set latest ""
    foreach net [branch_nets $root] {
        foreach pin [$net getITerms] {
            if {[dict exists $arrivals $pin]} {
                set arrival [dict get $arrivals $pin]
                if {$latest eq "" || $arrival > $latest} {
                    set latest $arrival
                }
            }
        }
    }
    return $latest
}

set byte_mux [$block findInst u_core.u_clk_mux.u_mux]
set byte_hang_root [[$byte_mux findITerm X] getNet]
if {[$block findNet clk_byte_mux] ne "NULL"} {
    set byte_hang_root [$block findNet clk_byte_mux]
}
set hang_roots [list core [$block findNet clk_lane_west] core [$block findNet clk_lane_east] \
    core [$block findNet clk_gate_lane_west] core [$block findNet clk_gate_lane_east] \
    byte $byte_hang_root]

# Candidate nets with the latest ungated register of their clock, the
# driver's arrival and location
proc hang_candidates {arrivals} {
    set reference [dict create]
    dict set reference core [ungated_latest [$::block findNet clk_lane_west] $arrivals]
    dict set reference core [expr {max([dict get $reference core], [ungated_latest [$::block findNet clk_lane_east] $arrivals])}]
    dict set reference byte [expr {max([ungated_latest [$::block findNet clk_tap_byte_west] $arrivals],
                                       [ungated_latest [$::block findNet clk_tap_byte_east] $arrivals])}]
    set candidates {}
    foreach {kind root} $::hang_roots {
        foreach net [branch_nets $root] {
            set driver [driver_pin $net]
            if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq $::delay_cell} {
                continue
            }
            lassign [pin_location $driver] x y
            lappend candidates [list $net $kind [dict get $reference $kind] [pin_arrival $driver] $x $y]
        }
    }
    return $candidates
}

# The candidate that lands a gate of the given depth nearest the latest
# ungated register of its clock, less the margin
proc best_net {pin kind depth candidates} {
    lassign [pin_location $pin] x y
    set best ""
    foreach candidate $candidates {
        lassign $candidate net branch reference arrival driver_x driver_y
        if {$branch ne $kind} {
            continue
        }
        if {[$pin getNet] ne $net && [input_count $net] >= $::fanout_limit} {
            continue
        }
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set error [expr {$arrival + $::hang_wire * $distance + $depth - ($reference - $::hang_margin)}]
        # With BALANCE_GATES=rehang a late gate costs three times an early
        # one, since the leaves pad an early gate and nothing mends a late one
        set weight [expr {$::balance_rehang && $error > 0 ? 3.0 : 1.0}]
        set cost [expr {$weight * abs($error) + $::hang_distance * $distance + 0.002 * max(0.0, $distance - $::hang_reach)}]
        if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list $net $error $cost]
        }
    }
    return $best
}

proc hang {pin net} {
    $pin disconnect
    $pin connect $net
}

# Gates to hang and rounds that correct them by their measured error.
# The first pass (stage "first") chooses the gates to hang; a later
# pass moves only those still off by more than the tolerance.
set hung {}
proc hang_gates {stage} {
    global block hung hang_rounds hang_tolerance hang_margin
    for {set round 0} {$round <= $hang_rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals [register_arrivals]
        set candidates [hang_candidates $arrivals]
        if {$round == 0 && $stage eq "first"} {
            set gate_latest [dict create]
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
                    continue
                }
                set pin [$inst findITerm CLK]
                set latest [latest_below [branch_output $inst] $arrivals]
                if {[[$pin getNet] getName] eq "clk_byte_root"} {
                    lappend hung [list $pin byte]
                } elseif {[regexp {clk_tap_gates_[a-z]+_[a-z]+} [[$pin getNet] getName] tap]} {
                    dict lappend gate_latest $tap [list $pin $latest]
                }
            }
            # A gate deeper than most of its tap's is hung apart
            dict for {tap gates} $gate_latest {
                set values [lsort -real [lmap gate $gates {lindex $gate 1}]]
                set median [lindex $values [expr {[llength $values] / 2}]]
                foreach gate $gates {
                    if {[lindex $gate 1] > $median + $hang_tolerance} {
                        lappend hung [list [lindex $gate 0] core]
                    }
                }
            }
        }
        set moved 0
        set worst_early 0.0
        set worst_late 0.0
        foreach entry $hung {
            lassign $entry pin kind
            set latest [latest_below [branch_output [$pin getInst]] $arrivals]
            set reference [lindex [lsearch -index 1 -inline $candidates $kind] 2]
            set error [expr {$latest - ($reference - $hang_margin)}]
            set worst_early [expr {min($worst_early, $error)}]
            set worst_late [expr {max($worst_late, $error)}]
            if {abs($error) <= $hang_tolerance && ($round > 0 || $stage ne "first")} {
                continue
            }
            set best [best_net $pin $kind [expr {$latest - [pin_arrival $pin]}] $candidates]
            if {$best eq ""} {
                error "clock_balance: no tree net with room for [[$pin getInst] getName]"
            }
            if {[lindex $best 0] ne [$pin getNet] && (($round == 0 && $stage eq "first") || abs([lindex $best 1]) < abs($error) - 0.02)} {
                hang $pin [lindex $best 0]
                incr moved
            }
        }
        puts [format "clock_balance: %shang round %d, %d gates, error %.3f to %.3f ns, %d moved" \
            [expr {$stage eq "first" ? "" : "$stage "}] $round [llength $hung] $worst_early $worst_late $moved]
        if {$moved == 0} {
            break
        }
    }
    # Each hung gate's net and error as the rounds left them (release
    # 2.0.1 only, so that the logs of earlier releases stay as they were)
    if {$::balance_rehang} {
        estimate_parasitics -placement
        set arrivals [register_arrivals]
        set candidates [hang_candidates $arrivals]
        foreach entry $hung {
            lassign $entry pin kind
            set latest [latest_below [branch_output [$pin getInst]] $arrivals]
            set reference [lindex [lsearch -index 1 -inline $candidates $kind] 2]
            puts [format "clock_balance: %s hung %-4s %-12s on %-40s loads %d, latest %.3f, error %+.3f ns" \
                $stage $kind [[$pin getInst] getName] [[$pin getNet] getName] [input_count [$pin getNet]] \
                $latest [expr {$latest - ($reference - $hang_margin)}]]
        }
    }
}
hang_gates first

# ------------------------------------------------------------------
#  Roots
# ------------------------------------------------------------------

# A tap is measured without the gates hung in it, whose own error
# would set its padding
foreach entry $hung {
    dict set skipped_gates [[lindex $entry 0] getInst] 1
}
set delay_count 0
pad_stage taps
set skipped_gates [dict create]
detailed_placement

# With BALANCE_GATES=rehang the hung gates are hung again on the padded
# tree, so that a gate inside a padded tap meets the taps' target
if {$::balance_rehang} {
    hang_gates rehang
    detailed_placement
}

# ------------------------------------------------------------------
#  Leaves
# ------------------------------------------------------------------

pad_stage leaves
detailed_placement
