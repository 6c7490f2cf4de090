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
# gated branches (BALANCE_BYTE_LEAVES=1), which arrive 0.5 to 0.7 ns
# later. Off by default: tried at the tree stage only (runs/closure.rst).
set ::balance_byte_leaves [expr {[info exists ::env(BALANCE_BYTE_LEAVES)] && $::env(BALANCE_BYTE_LEAVES) eq "1"}]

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
        if {![regexp "^clkbuf_.*_clk_tap_${side}_(south|middle|north)\$" [$leaf getName]]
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
detailed_placement

# ------------------------------------------------------------------
#  Balance
# ------------------------------------------------------------------

# The tree builder balances each tap net on its own, and gated
# branches not at all. Branches whose latest register arrives early
# at the slow corner get buffers in front of them: first the taps,
# each measured over everything below it, then each gate and SRAM
# buffer within its tap. The target is the latest core_clk register.
# byte_clk stays out of it: with both corners loaded its arrival takes
# the slow latency up to the divider, about 1 ns late, which padded
# every other branch in c3.
set_propagated_clock [all_clocks]
set balance_tolerance 0.08
set balance_step      0.11
set balance_rounds    12
set balance_spacing   8.0

# Latest register arrival below a net, through buffers and gates
proc latest_below {net arrivals} {
    set latest ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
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

set delay_count 0
set stage taps
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    set slowest 0.0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        dict set arrivals [sta::sta_to_db_pin $pin] $arrival
        set clocks [get_full_name [get_property $pin clocks]]
        if {$clocks eq "core_clk" && $arrival > $slowest} {
            set slowest $arrival
        }
    }

    # The target is held through a stage, because a delay buffer can
    # also slow the branches that share its net
    if {![info exists target]} {
        set target $slowest
    }

    # The divider is the byte clock's source, so the byte registers
    # stand for the byte tap
    set byte_latest 0.0
    foreach pin [all_registers -clock_pins -clock byte_clk] {
        if {[get_full_name [get_property $pin clocks]] eq "byte_clk"} {
            set byte_latest [expr {max($byte_latest, [dict get $arrivals [sta::sta_to_db_pin $pin]])}]
        }
    }

    set added 0
    foreach pin [branch_pins $stage] {
        set inst [$pin getInst]
        if {[$inst getName] eq "clk_tap_byte_buf"} {
            set latest $byte_latest
        } else {
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm GCLK]
            }
            set latest [latest_below [$output getNet] $arrivals]
        }
        set goal $target
        if {[string match clkbuf_*clk_tap_byte_* [$inst getName]]} {
            set goal $byte_latest
        }
        if {$latest eq "" || $goal - $latest <= $balance_tolerance} {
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
        set buffers [expr {int($remaining / $balance_step)}]
        if {[llength $cells] == 0} {
            set buffers [expr {max(1, $buffers)}]
        }
        lappend cells {*}[lrepeat $buffers $delay_cell]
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
        if {$stage eq "leaves"} {
            break
        }
        set stage leaves
        unset target
    }
}
detailed_placement
