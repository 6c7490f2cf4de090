# ------------------------------------------------------------------
#  jbe_chip.func.sdc    functional mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------

# core_clk
create_clock -name core_clk -period 7.299 [get_ports core_clk]

# byte_clk
# The divided clock is defined at the kit buffer after the divider
# register, so that the tree builder sees a gate and not a register
# output. It reaches the byte registers through the test clock mux.
set byte_clock_buffer [get_cells -hierarchical -filter "ref_name == sg13g2_buf_8" *clk_div*]
create_generated_clock -name byte_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins -of_objects $byte_clock_buffer -filter "direction == output"]

# bo_clk
# The forwarded copy of byte_clk at the output pin, against which the
# host captures bo_data and launches bo_stall.
create_generated_clock -name bo_clk -master_clock byte_clk -divide_by 1 \
    -source [get_pins -of_objects $byte_clock_buffer -filter "direction == output"] \
    [get_ports bo_clk]

# pix_clk
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]

# spi_sclk
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# ------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------

# Functional operation: the test clock mux passes the divided clock
# and every scan flip-flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/jbe_chip.common.sdc

# pix_clk and spi_sclk are asynchronous to the core, so the crossings
# keep only the one-period bound of the common constraints
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# ------------------------------------------------------------------
#  Pixel input (pix_clk)
# ------------------------------------------------------------------

set pixel_inputs [get_ports {pix_data[*] pix_valid pix_row_start pix_page_start}]
set_input_delay  -clock pix_clk -max 4.5 $pixel_inputs
set_input_delay  -clock pix_clk -min 0.0 $pixel_inputs
set_output_delay -clock pix_clk -max 5.0 [get_ports pix_ready]
set_output_delay -clock pix_clk -min 0.0 [get_ports pix_ready]

# ------------------------------------------------------------------
#  Byte output (bo_clk)
# ------------------------------------------------------------------

set byte_outputs [get_ports {bo_data[*] bo_lane bo_valid bo_eos}]
set_output_delay -clock bo_clk -max 6.5 $byte_outputs
set_output_delay -clock bo_clk -min 0.0 $byte_outputs
set_input_delay  -clock bo_clk -max 6.0 [get_ports bo_stall]
set_input_delay  -clock bo_clk -min 0.0 [get_ports bo_stall]

# ------------------------------------------------------------------
#  SPI (spi_sclk)
# ------------------------------------------------------------------

set spi_inputs [get_ports {spi_csn spi_mosi}]
set_input_delay  -clock spi_sclk -max 16.0 $spi_inputs
set_input_delay  -clock spi_sclk -min 0.0  $spi_inputs
set_output_delay -clock spi_sclk -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]
