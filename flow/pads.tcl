# ------------------------------------------------------------------
#  pads.tcl    pad ring of jbe_chip
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Pad plan
# ------------------------------------------------------------------

# West and east lists run south to north, north and south lists west
# to east. Each interface sits on its own side, with a core supply
# pair beside the clock pad at the southwest corner.
set pad_plan {
    west {
        core_clk vdd_west0 vss_west0
        pix_page_start pix_row_start pix_valid pix_data_0 pix_data_1
        iovdd_west iovss_west
        pix_clk pix_data_2 pix_data_3 pix_ready
        vdd_west1 vss_west1
    }
    south {
        vdd_south0 vss_south0 iovdd_south iovss_south vdd_south1 vss_south1
    }
    east {
        bo_stall bo_valid bo_lane bo_eos bo_data_0 bo_data_1 bo_data_2
        vdd_east0 vss_east0
        bo_clk bo_data_3 bo_data_4
        iovdd_east iovss_east
        bo_data_5 bo_data_6 bo_data_7
    }
    north {
        rst_n test_mode scan_en vdd_north0 vss_north0
        spi_sclk spi_csn iovdd_north iovss_north spi_mosi spi_miso irq
    }
}

# ------------------------------------------------------------------
#  Supply nets
# ------------------------------------------------------------------

# The pads' abutting supply rails join these nets, so the rules must
# exist before connect_by_abutment.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ------------------------------------------------------------------
#  I/O rows
# ------------------------------------------------------------------

# Pads stand 140 um inside the die edge: the 70 um bond pad and the
# 70 um seal ring allowance lie outside them.
set pad_length  180
set ring_offset [expr {70 + 70}]

make_fake_io_site -name IOLibSite  -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $ring_offset

# ------------------------------------------------------------------
#  Pads
# ------------------------------------------------------------------

set block [ord::get_db_block]
set placed 0
foreach {side names} $pad_plan {
    set row IO_[string toupper $side]
    set pads {}
    foreach name $names {
        set inst [$block findInst u_pad_$name]
        if {$inst eq "NULL"} {
            error "pad plan names u_pad_$name, which the netlist lacks"
        }
        lappend pads [$inst getName]
    }
    place_pads -row $row {*}$pads
    incr placed [llength $pads]
}

set pad_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad]} {
        incr pad_count
    }
}
if {$pad_count != $placed} {
    error "the netlist has $pad_count pads and the plan places $placed"
}

# ------------------------------------------------------------------
#  Corners, fillers and bond pads
# ------------------------------------------------------------------

place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows
