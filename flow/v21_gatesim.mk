# ------------------------------------------------------------------
#  v21_gatesim.mk    chip testbench on 2.1's final netlist with SDF
# ------------------------------------------------------------------

V21_GATESIM_RUNS := +test=coder_stall +test=page_taken

.PHONY: v21-gatesim

# Both corners, each with its two runs side by side
v21-gatesim: $(V21_FINAL_V) $(V21_SDF_SLOW) $(V21_SDF_FAST) $(V21_JSON)
	status=0; \
	checks/bench_sdf.sh $(V21_FINAL_V) $(V21_SDF_SLOW) $(V21_SRC)/tb $(V21_BUILD)/gatesim_slow \
	    $(V21_GATESIM_RUNS) || status=1; \
	checks/bench_sdf.sh $(V21_FINAL_V) $(V21_SDF_FAST) $(V21_SRC)/tb $(V21_BUILD)/gatesim_fast \
	    $(V21_GATESIM_RUNS) || status=1; \
	exit $$status
