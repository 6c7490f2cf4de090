# ------------------------------------------------------------------
#  ir_drop.tcl    static IR drop at 1.25 times virus power
# ------------------------------------------------------------------
#
# Run as: IR_DATABASE=DB IR_POWER=TSV IR_MAPS=FOLDER
#         openroad -no_init -no_splash -exit checks/ir_drop.tcl
# IR_POWER is the workload's instance power from checks/power_runs.sh,
# with the run's own result (runs/test_workload.power) beside it.
#
# Each rail is fed only at its six core supply pads. A pad's source is
# its own 80 um section of the pad ring's TopMetal1 rail, held at the
# supply, which is where the pad meets the straps to the core ring:
#
#   Rail   Pads          Master, pin            Rail from the pad's outer edge
#   VDD    u_pad_vdd_*   sg13g2_IOPadVdd, vdd   140 to 158 um
#   VSS    u_pad_vss_*   sg13g2_IOPadVss, vss   160 to 178 um
#
# The rest of the pad ring's rail stays in the grid with the kit's
# resistance and carries current between pads, but no other pad is a
# source, the I/O supply pads included.

proc fail {text} {
    puts "ir drop: $text"
    puts "ir drop: FAIL"
    exit 1
}

foreach name {IR_DATABASE IR_POWER IR_MAPS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set workload_result [file join [file dirname $::env(IR_POWER)] runs test_workload.power]
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
foreach file [list $::env(IR_DATABASE) $::env(IR_POWER) $workload_result $tech_lef] {
    if {![file exists $file]} {
        fail "missing file $file"
    }
}
set maps $::env(IR_MAPS)
file mkdir $maps
foreach name {outline.tsv VDD.sources.tsv VDD.voltage.csv VDD.worst.tsv VSS.sources.tsv VSS.voltage.csv VSS.worst.tsv} {
    file delete [file join $maps $name]
}

set supply_v       1.2
set limit_mv       24.0
set scale          1.25
set pads_per_rail  6
set neighbourhood  20.0

read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
#  Kit resistances
# ------------------------------------------------------------------

# The flow's set_layer_rc leaves its signal-wire figures in the database,
# with vias at a tenth of the kit's values. The grid is judged with the
# sheet and cut resistances of the kit's technology LEF instead.
set grid_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set resistances [dict create]
set layer ""
set lef [open $tech_lef]
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set resistances $layer $value
    }
}
close $lef
foreach name $grid_layers {
    if {![dict exists $resistances $name]} {
        fail "no resistance for $name in $tech_lef"
    }
    [$tech findLayer $name] setResistance [dict get $resistances $name]
}

# ------------------------------------------------------------------
#  Instance power
# ------------------------------------------------------------------

# No Liberty is read, so each instance draws exactly the power set here.
# Static drop is linear in the load current, so every instance gets 1.25
# times its workload power. Pads are left out of the table.
set table [open $::env(IR_POWER)]
gets $table
set powers [dict create]
set workload_w 0.0
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name power
    if {[$block findInst $name] eq "NULL"} {
        fail "instance $name of $::env(IR_POWER) is not in the database"
    }
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
    dict set powers $name $power
    set workload_w [expr {$workload_w + $power}]
}
close $table
if {[dict size $powers] == 0 || $workload_w <= 0.0} {
    fail "no instance power in $::env(IR_POWER)"
}

# The table must hold the whole core power of the workload run
set result [open $workload_result]
set core_mw ""
while {[gets $result line] >= 0} {
    regexp {^core_mw\s+(\S+)} $line -> core_mw
}
close $result
if {$core_mw eq ""} {
    fail "no core_mw in $workload_result"
}
if {abs($workload_w * 1e3 - $core_mw) > 0.001 * $core_mw} {
    fail [format "instance table sums to %.3f mW, the workload's core power is %.3f mW" \
              [expr {$workload_w * 1e3}] $core_mw]
}
puts [format "ir drop: %d instances, workload %.3f mW, analysed at %.3f mW" \
          [dict size $powers] [expr {$workload_w * 1e3}] [expr {$scale * $workload_w * 1e3}]]

set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ------------------------------------------------------------------
#  Outline for the maps
# ------------------------------------------------------------------

proc microns {value} {
    return [format "%.3f" [expr {double($value) / $::units}]]
}

proc box_microns {rect} {
    return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

set outline [open [file join $maps outline.tsv] w]
puts $outline [join [concat die [box_microns [$block getDieArea]]] "\t"]
puts $outline [join [concat core [box_microns [$block getCoreArea]]] "\t"]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $outline [join [concat macro [box_microns [$inst getBBox]] [$inst getName]] "\t"]
    } elseif {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
        puts $outline [join [concat pad [box_microns [$inst getBBox]] [$inst getName]] "\t"]
    }
}
close $outline

# ------------------------------------------------------------------
#  Source points
# ------------------------------------------------------------------

# The solver feeds a net at its block pins when no source file is given.
# Those pins are replaced, in this session only, by one pin on each
# source point, for both rails before the first solve, which builds the
# networks of both. A source file is not used, because the solver moves
# a source that misses the top layer to the nearest top-layer node
# without a word, and the pads' rails lie below TopMetal2.
set rail_layer [$tech findLayer TopMetal1]
foreach {rail pad_master pad_pin} {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        fail "no net $rail"
    }

    # Core supply pads
    set sources {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pad_master} {
            continue
        }
        set iterm [$inst findITerm $pad_pin]
        if {![$inst isPlaced] || $iterm eq "NULL" || [$iterm getNet] eq "NULL" ||
            [[$iterm getNet] getName] ne $rail} {
            fail "$rail: source missing, [$inst getName] is unplaced or its $pad_pin pin is off $rail"
        }
        set rail_shape ""
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            if {[$layer getName] eq "TopMetal1" && min([$rect dx], [$rect dy]) >= 10 * $units} {
                set rail_shape $rect
            }
        }
        if {$rail_shape eq ""} {
            fail "$rail: [$inst getName] has no TopMetal1 rail on $pad_pin"
        }
        lappend sources [list [$inst getName] $rail_shape]
    }
    if {[llength $sources] != $pads_per_rail} {
        fail "$rail: [llength $sources] core supply pads ($pad_master) where the pin-out has $pads_per_rail"
    }

    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [odb::dbBTerm_create $net $rail]
    }
    set listing [open [file join $maps $rail.sources.tsv] w]
    puts $listing "pad\tlayer\tx_um\ty_um"
    foreach source $sources {
        lassign $source pad rect
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $rail_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        $bpin setPlacementStatus FIRM
        set x [microns [$rect xCenter]]
        set y [microns [$rect yCenter]]
        puts $listing "$pad\tTopMetal1\t$x\t$y"
        puts [format "ir drop: %s source %-18s TopMetal1 rail at (%7.2f, %7.2f) um" $rail $pad $x $y]
    }
    close $listing
}

# ------------------------------------------------------------------
#  Rails
# ------------------------------------------------------------------

set failed 0
foreach {rail volts} [list VDD $supply_v VSS 0.0] {

    # Solve. An open grid stops analyze_power_grid (PSM-0069). The debug
    # lines give the resistances and the number of source nodes that the
    # solver used.
    set voltages [file join $maps $rail.voltage.csv]
    set_debug_level PSM resistance 1
    set_debug_level PSM solve 3
    if {[catch {tee -variable report -quiet \
                    [list analyze_power_grid -net $rail -voltage_file $voltages]} message]} {
        fail "$rail: analyze_power_grid stopped: $message"
    }
    set_debug_level PSM resistance 0
    set_debug_level PSM solve 0
    set summary {}
    foreach line [split $report "\n"] {
        if {![string match {\[DEBUG*} $line] && ![regexp {^\s+\S+: \S+ Ohm per|^Layer resistance:} $line]} {
            lappend summary $line
        }
    }
    puts [join $summary "\n"]

    if {[regexp {PSM-007[123]} $report]} {
        fail "$rail: the solver made its own sources"
    }
    if {![regexp {Source nodes: (\d+)} $report -> source_nodes]} {
        fail "$rail: the solver gave no count of source nodes"
    }
    if {$source_nodes < $pads_per_rail} {
        fail "$rail: the solver found $source_nodes source nodes on the $pads_per_rail pads"
    }
    foreach name $grid_layers {
        if {![regexp "\n\\s+$name: (\\S+) Ohm per" $report -> used] ||
            abs($used - [dict get $resistances $name]) > 1e-6 * [dict get $resistances $name]} {
            fail "$rail: the solver did not use the kit's resistance for $name"
        }
    }
    if {![regexp {Worstcase IR drop:\s+(\S+)\s+V} $report -> worst_v] ||
        ![regexp {Average IR drop\s*:\s+(\S+)\s+V} $report -> average_v] ||
        ![regexp {Total power\s+:\s+(\S+)\s+W} $report -> total_w]} {
        fail "$rail: no result from analyze_power_grid"
    }
    if {abs($total_w - $scale * $workload_w) > 0.01 * $scale * $workload_w} {
        fail "$rail: analysed power $total_w W is not $scale times the workload's"
    }
    if {![file exists $voltages]} {
        fail "$rail: no voltage file $voltages"
    }

    # Worst instance pin
    set worst_pin ""
    set csv [open $voltages]
    gets $csv
    while {[gets $csv line] >= 0} {
        lassign [split $line ","] inst_name term layer x y voltage
        set drop [expr {$volts > 0.0 ? $volts - $voltage : $voltage}]
        if {$worst_pin eq "" || $drop > $worst_drop} {
            set worst_drop $drop
            set worst_pin [list $inst_name/$term $x $y]
        }
    }
    close $csv
    if {$worst_pin eq ""} {
        fail "$rail: no instance voltages"
    }
    lassign $worst_pin pin worst_x worst_y

    # Cells around the worst pin, nearest first
    set near {}
    set reach [expr {$neighbourhood * $units}]
    set px [expr {round($worst_x * $units)}]
    set py [expr {round($worst_y * $units)}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set dx [expr {max([$box xMin] - $px, 0, $px - [$box xMax])}]
        set dy [expr {max([$box yMin] - $py, 0, $py - [$box yMax])}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance > $reach} {
            continue
        }
        set name [$inst getName]
        set power [expr {[dict exists $powers $name] ? [dict get $powers $name] : 0.0}]
        lappend near [list $name [[$inst getMaster] getName] [expr {$distance / $units}] $power]
    }
    set near [lsort -real -index 2 $near]

    # Verdict on the worse of the grid's node and the cells' pins
    set worst_mv [expr {max($worst_v, $worst_drop) * 1e3}]
    set verdict pass
    if {$worst_mv > $limit_mv} {
        set verdict FAIL
        set failed 1
    }

    set worst_file [open [file join $maps $rail.worst.tsv] w]
    puts $worst_file "rail\t$rail"
    puts $worst_file [format "worst_mv\t%.3f" $worst_mv]
    puts $worst_file [format "average_mv\t%.3f" [expr {$average_v * 1e3}]]
    puts $worst_file [format "limit_mv\t%.1f" $limit_mv]
    puts $worst_file "verdict\t$verdict"
    puts $worst_file [format "power_mw\t%.3f" [expr {$total_w * 1e3}]]
    puts $worst_file "pin\t$pin\t$worst_x\t$worst_y"
    foreach item $near {
        lassign $item name master distance power
        puts $worst_file [format "near\t%s\t%s\t%.1f\t%.4f" $name $master $distance [expr {$power * 1e3}]]
    }
    close $worst_file

    puts [format "ir drop: %s worst %.2f mV (%.2f%% of %.1f V), average %.2f mV, limit %.1f mV, %s" \
              $rail $worst_mv [expr {0.1 * $worst_mv / $supply_v}] $supply_v \
              [expr {$average_v * 1e3}] $limit_mv $verdict]
    puts [format "ir drop: %s worst pin %s at (%.1f, %.1f) um, %.2f mV" \
              $rail $pin $worst_x $worst_y [expr {$worst_drop * 1e3}]]
    foreach item [lrange [lsort -real -decreasing -index 3 $near] 0 7] {
        lassign $item name master distance power
        puts [format "ir drop: %s   %-44s %-18s %5.1f um %7.3f mW" \
                  $rail $name $master $distance [expr {$power * 1e3}]]
    }
}

if {$failed} {
    puts "ir drop: FAIL"
    exit 1
}
puts "ir drop: PASS"
