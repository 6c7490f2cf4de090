# ------------------------------------------------------------------
#  jbe_chip.shift.sdc    scan shift mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------

# The tester drives every clock pin at 25 MHz. The byte registers take
# core_clk through the test clock mux, so byte_clk and bo_clk do not
# exist in this mode.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name pix_clk  -period 40.0 [get_ports pix_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# ------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------

# Scan shift: the test clock mux selects core_clk, every asynchronous
# reset comes from the rst_n pin and the scan flip-flops take their
# scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/jbe_chip.common.sdc

# Every clock comes from the tester's one 25 MHz clock here, so a scan
# hop from one clock to another through its lockup latch is a
# synchronous path and keeps its hold check. The functional D inputs of
# the crossings stay cut, since scan_en selects the scan input.
set core_d [get_pins -of_objects [all_registers -clock core_clk] -filter "lib_pin_name == D"]
set side_d [get_pins -of_objects [all_registers -clock {pix_clk spi_sclk}] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks {pix_clk spi_sclk}] -to $core_d
set_false_path -hold -from [get_clocks core_clk] -to $side_d

# ------------------------------------------------------------------
#  Scan inputs and outputs
# ------------------------------------------------------------------

# The specification gives no pin timing in scan shift, only the board
# drive and load. Every port path is bounded by one functional core
# clock period instead, well inside the 40 ns shift cycle, and has no
# hold check. The scan inputs are pix_data, pix_valid, pix_row_start,
# pix_page_start and spi_mosi, and the scan outputs bo_data.
set shift_inputs [get_ports {pix_data[*] pix_valid pix_row_start pix_page_start spi_csn spi_mosi bo_stall}]
set_max_delay 7.299 -ignore_clock_latency -from $shift_inputs
set_false_path -hold -from $shift_inputs

# Outputs, scan outputs included, are bounded the same way
set shift_outputs [get_ports {bo_data[*] bo_lane bo_valid bo_eos pix_ready spi_miso}]
set_max_delay 7.299 -ignore_clock_latency -to $shift_outputs
set_false_path -hold -to $shift_outputs

# bo_clk carries core_clk through the test clock mux and its pad. The
# tester reads it as a plain output, bounded like the others.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports core_clk] -to [get_ports bo_clk]
