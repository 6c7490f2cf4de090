# ------------------------------------------------------------------
#  scan.tcl    scan flip-flops and clock gate test enables
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------
#  Clock gate test enables
# ------------------------------------------------------------------

# Synthesis ties SCE low. Joined to scan_en, every gated clock runs
# while the chains shift.
set pad_pin [[$block findInst u_pad_scan_en] findITerm p2c]
set scan_enable [$pad_pin getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en_core]
    $pad_pin connect $scan_enable
}
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set pin [$inst findITerm SCE]
    $pin disconnect
    $pin connect $scan_enable
    incr gates
}
puts "clock gates joined to scan_en: $gates"

# ------------------------------------------------------------------
#  Scan flip-flops
# ------------------------------------------------------------------

# scan_replace crashes on this kit once the power grid exists, so it
# runs at the end of the floorplan step.
scan_replace

# Scan enables join scan_en here rather than when the chains are
# stitched, so that placement sees the 4,500-pin net and buffers it
# into the rows it spreads. Buffered only ahead of the tree, it moved
# cells by up to 344 um in legalization (runs/post_route_repair.rst).
set flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SCE]
    $pin disconnect
    $pin connect $scan_enable
    incr flops
}
puts "scan flops joined to scan_en: $flops"
