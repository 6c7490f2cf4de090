# ------------------------------------------------------------------
#  pdn.tcl    core ring, straps and SRAM grids
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Supply connections
# ------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground

# global_connect leaves dont_touch instances alone, which are the kit
# cells of the clock wrappers. Their flag is lifted while it runs.
set protected {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend protected $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $protected {
    $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------

# The ring stands 10 um inside the pads, so that it runs past every pad
# of a side, the corner ones included, and meets the pads' supply rail.
# Its north and south sides are on Metal5: the pads' rail pins can only
# be reached by straps in the preferred direction of a ring layer, and
# with TopMetal2 there the north and south pads got none. Straps on both
# top metals cover the core, and the Metal1 rails reach TopMetal1
# through stacked vias. Without a Metal5 connection to the top metals
# the grid dropped the Metal5 sides, which left the north and south
# pads' straps open (c3f). The TopMetal1 offset of 17 um keeps every
# strap clear of the row buffers' halos, where one VSS strap at 20 um
# got no via in 35 rows (PDN-0110).
set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set core       [$block getCoreArea]
set pad_edge   [expr {(70 + 70 + 180) * $units}]
set ring_width 20.0
set ring_space 3.0
set room [expr {min([$core xMin] - [$die xMin], [$core yMin] - [$die yMin],
                    [$die xMax] - [$core xMax], [$die yMax] - [$core yMax]) - $pad_edge}]
set ring_offset [expr {double($room) / $units - 2 * $ring_width - $ring_space - 10.0}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring    -grid core -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_space \
                -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal1 -width 3.0 -pitch 50.0 -offset 17.0 -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal2 -width 5.0 -pitch 50.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal2}

# ------------------------------------------------------------------
#  Row buffers
# ------------------------------------------------------------------

# The supply pins VDD!, VDDARRAY! and VSS! run upright on Metal4. Metal5
# stripes cross them and meet the TopMetal1 straps above.
define_pdn_grid -name row_buffers -macro -cells RM_IHPSG13_1P_256x16_c2_bm_bist \
                -orient {R0 MX MY R180} -halo {10 10 10 10} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe  -grid row_buffers -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid row_buffers -layers {Metal4 Metal5}
add_pdn_connect -grid row_buffers -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------
#  State macros
# ------------------------------------------------------------------

# Turned on their side, the state macros have their Metal4 supply pins
# running east-west. Each Metal5 stripe lies along one pin, so that the
# vias run its length. The pins stand on a 17.68 um pitch in the lower
# and upper parts of the macro, with a different phase in each, and in
# four groups of four narrower pins in the middle. Offsets are the pin
# centres above the macro's lower edge, the same in R90 and MXR90.
define_pdn_grid -name state_macros -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
                -orient {R90 MXR90} -halo {10 10 10 10} -voltage_domains CORE -grid_over_boundary
foreach {first offset pitch width spacing count} {
    POWER  8.355   17.68 2.0 6.84 16
    GROUND 420.435 17.68 2.0 6.84 16
    GROUND 312.79  41.2  1.5 3.65 2
    GROUND 323.09  41.2  1.5 3.65 2
    POWER  333.39  41.2  1.5 3.65 2
    POWER  343.69  41.2  1.5 3.65 2
} {
    add_pdn_stripe -grid state_macros -layer Metal5 -starts_with $first -offset $offset \
                   -pitch $pitch -width $width -spacing $spacing -number_of_straps $count
}
add_pdn_connect -grid state_macros -layers {Metal4 Metal5}
add_pdn_connect -grid state_macros -layers {Metal5 TopMetal1}
