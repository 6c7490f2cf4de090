# ------------------------------------------------------------------
#  fastroute.tcl    global routing layers for placement
# ------------------------------------------------------------------

# Signals and clocks stay on Metal2 to Metal5. The placer reads this
# adjustment too, so the heavier one of global routing is set in
# flow/global_route.tcl instead.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
