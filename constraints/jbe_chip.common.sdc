# ------------------------------------------------------------------
#  jbe_chip.common.sdc    margins, board and crossings of every mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Margins
# ------------------------------------------------------------------

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
#  Board
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------
#  Reset and interrupt
# ------------------------------------------------------------------

# rst_n is asserted asynchronously. It clears the reset synchronizers
# and, straight from the pad, the SPI slave's frame logic, holding
# registers and request toggles, which spi_sclk clocks only inside a
# frame that starts after rst_n is high. In test mode it resets every
# flip-flop through the reset bypass. Its arrival is bounded by one
# core clock period and has no hold check.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# irq is a level from a core_clk register that the host reads without
# a clock. Its delay to the pin is bounded like a crossing.
set_max_delay 7.299 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# ------------------------------------------------------------------
#  Clock-domain crossings
# ------------------------------------------------------------------

# Pixel FIFO pointers and the hold and BIST pause handshakes cross
# between pix_clk and core_clk through two-flop synchronizers (Gray
# pointers, levels). The wires are bounded by one core clock period so that
# the synchronizers see every bit within one cycle of each other. Their
# hold cuts are set by each mode, since in scan shift every clock comes
# from one tester clock.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]

# SPI request toggles cross through two-flop synchronizers, and the
# write holding register and read data are stable while they cross.
# The same one-period bound applies.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
