# ------------------------------------------------------------------
#  jbe_chip.toml    sign-off configuration of the Lingen-JBE chip
# ------------------------------------------------------------------

include  = "signoff/jbe_chip.limits.toml"
design   = "design.json"
patience = 4

# The flow's build folder; make signoff passes its own
[vars]
build = "build/jbe_chip"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/jbe_chip.gds"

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
#  Pads
# ------------------------------------------------------------------

# The output pads' Liberty caps load at 0.7 to 2.6 pF and slew at 1.2 ns,
# below the 5 pF board load of the specification, while their tables
# reach 10 to 30 pF
[[timing.macro_pin]]
name   = ["u_pad_bo_clk/pad", "u_pad_bo_data_0/pad", "u_pad_bo_data_1/pad", "u_pad_bo_data_2/pad",
          "u_pad_bo_data_3/pad", "u_pad_bo_data_4/pad", "u_pad_bo_data_5/pad", "u_pad_bo_data_6/pad",
          "u_pad_bo_data_7/pad", "u_pad_bo_eos/pad", "u_pad_bo_lane/pad", "u_pad_bo_valid/pad",
          "u_pad_irq/pad", "u_pad_pix_ready/pad", "u_pad_spi_miso/pad"]
reason = "a board load of 5 pF lies above the pad's Liberty limit and within its tables"

# The pixel port registers take the first pix_clk buffer at the pad,
# about 0.5 ns ahead of the pixel leaf tree, so that the 0.0 ns minimum
# input delay holds at the capture registers and pix_ready meets its
# 5.0 ns output delay. Their paths are timed at the pins.
[[timing.offset]]
name   = ["u_core.u_pix_in.captured_*", "u_core.u_pix_in.pix_ready_reg"]
reason = "pixel port registers clocked from the first pix_clk buffer at the pad for pin timing (flow/clock_tree.tcl)"

# ------------------------------------------------------------------
#  Clock-domain crossings
# ------------------------------------------------------------------

# Scan shift: every asynchronous reset comes from the rst_n pad, which
# the tester holds high, and the scan inputs change in step with the
# tester's 25 MHz clocks
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "pix_data", "pix_valid", "pix_row_start", "pix_page_start", "spi_mosi"]
reason = "scan shift: rst_n is held high and the scan inputs are driven in step with the tester's clocks"

# The SPI frame registers take rst_n without a synchronizer: spi_sclk
# runs only inside a frame, which starts with rst_n already high
[[crossing]]
scheme = "other"
modes  = ["func", "bist"]
from   = ["rst_n"]
to     = ["u_core.u_spi_slave.*"]
reason = "spi_sclk is stopped while rst_n changes; a frame starts only after rst_n is high"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_n"]
reason = "rst_n is released through a synchronizer in core_clk and in pix_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_async_fifo.wr_gray[*]_reg", "u_core.u_async_fifo.rd_gray[*]_reg", "u_core.u_async_fifo.rd_binary[3]_reg", "u_core.u_async_fifo.wr_active_reg", "u_core.u_reset_ctrl.request", "u_core.u_reset_ctrl.acknowledge", "u_core.u_reset_ctrl.path_rst_core_reg", "u_core.u_spi_slave.wr_toggle_reg", "u_core.u_spi_slave.rd_toggle_reg"]
reason = "Gray pointers of the pixel FIFO (the top binary bit equals the top Gray bit), the soft-reset handshake and the SPI request toggles, each bit through jbe_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_async_fifo.entries[*][*]_reg"]
to     = ["u_core.u_async_fifo.rd_data[*]_reg"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_slave.wr_data[*]_reg", "u_core.u_spi_slave.wr_address[*]_reg", "u_core.u_spi_slave.rd_address[*]_reg"]
to     = ["u_core.u_regs.write_data[*]_reg", "u_core.u_regs.write_address[*]_reg", "u_core.u_regs.read_address[*]_reg"]
reason = "the holding registers are stable while their request toggle crosses, and the core takes them behind the synchronized toggle"

# SPI read data is not qualified by a synchronizer in spi_sclk: the core
# writes it about five core cycles after SCLK edge 7 and the SPI side
# takes it at edge 15, eight SCLK periods later
[[crossing]]
scheme = "other"
from   = ["u_core.u_regs.spi_rd_data[*]_reg"]
to     = ["u_core.u_spi_slave.shift_out[*]_reg", "u_core.u_spi_slave.spi_miso_reg"]
reason = "read data is written between SCLK edges 7 and 8 and taken at edge 15; the dummy byte covers the crossing"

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
