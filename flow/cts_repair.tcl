# ------------------------------------------------------------------
#  cts_repair.tcl    SRAM clocks, balance and repair after the tree
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  SRAM clock pins and branch balance
# ------------------------------------------------------------------

uplevel #0 [list source $::env(JBE_ROOT)/flow/clock_balance.tcl]

# ------------------------------------------------------------------
#  Constraints with the tree built
# ------------------------------------------------------------------

# Port budgets follow the tree's arrival, so the SDC is read again now.
# Clocks that it creates anew are ideal until propagated.
set ::clock_tree_built 1
read_sdc $::env(JBE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
#  Setup and hold repair
# ------------------------------------------------------------------

# The scan enable reaches every flop since the chains were stitched,
# 4,775 pins on one unbuffered net, so the design is repaired for
# fanout and slew before timing.
global_connect
estimate_parasitics -placement
repair_design_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
