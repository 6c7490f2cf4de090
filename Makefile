# ------------------------------------------------------------------
#  Makefile    synthesis, layout and checks of jbe_chip
# ------------------------------------------------------------------

DESIGN     := jbe_chip
ROOT       := $(CURDIR)
BUILD      ?= build/$(DESIGN)
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
NUM_CORES  ?= 8
export NUM_CORES

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

NETLIST    := $(BUILD)/synth.v
ORFS_WORK  := $(ROOT)/$(BUILD)/orfs
ORFS_OUT   := $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/base
FLOORPLAN  := $(BUILD)/floorplan.odb
PLACED     := $(BUILD)/placed.odb

.PHONY: all synth floorplan place report picture early fpcheck clean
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

OUTLINE := $(BUILD)/outline.mk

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

$(OUTLINE): $(NETLIST) flow/size.tcl
	$(SIZE_ENV) openroad -no_init -no_splash -exit flow/size.tcl > $(BUILD)/size.log 2>&1 || (tail $(BUILD)/size.log; false)
	cat $(BUILD)/outline.txt

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/config.mk \
    WORK_HOME=$(ORFS_WORK) \
    JBE_ROOT=$(ROOT) \
    JBE_NETLIST=$(ROOT)/$(NETLIST) \
    JBE_FLOORPLAN=$(ROOT)/$(OUTLINE)

# A change to any flow script or constraint starts the layout afresh
LAYOUT_SOURCES := $(filter-out flow/check_floorplan.tcl flow/report_place.tcl, \
    $(wildcard flow/*.tcl flow/*.mk)) $(wildcard constraints/*.sdc)

$(FLOORPLAN): $(OUTLINE) $(LAYOUT_SOURCES)
	rm -rf $(ORFS_WORK)
	$(ORFS) floorplan
	cp $(ORFS_OUT)/2_floorplan.odb $@

$(PLACED): $(FLOORPLAN)
	$(ORFS) place
	cp $(ORFS_OUT)/3_place.odb $@

floorplan: $(FLOORPLAN)

place: $(PLACED)

REPORT_ENV := \
    PLACED_DB=$(PLACED) \
    REPORT_DIR=$(BUILD)/reports \
    SDC_FILE=constraints/$(DESIGN).func.sdc \
    PLATFORM_DIR=$(PLATFORM_DIR) \
    FASTROUTE_TCL=flow/fastroute.tcl \
    SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)" \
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

# ------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------

early: $(PLACED)
	signoff run signoff/$(DESIGN).toml --early $(PLACED)

fpcheck: $(PLACED)
	FLOORPLAN_DB=$(FLOORPLAN) PLACED_DB=$(PLACED) FLOW_CONFIG=flow/config.mk \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/check_floorplan.tcl

clean:
	rm -rf $(BUILD)
