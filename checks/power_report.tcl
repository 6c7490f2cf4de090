# ------------------------------------------------------------------
#  power_report.tcl    power of one bench run at the typical corner
# ------------------------------------------------------------------

foreach name {POWER_DB POWER_SAIF POWER_RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power report: $name is not set"
        exit 1
    }
}

# ------------------------------------------------------------------
#  Libraries and design
# ------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(POWER_DB)
read_sdc constraints/jbe_chip.func.sdc

# ------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------------
#  Activity
# ------------------------------------------------------------------

read_saif -scope power_tb/bench/dut $::env(POWER_SAIF)

# The annotation report counts a pin once for each entry that reaches it,
# so its totals can pass the pin count. The list of pins left without
# activity is counted instead.
tee -variable annotation -quiet {report_activity_annotation -report_unannotated}
if {![regexp {saif\s+(\d+)} $annotation -> entries] || $entries == 0} {
    puts "power report: no activity annotated"
    exit 1
}
set unannotated 0
set listed 0
foreach line [split $annotation "\n"] {
    if {[string match "Unannotated pins:*" $line]} {
        set listed 1
    } elseif {$listed && [string trim $line] ne ""} {
        incr unannotated
    }
}
set pins 0
foreach pin [get_pins */*] {
    if {[get_property $pin direction] in {input output bidirect}} {
        incr pins
    }
}
set annotated [expr {$pins - $unannotated}]

# ------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------

report_power

# design_power gives internal, switching, leakage and total for the
# groups total, sequential, combinational, clock, macro and pad
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
if {[llength $groups] != 24} {
    puts "power report: design power not understood: $groups"
    exit 1
}
lassign [lrange $groups 0 3] internal switching leakage total
set macro [lindex $groups 19]
lassign [lrange $groups 20 23] pad_internal pad_switching pad_leakage pad_total

set result [open $::env(POWER_RESULT) w]
puts $result [format "core_mw %.4f" [expr {($total - $pad_total) * 1e3}]]
puts $result [format "internal_mw %.4f" [expr {($internal - $pad_internal) * 1e3}]]
puts $result [format "switching_mw %.4f" [expr {($switching - $pad_switching) * 1e3}]]
puts $result [format "leakage_mw %.6f" [expr {($leakage - $pad_leakage) * 1e3}]]
puts $result [format "macro_mw %.4f" [expr {$macro * 1e3}]]
puts $result [format "pad_mw %.4f" [expr {$pad_total * 1e3}]]
puts $result "annotated $annotated"
puts $result "unannotated $unannotated"
puts $result "parasitics $parasitics"
close $result

# ------------------------------------------------------------------
#  Instance power
# ------------------------------------------------------------------

# One line an instance in watts, pads left out, for the IR-drop check
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    set table [open $::env(POWER_INSTANCES) w]
    puts $table "instance\tpower_w"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isPad]} {
            continue
        }
        set sta_inst [sta::find_instance [$inst getName]]
        if {$sta_inst eq "NULL" || $sta_inst eq ""} {
            continue
        }
        set power [lindex [sta::instance_power $sta_inst $scene] 3]
        if {$power > 0.0} {
            puts $table [format "%s\t%.6e" [$inst getName] $power]
        }
    }
    close $table
}
