# ------------------------------------------------------------------
#  jbe_chip.toml    sign-off configuration of the Lingen-JBE chip
# ------------------------------------------------------------------

include  = ["signoff/jbe_chip.limits.toml", "signoff/jbe_chip.common.toml"]
design   = "design.json"
patience = 4

# The flow's build folder; make signoff passes its own
[vars]
build = "build/jbe_chip"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/jbe_chip.gds"
