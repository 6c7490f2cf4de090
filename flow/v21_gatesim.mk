# ------------------------------------------------------------------
#  v21_gatesim.mk    chip testbench on 2.1's final netlist with SDF
# ------------------------------------------------------------------

V21_GATESIM_RUNS := +test=coder_stall +test=page_taken

# test=coder_stall took 1,452 s (fast) and 1,557 s (slow) in Icarus
# beside other runs, so each run has an hour
V21_GATESIM_TIMEOUT ?= 3600

.PHONY: v21-gatesim

# Both corners side by side, each with its two runs side by side
v21-gatesim: $(V21_FINAL_V) $(V21_SDF_SLOW) $(V21_SDF_FAST) $(V21_JSON)
	rm -rf $(V21_BUILD)/gatesim_slow $(V21_BUILD)/gatesim_fast
	BENCH_SDF_TIMEOUT=$(V21_GATESIM_TIMEOUT) checks/bench_sdf.sh $(V21_FINAL_V) $(V21_SDF_SLOW) $(V21_SRC)/tb \
	    $(V21_BUILD)/gatesim_slow $(V21_GATESIM_RUNS) > $(V21_BUILD)/gatesim_slow.log 2>&1 & slow=$$!; \
	BENCH_SDF_TIMEOUT=$(V21_GATESIM_TIMEOUT) checks/bench_sdf.sh $(V21_FINAL_V) $(V21_SDF_FAST) $(V21_SRC)/tb \
	    $(V21_BUILD)/gatesim_fast $(V21_GATESIM_RUNS) > $(V21_BUILD)/gatesim_fast.log 2>&1 & fast=$$!; \
	status=0; wait $$slow || status=1; wait $$fast || status=1; \
	sed 's/^/slow  /' $(V21_BUILD)/gatesim_slow.log; sed 's/^/fast  /' $(V21_BUILD)/gatesim_fast.log; \
	exit $$status
