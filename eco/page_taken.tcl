# ------------------------------------------------------------------
#  page_taken.tcl    page-start event added to the final database
# ------------------------------------------------------------------

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]

set added_cells {}
set new_nets    {}
set touched     {}

# ------------------------------------------------------------------
#  Procedures
# ------------------------------------------------------------------

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc old_net {name} {
    set net [$::block findNet [escaped $name]]
    if {$net eq "NULL"} {
        error "page_taken: net $name not found"
    }
    return $net
}

proc old_pin {inst_name pin_name} {
    set inst [$::block findInst [escaped $inst_name]]
    if {$inst eq "NULL"} {
        error "page_taken: instance $inst_name not found"
    }
    return [$inst findITerm $pin_name]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::new_nets $name
    return $net
}

proc touch {net} {
    if {[lsearch -exact $::new_nets [$net getName]] < 0 && [lsearch -exact $::touched [$net getName]] < 0} {
        lappend ::touched [$net getName]
    }
}

# Connections are pin and net pairs. A net given by name that does not
# exist yet is created.
proc add_cell {name master connections} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "page_taken: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach {pin net} $connections {
        if {[string match "_dbNet*" $net] == 0 && [string first "odb__dbNet" $net] < 0} {
            set found [$::block findNet [escaped $net]]
            set net [expr {$found eq "NULL" ? [new_net $net] : $found}]
        }
        touch $net
        [$inst findITerm $pin] connect $net
    }
    lappend ::added_cells $inst
    return $inst
}

# Moves one existing pin onto another net
proc move_pin {pin net} {
    touch [$pin getNet]
    $pin disconnect
    $pin connect $net
    touch $net
}

# ------------------------------------------------------------------
#  Start state
# ------------------------------------------------------------------

# Fill comes back once the new cells are placed
remove_fillers

set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# ------------------------------------------------------------------
#  Lane feed: page start taken for coding
# ------------------------------------------------------------------

# page_taken = in_pop && new_page && !next_bad, as the lane feed's queue
# push. Synthesis stores next_bad inverted (reset value 1) and builds
# new_page = in_page_start && state != PAGE_INCOMING as the one NAND on
# in_data[5], whose output is new_page inverted. The event takes that
# output, so that its function equals the synthesized RTL's for every
# state code, not only the reachable one-hot ones.
set fifo_pop    [old_net u_core.fifo_pop]
set page_start  [old_net u_core.fifo_data[5]]
set size_good   [[old_pin _42769_ Q] getNet]

set new_page_n {}
foreach pin [$page_start getITerms] {
    set inst [$pin getInst]
    if {[string match "sg13g2_nand2_*" [[$inst getMaster] getName]] && [$pin isInputSignal]} {
        lappend new_page_n [[$inst findITerm Y] getNet]
    }
}
if {[llength $new_page_n] != 1} {
    error "page_taken: [llength $new_page_n] NAND gates on u_core.fifo_data\[5\], one expected"
}
set new_page_n [lindex $new_page_n 0]
puts "page_taken: new_page inverted is [$new_page_n getName]"

add_cell eco_page_accept_gate sg13g2_and2_1 [list A $fifo_pop B $size_good X eco_page_accept]
add_cell eco_page_taken_gate  sg13g2_nor2b_2 [list A $new_page_n B_N eco_page_accept Y eco_page_taken]

# ------------------------------------------------------------------
#  Register file: EVENT (0x0A) and EVENT_EN (0x0B)
# ------------------------------------------------------------------

set write_now [old_net u_core.u_regs.write_now]
for {set bit 0} {$bit < 7} {incr bit} {
    set write_address($bit) [old_net u_core.u_regs.write_address[$bit]]
    set read_address($bit)  [old_net u_core.u_regs.read_address[$bit]]
}
set write_data0 [old_net u_core.u_regs.write_data[0]]

# Write decode of 0x0A and 0x0B
add_cell eco_write_high_gate sg13g2_nor4_1 [list A $write_address(6) B $write_address(5) \
    C $write_address(4) D $write_address(2) Y eco_write_high]
add_cell eco_write_pair_gate sg13g2_and4_1 [list A eco_write_high B $write_address(3) \
    C $write_address(1) D $write_now X eco_write_pair]
add_cell eco_write_event_gate sg13g2_nor2b_1 [list A $write_address(0) B_N eco_write_pair Y eco_write_event]
add_cell eco_write_enable_gate sg13g2_and2_1 [list A eco_write_pair B $write_address(0) X eco_write_enable]

# Flip-flops, on the reset of the register file's status bits and an
# ungated core_clk leaf with two loads to spare
set clock_leaf  [old_net clknet_4_12__leaf_clk_tap_east_north_0]
set core_reset  [[old_pin u_core.u_regs.status[0]_reg RESET_B] getNet]
set scan_enable [old_net scan_en_0_59815877]
set chain_from  [old_net u_core.u_regs.bist_result[0]]

set page_taken_reg [add_cell u_core.u_regs.event_page_taken_reg sg13g2_sdfrbpq_1 [list \
    CLK $clock_leaf RESET_B $core_reset SCE $scan_enable SCD $chain_from \
    D eco_page_taken_next Q u_core.u_regs.event_page_taken]]
set enable_reg [add_cell u_core.u_regs.event_enable_reg sg13g2_sdfrbpq_1 [list \
    CLK $clock_leaf RESET_B $core_reset SCE $scan_enable SCD u_core.u_regs.event_page_taken \
    D eco_event_enable_next Q u_core.u_regs.event_enable]]

# Sticky bit: a set wins over a write-one-to-clear in the same cycle
add_cell eco_clear_gate sg13g2_nand2_1 [list A eco_write_event B $write_data0 Y eco_clear_n]
add_cell eco_page_taken_next_gate sg13g2_a21o_1 [list A1 u_core.u_regs.event_page_taken \
    A2 eco_clear_n B1 eco_page_taken X eco_page_taken_next]
add_cell eco_event_enable_next_gate sg13g2_mux2_1 [list A0 u_core.u_regs.event_enable \
    A1 $write_data0 S eco_write_enable X eco_event_enable_next]

# ------------------------------------------------------------------
#  OR terms in front of the changed D pins
# ------------------------------------------------------------------

# Both inputs read 0 at the new addresses and with the event clear in
# release 1.1, so each OR term leaves 1.1's function exact
add_cell eco_read_high_gate sg13g2_nor4_1 [list A $read_address(6) B $read_address(5) \
    C $read_address(4) D $read_address(2) Y eco_read_high]
add_cell eco_read_pair_gate sg13g2_and3_1 [list A eco_read_high B $read_address(3) \
    C $read_address(1) X eco_read_pair]
add_cell eco_read_bit_gate sg13g2_mux2_1 [list A0 u_core.u_regs.event_page_taken \
    A1 u_core.u_regs.event_enable S $read_address(0) X eco_read_bit]

set read_data_pin [old_pin u_core.u_regs.spi_rd_data[0]_reg D]
set read_value    [$read_data_pin getNet]
add_cell eco_read_value_gate sg13g2_a21o_1 [list A1 eco_read_pair A2 eco_read_bit \
    B1 $read_value X eco_read_value]
move_pin $read_data_pin [$block findNet eco_read_value]

set irq_pin  [old_pin u_core.u_regs.irq_reg D]
set irq_next [$irq_pin getNet]
add_cell eco_irq_gate sg13g2_a21o_2 [list A1 u_core.u_regs.event_page_taken \
    A2 u_core.u_regs.event_enable B1 $irq_next X eco_irq_next]
move_pin $irq_pin [$block findNet eco_irq_next]

# ------------------------------------------------------------------
#  Scan chain
# ------------------------------------------------------------------

# The two flip-flops go between bist_result[0] and status[0] of the
# chain that holds them
set chain_to [old_pin u_core.u_regs.status[0]_reg SCD]
move_pin $chain_to [$block findNet u_core.u_regs.event_enable]

set chains_in  [open $::env(ECO_CHAINS_IN)]
set chains_out [open $::env(ECO_CHAINS_OUT) w]
set stitched 0
set chain_lines {}
set retitled 0
while {[gets $chains_in line] >= 0} {
    if {[string match "# scan_chains.txt *written by *" $line]} {
        set line "# scan_chains.txt    written by eco/page_taken.tcl, from release 1.1's list of flow/scan_chains.tcl"
        incr retitled
    }
    if {$line eq "u_core.u_regs.status\[0\]_reg"} {
        lappend chain_lines u_core.u_regs.event_page_taken_reg u_core.u_regs.event_enable_reg
        incr stitched
    }
    lappend chain_lines $line
}
close $chains_in
if {$retitled != 1} {
    error "page_taken: the title line of $::env(ECO_CHAINS_IN) found $retitled times"
}
if {$stitched != 1} {
    error "page_taken: status\[0\]_reg found $stitched times in $::env(ECO_CHAINS_IN)"
}

# Chain headers carry the flop count, which grows by two in that chain
set header -1
for {set index 0} {$index < [llength $chain_lines]} {incr index} {
    set line [lindex $chain_lines $index]
    if {[string match "chain *" $line]} {
        set header $index
    }
    if {$line eq "u_core.u_regs.event_page_taken_reg"} {
        set fields [lindex $chain_lines $header]
        lset chain_lines $header [join [lreplace $fields 4 4 [expr {[lindex $fields 4] + 2}]] " "]
        puts "page_taken: chain [lindex $fields 1] now [expr {[lindex $fields 4] + 2}] flops"
    }
}
foreach line $chain_lines {
    puts $chains_out $line
}
close $chains_out

# ------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------

# Each new cell starts at the mean of the old pins on its nets, then of
# its neighbours, and the legalizer moves only the new cells
proc pin_mean {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$net getName] in {scan_en_0_59815877}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                continue
            }
            set location [$neighbour getLocation]
            incr sum_x [lindex $location 0]
            incr sum_y [lindex $location 1]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added_cells {
        set mean [pin_mean $inst]
        if {$mean ne {}} {
            $inst setLocation {*}$mean
            $inst setPlacementStatus PLACED
        }
    }
}

foreach inst [$block getInsts] {
    if {[lsearch -exact $added_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement

global_connect

# ------------------------------------------------------------------
#  Outputs
# ------------------------------------------------------------------

set cells_file [open $::env(ECO_CELLS) w]
foreach inst $added_cells {
    set location [$inst getLocation]
    puts $cells_file [$inst getName]
    puts [format "page_taken: %-40s %-16s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}
close $cells_file

set nets_file [open $::env(ECO_NETS) w]
foreach name [concat $new_nets $touched] {
    puts $nets_file $name
}
close $nets_file
puts "page_taken: [llength $added_cells] cells added, [llength $new_nets] new nets, [llength $touched] nets changed"

foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_db $::env(ECO_PATCHED_DB)
write_def $::env(ECO_DEF)
