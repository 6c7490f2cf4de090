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
