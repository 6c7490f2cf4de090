# ------------------------------------------------------------------
#  global_route.tcl    routing layers and adjustments
# ------------------------------------------------------------------

# Metal2 carries most pin access, so it keeps the largest reserve for
# the detailed router. These heavier settings would also inflate the
# cells in placement, which reads flow/fastroute.tcl instead. At 0.65
# and 0.5 on Metal2 and Metal3 the global route of r4 still overflowed
# after twelve extra iterations.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
