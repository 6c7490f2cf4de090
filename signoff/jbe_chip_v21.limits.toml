# ------------------------------------------------------------------
#  jbe_chip_v21.limits.toml    sign-off limits of the metal-only revision
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Twice the specification's size, corrected at trial synthesis to about
# 24,500 cells with the byte FIFO at its largest accepted depth
cells = 49000

[limits]
# 24 mV (2% of 1.2 V) at 1.25 times the power-virus power. Static drop is
# linear in current, so the bar at the virus power itself is 2% / 1.25.
ir_drop_pct = 1.6

[timing]
# Longest bound on a clock-domain crossing: one core clock period
max_delay_ns = 7.299

# ------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "bist"]
period_ns      = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "byte_clk"
modes          = ["func", "bist"]
period_ns      = 14.598
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "bo_clk"
modes          = ["func", "bist"]
period_ns      = 14.598
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "pix_clk"
modes          = ["func", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "spi_sclk"
modes          = ["func", "bist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# Scan shift at 25 MHz
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "pix_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]
optional       = true

[[timing.clock]]
name           = "spi_sclk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]
optional       = true

# ------------------------------------------------------------------
#  Ports (pads, timed at the pins)
# ------------------------------------------------------------------

# Pixel input on the forwarded 100 MHz pix_clk
[[timing.port]]
name      = "pix_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_8"
load_ff   = 5000
against   = "pin"

# Byte output on the forwarded 68.5 MHz bo_clk
[[timing.port]]
name      = "bo_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.5]
driver    = "sg13g2_buf_8"
load_ff   = 5000
against   = "pin"

# SPI at 25 MHz
[[timing.port]]
name      = "spi_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 18.0]
driver    = "sg13g2_buf_8"
load_ff   = 5000
against   = "pin"

# Every other port, and every port in scan shift: board drive and load only
[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_8"
load_ff   = 5000
against   = "pin"

# ------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------
#  Goals
# ------------------------------------------------------------------

# Two pixels per core cycle on the power-virus workload
[[goal]]
figure = "bench_pixels_per_kcycle"
min    = 1990

# The outline fixed at RTL freeze: 53% of the core area left free by
# macros and halos, die 2,080 x 2,080 um
[[goal]]
figure = "die_area_um2"
max    = 4326400
