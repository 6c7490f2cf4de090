# ------------------------------------------------------------------
#  jbe_chip_v2.toml    sign-off configuration of release 2.0
# ------------------------------------------------------------------

include  = ["signoff/jbe_chip_v2.limits.toml", "signoff/jbe_chip.common.toml"]
design   = "$v2/design.json"
patience = 4

# Release 1.1's build folder, the frozen start, and 2.0's; make signoff
# passes its own
[vars]
build = "build/jbe_chip"
v2    = "build/jbe_chip_v2"

[files]
synth = "$v2/synth.v"
odb   = "$v2/final.odb"
gds   = "$v2/jbe_chip.gds"

# ------------------------------------------------------------------
#  Frozen package
# ------------------------------------------------------------------

# A new layout in release 1.1's package: its die, core, ports and pin
# shapes stay. The signal pins are drawn at the final stage, so the
# start is release 1.1's final database.
[frozen]
start  = "$build/final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a full-layer revision in release 1.1's package and board"
