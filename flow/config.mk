# ------------------------------------------------------------------
#  config.mk    ORFS settings of jbe_chip, by stage
# ------------------------------------------------------------------

export DESIGN_NAME           = jbe_chip
export DESIGN_NICKNAME       = jbe_chip
export PLATFORM              = ihp-sg13g2
export NUM_CORES            ?= 8

FLOW_DIR = $(JBE_ROOT)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# ------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------

export SYNTH_NETLIST_FILES   = $(JBE_NETLIST)
export SDC_FILE              = $(JBE_ROOT)/constraints/jbe_chip.flow.sdc

export ADDITIONAL_LEFS      += $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       += $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# The pads' Liberty functions would let repair use them as buffers
export DONT_USE_CELLS       += sg13g2_IOPad*

# Repair sees the slow and the fast corner together, each with the
# wire capacitance that sign-off extracts for it
export CORNERS               = slow fast
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# ------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------

# Die and core outline, derived from the netlist by flow/size.tcl
include $(JBE_FLOORPLAN)

export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/protect.tcl
export FOOTPRINT_TCL         = $(FLOW_DIR)/pads.tcl
export MAKE_TRACKS           = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL           = $(FLOW_DIR)/rows.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
# Pad connections that reach no ring removed, TopMetal2 spacing held
export POST_PDN_TCL          = $(FLOW_DIR)/pad_straps.tcl

export DONT_BUFFER_PORTS     = 1
export REMOVE_ABC_BUFFERS    = 1

# Every repair_design holds slew and capacitance 20% inside Liberty's
# limits. At the limit itself, o21ai_1 and nor4_2 drove 0.15 pF with
# 2.27 ns slews on the worst path of r2 at global routing (-0.505 ns),
# which repair_timing did not mend, and routed nets only grow.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
export MACRO_PLACE_HALO      = 10 10

# ------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export SKIP_REPORT_METRICS   = 1
export TNS_END_PERCENT       = 100

# The global placer misreads a turned macro's pin positions. With
# MACRO_PIN_CELLS=1 the cells on the state macros' pins are placed beside
# the pins and fixed during global placement only (flow/macro_fence.tcl)
ifeq ($(MACRO_PIN_CELLS),1)
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/macro_fence.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/macro_fence_drop.tcl
endif
# Release 2.0 (SPARE_CELLS=1) places and fixes its spare clusters first
# (flow/spares_place.tcl, flow/spares.tcl); releases 1.1 and 1.2 leave
# the variable unset
ifeq ($(SPARE_CELLS),1)
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/spares_place.tcl
endif
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# The placement optimizer stops with "bad optional access" on this
# floorplan, so legalization alone places the cells.
export ENABLE_DPO            = 0

# ------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------

# Scan stitching and the core_clk trunk run on the placed design, ahead
# of the tree builder. flow/clock_tree.tcl hands the tap nets to it in
# CTS_ARGS, which replaces the cluster and distance settings below.
export PRE_CTS_TCL           = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL          = $(FLOW_DIR)/cts_repair.tcl
export CTS_CLUSTER_SIZE      = 8
export CTS_BUF_DISTANCE      = 100
export SCAN_CHAIN_FILE       = $(RESULTS_DIR)/scan_chains.txt

# Timing repair after the tree runs in flow/cts_repair.tcl, once the
# SDC has been read again with the tree built. SDC_FILE is unset by
# then, so the path goes under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export JBE_SDC               = $(SDC_FILE)
export SETUP_SLACK_MARGIN    = 0.05
export HOLD_SLACK_MARGIN     = 0.05

# ------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------

export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5

# Routing and fill settings stand in a file of their own, so that a
# change to them starts the flow again at global routing
include $(FLOW_DIR)/route.mk
