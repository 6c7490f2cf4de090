# ------------------------------------------------------------------
#  v21.mk    release 2.1, the coder stall event in metal only
# ------------------------------------------------------------------

# Release 1.2's patches and 2.1's (eco/stall_rtl.patch, eco/stall_tb.patch)
# on a copy of rtl/ and tb/ in 2.1's build folder
V21_DESIGN  := $(DESIGN)_v21
V21_BUILD   ?= build/$(V21_DESIGN)
V21_SRC     := $(V21_BUILD)/src
V21_PATCHES := $(ECO_PATCHES) $(wildcard eco/stall_rtl.patch eco/stall_tb.patch)
V21_JSON    := $(V21_BUILD)/design.json
V21_RUNS    := +test=coder_stall

$(V21_JSON): design.json eco/design.py eco/common_toml.py signoff/jbe_chip.toml signoff/jbe_chip.common.toml \
        $(V21_PATCHES) $(RTL_FILES) $(wildcard tb/*)
	python3 eco/common_toml.py --check
	rm -rf $(V21_SRC)
	mkdir -p $(V21_SRC)
	cp -r rtl tb $(V21_SRC)/
	set -e; for patch in $(V21_PATCHES); do patch -d $(V21_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	python3 eco/design.py design.json $(V21_SRC) $(V21_RUNS) > $@

v21-src: $(V21_JSON)

# The patched RTL through the same synthesis, for equivalence
V21_SYNTH_RAW := $(V21_BUILD)/synth_numbered.v
V21_NETLIST   := $(V21_BUILD)/synth.v
$(V21_NETLIST): $(V21_JSON) flow/synth.tcl eco/synth_names.py
	$(MAKE) --no-print-directory $(V21_SYNTH_RAW) BUILD=$(V21_BUILD) NETLIST=$(V21_SYNTH_RAW) \
	    RTL_FILES="$$(ls $(V21_SRC)/rtl/*.sv | tr '\n' ' ')" ECO_NETLIST=none
	python3 eco/synth_names.py $(V2_BUILD)/synth.v $(V21_SYNTH_RAW) $@

v21-synth: $(V21_NETLIST)

# ------------------------------------------------------------------
#  The metal-only change on release 2.0.1's final database
# ------------------------------------------------------------------

# The start is 2.0.1's final database, checked equal to rel15's netlist
# and DEF (runs/rel15.sha256) before anything is reconnected
V21_START     := $(V2_FINAL)
V21_START_DEF := $(V2_ORFS_OUT)/6_final.def
V21_ORFS_WORK := $(ROOT)/$(V21_BUILD)/orfs
V21_ORFS_OUT  := $(V21_ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/base
V21_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/config.mk \
    WORK_HOME=$(V21_ORFS_WORK) \
    JBE_ROOT=$(ROOT) \
    JBE_NETLIST=$(ROOT)/$(V2_BUILD)/synth.v \
    JBE_FLOORPLAN=$(ROOT)/$(V2_OUTLINE)

V21_STARTED     := $(V21_BUILD)/start_check.txt
V21_PATCHED     := $(V21_BUILD)/patched.odb
V21_MAP         := $(V21_BUILD)/stall_spares.csv
V21_CELL_LIST   := $(V21_BUILD)/eco_cells.txt
V21_NET_LIST    := $(V21_BUILD)/eco_nets.txt
V21_ROUTED_NETS := $(V21_BUILD)/routed_nets.txt
V21_CHAINS      := $(V21_BUILD)/scan_chains.txt
V21_ROUTED_DEF  := $(V21_BUILD)/eco_routed.def
V21_ROUTED      := $(V21_BUILD)/routed.odb
V21_FINAL       := $(V21_BUILD)/final.odb
V21_FINAL_V     := $(V21_BUILD)/final.v
V21_GDS         := $(V21_BUILD)/$(DESIGN).gds
V21_SDF_SLOW    := $(V21_BUILD)/final_slow.sdf
V21_SDF_FAST    := $(V21_BUILD)/final_fast.sdf

$(V21_STARTED): $(V21_START) runs/rel15.sha256
	mkdir -p $(V21_BUILD)/start
	cp $(V2_BUILD)/final.v $(V21_BUILD)/start/jbe_chip.v
	cp $(V21_START_DEF) $(V21_BUILD)/start/jbe_chip.def
	cd $(V21_BUILD)/start && sha256sum -c $(ROOT)/runs/rel15.sha256 > $(ROOT)/$@.tmp
	mv $@.tmp $@

# Spares chosen and reconnected (eco/stall_eco.py). The map that it
# writes must equal the committed one, so that the hand-off's list of
# used spares is the layout's.
$(V21_PATCHED) $(V21_MAP) $(V21_CELL_LIST) $(V21_NET_LIST) $(V21_CHAINS) &: $(V21_STARTED) eco/stall_eco.py \
        eco/held_wires.py eco/def_wiring.py eco/stall_spares.csv
	mkdir -p $(V21_BUILD)/reports
	ECO_START=$(V21_START) ECO_START_DEF=$(V21_START_DEF) ECO_START_SPEF=$(V2_ORFS_OUT)/6_final.spef \
	    ECO_SDC=constraints/$(DESIGN).func.sdc SLOW_LIBS="$(SLOW_LIBS)" \
	    ECO_CHAINS_IN=$(V2_BUILD)/scan_chains.txt ECO_CHAINS_OUT=$(V21_CHAINS) ECO_MAP=$(V21_MAP) \
	    ECO_CELLS=$(V21_CELL_LIST) ECO_NETS=$(V21_NET_LIST) ECO_DRIVERS=$(V21_BUILD)/reports/drivers_before.csv \
	    ECO_PATCHED_DB=$(V21_PATCHED).tmp ECO_DEF=$(V21_BUILD)/patched.def \
	    openroad -python -no_splash -exit eco/stall_eco.py > $(V21_BUILD)/stall_eco.log 2>&1 \
	    || (grep -v "WARNING STA" $(V21_BUILD)/stall_eco.log | tail -20; false)
	grep "^stall_eco: [0-9]* spares used" $(V21_BUILD)/stall_eco.log
	diff eco/stall_spares.csv $(V21_MAP)
	mv $(V21_PATCHED).tmp $(V21_PATCHED)

# Routed with every other wire held and no cell moved (ECO_KEEP_PLACES):
# a held net over a used spare's pin is routed again and listed. The
# spacings that the router reports against held wires, which it cannot
# move, end in the splice's check with every wire regular.
$(V21_ROUTED_DEF) $(V21_ROUTED_NETS) &: $(V21_PATCHED) eco/route_held.py eco/held_wires.py eco/def_wiring.py
	ECO_LEFS="$(ECO_ROUTE_LEFS)" ECO_DEF=$(V21_BUILD)/patched.def ECO_NETS=$(V21_NET_LIST) \
	    ECO_CELLS=$(V21_CELL_LIST) ECO_REPORTS=$(V21_BUILD)/reports ECO_ROUTED_DEF=$(V21_ROUTED_DEF).tmp \
	    ECO_KEEP_PLACES=1 ECO_NETS_OUT=$(V21_ROUTED_NETS) ECO_ROUTE_ITERATIONS=12 \
	    openroad -python -no_splash -exit eco/route_held.py > $(V21_BUILD)/route_held.log 2>&1 \
	    || (tail -20 $(V21_BUILD)/route_held.log; false)
	grep "^route_held:" $(V21_BUILD)/route_held.log | tail -5
	mv $(V21_ROUTED_DEF).tmp $(V21_ROUTED_DEF)

$(V21_ROUTED): $(V21_ROUTED_DEF) eco/splice.py eco/def_wiring.py flow/route.mk $(V21_START)
	ECO_PATCHED_DB=$(V21_PATCHED) ECO_ROUTED_DEF=$(V21_ROUTED_DEF) ECO_CELLS=$(V21_CELL_LIST) \
	    ECO_ROUTED_NETS=$(V21_ROUTED_NETS) ECO_DRC_REPORT=$(V21_BUILD)/reports/eco_drc.rpt \
	    ECO_START_DB=$(V21_START) FILL_CELLS="$(ECO_FILL_CELLS)" ECO_KEEP_PLACES=1 ECO_ROUTED_DB=$@.tmp \
	    openroad -python -no_splash -exit eco/splice.py > $(V21_BUILD)/splice.log 2>&1 \
	    || (tail -20 $(V21_BUILD)/splice.log; false)
	grep "^splice:" $(V21_BUILD)/splice.log
	mv $@.tmp $@

# The final report and the flow's GDS, with 2.0.1's constraints of the
# routed stage
$(V21_FINAL): $(V21_ROUTED) $(FINAL_SOURCES)
	mkdir -p $(V21_ORFS_OUT)
	cp $(V21_ROUTED) $(V21_ORFS_OUT)/6_1_fill.odb
	cp $(V2_ORFS_OUT)/5_route.sdc $(V21_ORFS_OUT)/5_route.sdc
	cp $(V2_ORFS_OUT)/5_route.sdc $(V21_ORFS_OUT)/6_1_fill.sdc
	$(V21_ORFS) do-6_final.sdc do-6_report do-gds PRE_FINAL_REPORT_TCL=$(ROOT)/flow/names.tcl
	cp $(V21_ORFS_OUT)/6_final.v $(V21_FINAL_V)
	cp $(V21_ORFS_OUT)/6_final.odb $@

$(V21_FINAL_V): $(V21_FINAL)

$(V21_GDS): $(V21_FINAL) $(GDS_SOURCES) $(V2_BUILD)/$(DESIGN).gds
	$(KLAYOUT_KIT) klayout -e -n sg13g2 -zz -r flow/chip_finish.py \
	    -rd die=$$(awk '/DIE_AREA/ {print $$6}' $(V2_OUTLINE)) -rd output=$@ -rd frontend_fill_from=$(V2_BUILD)/$(DESIGN).gds \
	    $(V21_ORFS_OUT)/6_final.gds > $(V21_BUILD)/chip_finish.log 2>&1 || (tail $(V21_BUILD)/chip_finish.log; false)

$(V21_SDF_SLOW): $(V21_FINAL) checks/sdf_write.tcl
	SDF_DATABASE=$(V21_FINAL) SDF_LIBS="$(SLOW_LIBS)" SDF_FILE=$@ \
	    openroad -no_init -no_splash -exit checks/sdf_write.tcl > $(V21_BUILD)/sdf_slow.log 2>&1 || (tail $(V21_BUILD)/sdf_slow.log; false)

$(V21_SDF_FAST): $(V21_FINAL) checks/sdf_write.tcl
	SDF_DATABASE=$(V21_FINAL) SDF_LIBS="$(FAST_LIBS)" SDF_FILE=$@ \
	    openroad -no_init -no_splash -exit checks/sdf_write.tcl > $(V21_BUILD)/sdf_fast.log 2>&1 || (tail $(V21_BUILD)/sdf_fast.log; false)

V21_OUTPUTS := $(V21_GDS) $(V21_FINAL_V) $(V21_CHAINS) $(V21_SDF_SLOW) $(V21_SDF_FAST) $(V21_NETLIST) $(V21_JSON)

v21-patch: $(V21_PATCHED)
v21-route: $(V21_ROUTED)
v21-final: $(V21_FINAL)
v21-outputs: $(V21_OUTPUTS)

# ------------------------------------------------------------------
#  Sign-off and own checks
# ------------------------------------------------------------------

# Every own check of 2.0.1 on 2.1's final database. The density and
# moves are those of 2.0.1's placement, tree and global-route stages,
# which 2.1 keeps (sign-off's frozen placement shows that no cell moved).
V21_DENSITY := place=$(V2_BUILD)/placed.odb:$(V2_ORFS_OUT)/3_3_place_gp.odb \
    cts=$(V2_BUILD)/cts.odb:$(V2_BUILD)/placed.odb grt=$(V2_BUILD)/global_route.odb:$(V2_BUILD)/cts.odb
v21-own-checks: $(V21_OUTPUTS)
	$(call CHECKS,$(V21_FINAL),$(V21_FINAL_V),$(V21_CHAINS),$(V21_SDF_SLOW),$(V21_SDF_FAST),$(V21_ORFS_OUT),$(V21_BUILD),$(V21_DENSITY),$(V21_DESIGN)); \
	exit $$status

# Release 2.1's own checks: 2.0.1's set, the spare sites and the spares
# with the map of used spares, the margins against rel15, the layout
# against rel15's and the routed gate simulation of the new run
v21-checks: $(V21_OUTPUTS)
	status=0; \
	$(MAKE) --no-print-directory v21-own-checks FLOORPLAN=$(V2_BUILD)/floorplan.odb || status=1; \
	$(MAKE) --no-print-directory v2-sites SITES_DB=$(V21_FINAL) || status=1; \
	$(MAKE) --no-print-directory v21-spares || status=1; \
	python3 checks/spare_power.py $(V21_BUILD)/power/workload_instances.tsv || status=1; \
	$(MAKE) --no-print-directory v21-margins || status=1; \
	$(MAKE) --no-print-directory v21-xor || status=1; \
	$(MAKE) --no-print-directory v21-gatesim || status=1; \
	exit $$status

v21-signoff: $(V21_OUTPUTS)
	signoff run signoff/$(V21_DESIGN).toml -D v2=$(V2_BUILD) -D v21=$(V21_BUILD) $(SIGNOFF_ARGS)

# The hand-off views of 2.1's database, its spare list marking the used
# spares from the committed map
v21-handoff: $(V21_OUTPUTS)
	$(MAKE) --no-print-directory handoff-views BUILD=$(V21_BUILD) ORFS_OUT=$(V21_ORFS_OUT) \
	    FINAL=$(V21_FINAL) FINAL_V=$(V21_FINAL_V) GDS=$(V21_GDS) CHAINS=$(V21_CHAINS) \
	    SPARE_LIST=1 SPARE_USED=eco/stall_spares.csv \
	    -o $(V21_FINAL) -o $(V21_FINAL_V) -o $(V21_GDS) -o $(V21_CHAINS)

# The change's box with the used spares (red) and the new and changed
# nets' wiring (blue)
v21-picture: $(V21_FINAL)
	klayout -zz -r eco/picture.py -rd def=$(V21_ORFS_OUT)/6_final.def -rd png=runs/$(V21_DESIGN)_change.png \
	    -rd width=1400 -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp -rd lefs="$(PICTURE_LEFS)" \
	    -rd cells=$(V21_CELL_LIST) -rd nets=$(V21_ROUTED_NETS)

# Load and slew of each driver that the change touched, on 2.0.1's and
# 2.1's final databases at the slow corner (eco/driver_table.tcl)
V21_DRIVERS := $(V21_BUILD)/reports/drivers_before.csv
v21-drivers: $(V21_FINAL)
	for side in start final; do \
	    if [ $$side = start ]; then db=$(V21_START); spef=$(V2_ORFS_OUT)/6_final.spef; \
	    else db=$(V21_FINAL); spef=$(V21_ORFS_OUT)/6_final.spef; fi; \
	    DRIVER_DB=$$db DRIVER_SPEF=$$spef DRIVER_SDC=constraints/$(DESIGN).func.sdc SLOW_LIBS="$(SLOW_LIBS)" \
	        DRIVER_LIST=$(V21_DRIVERS) DRIVER_TABLE=$(V21_BUILD)/reports/drivers_$$side.csv \
	        openroad -no_init -no_splash -exit eco/driver_table.tcl > $(V21_BUILD)/reports/drivers_$$side.log 2>&1 \
	        || { tail -3 $(V21_BUILD)/reports/drivers_$$side.log; exit 1; }; \
	done
	paste -d, $(V21_BUILD)/reports/drivers_start.csv $(V21_BUILD)/reports/drivers_final.csv

# The routed gate simulation of test=coder_stall and test=page_taken has
# its own rules (flow/v21_gatesim.mk); without them the check fails
ifeq ($(wildcard flow/v21_gatesim.mk),)
v21-gatesim:
	@echo "FAIL v21-gatesim: no routed gate simulation of test=coder_stall and test=page_taken (flow/v21_gatesim.mk)"; false
endif
