# ------------------------------------------------------------------
#  jbe_chip_v21.toml    sign-off configuration of release 2.1
# ------------------------------------------------------------------

include  = ["signoff/jbe_chip_v21.limits.toml", "signoff/jbe_chip.common.toml"]
design   = "$v21/design.json"
patience = 4

# Release 2.0.1's build folder, the frozen start, and 2.1's; make signoff
# passes its own
[vars]
v2  = "build/jbe_chip_v2"
v21 = "build/jbe_chip_v21"

[files]
synth = "$v21/synth.v"
odb   = "$v21/final.odb"
gds   = "$v21/jbe_chip.gds"

# ------------------------------------------------------------------
#  Frozen layout
# ------------------------------------------------------------------

# Release 2.0.1's final database. The new function is built from its
# spare cells in metal only, so no cell, place or base layer changes;
# the logic is not kept, since the function changes.
[frozen]
start  = "$v2/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "release 2.1 is a metal-only change of release 2.0.1 with its spare cells"

# ------------------------------------------------------------------
#  Goals of the metal-only change
# ------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200
