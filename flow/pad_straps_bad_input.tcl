# ------------------------------------------------------------------
#  pad_straps_bad_input.tcl    a grid that flow/pad_straps.tcl must stop
# ------------------------------------------------------------------

# Run in openroad with IN_DB set to a database after the PDN stage. A
# VSS TopMetal2 line 8.33 um wide and 60 um long is added in the core,
# 4.0 um above the first VDD TopMetal2 strap, and flow/pad_straps.tcl
# must then stop with one pair under the spacing beside a wide line.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tm2   [[[ord::get_db] getTech] findLayer TopMetal2]
set core  [$block getCoreArea]

set strap ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $tm2 && [$box getDX] > [$box getDY] &&
            [$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]} {
            set strap $box
            break
        }
    }
    if {$strap ne ""} break
}
if {$strap eq ""} {
    puts "FAIL pad_straps_bad_input: no VDD TopMetal2 strap in the core"
    exit 1
}
set x0 [expr {[$strap xMin] + round(100.0 * $dbu)}]
set y0 [expr {[$strap yMax] + round(4.0 * $dbu)}]
set x1 [expr {$x0 + round(60.0 * $dbu)}]
set y1 [expr {$y0 + round(8.33 * $dbu)}]
set swire [lindex [[$block findNet VSS] getSWires] 0]
odb::dbSBox_create $swire $tm2 $x0 $y0 $x1 $y1 STRIPE
puts "added VSS TopMetal2 [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]"

set ::env(PAD_STRAPS_REPORT) ""
if {[catch {source [file join [file dirname [info script]] pad_straps.tcl]} message]} {
    if {[string match "*1 TopMetal2 pair(s) break*" $message]} {
        puts "PASS pad_straps_bad_input: the step stopped: $message"
        exit 0
    }
    puts "FAIL pad_straps_bad_input: the step stopped for another reason: $message"
    exit 1
}
puts "FAIL pad_straps_bad_input: the step passed a grid with a pair under the spacing"
exit 1
