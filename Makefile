# ------------------------------------------------------------------
#  Makefile    synthesis, layout and checks of jbe_chip
# ------------------------------------------------------------------

DESIGN     := jbe_chip
ROOT       := $(CURDIR)
BUILD      ?= build/$(DESIGN)
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
NUM_CORES  ?= 8
export NUM_CORES

# Delay cells for the clock balance at the gates, by name and delay
# (flow/clock_balance.tcl); empty takes sg13g2_buf_2 alone
BALANCE_DELAY_CELLS ?=
export BALANCE_DELAY_CELLS

# 1 pads the ungated byte clock leaves up to the gated byte branches
BALANCE_BYTE_LEAVES ?= 0
export BALANCE_BYTE_LEAVES

# 1 lets any movable cell, not only the tree's and the repairs' cells,
# leave a 40 um bin over 84% after the tree and at global routing
# (release 2.0, whose spare clusters take part of some bins)
SPREAD_ALL_CELLS ?=
export SPREAD_ALL_CELLS

# Reach in um of the global-route stage's spread of its repair cells
# (flow/grt_report.tcl); empty keeps 28 (release 2.0.1 gives 25)
SPREAD_REACH ?=
export SPREAD_REACH

# 1 moves the tree's cells out of crowded bins before the clock balance
# instead of after it, and keeps clock cells out of the later spreads
# of any cell (flow/cts_repair.tcl, release 2.0.1)
SPREAD_BEFORE_BALANCE ?=
export SPREAD_BEFORE_BALANCE

# What the clock taps are padded up to (flow/clock_balance.tcl): the
# latest core_clk register (registers, releases 1.1 and 1.2) or the
# latest tap (taps, release 2.0)
BALANCE_TAP_TARGET ?= registers
export BALANCE_TAP_TARGET

# rehang hangs the clock gates again after the taps are padded, with a
# byte gate buffer beside each lane's byte gates (flow/clock_balance.tcl,
# release 2.0.1); empty keeps the former order
BALANCE_GATES ?=
export BALANCE_GATES

# Gap in um between neighbouring north row buffers (flow/macros.tcl,
# release 2.2); empty keeps two halos (20 um)
NORTH_ROW_GAP ?=
export NORTH_ROW_GAP

# "N Y": every Nth row of the north channel from Y um kept free during
# global placement (flow/macro_fence.tcl, release 2.2); empty keeps none
NORTH_KEEP_ROWS ?=
export NORTH_KEEP_ROWS

# 1 puts a buffer beside the test clock mux that drives the mux's loads
# (flow/clock_tree.tcl, release 2.2); empty leaves them on the mux
BYTE_MUX_BUFFER ?=
export BYTE_MUX_BUFFER

# 1 places the cells on the state macros' pins beside the pins and fixes
# them for global placement (flow/macro_fence.tcl), which the global
# placer needs since it misreads a turned macro's pins
MACRO_PIN_CELLS ?= 1
export MACRO_PIN_CELLS

# 1 moves the cells that the tree and global-route stages add out of
# 40 um bins over 78% and 84% (flow/spread.tcl)
SPREAD_BINS ?= 1
export SPREAD_BINS

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

NETLIST    := $(BUILD)/synth.v
ORFS_WORK  := $(ROOT)/$(BUILD)/orfs
ORFS_OUT   := $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/base
FLOORPLAN  := $(BUILD)/floorplan.odb
PLACED     := $(BUILD)/placed.odb


.PHONY: all synth floorplan place cts grt route eco final gds signoff checks timing report picture picture-routed eco-picture early fpcheck bist-compare pad-straps-bad-input tm2-wide-test clean \
    eco-src eco-synth eco-patch eco-route eco-final eco-gds eco-checks eco-handoff eco-xor rebuild-check margins margins-record signoff-base \
    signoff-eco handoff base-handoff v2-src v2-outputs v2-signoff v2-checks v2-spares v2-margins v2-handoff v2-picture \
    v2-spare-trial v2-spare-sites v2-sites v21-src v21-synth v21-patch v21-route v21-final v21-outputs \
    v21-own-checks v21-checks v21-signoff v21-gatesim v21-handoff v21-picture v21-drivers
all: place

# ------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------

SYNTH_ENV := \
    DESIGN_NAME=$(DESIGN) \
    SYNTH_NETLIST=$(NETLIST) \
    SYNTH_REPORTS=$(BUILD)/synth \
    RTL_FILES="$(RTL_FILES)" \
    SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
    SYNTH_KEEP_MODULES="jbe_lane*" \
    SYNTH_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)" \
    SYNTH_DONT_USE="sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2" \
    CLOCK_GATE_MIN_FLOPS=8 \
    LATCH_MAP_FILE=$(PLATFORM_DIR)/cells_latch.v \
    ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_area.script \
    ABC_CLOCK_PERIOD_IN_PS=7299 \
    ABC_DRIVER_CELL=sg13g2_buf_4 \
    ABC_LOAD_IN_FF=6 \
    TMPDIR=/tmp

# Top-level parameter overrides (NAME=VALUE) for trial runs
SYNTH_PARAMETERS ?=

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) flow/synth.tcl
	mkdir -p $(BUILD)
	$(SYNTH_ENV) yosys -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || (tail -30 $(BUILD)/synth.log; false)
	grep -A60 "=== $(DESIGN) ===" $(BUILD)/synth/synth_stat.txt | grep -E "cells|Chip area" | head -3

# ------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------

# OUTLINE_FIXED names a recorded outline that the layout takes as it
# stands (release 2.0: flow/outline_rel10.mk); empty sizes the core from
# the netlist (flow/size.tcl)
OUTLINE_FIXED ?=
ifeq ($(OUTLINE_FIXED),)
OUTLINE := $(BUILD)/outline.mk
else
OUTLINE := $(OUTLINE_FIXED)
endif

# SPARE_CELLS=1 places release 2.0's spare clusters ahead of global
# placement (flow/spares_place.tcl); releases 1.1 and 1.2 leave it empty
SPARE_CELLS ?=
export SPARE_CELLS

# SPARE_SITES names the committed corner list that flow/spares.tcl reads
# (release 2.0.1); empty lets it choose the corners itself (release 2.0)
SPARE_SITES ?=
export SPARE_SITES

SIZE_ENV := \
    SIZE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(PLATFORM_DIR)/lef/sg13g2_io.lef $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)" \
    SIZE_NETLIST=$(NETLIST) \
    SIZE_OUT=$(OUTLINE) \
    SIZE_RECORD=$(BUILD)/outline.txt \
    CORE_CELL_UTILIZATION=0.53 \
    MACRO_HALO=10 \
    SPINE_GAP=5 \
    CHANNEL=60 \
    PADS_PER_SIDE=17 \
    PAD_GAP=4 \
    RING_SPACE=60

ifeq ($(OUTLINE_FIXED),)
$(OUTLINE): $(NETLIST) flow/size.tcl
	$(SIZE_ENV) openroad -no_init -no_splash -exit flow/size.tcl > $(BUILD)/size.log 2>&1 || (tail $(BUILD)/size.log; false)
	cat $(BUILD)/outline.txt
endif

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/config.mk \
    WORK_HOME=$(ORFS_WORK) \
    JBE_ROOT=$(ROOT) \
    JBE_NETLIST=$(ROOT)/$(NETLIST) \
    JBE_FLOORPLAN=$(ROOT)/$(OUTLINE)

# Each stage starts again when its own scripts change. A change to the
# settings or the constraints starts the layout afresh.
FLOORPLAN_SOURCES := flow/config.mk flow/protect.tcl flow/pads.tcl flow/tracks.tcl \
    flow/scan.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/pad_straps.tcl flow/fastroute.tcl flow/set_rc.tcl \
    $(wildcard constraints/*.sdc)
PLACE_SOURCES := flow/place_repair.tcl flow/macro_fence.tcl flow/macro_edge.tcl flow/macro_fence_drop.tcl \
    $(if $(SPARE_CELLS),flow/spares_place.tcl flow/spares.tcl $(SPARE_SITES))
CTS_SOURCES   := flow/cts_prepare.tcl flow/scan_chains.tcl flow/clock_tree.tcl \
    flow/clock_balance.tcl flow/cts_repair.tcl flow/spread.tcl
GRT_SOURCES   := flow/route.mk flow/global_route.tcl flow/grt_report.tcl flow/spread.tcl
ECO_SOURCES   := flow/eco.tcl flow/eco_rounds.sh flow/hold_fast.tcl flow/eco_local.tcl
FINAL_SOURCES := flow/names.tcl flow/port_pins.tcl
GDS_SOURCES   := flow/chip_finish.py

CTS_DB     := $(BUILD)/cts.odb
GRT_DB     := $(BUILD)/global_route.odb
ROUTED     := $(BUILD)/routed.odb
ECO_DB     := $(BUILD)/eco.odb
FINAL      := $(BUILD)/final.odb
FINAL_V    := $(BUILD)/final.v
CHAINS     := $(BUILD)/scan_chains.txt
GDS        := $(BUILD)/$(DESIGN).gds

$(FLOORPLAN): $(OUTLINE) $(FLOORPLAN_SOURCES) $(NETLIST)
	rm -rf $(ORFS_WORK)
	$(ORFS) floorplan
	cp $(ORFS_OUT)/2_floorplan.odb $@

$(PLACED): $(FLOORPLAN) $(PLACE_SOURCES)
	$(ORFS) do-place
	cp $(ORFS_OUT)/3_place.odb $@

# The tree stage's hold is repaired again at the fast corner alone
# (flow/hold_fast.tcl), where the holds that the flow's SDC cuts are
# timed. Global routing reads the repaired 4_cts.odb.
$(CTS_DB): $(PLACED) $(CTS_SOURCES) flow/hold_fast.tcl
	$(ORFS) do-cts
	cp $(ORFS_OUT)/scan_chains.txt $(CHAINS)
	HOLD_DB=$(ORFS_OUT)/4_1_cts.odb HOLD_OUTPUT=$(ORFS_OUT)/4_2_hold_fast.odb HOLD_MARGIN=0.05 \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/hold_fast.tcl RUN_LOG_NAME_STEM=4_2_hold_fast
	cp $(ORFS_OUT)/4_2_hold_fast.odb $(ORFS_OUT)/4_cts.odb
	cp $(ORFS_OUT)/4_cts.odb $@

$(CHAINS): $(CTS_DB)

$(GRT_DB): $(CTS_DB) $(GRT_SOURCES)
	$(ORFS) do-grt
	cp $(ORFS_OUT)/5_1_grt.odb $@

$(ROUTED): $(GRT_DB)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_OUT)/5_route.odb $@

# Repair on the routed database with extracted wires, in rounds until
# nothing that sign-off judges is over (flow/eco_rounds.sh), at most
# ECO_ROUNDS of them. A miss after the last round stops the flow, and
# no database is written. ECO_ROUNDS=0 takes the routed database
# unchanged. The default mode (flow/eco.tcl) routes every net again.
# ECO_MODE=local (flow/eco_local.tcl) is one session that moves only
# the cells that it changes and routes only their nets again, but its
# router stops on SRAM and pad nets (runs/closure.rst).
ECO_ROUNDS ?= 3
ECO_MODE   ?= reroute

# ECO_ACCEPT=<reason> takes the best round on to the final stages with
# its misses and records it in $(BUILD)/eco_accept.txt. It is for use
# only after three different attempts have failed, with the miss
# listed in signoff/pending.
ECO_ACCEPT ?=

# HOLD_EXTRACTED=1 repairs each round's fast-corner hold on the
# extraction of the round's routed input instead of placement
# estimates (flow/hold_fast.tcl)
HOLD_EXTRACTED ?= 1
export HOLD_EXTRACTED

$(ECO_DB): $(ROUTED) $(ECO_SOURCES)
	rm -f $@ $(BUILD)/eco_accept.txt
ifeq ($(ECO_ROUNDS),0)
	cp $(ROUTED) $@
else ifeq ($(ECO_MODE),local)
	rm -f $(ORFS_OUT)/6_1_fill.odb
	cp $(ROUTED) $(ORFS_OUT)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_local.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(ORFS_OUT)/6_1_fill.odb $@
else
	cp $(ROUTED) $(ORFS_OUT)/5_route.odb
	ECO_ORFS="$(ORFS)" ECO_RESULTS=$(ORFS_OUT) ECO_LOGS=$(ORFS_WORK)/logs/ihp-sg13g2/$(DESIGN)/base \
	    ECO_ROUNDS=$(ECO_ROUNDS) ECO_TARGET=$@ ECO_RECORD=$(BUILD)/eco_accept.txt \
	    ECO_ACCEPT="$(ECO_ACCEPT)" flow/eco_rounds.sh
endif

# The final report extracts parasitics and writes the netlist. Its GDS
# is the flow's merge of cells and macros, before seal ring and fill.
$(FINAL): $(ECO_DB) $(FINAL_SOURCES)
	cp $(ECO_DB) $(ORFS_OUT)/6_1_fill.odb
	cp $(ORFS_OUT)/5_route.sdc $(ORFS_OUT)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report do-gds PRE_FINAL_REPORT_TCL=$(ROOT)/flow/names.tcl
	cp $(ORFS_OUT)/6_final.v $(FINAL_V)
	cp $(ORFS_OUT)/6_final.odb $@

$(FINAL_V): $(FINAL)

floorplan: $(FLOORPLAN)

place: $(PLACED)

cts: $(CTS_DB)

grt: $(GRT_DB)

route: $(ROUTED)

eco: $(ECO_DB)

final: $(FINAL)

# ------------------------------------------------------------------
#  GDS
# ------------------------------------------------------------------

# The flow's GDS gets the seal ring on the die edge and the kit's metal
# fill, both in the design's top cell.
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(GDS): $(FINAL) $(GDS_SOURCES)
	$(KLAYOUT_KIT) klayout -e -n sg13g2 -zz -r flow/chip_finish.py \
	    -rd die=$$(awk '/DIE_AREA/ {print $$6}' $(OUTLINE)) -rd output=$@ \
	    $(ORFS_OUT)/6_final.gds > $(BUILD)/chip_finish.log 2>&1 || (tail $(BUILD)/chip_finish.log; false)

gds: $(GDS)


SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

REPORT_ENV := \
    PLACED_DB=$(PLACED) \
    REPORT_DIR=$(BUILD)/reports \
    SDC_FILE=constraints/$(DESIGN).func.sdc \
    PLATFORM_DIR=$(PLATFORM_DIR) \
    FASTROUTE_TCL=flow/fastroute.tcl \
    SLOW_LIBS="$(SLOW_LIBS)" \
    FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
               $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)"

report: $(PLACED)
	$(REPORT_ENV) openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/report_place.tcl \
	    > $(BUILD)/report.log 2>&1 || (tail -20 $(BUILD)/report.log; false)
	cat $(BUILD)/reports/summary.txt

PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
    $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)

picture: $(PLACED)
	echo "read_db $(PLACED); write_def $(BUILD)/placed.def" > $(BUILD)/write_def.tcl
	openroad -no_init -no_splash -exit $(BUILD)/write_def.tcl > /dev/null
	klayout -zz -r flow/picture.py -rd def=$(BUILD)/placed.def -rd png=runs/$(DESIGN)_placed.png \
	    -rd size=1200 -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp -rd lefs="$(PICTURE_LEFS)"

picture-routed: $(FINAL)
	klayout -zz -r flow/picture.py -rd def=$(ORFS_OUT)/6_final.def -rd png=runs/$(DESIGN)_routed.png \
	    -rd size=1200 -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp -rd lefs="$(PICTURE_LEFS)"

# ------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------

early: $(PLACED)
	signoff run signoff/$(DESIGN).toml --early $(PLACED)

# Worst 40 um bin and largest legalization move of each stage named in
# FPCHECK_STAGES. CI stops at placement; make signoff checks all three.
DENSITY_place  := place=$(PLACED):$(ORFS_OUT)/3_3_place_gp.odb
DENSITY_cts    := cts=$(CTS_DB):$(PLACED)
DENSITY_grt    := grt=$(GRT_DB):$(CTS_DB)
FPCHECK_STAGES ?= place
FPCHECK_DBS    := $(PLACED) $(if $(filter cts,$(FPCHECK_STAGES)),$(CTS_DB)) $(if $(filter grt,$(FPCHECK_STAGES)),$(GRT_DB))

fpcheck: $(FPCHECK_DBS)
	FLOORPLAN_DB=$(FLOORPLAN) PLACED_DB=$(PLACED) FLOW_CONFIG=flow/config.mk \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/check_floorplan.tcl
	openroad -python -no_splash -exit flow/check_density.py $(foreach s,$(FPCHECK_STAGES),$(DENSITY_$(s)))

# The PDN stage's TopMetal2 step (flow/pad_straps.tcl) stops on a grid
# with a pair under the spacing beside a wide line
# (flow/pad_straps_bad_input.tcl), and the own deck checks/tm2_wide.drc
# marks the cases that break that spacing and no other
# (checks/tm2_wide_test.py)
pad-straps-bad-input: $(FLOORPLAN)
	IN_DB=$(FLOORPLAN) openroad -no_init -no_splash -exit flow/pad_straps_bad_input.tcl

tm2-wide-test:
	python3 checks/tm2_wide_test.py $(BUILD)/tm2_wide_test

# Each lane's BIST state compare beside its macro (checks/bist_compare.tcl),
# on the placed database or BIST_COMPARE_DB
BIST_COMPARE_DB ?= $(PLACED)
bist-compare: $(BIST_COMPARE_DB)
	DB=$(BIST_COMPARE_DB) openroad -no_init -no_splash -exit checks/bist_compare.tcl

# The flow's own timing of the final database on its extracted wires,
# one mode and corner a session, to set beside the sign-off slack
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
TIMING_MODES   := func shift bist
TIMING_CORNERS := slow typ fast
TIMING_DIR     := $(BUILD)/reports/timing

# $(1) database, $(2) its final report folder (SPEF), $(3) report folder
TIMING_LOOP = \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    case $$corner in slow) libs="$(SLOW_LIBS)";; typ) libs="$(TYP_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	    TIMING_DB=$(1) SPEF_FILE=$(2)/6_final.spef SDC_FILE=constraints/$(DESIGN).$$mode.sdc \
	        MODE=$$mode CORNER=$$corner LIBS="$$libs" \
	        openroad -no_init -no_splash -threads $(NUM_CORES) -exit checks/routed_timing.tcl \
	        > $(3)/$$mode.$$corner.txt 2>&1 || status=1; \
	    grep -h "^routed timing\|^FAIL" $(3)/$$mode.$$corner.txt || status=1; \
	done; done

timing: $(FINAL)
	mkdir -p $(TIMING_DIR)
	status=0; $(call TIMING_LOOP,$(FINAL),$(ORFS_OUT),$(TIMING_DIR)); exit $$status

# ------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------

# The sign-off command and the project's own checks on the final
# netlist and database. Every check runs, and any failure fails.
IR_RUN ?= $(notdir $(BUILD))

# Routed delays for the scan simulation, one corner a session
SDF_SLOW := $(BUILD)/final_slow.sdf
SDF_FAST := $(BUILD)/final_fast.sdf

$(SDF_SLOW): $(FINAL) checks/sdf_write.tcl
	SDF_DATABASE=$(FINAL) SDF_LIBS="$(SLOW_LIBS)" SDF_FILE=$@ \
	    openroad -no_init -no_splash -exit checks/sdf_write.tcl > $(BUILD)/sdf_slow.log 2>&1 || (tail $(BUILD)/sdf_slow.log; false)

$(SDF_FAST): $(FINAL) checks/sdf_write.tcl
	SDF_DATABASE=$(FINAL) SDF_LIBS="$(FAST_LIBS)" SDF_FILE=$@ \
	    openroad -no_init -no_splash -exit checks/sdf_write.tcl > $(BUILD)/sdf_fast.log 2>&1 || (tail $(BUILD)/sdf_fast.log; false)

# SIGNOFF_ARGS takes --record for a run whose figures go to runs/
SIGNOFF_ARGS ?=

# The project's own checks on the final netlist and database
# The exception check compares each endpoint's worst slack before and
# after the exceptions to 1e-6 ns, so it runs on one thread: on eight,
# the timer's path search returned a path 27 fs short of the worst at one
# endpoint in shift (constraints/exceptions.rst, section 4).
#
# CHECKS runs them on one layout: $(1) database, $(2) netlist, $(3) scan
# chains, $(4) and $(5) slow and fast SDF, $(6) its final report folder
# (SPEF and DEF), $(7) report folder, $(8) density stages, $(9) IR run
# name. The BIST compare is one of them (the targets table lists it).
CHECKS = \
	mkdir -p $(7)/reports $(7)/reports/timing; \
	status=0; \
	checks/four_state.sh $(2) || status=1; \
	FLOORPLAN_DB=$(FLOORPLAN) PLACED_DB=$(1) FLOW_CONFIG=flow/config.mk \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/check_floorplan.tcl || status=1; \
	openroad -python -no_splash -exit flow/check_density.py $(8) || status=1; \
	python3 checks/route_layers.py $(6)/6_final.def || status=1; \
	checks/scan_shift.sh $(2) $(3) $(4) $(5) $(7)/scan_shift || status=1; \
	checks/bist_sim.sh $(2) $(7)/bist_sim || status=1; \
	DB=$(1) openroad -no_init -no_splash -exit checks/bist_compare.tcl || status=1; \
	CLOCK_DB=$(1) SPEF_FILE=$(6)/6_final.spef SDC_FILE=constraints/$(DESIGN).func.sdc SLOW_LIBS="$(SLOW_LIBS)" \
	    REPORT_FILE=$(7)/reports/clock_skew.txt \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit checks/clock_skew.tcl || status=1; \
	for mode in func shift bist; do \
	    DATABASE=$(1) SPEF_FILE=$(6)/6_final.spef SDC_FILE=constraints/$(DESIGN).$$mode.sdc \
	        SLOW_LIBS="$(SLOW_LIBS)" REPORT_FILE=$(7)/reports/exceptions_$$mode.txt \
	        openroad -no_init -no_splash -threads 1 -exit checks/exceptions.tcl || status=1; \
	done; \
	$(call TIMING_LOOP,$(1),$(6),$(7)/reports/timing); \
	POWER_BUILD=$(7)/power checks/power_runs.sh $(2) $(1) $(6)/6_final.spef || status=1; \
	IR_DATABASE=$(1) IR_POWER=$(7)/power/workload_instances.tsv IR_MAPS=$(7)/ir \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit checks/ir_drop.tcl || status=1; \
	python3 checks/ir_map.py $(7)/ir $(9) || status=1

checks: $(GDS) $(FINAL_V) $(CHAINS) $(SDF_SLOW) $(SDF_FAST)
	$(call CHECKS,$(FINAL),$(FINAL_V),$(CHAINS),$(SDF_SLOW),$(SDF_FAST),$(ORFS_OUT),$(BUILD),$(DENSITY_place) $(DENSITY_cts) $(DENSITY_grt),$(IR_RUN)); \
	exit $$status

# ------------------------------------------------------------------
#  Release 1.2: page-start event as an ECO on release 1.1's layout
# ------------------------------------------------------------------

# The patches go onto a copy of rtl/ and tb/ in the ECO's build folder,
# which also holds the copy's design description for sign-off
ECO_DESIGN  := $(DESIGN)_eco
ECO_BUILD   ?= build/$(ECO_DESIGN)
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_JSON    := $(ECO_BUILD)/design.json
ECO_NETLIST := $(ECO_BUILD)/synth.v

$(ECO_JSON): design.json eco/design.py eco/common_toml.py signoff/jbe_chip.toml signoff/jbe_chip.common.toml \
        $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*)
	python3 eco/common_toml.py --check
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	python3 eco/design.py design.json $(ECO_SRC) > $@

eco-src: $(ECO_JSON)

# The patched RTL through the same synthesis, for equivalence
# (eco/synth_names.py gives its unnamed registers release 1.1's names,
# by which equivalence pairs them)
ECO_SYNTH_RAW := $(ECO_BUILD)/synth_numbered.v
$(ECO_NETLIST): $(ECO_JSON) flow/synth.tcl eco/synth_names.py $(NETLIST)
	$(MAKE) --no-print-directory $(ECO_SYNTH_RAW) BUILD=$(ECO_BUILD) NETLIST=$(ECO_SYNTH_RAW) \
	    RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | tr '\n' ' ')" ECO_NETLIST=none
	python3 eco/synth_names.py $(NETLIST) $(ECO_SYNTH_RAW) $@

eco-synth: $(ECO_NETLIST)

# ------------------------------------------------------------------
#  The ECO on release 1.1's final database
# ------------------------------------------------------------------

ECO_ORFS_WORK := $(ROOT)/$(ECO_BUILD)/orfs
ECO_ORFS_OUT  := $(ECO_ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/base
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/config.mk \
    WORK_HOME=$(ECO_ORFS_WORK) \
    JBE_ROOT=$(ROOT) \
    JBE_NETLIST=$(ROOT)/$(NETLIST) \
    JBE_FLOORPLAN=$(ROOT)/$(OUTLINE)

ECO_PATCHED     := $(ECO_BUILD)/patched.odb
ECO_CELL_LIST   := $(ECO_BUILD)/eco_cells.txt
ECO_NET_LIST    := $(ECO_BUILD)/eco_nets.txt
ECO_CHAINS      := $(ECO_BUILD)/scan_chains.txt
ECO_ROUTED_DEF  := $(ECO_BUILD)/eco_routed.def
ECO_ROUTED      := $(ECO_BUILD)/routed.odb
ECO_FINAL       := $(ECO_BUILD)/final.odb
ECO_FINAL_V     := $(ECO_BUILD)/final.v
ECO_GDS         := $(ECO_BUILD)/$(DESIGN).gds
ECO_SDF_SLOW    := $(ECO_BUILD)/final_slow.sdf
ECO_SDF_FAST    := $(ECO_BUILD)/final_fast.sdf
ECO_ROUTE_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
    $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)

# The netlist change by addition only, placed in free sites beside its
# fan-in with every start cell locked (eco/page_taken.tcl)
$(ECO_PATCHED) $(ECO_CELL_LIST) $(ECO_NET_LIST) $(ECO_CHAINS) &: $(FINAL) $(CHAINS) eco/page_taken.tcl
	mkdir -p $(ECO_BUILD)
	ECO_START=$(FINAL) ECO_CHAINS_IN=$(CHAINS) ECO_CHAINS_OUT=$(ECO_CHAINS) ECO_CELLS=$(ECO_CELL_LIST) \
	    ECO_NETS=$(ECO_NET_LIST) ECO_PATCHED_DB=$(ECO_PATCHED).tmp ECO_DEF=$(ECO_BUILD)/patched.def \
	    openroad -no_init -no_splash -exit eco/page_taken.tcl > $(ECO_BUILD)/page_taken.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/page_taken.log; false)
	grep "^page_taken:" $(ECO_BUILD)/page_taken.log | tail -3
	mv $(ECO_PATCHED).tmp $(ECO_PATCHED)

# Only the new and changed nets are routed, in a scratch session from
# the patched DEF that holds every other net as special wiring
# (eco/route_held.py); their wiring then goes into the patched database,
# the design rules are checked around it and fill comes back
# (eco/splice.py). Neither writes its output unless it ends clean.
$(ECO_ROUTED_DEF): $(ECO_PATCHED) eco/route_held.py eco/def_wiring.py
	mkdir -p $(ECO_BUILD)/reports
	ECO_LEFS="$(ECO_ROUTE_LEFS)" ECO_DEF=$(ECO_BUILD)/patched.def ECO_NETS=$(ECO_NET_LIST) \
	    ECO_CELLS=$(ECO_CELL_LIST) ECO_REPORTS=$(ECO_BUILD)/reports ECO_ROUTED_DEF=$@.tmp \
	    openroad -python -no_splash -exit eco/route_held.py > $(ECO_BUILD)/route_held.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/route_held.log; false)
	grep "^route_held:" $(ECO_BUILD)/route_held.log | tail -4
	mv $@.tmp $@

# The fill is release 1.1's: the same plain fill cells, in the order of
# flow/route.mk, and the splice fails unless every fill cell that differs
# from release 1.1's final database lies in a row of a new cell.
ECO_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS *= *//p' flow/route.mk)

$(ECO_ROUTED): $(ECO_ROUTED_DEF) eco/splice.py eco/def_wiring.py flow/route.mk $(FINAL)
	test -n "$(ECO_FILL_CELLS)" || (echo "splice: no FILL_CELLS in flow/route.mk"; false)
	ECO_PATCHED_DB=$(ECO_PATCHED) ECO_ROUTED_DEF=$(ECO_ROUTED_DEF) ECO_CELLS=$(ECO_CELL_LIST) \
	    ECO_ROUTED_NETS=$(ECO_NET_LIST) ECO_DRC_REPORT=$(ECO_BUILD)/reports/eco_drc.rpt \
	    ECO_START_DB=$(FINAL) FILL_CELLS="$(ECO_FILL_CELLS)" ECO_ROUTED_DB=$@.tmp \
	    openroad -python -no_splash -exit eco/splice.py > $(ECO_BUILD)/splice.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/splice.log; false)
	grep "^splice:" $(ECO_BUILD)/splice.log
	mv $@.tmp $@

# The final report and the flow's GDS of the ECO, in a work folder of
# its own, with release 1.1's constraints of the routed stage
$(ECO_FINAL): $(ECO_ROUTED) $(FINAL) $(FINAL_SOURCES)
	mkdir -p $(ECO_ORFS_OUT)
	cp $(ECO_ROUTED) $(ECO_ORFS_OUT)/6_1_fill.odb
	cp $(ORFS_OUT)/5_route.sdc $(ECO_ORFS_OUT)/5_route.sdc
	cp $(ORFS_OUT)/5_route.sdc $(ECO_ORFS_OUT)/6_1_fill.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds PRE_FINAL_REPORT_TCL=$(ROOT)/flow/names.tcl
	cp $(ECO_ORFS_OUT)/6_final.v $(ECO_FINAL_V)
	cp $(ECO_ORFS_OUT)/6_final.odb $@

$(ECO_FINAL_V): $(ECO_FINAL)

$(ECO_GDS): $(ECO_FINAL) $(GDS_SOURCES)
	$(KLAYOUT_KIT) klayout -e -n sg13g2 -zz -r flow/chip_finish.py \
	    -rd die=$$(awk '/DIE_AREA/ {print $$6}' $(OUTLINE)) -rd output=$@ \
	    $(ECO_ORFS_OUT)/6_final.gds > $(ECO_BUILD)/chip_finish.log 2>&1 || (tail $(ECO_BUILD)/chip_finish.log; false)

$(ECO_SDF_SLOW): $(ECO_FINAL) checks/sdf_write.tcl
	SDF_DATABASE=$(ECO_FINAL) SDF_LIBS="$(SLOW_LIBS)" SDF_FILE=$@ \
	    openroad -no_init -no_splash -exit checks/sdf_write.tcl > $(ECO_BUILD)/sdf_slow.log 2>&1 || (tail $(ECO_BUILD)/sdf_slow.log; false)

$(ECO_SDF_FAST): $(ECO_FINAL) checks/sdf_write.tcl
	SDF_DATABASE=$(ECO_FINAL) SDF_LIBS="$(FAST_LIBS)" SDF_FILE=$@ \
	    openroad -no_init -no_splash -exit checks/sdf_write.tcl > $(ECO_BUILD)/sdf_fast.log 2>&1 || (tail $(ECO_BUILD)/sdf_fast.log; false)

eco-patch: $(ECO_PATCHED)
eco-route: $(ECO_ROUTED)
eco-final: $(ECO_FINAL)
eco-gds: $(ECO_GDS)

ECO_OUTPUTS := $(ECO_GDS) $(ECO_FINAL_V) $(ECO_CHAINS) $(ECO_SDF_SLOW) $(ECO_SDF_FAST) $(ECO_NETLIST) $(ECO_JSON)

# (after ECO_OUTPUTS, since make reads a rule's prerequisites where it
# stands)
# Release 1.2: release 1.1 rebuilt (and compared with rel10), then the
# ECO, its sign-off and every own check on the ECO's database
signoff-eco: $(GDS) $(FINAL_V) $(CHAINS) $(SDF_SLOW) $(SDF_FAST) $(ECO_OUTPUTS)
	status=0; \
	$(MAKE) --no-print-directory rebuild-check || status=1; \
	signoff run signoff/$(ECO_DESIGN).toml -D build=$(BUILD) -D eco=$(ECO_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# Release 1.1's own sign-off and checks
signoff-base: $(GDS) $(FINAL_V) $(CHAINS) $(SDF_SLOW) $(SDF_FAST)
	status=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# Release 1.1 rebuilt by the unchanged scripts equals rel10 where its
# files carry no date: the netlist and the DEF (runs/rel10.sha256)
rebuild-check: $(FINAL)
	cp $(FINAL_V) $(BUILD)/jbe_chip.v
	cp $(ORFS_OUT)/6_final.def $(BUILD)/jbe_chip.def
	cd $(BUILD) && sha256sum -c $(ROOT)/runs/rel10.sha256

# Each path group's worst setup and hold of the ECO, per mode and
# corner, against rel10's record (checks/margins.py)
MARGIN_DB        ?= $(ECO_FINAL)
MARGIN_SPEF      ?= $(ECO_ORFS_OUT)/6_final.spef
MARGIN_NEW_CELLS ?= $(ECO_CELL_LIST)
MARGIN_RECORD    ?= runs/margins_rel10.csv
MARGIN_DIR       ?= $(ECO_BUILD)/reports/margins
MARGIN_RUN       ?= rel10
MARGIN_ARGS      ?=
MARGIN_LOOP = \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    case $$corner in slow) libs="$(SLOW_LIBS)";; typ) libs="$(TYP_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	    TIMING_DB=$(MARGIN_DB) SPEF_FILE=$(MARGIN_SPEF) SDC_FILE=constraints/$(DESIGN).$$mode.sdc \
	        MODE=$$mode CORNER=$$corner LIBS="$$libs" NEW_CELLS=$(MARGIN_NEW_CELLS) \
	        MARGIN_TABLE=$(MARGIN_DIR)/$$mode.$$corner.csv \
	        openroad -no_init -no_splash -threads 4 -exit checks/margins.tcl \
	        > $(MARGIN_DIR)/$$mode.$$corner.log 2>&1 || { status=1; tail -3 $(MARGIN_DIR)/$$mode.$$corner.log; }; \
	done; done

margins:
	rm -rf $(MARGIN_DIR)
	mkdir -p $(MARGIN_DIR)
	status=0; $(MARGIN_LOOP); \
	python3 checks/margins.py $(MARGIN_DIR) --record $(MARGIN_RECORD) $(MARGIN_ARGS) \
	    $(if $(MARGIN_NEW_CELLS),--new-cells $(MARGIN_NEW_CELLS)) || status=1; \
	exit $$status

# Every own check on the ECO's database, the density and moves against
# release 1.1's, and the margins against rel10's record
# The density bound is that of the placement, tree and global-route
# stages, which the ECO leaves as they are; the ECO's own moves are
# those of the frozen placement in its sign-off.
DENSITY_eco := $(DENSITY_place) $(DENSITY_cts) $(DENSITY_grt)
eco-checks: $(ECO_OUTPUTS)
	$(call CHECKS,$(ECO_FINAL),$(ECO_FINAL_V),$(ECO_CHAINS),$(ECO_SDF_SLOW),$(ECO_SDF_FAST),$(ECO_ORFS_OUT),$(ECO_BUILD),$(DENSITY_eco),$(notdir $(ECO_BUILD))); \
	$(MAKE) --no-print-directory margins || status=1; \
	exit $$status

# The hand-off views of the ECO's database (flow/handoff.mk on the ECO's
# build folder; -o keeps make from building the ECO's layout files by
# release 1.1's rules)
eco-handoff: $(ECO_OUTPUTS)
	$(MAKE) --no-print-directory handoff-views BUILD=$(ECO_BUILD) ORFS_OUT=$(ECO_ORFS_OUT) \
	    FINAL=$(ECO_FINAL) FINAL_V=$(ECO_FINAL_V) GDS=$(ECO_GDS) CHAINS=$(ECO_CHAINS) \
	    -o $(ECO_FINAL) -o $(ECO_FINAL_V) -o $(ECO_GDS) -o $(ECO_CHAINS)

# The ECO's finished GDS against release 1.1's, layer by layer: every
# difference within 10 um of a new cell or of a new or changed net's
# wiring, before or after (eco/layout_xor.py)
eco-xor: $(ECO_GDS) $(GDS)
	klayout -b -r eco/layout_xor.py -rd before=$(GDS) -rd after=$(ECO_GDS) \
	    -rd def=$(ECO_ORFS_OUT)/6_final.def -rd before_def=$(ORFS_OUT)/6_final.def \
	    -rd cells=$(ECO_CELL_LIST) -rd nets=$(ECO_NET_LIST) -rd threads=$(NUM_CORES)

# Layout pictures of the ECO: the routed die, and the change's box with
# the new cells (red) and the new and changed nets' wiring (blue)
eco-picture: $(ECO_FINAL)
	klayout -zz -r flow/picture.py -rd def=$(ECO_ORFS_OUT)/6_final.def -rd png=runs/$(ECO_DESIGN)_routed.png \
	    -rd size=1200 -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp -rd lefs="$(PICTURE_LEFS)"
	klayout -zz -r eco/picture.py -rd def=$(ECO_ORFS_OUT)/6_final.def -rd png=runs/$(ECO_DESIGN)_change.png \
	    -rd width=1400 -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp -rd lefs="$(PICTURE_LEFS)" \
	    -rd cells=$(ECO_CELL_LIST) -rd nets=$(ECO_NET_LIST)

# ------------------------------------------------------------------
#  Release 2.0: full-layer revision of release 1.2 with spare cells
# ------------------------------------------------------------------

# Release 1.2's RTL and bench (the locked files with eco/rtl.patch and
# eco/tb.patch) and 2.0's own bench additions (v2/tb.patch, applied
# after them) in a copy in 2.0's build folder. 2.0's layout is the whole
# flow in a sub-make of its own: the same scripts and options as
# release 1.1, with release 1.1's recorded outline (OUTLINE_FIXED) and
# the spare clusters (SPARE_CELLS=1), neither of which 1.1 or 1.2 sets.
V2_DESIGN  := $(DESIGN)_v2
V2_BUILD   ?= build/$(V2_DESIGN)
V2_SRC     := $(V2_BUILD)/src
V2_PATCHES := $(ECO_PATCHES) $(wildcard v2/tb.patch)
V2_JSON    := $(V2_BUILD)/design.json
V2_OUTLINE := flow/outline_rel10.mk
# Bench runs that v2/tb.patch adds, after release 1.2's
V2_RUNS    := $(shell sed -n 's/^# bench run: *//p' v2/runs.txt 2>/dev/null)
V2_ORFS_OUT := $(V2_BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base
V2_FINAL    := $(V2_BUILD)/final.odb

$(V2_JSON): design.json eco/design.py eco/common_toml.py signoff/jbe_chip.toml signoff/jbe_chip.common.toml \
        $(V2_PATCHES) $(wildcard v2/runs.txt) $(RTL_FILES) $(wildcard tb/*)
	python3 eco/common_toml.py --check
	rm -rf $(V2_SRC)
	mkdir -p $(V2_SRC)
	cp -r rtl tb $(V2_SRC)/
	set -e; for patch in $(V2_PATCHES); do patch -d $(V2_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	python3 eco/design.py design.json $(V2_SRC) $(V2_RUNS) > $@

v2-src: $(V2_JSON)

# Release 2.0.1 reads its spare cluster corners from a committed list,
# chosen once by make v2-spare-sites (flow/spare_sites.tcl), so that
# every build has the same clusters whatever its thread count.
V2_SPARE_SITES := flow/spare_sites.txt
V2_SETTINGS = OUTLINE_FIXED=$(V2_OUTLINE) BALANCE_GATES=rehang SPREAD_ALL_CELLS=1 SPREAD_REACH=25 SPREAD_BEFORE_BALANCE=1 \
    RTL_FILES="$$(ls $(V2_SRC)/rtl/*.sv | tr '\n' ' ')" IR_RUN=$(V2_DESIGN)
V2_MAKE = $(MAKE) --no-print-directory BUILD=$(V2_BUILD) SPARE_CELLS=1 SPARE_SITES=$(V2_SPARE_SITES) $(V2_SETTINGS)

# The corner list's source: a trial of 2.0.1's flow without spares, to
# global routing, in a build folder of its own (SPARE_TRIAL); its bin
# fill (runs/spare_fill.csv, written by flow/check_density.py --table);
# and the choice on its floorplan (flow/spare_sites.tcl). Run by hand
# once: make v2-spare-trial, then make v2-spare-sites SPARE_NOTE="...".
SPARE_TRIAL ?= build/$(V2_DESIGN)_trial
SPARE_NOTE  ?=
v2-spare-trial: $(V2_JSON)
	mkdir -p $(SPARE_TRIAL)
	rm -rf $(SPARE_TRIAL)/src
	cp -r $(V2_SRC) $(SPARE_TRIAL)/src
	$(MAKE) --no-print-directory BUILD=$(SPARE_TRIAL) SPARE_CELLS= SPARE_SITES= $(V2_SETTINGS) \
	    RTL_FILES="$$(ls $(SPARE_TRIAL)/src/rtl/*.sv | tr '\n' ' ')" $(SPARE_TRIAL)/global_route.odb

v2-spare-sites:
	openroad -python -no_splash -exit flow/check_density.py --table runs/spare_fill.csv \
	    grt=$(SPARE_TRIAL)/global_route.odb | tee $(SPARE_TRIAL)/spare_fill.log
	grep -q "bins written to runs/spare_fill.csv" $(SPARE_TRIAL)/spare_fill.log
	SPARE_DB=$(SPARE_TRIAL)/floorplan.odb SPARE_FILL=runs/spare_fill.csv SPARE_SITES_OUT=$(V2_SPARE_SITES) \
	    SPARE_SITES_NOTE="$(SPARE_NOTE)" openroad -no_init -no_splash -exit flow/spare_sites.tcl \
	    | tee $(SPARE_TRIAL)/spare_sites.log

# Any target of release 1.1's flow on 2.0's build: make v2-place,
# v2-grt, v2-final, v2-fpcheck FPCHECK_STAGES="place cts grt", ...
v2-%: $(V2_JSON)
	$(V2_MAKE) $*

V2_OUTPUTS := $(V2_BUILD)/$(DESIGN).gds $(V2_BUILD)/final.v $(V2_BUILD)/scan_chains.txt \
    $(V2_BUILD)/final_slow.sdf $(V2_BUILD)/final_fast.sdf

v2-outputs: $(V2_JSON)
	$(V2_MAKE) $(V2_OUTPUTS)

# The spare clusters of 2.0's placed database (or SITES_DB) against the
# committed corner list (checks/spare_sites.py)
SITES_DB ?= $(V2_BUILD)/placed.odb
v2-sites:
	openroad -python -no_splash -exit checks/spare_sites.py $(SITES_DB) $(V2_SPARE_SITES)

# The spare clusters on 2.0's final database: count, area, reach of
# each kind, ties, clock and scan (checks/spares.py)
v2-spares:
	openroad -python -no_splash -exit checks/spares.py $(V2_FINAL) $(V2_BUILD)/scan_chains.txt

# Each path group's worst setup and hold against release 1.2's
# (rel13's record); falls of more than 50 ps are listed for tracing
v2-margins:
	status=0; \
	$(MAKE) --no-print-directory margins MARGIN_DB=$(V2_FINAL) MARGIN_SPEF=$(V2_ORFS_OUT)/6_final.spef \
	    MARGIN_NEW_CELLS= MARGIN_RECORD=runs/margins_rel13.csv MARGIN_DIR=$(V2_BUILD)/reports/margins \
	    MARGIN_ARGS="--compare 50" || status=1; \
	python3 checks/margins.py $(V2_BUILD)/reports/margins --record runs/margins_rel14.csv --compare 50 || status=1; \
	exit $$status

# Every own check on 2.0's final database: release 1.1's set (density
# at placement, after the tree and at global routing), the spare check,
# the spares' and the clock tree's workload power, and the margins
# against rel13
v2-checks: v2-outputs
	status=0; \
	$(V2_MAKE) checks || status=1; \
	$(MAKE) --no-print-directory v2-spares || status=1; \
	$(MAKE) --no-print-directory v2-sites SITES_DB=$(V2_FINAL) || status=1; \
	python3 checks/spare_power.py $(V2_BUILD)/power/workload_instances.tsv || status=1; \
	$(MAKE) --no-print-directory v2-margins || status=1; \
	exit $$status

v2-signoff: v2-outputs $(FINAL)
	signoff run signoff/$(V2_DESIGN).toml -D build=$(BUILD) -D v2=$(V2_BUILD) $(SIGNOFF_ARGS)

# The hand-off views of 2.0's database (flow/handoff.mk on 2.0's build);
# the release's hand-off is 2.2's (flow/v22.mk), base-handoff gives
# release 1.1's
handoff: v22-handoff

base-handoff: $(GDS) $(FINAL_V) $(CHAINS)
	$(MAKE) --no-print-directory handoff-views

v2-handoff: v2-outputs
	$(MAKE) --no-print-directory handoff-views BUILD=$(V2_BUILD) ORFS_OUT=$(V2_ORFS_OUT) \
	    FINAL=$(V2_FINAL) FINAL_V=$(V2_BUILD)/final.v GDS=$(V2_BUILD)/$(DESIGN).gds CHAINS=$(V2_BUILD)/scan_chains.txt \
	    SPARE_LIST=1 -o $(V2_FINAL) -o $(V2_BUILD)/final.v -o $(V2_BUILD)/$(DESIGN).gds -o $(V2_BUILD)/scan_chains.txt

# Layout picture of 2.0 with the spare clusters marked
v2-picture: v2-outputs
	klayout -zz -r flow/picture.py -rd def=$(V2_ORFS_OUT)/6_final.def -rd png=runs/$(V2_DESIGN)_routed.png \
	    -rd size=1200 -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp -rd lefs="$(PICTURE_LEFS)" -rd mark=spare_

# Release 2.2: the full flow on 2.2's copy, its sign-off and every own
# check. Releases 1.1, 1.2, 2.0.1 and 2.1 keep their own targets
# (signoff-base, signoff-eco, v2-signoff, v21-signoff), which the
# README names with the commit at which each was last built.
signoff:
	status=0; \
	$(MAKE) --no-print-directory v22-outputs || exit 1; \
	$(MAKE) --no-print-directory v22-signoff || status=1; \
	$(MAKE) --no-print-directory v22-checks || status=1; \
	exit $$status

margins-record:
	rm -rf $(MARGIN_DIR)
	mkdir -p $(MARGIN_DIR)
	status=0; $(MARGIN_LOOP); exit $$status
	python3 checks/margins.py $(MARGIN_DIR) --write $(MARGIN_RECORD) \
	    --note "run $(MARGIN_RUN): make margins-record on $(MARGIN_DB)"

clean:
	rm -rf $(BUILD)
include flow/handoff.mk
include flow/v21.mk
include flow/v21_checks.mk
-include flow/v21_gatesim.mk
include flow/v22.mk
