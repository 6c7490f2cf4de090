# ------------------------------------------------------------------
#  macro_edge.tcl    the pin edge of a state macro
# ------------------------------------------------------------------

# The side (west or east) of a macro that holds more of its signal pins
# on nets, by the pins' boxes against the macro's box. Used by
# flow/macro_fence.tcl and flow/spares.tcl; a macro with as many pins on
# either side stops the caller.
proc macro_pin_edge {macro} {
    set box [$macro getBBox]
    set west 0
    set east 0
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] <= [$box xMin]} { incr west }
        if {[$pin xMax] >= [$box xMax]} { incr east }
    }
    if {$west == $east} {
        error "[$macro getName] has $west pins on its west and $east on its east edge"
    }
    return [expr {$west > $east ? "west" : "east"}]
}
