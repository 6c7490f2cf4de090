# ------------------------------------------------------------------
#  macro_fence_drop.tcl    cells fixed by flow/macro_fence.tcl released
#                          after global placement
# ------------------------------------------------------------------

if {![info exists ::fence_fixed] || ![llength $::fence_fixed]} {
    error "macro_fence_drop: flow/macro_fence.tcl fixed no cells in this session"
}
set fence_block [ord::get_db_block]
set fence_released 0
set fence_removed 0
foreach name $::fence_fixed {
    set inst [$fence_block findInst $name]
    if {$inst eq "NULL"} {
        incr fence_removed
        continue
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "macro_fence_drop: $name is [$inst getPlacementStatus], not FIRM"
    }
    $inst setPlacementStatus PLACED
    incr fence_released
}
# The rows that flow/macro_fence.tcl reserved: full blockages of one
# row's height inside the core, which no other script creates
set fence_freed 0
foreach blockage [$fence_block getBlockages] {
    if {[$blockage getMaxDensity] != 0 || [$blockage isSoft]} continue
    set box [$blockage getBBox]
    set row_h [[[lindex [$fence_block getRows] 0] getSite] getHeight]
    if {[$box getDY] != $row_h} continue
    set spine 0
    foreach macro [$fence_block getInsts] {
        if {![string match RM_IHPSG13_2P_256x32* [[$macro getMaster] getName]]} continue
        set m [$macro getBBox]
        if {[$box yMin] >= [$m yMin] && [$box yMax] <= [$m yMax] &&
            ([$box xMax] <= [$m xMin] || [$box xMin] >= [$m xMax])} { set spine 1 }
    }
    if {!$spine} continue
    odb::dbBlockage_destroy $blockage
    incr fence_freed
}
if {$fence_freed != $::fence_reserved_count} {
    error "macro_fence_drop: freed $fence_freed reserved rows, flow/macro_fence.tcl reserved $::fence_reserved_count"
}
# The north channel's kept rows (NORTH_KEEP_ROWS, flow/macro_fence.tcl)
set north_freed 0
if {[info exists ::north_kept]} {
    foreach blockage $::north_kept {
        odb::dbBlockage_destroy $blockage
        incr north_freed
    }
}
puts "macro_fence_drop: released $fence_released cells, $fence_removed removed by the placer, $fence_freed reserved rows freed, $north_freed north channel rows freed"
