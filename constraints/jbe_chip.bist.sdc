# ------------------------------------------------------------------
#  jbe_chip.bist.sdc    memory BIST mode constraints
# ------------------------------------------------------------------

source constraints/jbe_chip.func.sdc

# ------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------

# A running BIST holds BIST_EN high on every macro port, so the BIST
# address, data and enable pins are the ones timed at core_clk.
set_case_analysis 1 [get_pins -hierarchical {*/A_BIST_EN */B_BIST_EN}]
