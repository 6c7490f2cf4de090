# ------------------------------------------------------------------
#  jbe_chip.toml    sign-off configuration of the Lingen-JBE chip
# ------------------------------------------------------------------

include  = "signoff/jbe_chip.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/jbe_chip/results/1_synth.v"
odb   = "build/jbe_chip/results/6_final.odb"
gds   = "build/jbe_chip/results/6_final.gds"

# ------------------------------------------------------------------
#  Corners
# ------------------------------------------------------------------

# The kit's corners, with the pad ring's views at the same supply
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jbe_chip.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jbe_chip.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/jbe_chip.bist.sdc"]

# ------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_en", "pix_data", "pix_valid", "pix_row_start", "pix_page_start", "spi_mosi"]
stage  = "layout"
reason = "scan chains are stitched after placement by flow/scan_chains.tcl"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"
