# ------------------------------------------------------------------
#  jbe_chip_eco.toml    sign-off configuration of release 1.2
# ------------------------------------------------------------------

include  = ["signoff/jbe_chip_eco.limits.toml", "signoff/jbe_chip.common.toml"]
design   = "$eco/design.json"
patience = 4

# Release 1.1's build folder and the ECO's; make signoff passes its own
[vars]
build = "build/jbe_chip"
eco   = "build/jbe_chip_eco"

# The patched RTL's synthesis, and the database that the ECO wrote
[files]
synth = "$eco/synth.v"
odb   = "$eco/final.odb"
gds   = "$eco/jbe_chip.gds"

# ------------------------------------------------------------------
#  Frozen layout
# ------------------------------------------------------------------

# Release 1.1's final database. The function changes, so the logic is
# not kept. The two event registers are the only sinks that the clock
# tree gains.
[frozen]
start  = "$build/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_regs.event_page_taken_reg", "u_core.u_regs.event_enable_reg"]
reason = "EVENT[0] (PAGE_TAKEN) and EVENT_EN[0], the two flip-flops of the page-start event, hang on an existing core_clk leaf"

# ------------------------------------------------------------------
#  Goals of the ECO
# ------------------------------------------------------------------

# Antenna diodes count among the added cells
[[goal]]
figure = "cells_added"
max    = 100

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 500
