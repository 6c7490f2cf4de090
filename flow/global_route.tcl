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

# ------------------------------------------------------------------
#  Clock rules
# ------------------------------------------------------------------

# The maze router stopped with GRT-0183 (heap underflow) in the
# incremental route after repair (d5). Clock nets route on the default
# rule instead of the tree builder's wider one.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "global_route: $ruled nets back on the default rule"
