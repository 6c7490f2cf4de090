# ------------------------------------------------------------------
#  report_place.tcl    timing and congestion of the placed chip
# ------------------------------------------------------------------

# Run in openroad with PLACED_DB, REPORT_DIR, SDC_FILE and the Liberty
# lists SLOW_LIBS and FAST_LIBS set.

# ------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------

read_db $::env(PLACED_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
file mkdir $reports

# ------------------------------------------------------------------
#  Timing
# ------------------------------------------------------------------

# Setup is worst at the slow corner and hold at the fast one
report_wns -max -digits 3 > $reports/summary.txt
report_tns -max -digits 3 >> $reports/summary.txt
report_worst_slack -min -digits 3 >> $reports/summary.txt
report_design_area >> $reports/summary.txt

report_checks -corner slow -path_delay max -group_path_count 20 -format end > $reports/setup_ends.txt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} \
    -digits 3 > $reports/setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# ------------------------------------------------------------------
#  Congestion
# ------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $reports/congestion.rpt

puts [exec cat $reports/summary.txt]
