# ------------------------------------------------------------------
#  cts_prepare.tcl    scan stitching and core clock trunk
# ------------------------------------------------------------------

# Chains are stitched by location before the tree exists, so that the
# lockup latches and the new scan nets are placed and legalized with
# the flops. The trunk then moves every clock sink, latches included,
# onto its taps and sets CTS_ARGS for the tree builder.

# The flow sources this hook inside a procedure. Both scripts run at
# global level instead, where their shared names belong.
uplevel #0 [list source $::env(JBE_ROOT)/flow/scan_chains.tcl]
uplevel #0 [list source $::env(JBE_ROOT)/flow/clock_tree.tcl]
