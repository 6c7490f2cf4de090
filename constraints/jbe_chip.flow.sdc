# ------------------------------------------------------------------
#  jbe_chip.flow.sdc    functional constraints as the flow repairs them
# ------------------------------------------------------------------

source constraints/jbe_chip.func.sdc

# ------------------------------------------------------------------
#  Scan enable
# ------------------------------------------------------------------

# The flow leaves scan_en free. Held at 0, its net to every scan flop is
# a constant that repair leaves unbuffered, and the shift paths from one
# flop to the next get no hold repair. Sign-off times shift in a mode of
# its own.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------
#  Byte clock hold
# ------------------------------------------------------------------

# The flow times the slow and fast corners in one session, where the
# divided byte_clk and the forwarded bo_clk take the slow corner's
# latency up to the divider at the fast corner too. Hold between
# core_clk and byte_clk and at bo_data then reads up to -3.5 ns,
# against +0.66 ns with one corner loaded, and padding it cost 4 ns of
# setup elsewhere (r5). The flow leaves these holds alone; sign-off
# times them one corner at a time.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks byte_clk]
set_false_path -hold -from [get_clocks byte_clk] -to [get_clocks core_clk]
set_false_path -hold -to [get_ports {bo_data[*] bo_lane bo_valid bo_eos}]
