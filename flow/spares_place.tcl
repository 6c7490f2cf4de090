# ------------------------------------------------------------------
#  spares_place.tcl    release 2.0's hook ahead of global placement
# ------------------------------------------------------------------

# With SPARE_CELLS=1 the spare clusters take their sites first
# (flow/spares.tcl), then the state macros' pin cells are placed beside
# the pins as in release 1.1 (flow/macro_fence.tcl, MACRO_PIN_CELLS=1).
# The flow sources this hook inside a procedure; both scripts run at
# global level, where flow/macro_fence_drop.tcl finds the fence's names.
uplevel #0 [list source $::env(JBE_ROOT)/flow/spares.tcl]
if {$::env(MACRO_PIN_CELLS) == 1} {
    uplevel #0 [list source $::env(JBE_ROOT)/flow/macro_fence.tcl]
}
