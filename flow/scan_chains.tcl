# ------------------------------------------------------------------
#  scan_chains.tcl    scan chain stitching by placement
# ------------------------------------------------------------------

set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) \
                          : "$::env(RESULTS_DIR)/scan_chains.txt"}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ------------------------------------------------------------------
#  Scan ports
# ------------------------------------------------------------------

# Heads take the core side of the input pads, tails the test-mode mux
# in front of each bo_data pad. Both lists are matched to the chains by
# height, so that the chains run west to east.
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set scan_en   [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

set inputs {}
foreach name {pix_data_0 pix_data_1 pix_data_2 pix_data_3 pix_valid pix_row_start \
              pix_page_start spi_mosi} {
    set pad  [$block findInst u_pad_$name]
    set port [[[$pad findITerm pad] getNet] getName]
    set pin  [$pad findITerm p2c]
    lappend inputs [list $port [$pin getNet] {*}[pin_xy $pin]]
}
set inputs [lsort -integer -index 3 $inputs]

# test_mode reaches its loads through the buffer beside its pad and
# the repair buffers after it
proc on_test_mode {net} {
    while {$net ne "NULL"} {
        if {$net eq $::test_mode} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set outputs {}
for {set bit 0} {$bit < 8} {incr bit} {
    set pad  [$block findInst u_pad_bo_data_$bit]
    set port [[[$pad findITerm pad] getNet] getName]
    # Placement repair may buffer the mux's net to the pad (a net
    # across a macro), so the mux is found back through buffers
    set mux  [driver_of [[$pad findITerm c2p] getNet]]
    while {$mux ne "NULL" && [string match sg13g2_buf_* [[[$mux getInst] getMaster] getName]]} {
        set mux [driver_of [[[$mux getInst] findITerm A] getNet]]
    }
    if {$mux eq "NULL" || [[$mux getInst] findITerm S] eq "NULL"
        || ![on_test_mode [[[$mux getInst] findITerm S] getNet]]} {
        error "scan_chains: $port is not driven by a test-mode mux"
    }
    set scan_pin [[$mux getInst] findITerm A1]
    lappend outputs [list $port $scan_pin {*}[pin_xy $scan_pin]]
}
set outputs [lsort -integer -index 3 $outputs]
set chain_count [llength $outputs]

# ------------------------------------------------------------------
#  Clock domains
# ------------------------------------------------------------------

# The clock at each CK pin is traced back to its pad through buffers,
# inverters and clock gates. The byte clock's test mux selects core_clk
# in test mode, but its branch has a latency of its own, so it counts
# as a domain and gets lockup latches too.
set ::scan_domains   [dict create]

proc clock_domain {net} {
    set start $net
    if {[dict exists $::scan_domains $start]} {
        return [dict get $::scan_domains $start]
    }
    set through_mux 0
    set inverted    0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "scan_chains: clock net [$start getName] has no source"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            set domain [string range [$inst getName] 6 end]
            break
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$inst findITerm S] ne "NULL" && [on_test_mode [[$inst findITerm S] getNet]]} {
            set net [[$inst findITerm A1] getNet]
            set through_mux 1
        } elseif {[string match sg13g2_inv* $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_clkbuf* $master]
                  || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_chains: clock of [$start getName] stops at [$inst getName] ($master)"
        }
    }
    if {$through_mux} {
        set domain byte_clk
    }
    if {$inverted} {
        append domain _inverted
    }
    dict set ::scan_domains $start $domain
    return $domain
}

# ------------------------------------------------------------------
#  Scan flip-flops
# ------------------------------------------------------------------

# A synchronizer's first stage and its second stage form one unit, so
# that no chain ends on a first stage and the first stage feeds only
# the second.
set flops {}
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    # Release 2.0's spare flip-flops keep their scan inputs tied
    # (flow/spares.tcl) and join no chain
    if {[string match spare_* [$inst getName]]} continue
    lappend flops $inst
    if {[string match *sync*.meta_reg [$inst getName]]} {
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] ne
            [[[[lindex $loads 0] getInst] getMaster] findMTerm D]} {
            error "scan_chains: first stage [$inst getName] does not feed one D pin"
        }
        dict set first_stages [[lindex $loads 0] getInst] $inst
    }
}

set scan_units {}
set flop_count 0
foreach inst $flops {
    if {[string match *sync*.meta_reg [$inst getName]]} continue
    set members [list $inst]
    if {[dict exists $first_stages $inst]} {
        set members [list [dict get $first_stages $inst] $inst]
    }
    set domains [lsort -unique [lmap member $members {
        clock_domain [[$member findITerm CLK] getNet]
    }]]
    if {[llength $domains] != 1} {
        error "scan_chains: synchronizer stages of [$inst getName] on different clocks"
    }
    lassign [[lindex $members 0] getLocation] x y
    lappend scan_units [list $x $y $domains $members]
    incr flop_count [llength $members]
}
if {$flop_count != [llength $flops]} {
    error "scan_chains: [expr {[llength $flops] - $flop_count}] first stages without a second stage"
}

# ------------------------------------------------------------------
#  Chain order
# ------------------------------------------------------------------

# Each chain takes a horizontal band with an equal share of the flops
# and snakes through it in columns from west to east. The column width
# balances the vertical runs against the zigzag inside each column, and
# the factor of 1.5 came out shortest on the placed chip.
proc serpentine {members x_origin column_width} {
    set keyed {}
    foreach unit $members {
        lassign $unit x y
        set column [expr {($x - $x_origin) / $column_width}]
        set key    [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc path_length {order head tail} {
    set length 0
    set last   $head
    foreach unit $order {
        set length [expr {$length + [distance $last $unit]}]
        set last   $unit
    }
    expr {$length + [distance $last $tail]}
}

set scan_units [lsort -integer -index 1 $scan_units]
set chains      {}
set lockup_cost [expr {50 * $units}]
set taken       0
set next_unit   0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set quota [expr {($chain + 1) * $flop_count / $chain_count}]
    set band  {}
    while {$next_unit < [llength $scan_units] && $taken < $quota} {
        set unit [lindex $scan_units $next_unit]
        lappend band $unit
        incr taken [llength [lindex $unit 3]]
        incr next_unit
    }
    set head [lrange [lindex $inputs $chain] 2 3]
    set tail [lrange [lindex $outputs $chain] 2 3]

    set xs [lsort -integer [lmap unit $band {lindex $unit 0}]]
    set ys [lsort -integer [lmap unit $band {lindex $unit 1}]]
    set width  [expr {max([lindex $xs end] - [lindex $xs 0], $units)}]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], $units)}]
    set column_width [expr {int(sqrt(1.5 * $width * $height / [llength $band]))}]
    set column_width [expr {min(max($column_width, 10 * $units), 100 * $units)}]

    # The largest domain of the band sets the order. Each other domain
    # is ordered on its own and spliced in where it adds the least wire,
    # counting each new clock change as 50 um for its lockup latch.
    set groups [dict create]
    foreach unit $band {
        dict lappend groups [lindex $unit 2] $unit
    }
    set sizes [lmap name [dict keys $groups] {list $name [llength [dict get $groups $name]]}]
    set group_names [lmap entry [lsort -integer -decreasing -index 1 $sizes] {lindex $entry 0}]
    set order [serpentine [dict get $groups [lindex $group_names 0]] [lindex $xs 0] $column_width]
    foreach name [lrange $group_names 1 end] {
        set group [serpentine [dict get $groups $name] [lindex $xs 0] $column_width]
        set best {}
        foreach candidate [list $group [lreverse $group]] {
            for {set position 0} {$position <= [llength $order]} {incr position} {
                set before [expr {$position == 0 ? $head : [lindex $order $position-1]}]
                set after  [expr {$position == [llength $order] ? $tail : [lindex $order $position]}]
                set domain_before [expr {$position == 0 ? $name : [lindex $before 2]}]
                set domain_after  [expr {$position == [llength $order] ? $name : [lindex $after 2]}]
                set changes [expr {($domain_before ne $name) + ($name ne $domain_after)
                                   - ($domain_before ne $domain_after)}]
                set cost [expr {[distance $before [lindex $candidate 0]]
                                + [distance [lindex $candidate end] $after]
                                - [distance $before $after] + $changes * $lockup_cost}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $position $candidate]
                }
            }
        }
        lassign $best cost position candidate
        set order [linsert $order $position {*}$candidate]
    }
    lappend chains $order
}

# ------------------------------------------------------------------
#  Stitching
# ------------------------------------------------------------------

proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Scan enables are joined at the floorplan and buffered in placement.
# A flop on scan_en or on one of its repair buffers keeps its pin.
proc on_scan_enable {flop} {
    set net [[$flop findITerm SCE] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {$net eq $::scan_en} {
        return 1
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A lockup latch is open while the launching clock is low, so the next
# domain captures the bit a half cycle after it was launched, whatever
# the skew between the two trees.
proc lockup {chain index launch capture} {
    set block        [ord::get_db_block]
    set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
    set tie_master   [[ord::get_db] findMaster sg13g2_tiehi]
    set name  scan_lockup_${chain}_$index
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
    set reset [odb::dbNet_create $block ${name}_reset_n]
    set q     [odb::dbNet_create $block ${name}_q]
    connect $latch D       [output_net $launch]
    connect $latch GATE_N  [[$launch findITerm CLK] getNet]
    connect $latch RESET_B $reset
    connect $tie   L_HI    $reset
    [$latch findITerm Q] connect $q

    lassign [$launch getLocation] x0 y0
    lassign [$capture getLocation] x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    $latch setLocation $x $y
    $tie   setLocation [expr {$x + [$latch_master getWidth]}] $y
    $latch setPlacementStatus PLACED
    $tie   setPlacementStatus PLACED
    return [list $latch $q]
}

set records {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $inputs $chain] input_port input_net
    lassign [lindex $outputs $chain] output_port scan_pin

    set names    {}
    set previous {}
    set net      $input_net
    set index    0
    foreach unit [lindex $chains $chain] {
        lassign $unit x y domain members
        if {$previous ne "" && [lindex $previous 2] ne $domain} {
            set launch [lindex [lindex $previous 3] end]
            lassign [lockup $chain $index $launch [lindex $members 0]] latch net
            lappend names [$latch getName]
            incr index
            incr lockups
        }
        foreach flop $members {
            connect $flop SCD $net
            if {![on_scan_enable $flop]} {
                connect $flop SCE $scan_en
            }
            lappend names [string map {\\ ""} [$flop getName]]
            set net [output_net $flop]
        }
        set previous $unit
    }

    # The tail replaces the tie cell on the mux's scan input
    set tie_net [$scan_pin getNet]
    $scan_pin disconnect
    $scan_pin connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {![string match sg13g2_tielo* [[$tie getMaster] getName]]} {
            error "scan_chains: $output_port scan input was driven by [$tie getName]"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    set flop_total [llength [lsearch -all -not -glob $names scan_lockup_*]]
    lappend records [list $chain $input_port $output_port $flop_total $names \
        [path_length [lindex $chains $chain] [lrange [lindex $inputs $chain] 2 3] \
                     [lrange [lindex $outputs $chain] 2 3]]]
}

# ------------------------------------------------------------------
#  Legalization
# ------------------------------------------------------------------

global_connect
detailed_placement
check_placement

# ------------------------------------------------------------------
#  Chain list and report
# ------------------------------------------------------------------

set channel [open $chain_file w]
puts $channel "# scan_chains.txt    written by flow/scan_chains.tcl"
puts $channel "# chain INDEX SCAN_IN SCAN_OUT FLOPS, then the cells from scan in to scan out"
foreach record $records {
    lassign $record chain input_port output_port flop_total names
    puts $channel "chain $chain $input_port $output_port $flop_total"
    foreach name $names {
        puts $channel $name
    }
}
close $channel

puts [format "%-6s %-16s %-12s %6s %8s %10s  %s" chain scan_in scan_out flops lockups length_um domains]
foreach record $records {
    lassign $record chain input_port output_port flop_total names length
    set chain_domains {}
    foreach unit [lindex $chains $chain] {
        if {[lindex $chain_domains end] ne [lindex $unit 2]} {
            lappend chain_domains [lindex $unit 2]
        }
    }
    puts [format "%-6s %-16s %-12s %6d %8d %10.0f  %s" $chain $input_port $output_port \
        $flop_total [expr {[llength $names] - $flop_total}] [expr {double($length) / $units}] \
        [join $chain_domains " > "]]
}
puts "scan chains: $chain_count chains, $flop_count flops, $lockups lockup latches, list in $chain_file"
