# ------------------------------------------------------------------
#  eco_bad_input.tcl    routed database that the repair cannot mend
# ------------------------------------------------------------------

# Run in openroad with IN_DB and OUT_DB set. The first sg13g2_sdfrbpq_1
# in the west half whose D net has one sg13g2_nand2_1 driver and no
# other load moves 1,100 um east, and its net is marked don't-touch, so
# the repair stage cannot buffer it and must fail.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set chosen ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        continue
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
    }
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_nand2_1"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < 500 * $dbu} {
        set chosen $inst
        break
    }
}
if {$chosen eq ""} {
    error "eco_bad_input: no flip-flop found"
}

lassign [$chosen getLocation] x y
set net [[$chosen findITerm D] getNet]
$chosen setPlacementStatus PLACED
$chosen setLocation [expr {$x + 1100 * $dbu}] $y
$net setDoNotTouch 1
puts "eco_bad_input: [$chosen getName] moved from x [expr {$x / $dbu}] to [expr {$x / $dbu + 1100}] um, net [$net getName] don't-touch"
write_db $::env(OUT_DB)
