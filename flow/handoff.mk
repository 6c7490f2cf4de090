# ------------------------------------------------------------------
#  handoff.mk    hand-off views of jbe_chip
# ------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_RUN     ?= $(notdir $(BUILD))
HANDOFF_RECORD  ?= runs/handoff
LAYOUT_COMMIT   ?= not recorded
HANDOFF_SDC     := $(foreach mode,func shift bist,constraints/$(DESIGN).$(mode).sdc)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Each corner takes the pad ring's views at its own supply, as sign-off does
HANDOFF_LIBS_slow_1p08V_125C := $(SLOW_LIBS)
HANDOFF_LIBS_typ_1p20V_25C   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
HANDOFF_LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

HANDOFF_SESSION := $(HANDOFF)/$(DESIGN).pg.v $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).spef \
    $(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_SDC)))
HANDOFF_MODELS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN).$(corner).lib)
HANDOFF_COPIES  := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).def
HANDOFF_PINS    := $(HANDOFF)/$(DESIGN).pins.csv

HANDOFF_ENV := \
    HANDOFF_DESIGN=$(DESIGN) \
    HANDOFF_DIR=$(HANDOFF) \
    HANDOFF_DB=$(FINAL)

.PHONY: handoff-views

# ------------------------------------------------------------------
#  Layout copies
# ------------------------------------------------------------------

$(HANDOFF)/$(DESIGN).gds: $(GDS)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(FINAL_V)
	mkdir -p $(HANDOFF)
	cp $< $@

# The final report writes the DEF together with the final database
$(HANDOFF)/$(DESIGN).def: $(FINAL)
	mkdir -p $(HANDOFF)
	cp $(ORFS_OUT)/6_final.def $@

# ------------------------------------------------------------------
#  Netlist with supplies, abstract, parasitics and constraints
# ------------------------------------------------------------------

$(HANDOFF_SESSION) &: $(FINAL) $(HANDOFF_SDC) constraints/$(DESIGN).common.sdc flow/handoff_views.tcl
	mkdir -p $(HANDOFF)
	$(HANDOFF_ENV) HANDOFF_SDC="$(HANDOFF_SDC)" HANDOFF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/handoff_views.tcl \
	    > $(HANDOFF)/views.log 2>&1 || (tail -20 $(HANDOFF)/views.log; false)

# ------------------------------------------------------------------
#  Parasitics by corner
# ------------------------------------------------------------------

# The extraction is nominal. The slow and fast corners read it with the
# capacitance unit that sign-off gives them, 1.12 and 0.88 pF.
HANDOFF_SPEFS := $(HANDOFF)/$(DESIGN).slow.spef $(HANDOFF)/$(DESIGN).fast.spef

$(HANDOFF)/$(DESIGN).slow.spef: $(HANDOFF)/$(DESIGN).spef
	sed -e 's/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' $< > $@
	grep -q '^\*C_UNIT 1.12 PF' $@

$(HANDOFF)/$(DESIGN).fast.spef: $(HANDOFF)/$(DESIGN).spef
	sed -e 's/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' $< > $@
	grep -q '^\*C_UNIT 0.88 PF' $@

# ------------------------------------------------------------------
#  Timing models
# ------------------------------------------------------------------

# Each corner's model is built on that corner's parasitics
HANDOFF_SPEF_slow_1p08V_125C := $(HANDOFF)/$(DESIGN).slow.spef
HANDOFF_SPEF_typ_1p20V_25C   := $(HANDOFF)/$(DESIGN).spef
HANDOFF_SPEF_fast_1p32V_m40C := $(HANDOFF)/$(DESIGN).fast.spef

define HANDOFF_MODEL
$(HANDOFF)/$(DESIGN).$(1).lib: $(FINAL) $(HANDOFF_SPEF_$(1)) $(HANDOFF)/$(DESIGN).func.sdc flow/handoff_views.tcl
	$$(HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_LIBS="$$(HANDOFF_LIBS_$(1))" HANDOFF_SPEF=$(HANDOFF_SPEF_$(1)) \
	    openroad -no_init -no_splash -threads $$(NUM_CORES) -exit flow/handoff_views.tcl \
	    > $(HANDOFF)/model_$(1).log 2>&1 || (tail -20 $(HANDOFF)/model_$(1).log; false)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_MODEL,$(corner))))

# ------------------------------------------------------------------
#  Pin list
# ------------------------------------------------------------------

$(HANDOFF_PINS): $(FINAL) $(CHAINS) flow/pin_list.tcl
	mkdir -p $(HANDOFF)
	PIN_DATABASE=$(FINAL) PIN_CHAINS=$(CHAINS) PIN_CSV=$@ \
	    PIN_LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	    openroad -no_init -no_splash -exit flow/pin_list.tcl \
	    > $(HANDOFF)/pin_list.log 2>&1 || (tail -20 $(HANDOFF)/pin_list.log; false)

# ------------------------------------------------------------------
#  Manifest
# ------------------------------------------------------------------

# The IR maps, scan shift and BIST logs come from make signoff. The
# manifest copies what it finds of them into the package and lists a
# missing one as an error. The pin list and the manifest are copied to
# runs/ even when something is missing, and make then fails.
HANDOFF_LIST := \
    --layout gds=$(DESIGN).gds=$(GDS) \
    --layout netlist=$(DESIGN).v=$(FINAL_V) \
    --layout def=$(DESIGN).def=$(ORFS_OUT)/6_final.def \
    --view netlist_supplies=$(DESIGN).pg.v \
    --view lef=$(DESIGN).lef \
    --view spef=$(DESIGN).spef \
    --view spef_slow=$(DESIGN).slow.spef \
    --view spef_fast=$(DESIGN).fast.spef \
    $(foreach sdc,$(HANDOFF_SDC),--view sdc=$(notdir $(sdc))) \
    $(foreach corner,$(HANDOFF_CORNERS),--view liberty=$(DESIGN).$(corner).lib) \
    --view pin_list=$(DESIGN).pins.csv \
    --collect ir_map_vdd='ir/ir_vdd_*.png' \
    --collect ir_map_vss='ir/ir_vss_*.png' \
    --collect scan_shift_log='scan_shift*/**/*.log' \
    --collect bist_log='bist_sim/*.log'

# ------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------

# Release 2.0's spare cells with their places and tie nets, for a later
# metal-only change (SPARE_LIST=1), and with SPARE_USED the map of the
# spares that release 2.1 uses
ifeq ($(SPARE_LIST),1)
HANDOFF_SPARES := $(HANDOFF)/$(DESIGN).spares.csv
HANDOFF_LIST   += --view spare_list=$(DESIGN).spares.csv

$(HANDOFF_SPARES): $(FINAL) flow/spare_list.py $(SPARE_USED)
	mkdir -p $(HANDOFF)
	openroad -python -no_splash -exit flow/spare_list.py $(FINAL) $@ $(SPARE_USED) \
	    > $(HANDOFF)/spare_list.log 2>&1 || (tail -20 $(HANDOFF)/spare_list.log; false)
endif

# Every view of the layout in BUILD; make handoff, eco-handoff and
# base-handoff name the release
handoff-views: $(HANDOFF_COPIES) $(HANDOFF_SESSION) $(HANDOFF_SPEFS) $(HANDOFF_MODELS) $(HANDOFF_PINS) $(HANDOFF_SPARES)
	rm -rf $(HANDOFF)/ir $(HANDOFF)/scan_shift* $(HANDOFF)/bist_sim
	status=0; \
	python3 flow/manifest.py --handoff $(HANDOFF) --build $(BUILD) --run $(HANDOFF_RUN) \
	    --layout-commit "$(LAYOUT_COMMIT)" --output $(HANDOFF)/manifest.csv $(HANDOFF_LIST) || status=1; \
	mkdir -p $(HANDOFF_RECORD); \
	cp $(HANDOFF_PINS) $(HANDOFF_SPARES) $(HANDOFF)/manifest.csv $(HANDOFF_RECORD)/ || status=1; \
	exit $$status
