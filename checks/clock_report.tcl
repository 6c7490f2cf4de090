# ------------------------------------------------------------------
#  clock_report.tcl    clock buffers and their area per clock
# ------------------------------------------------------------------

# Run in openroad with CLOCK_DB, SDC_FILE and SLOW_LIBS set, SPEF_FILE
# optional. A buffer counts for the first clock, by name, that the
# timer propagates to its output. Insertion and skew are measured by
# checks/clock_skew.tcl.

proc fail {message} {
    puts "FAIL clock_report: $message"
    exit 1
}

if {[catch {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(CLOCK_DB)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
        read_spef $::env(SPEF_FILE)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }
} message]} {
    fail $message
}

# ------------------------------------------------------------------
#  Buffers by clock
# ------------------------------------------------------------------

set block [ord::get_db_block]
set count [dict create]
set area  [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_*buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
        continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set clocks [get_property [get_pins [$inst getName]/X] clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    set key [lindex [lsort [lmap clock $clocks {get_full_name $clock}]] 0]
    dict incr count $key
    dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0)
        + [$master getWidth] * [$master getHeight] / double([$block getDefUnits]) ** 2}]
}

# ------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------

puts [format "%-10s %8s %10s" clock buffers "area um2"]
foreach clock [lsort [dict keys $count]] {
    puts [format "%-10s %8d %10.0f" $clock [dict get $count $clock] [dict get $area $clock]]
}
