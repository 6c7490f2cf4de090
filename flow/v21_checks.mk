# ------------------------------------------------------------------
#  v21_checks.mk    own checks of release 2.1 against 2.0.1
# ------------------------------------------------------------------

V21_ORFS_OUT   ?= $(V21_BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base
V21_FINAL      ?= $(V21_BUILD)/final.odb
V21_SPARE_MAP  ?= eco/stall_spares.csv
V21_MAP_HEADER := instance,cell,signal,connections

.PHONY: v21-margins v21-xor v21-spares

# ------------------------------------------------------------------
#  Margins against rel15
# ------------------------------------------------------------------

# The buffer on the reset bypass net raises these two groups. They may
# fall below rel15's figure less 10 ps, but never below rel15's worst of
# their mode, corner and check.
V21_RISES := \
    --rise "setup:asynchronous=lane 1's row store recovery, its reset bypass net buffered by a spare buf_4" \
    --rise "shift:setup:path delay=rst_n to lane 1 over the same reset bypass net"

v21-margins: MARGIN_DB = $(V21_FINAL)
v21-margins: MARGIN_SPEF = $(V21_ORFS_OUT)/6_final.spef
v21-margins: MARGIN_DIR = $(V21_BUILD)/reports/margins
v21-margins: MARGIN_NEW_CELLS = $(V21_BUILD)/reports/margins/used_spares.txt
v21-margins:
	rm -rf $(MARGIN_DIR)
	mkdir -p $(MARGIN_DIR)
	awk -F, 'NR == 1 { if ($$0 != "$(V21_MAP_HEADER)") exit 1; next } { print $$1 }' $(V21_SPARE_MAP) \
	    > $(MARGIN_NEW_CELLS) || { echo "FAIL margins: $(V21_SPARE_MAP) not read or without its header"; exit 1; }
	status=0; $(MARGIN_LOOP); \
	python3 checks/margins.py $(MARGIN_DIR) --record runs/margins_rel15.csv --new-cells $(MARGIN_NEW_CELLS) \
	    $(V21_RISES) || status=1; \
	exit $$status

# ------------------------------------------------------------------
#  Layout against rel15
# ------------------------------------------------------------------

# Only metal and via layers may differ from 2.0.1's GDS, and those that
# do are the masks of 2.1
v21-xor:
	klayout -b -r eco/layout_xor.py -rd metal_only=1 -rd before=$(V2_BUILD)/$(DESIGN).gds \
	    -rd after=$(V21_BUILD)/$(DESIGN).gds -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp \
	    -rd threads=$(NUM_CORES)

# ------------------------------------------------------------------
#  Spare cells with the map of used spares
# ------------------------------------------------------------------

v21-spares:
	openroad -python -no_splash -exit checks/spares.py $(V21_FINAL) $(V21_BUILD)/scan_chains.txt \
	    --used $(V21_SPARE_MAP) --start $(V2_FINAL)
