# ------------------------------------------------------------------
#  route.mk    ORFS settings of jbe_chip from global routing on
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Global routing
# ------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_report.tcl

# Repair at global routing aims 0.2 ns above zero. Its legalization took
# 0.06 ns back in e3, and detailed routing's detours take more. Hold
# keeps 0.1 ns, since the SRAM data inputs that it mended to 0.05 ns
# missed by up to 0.025 ns on the routed wires of r2.
export SETUP_SLACK_MARGIN    = 0.2
export HOLD_SLACK_MARGIN     = 0.1

# The antenna repair after global routing had not ended after 27
# minutes. Antennas are repaired on the detailed routes instead.
export SKIP_ANTENNA_REPAIR   = 1

# ------------------------------------------------------------------
#  Detailed routing
# ------------------------------------------------------------------

# Each round of antenna repair routes the design again, about ten
# minutes here. One round left 15 nets over the ratio in c3f, and the
# repair stage's rounds took 170 nets to 9, 2 and 0 in c3e.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Plain fill only: the kit's decap cells break M1.b
export FILL_CELLS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
