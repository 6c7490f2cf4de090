# ------------------------------------------------------------------
#  port_pins.tcl    signal port pins on the pad cells' Metal5
# ------------------------------------------------------------------

# The bond pads put each port's pin on TopMetal2, which the top layer
# limit (Metal5 for signals) counts. Every pad cell carries its pad pin
# on Metal2 to TopMetal2 along its outer edge, so a signal port's pin
# is drawn there on Metal5 instead. The bond pad and its pad pin are
# unchanged. Supply ports stay on TopMetal2.
set block [ord::get_db_block]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pad_pin ""
    foreach pin [[$bterm getNet] getITerms] {
        set master [[$pin getInst] getMaster]
        if {[$master isPad] && [[$pin getMTerm] getName] eq "pad"} {
            set pad_pin $pin
        }
    }
    if {$pad_pin eq ""} {
        error "port_pins: port [$bterm getName] reaches no pad cell"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set box [$pad_pin getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
    incr moved
}
puts "port pins moved to the pad cells' Metal5: $moved"
