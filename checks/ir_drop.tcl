# ------------------------------------------------------------------
#  ir_drop.tcl    static IR drop at 1.25 times virus power
# ------------------------------------------------------------------
#
# Run as: IR_DATABASE=DB IR_POWER=TSV IR_MAPS=FOLDER
#         openroad -no_init -no_splash -exit checks/ir_drop.tcl
# IR_POWER is the workload's instance power from checks/power_runs.sh.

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
foreach name {IR_DATABASE IR_POWER} {
    if {![file exists $::env($name)]} {
        fail "missing file $::env($name)"
    }
}
set maps $::env(IR_MAPS)
file mkdir $maps

set supply_v  1.2
set limit_mv  24.0
set scale     1.25

read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------
#  Kit resistances
# ------------------------------------------------------------------

# The flow's set_layer_rc leaves its signal-wire figures in the database,
# with vias at a tenth of the kit's values. The grid is judged with the
# sheet and cut resistances of the kit's technology LEF instead.
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
if {![file exists $tech_lef]} {
    fail "missing file $tech_lef"
}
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
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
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
set instances 0
set workload_w 0.0
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name power
    if {[$block findInst $name] eq "NULL"} {
        fail "instance $name of $::env(IR_POWER) is not in the database"
    }
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
    set workload_w [expr {$workload_w + $power}]
    incr instances
}
close $table
if {$instances == 0 || $workload_w <= 0.0} {
    fail "no instance power in $::env(IR_POWER)"
}
puts [format "ir drop: %d instances, workload %.3f mW, analysed at %.3f mW" \
          $instances [expr {$workload_w * 1e3}] [expr {$scale * $workload_w * 1e3}]]

set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

# save_image opens a hidden window, which needs a display or Qt's
# offscreen platform
if {![info exists ::env(DISPLAY)] && ![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
}

# ------------------------------------------------------------------
#  Rails
# ------------------------------------------------------------------

set failed 0
foreach {rail pad_master pad_pin volts} [list \
    VDD sg13g2_IOPadVdd vdd $supply_v \
    VSS sg13g2_IOPadVss vss 0.0] {

    # Sources on each core supply pad's supply pin. The solver places a
    # source only on TopMetal2 nodes, so the pin's TopMetal2 shapes are
    # listed (the strip at the bond pad and, on VDD pads, the pad rail).
    set sources [file join $maps $rail.vsrc]
    set file [open $sources w]
    set pads 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pad_master} {
            continue
        }
        incr pads
        foreach pair [[$inst findITerm $pad_pin] getGeometries] {
            lassign $pair layer rect
            if {[$layer getName] ne "TopMetal2"} {
                continue
            }
            set side [expr {min([$rect dx], [$rect dy]) / 1000.0}]
            puts $file [format "%.3f,%.3f,%.3f,%.3f" \
                            [expr {[$rect xCenter] / 1000.0}] [expr {[$rect yCenter] / 1000.0}] $side $volts]
        }
    }
    close $file
    if {$pads == 0} {
        fail "no $pad_master pads"
    }

    # Solve. An open grid stops analyze_power_grid (PSM-0069).
    set voltages [file join $maps $rail.voltage.csv]
    if {[catch {tee -variable report -quiet \
                    [list analyze_power_grid -net $rail -vsrc $sources -voltage_file $voltages]} message]} {
        fail "$rail: analyze_power_grid stopped: $message"
    }
    puts $report
    if {![regexp {Worstcase IR drop:\s+(\S+)\s+V} $report -> worst_v] ||
        ![regexp {Total power\s+:\s+(\S+)\s+W} $report -> total_w]} {
        fail "$rail: no result from analyze_power_grid"
    }
    if {abs($total_w - $scale * $workload_w) > 0.01 * $scale * $workload_w} {
        fail "$rail: analysed power $total_w W is not $scale times the workload's"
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

    # Heat map
    gui::set_heatmap IRDrop Net $rail
    gui::set_heatmap IRDrop ShowLegend 1
    save_image -resolution 2 -display_option {{Heat Maps/IR Drop} true} [file join $maps ${rail}_ir.png]

    # Verdict on the worse of the grid's node and the cells' pins
    set worst_mv [expr {max($worst_v, $worst_drop) * 1e3}]
    lassign $worst_pin pin x y
    set verdict pass
    if {$worst_mv > $limit_mv} {
        set verdict FAIL
        set failed 1
    }
    puts [format "ir drop: %s worst %.2f mV (%.2f%% of %.1f V), limit %.1f mV, %s" \
              $rail $worst_mv [expr {0.1 * $worst_mv / $supply_v}] $supply_v $limit_mv $verdict]
    puts [format "ir drop: %s worst pin %s at (%.1f, %.1f) um, %.2f mV" \
              $rail $pin $x $y [expr {$worst_drop * 1e3}]]
}

if {$failed} {
    puts "ir drop: FAIL"
    exit 1
}
puts "ir drop: PASS"
