# ------------------------------------------------------------------
#  jbe_chip_v22.toml    sign-off configuration of release 2.2
# ------------------------------------------------------------------

include  = ["signoff/jbe_chip_v2.limits.toml", "signoff/jbe_chip.common.toml"]
design   = "$v22/design.json"
patience = 4

# Release 2.2's build folder; make signoff passes its own
[vars]
v22 = "build/jbe_chip_v22"

[files]
synth = "$v22/synth.v"
odb   = "$v22/final.odb"
gds   = "$v22/jbe_chip.gds"

# The kit's recommended TopMetal2 spacing beside a wide line (TM2.bR),
# which the sign-off deck does not report, as an own deck
[decks]
own = ["checks/tm2_wide.drc"]

# ------------------------------------------------------------------
#  Clock-domain crossings
# ------------------------------------------------------------------

# The BIST start check holds pix_ready at 0 through a request from the
# register file and waits for the pix_clk side's acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_regs.bist_pause_reg", "u_core.u_reset_ctrl.pause_acknowledge_pix_reg"]
reason = "the BIST start check's pause request and its acknowledge, each a register through jbe_sync"
