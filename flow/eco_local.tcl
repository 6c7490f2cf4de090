# ------------------------------------------------------------------
#  eco_local.tcl    local repair on the routed database
# ------------------------------------------------------------------

# Run by the flow's own environment (make run RUN_SCRIPT=...), like
# flow/eco.tcl, and writes 6_1_fill.odb. Only the cells that repair
# adds or resizes move, and only their nets are routed again, so a
# handful of misses costs minutes instead of a full reroute.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set spef    $results/5_4_eco.spef

set route_args [list \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $results/maze_eco.log \
    -drc_report_iter_step 5 \
    -verbose 1]

# ------------------------------------------------------------------
#  Procedures
# ------------------------------------------------------------------

# Each corner reads the extraction with its own capacitance unit
proc extract_wires {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::spef
    foreach {corner unit} {slow 1.12 fast 0.88} {
        set copy [file rootname $::spef].$corner.spef
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $unit PF/" $::spef > $copy
        read_spef -corner $corner $copy
    }
}

proc report_state {label} {
    sta::max_fanout_check_slack
    puts [format "eco %-8s setup %8.3f ns  hold %8.3f ns  slew %5d  cap %5d  fanout %5d" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

# ------------------------------------------------------------------
#  Routed state
# ------------------------------------------------------------------

extract_wires
report_state routed
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ------------------------------------------------------------------
#  Repair on the extracted wires
# ------------------------------------------------------------------

# With extracted parasitics the resizer sizes but inserts no buffer on
# a routed net (RSZ-0075), and hold buffers go in as usual.
remove_fillers
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# ------------------------------------------------------------------
#  Legalization of the changed cells
# ------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------
#  Routing of the touched nets
# ------------------------------------------------------------------

global_route -start_incremental
set nets {}
foreach inst $changed {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
}

# The router reads back the wires that join SRAM and pad pins at an
# angle and stops on them (DRT-1010), so those nets are routed again
# too.
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $nets $net] >= 0} continue
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {[$master isBlock] || [$master isPad]} {
            lappend nets $net
            break
        }
    }
}
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $nets] nets routed again"
global_route -end_incremental
detailed_route {*}$route_args

for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# Extraction drops the router's patches, so the database is written first
write_db $results/6_1_fill.odb
file copy -force $results/5_route.sdc $results/6_1_fill.sdc

extract_wires
report_state repaired
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
