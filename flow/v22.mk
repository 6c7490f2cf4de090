# ------------------------------------------------------------------
#  v22.mk    release 2.2, full-layer revision of release 2.1
# ------------------------------------------------------------------

# Release 2.1's source (release 1.2's patches and 2.1's) with 2.2's
# mends of the async FIFO and the BIST start (eco/v22_rtl.patch) and
# their bench runs (eco/v22_tb.patch), in a copy in 2.2's build folder.
# The layout is 2.0.1's flow on that copy, with its recorded outline,
# pads and spare clusters, and four settings of its own:
#   BYTE_MUX_BUFFER=1      a buffer beside the test clock mux drives the
#                          mux's loads (flow/clock_tree.tcl)
#   BALANCE_BYTE_LEAVES=1  the ungated byte leaves are padded up to the
#                          byte gates' branches (flow/clock_balance.tcl)
#   NORTH_ROW_GAP=4        the inner north row buffers stand 4 um from
#                          the outer ones (flow/macros.tcl)
#   NORTH_KEEP_ROWS="4 0"  every fourth row of the north channel is kept
#                          free in global placement (flow/macro_fence.tcl)
# Run rel18, with 2.0.1's settings alone, missed byte_clk's insertion
# target (3.605 ns) and the density bound in the north channel (88.8%).
V22_DESIGN  := $(DESIGN)_v22
V22_BUILD   ?= build/$(V22_DESIGN)
V22_SRC     := $(V22_BUILD)/src
V22_PATCHES := $(ECO_PATCHES) $(wildcard eco/stall_rtl.patch eco/stall_tb.patch eco/v22_rtl.patch eco/v22_tb.patch)
V22_JSON    := $(V22_BUILD)/design.json
V22_RUNS    := +test=coder_stall
V22_ORFS_OUT := $(V22_BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base
V22_FINAL    := $(V22_BUILD)/final.odb

.PHONY: v22-src v22-outputs v22-early v22-signoff v22-margins v22-pins v22-checks v22-handoff v22-picture v22-pad-straps-picture

$(V22_JSON): design.json eco/design.py eco/common_toml.py signoff/jbe_chip.toml signoff/jbe_chip.common.toml \
        $(V22_PATCHES) $(RTL_FILES) $(wildcard tb/*)
	python3 eco/common_toml.py --check
	rm -rf $(V22_SRC)
	mkdir -p $(V22_SRC)
	cp -r rtl tb $(V22_SRC)/
	set -e; for patch in $(V22_PATCHES); do patch -d $(V22_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	python3 eco/design.py design.json $(V22_SRC) $(V22_RUNS) > $@

v22-src: $(V22_JSON)

V22_SETTINGS = OUTLINE_FIXED=$(V2_OUTLINE) BALANCE_GATES=rehang SPREAD_ALL_CELLS=1 SPREAD_REACH=25 SPREAD_BEFORE_BALANCE=1 \
    BYTE_MUX_BUFFER=1 BALANCE_BYTE_LEAVES=1 NORTH_ROW_GAP=4 NORTH_KEEP_ROWS="4 0" RTL_FILES="$$(ls $(V22_SRC)/rtl/*.sv | tr '\n' ' ')" IR_RUN=$(V22_DESIGN)
V22_MAKE = $(MAKE) --no-print-directory BUILD=$(V22_BUILD) SPARE_CELLS=1 SPARE_SITES=$(V2_SPARE_SITES) $(V22_SETTINGS)

# Any target of the flow on 2.2's build: make v22-place, v22-grt,
# v22-final, v22-fpcheck FPCHECK_STAGES="place cts grt", ...
v22-%: $(V22_JSON)
	$(V22_MAKE) $*

V22_OUTPUTS := $(V22_BUILD)/$(DESIGN).gds $(V22_BUILD)/final.v $(V22_BUILD)/scan_chains.txt \
    $(V22_BUILD)/final_slow.sdf $(V22_BUILD)/final_fast.sdf

v22-outputs: $(V22_JSON)
	$(V22_MAKE) $(V22_OUTPUTS)

# ------------------------------------------------------------------
#  Sign-off and own checks
# ------------------------------------------------------------------

# Constraints and taps on the placed database, in a folder of its own
v22-early: v22-place
	signoff run signoff/$(V22_DESIGN).toml -D v22=$(V22_BUILD) --early $(V22_BUILD)/placed.odb \
	    --out $(V22_BUILD)/signoff_early

v22-signoff: v22-outputs
	signoff run signoff/$(V22_DESIGN).toml -D v22=$(V22_BUILD) $(SIGNOFF_ARGS)

# Each path group's worst setup and hold against release 2.0.1's
# (rel15's record); falls of more than 50 ps are listed for tracing
v22-margins:
	$(MAKE) --no-print-directory margins MARGIN_DB=$(V22_FINAL) MARGIN_SPEF=$(V22_ORFS_OUT)/6_final.spef \
	    MARGIN_NEW_CELLS= MARGIN_RECORD=runs/margins_rel15.csv MARGIN_DIR=$(V22_BUILD)/reports/margins \
	    MARGIN_ARGS="--compare 50"

# The package: 2.2's pad list against the delivered one in runs/handoff/
# (pads, cells, sides, order, places and nets), since 2.2 keeps 2.1's
# die, pads and board
V22_PINS := $(V22_BUILD)/reports/pins.csv
v22-pins: v22-outputs
	mkdir -p $(dir $(V22_PINS))
	PIN_DATABASE=$(V22_FINAL) PIN_CHAINS=$(V22_BUILD)/scan_chains.txt PIN_CSV=$(V22_PINS) \
	    PIN_LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	    openroad -no_init -no_splash -exit flow/pin_list.tcl > $(V22_BUILD)/reports/pins.log 2>&1 \
	    || { tail -5 $(V22_BUILD)/reports/pins.log; exit 1; }
	python3 checks/pin_compare.py runs/handoff/$(DESIGN).pins.csv $(V22_PINS)

# Every own check on 2.2's final database: release 1.1's set (density
# at placement, after the tree and at global routing), the spare check,
# the spare clusters against the committed list, the spares' power, the
# margins against rel15 and the pad list against the delivered one
v22-checks: v22-outputs
	status=0; \
	$(V22_MAKE) checks || status=1; \
	openroad -python -no_splash -exit checks/spares.py $(V22_FINAL) $(V22_BUILD)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory v2-sites SITES_DB=$(V22_FINAL) || status=1; \
	python3 checks/spare_power.py $(V22_BUILD)/power/workload_instances.tsv || status=1; \
	$(MAKE) --no-print-directory v22-margins || status=1; \
	$(MAKE) --no-print-directory v22-pins || status=1; \
	exit $$status

# ------------------------------------------------------------------
#  Hand-off and picture
# ------------------------------------------------------------------

v22-handoff: v22-outputs
	$(MAKE) --no-print-directory handoff-views BUILD=$(V22_BUILD) ORFS_OUT=$(V22_ORFS_OUT) \
	    FINAL=$(V22_FINAL) FINAL_V=$(V22_BUILD)/final.v GDS=$(V22_BUILD)/$(DESIGN).gds \
	    CHAINS=$(V22_BUILD)/scan_chains.txt SPARE_LIST=1 \
	    -o $(V22_FINAL) -o $(V22_BUILD)/final.v -o $(V22_BUILD)/$(DESIGN).gds -o $(V22_BUILD)/scan_chains.txt

v22-picture: v22-outputs
	klayout -zz -r flow/picture.py -rd def=$(V22_ORFS_OUT)/6_final.def -rd png=runs/$(V22_DESIGN)_routed.png \
	    -rd size=1200 -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp -rd lefs="$(PICTURE_LEFS)" -rd mark=spare_

# The south pad connections between the I/O supply pads and the ring, on
# the top metals, after the PDN stage's TopMetal2 step (flow/pad_straps.tcl)
v22-pad-straps-picture: v22-outputs
	$(KLAYOUT_KIT) klayout -zz -r flow/pad_straps_picture.py -rd gds=$(V22_BUILD)/$(DESIGN).gds \
	    -rd png=runs/$(V22_DESIGN)_pad_straps.png -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp
