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
puts "macro_fence_drop: released $fence_released cells, $fence_removed removed by the placer"
