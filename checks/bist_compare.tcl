# ------------------------------------------------------------------
#  bist_compare.tcl    each lane's BIST state compare beside its macro
# ------------------------------------------------------------------
#
# The state compare of a lane's BIST engine takes the 32 state_data
# registers, which capture the state macro's read data, through the
# compare gates to the fail and fail_macro registers. This check finds
# those cells on a placed or routed database (forward from the
# state_data registers through combinational cells, stopping at
# registers, not along the scan chain, leaving out antenna diodes) and measures each cell's distance from the macro's pin
# edge. It passes when every cell of every lane stands on the pin side
# of its macro and within LIMIT um (default 150) of the pin edge.
#
# Environment: DB (database), LIMIT (um).
# Run: openroad -no_init -exit checks/bist_compare.tcl

if {![info exists ::env(DB)]} { error "bist_compare: DB not set" }
set limit [expr {[info exists ::env(LIMIT)] ? double($::env(LIMIT)) : 150.0}]
read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_register {inst} {
    return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$inst getMaster] getName]]
}

set failed 0
set lanes 0
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_2P_256x32* [[$macro getMaster] getName]]} continue
    if {![regexp {^(.*\.u_lane([0-9]+))\.} [$macro getName] -> lane number]} {
        error "bist_compare: no lane in [$macro getName]"
    }
    incr lanes
    set box [$macro getBBox]
    set west 0
    set east 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        if {[[$iterm getBBox] xMin] <= [$box xMin]} { incr west }
        if {[[$iterm getBBox] xMax] >= [$box xMax]} { incr east }
    }
    if {$west == $east} { error "bist_compare: no pin edge on [$macro getName]" }
    set west_side [expr {$west > $east}]

    # Start: the state_data registers' outputs
    set queue {}
    set starts 0
    set results 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match "$lane.u_bist.state_data*" $name] && [is_register $inst]} {
            incr starts
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { lappend queue $iterm }
            }
        }
    }
    if {$starts != 32} { error "bist_compare: $lane has $starts state_data registers, not 32" }
    set cells [dict create]
    set ends [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            # The scan chain leaves each register by its scan data input
            if {[[$load getMTerm] getName] eq "SCD"} continue
            set inst [$load getInst]
            set name [$inst getName]
            if {[[$inst getMaster] isBlock]} continue
            # Antenna diodes sit on a net where the router needs them and
            # drive nothing: they are not part of the compare
            set drives 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { set drives 1 }
            }
            if {!$drives} continue
            if {[is_register $inst]} {
                dict set ends $name $inst
                continue
            }
            if {[dict exists $cells $name]} continue
            dict set cells $name $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue $output }
            }
        }
    }
    set fail_ends [llength [lsearch -all [dict keys $ends] "$lane.u_bist.fail*"]]
    if {$fail_ends == 0} { error "bist_compare: the compare of $lane reaches no fail register" }
    set worst 0.0
    set worst_name ""
    set wrong 0
    foreach inst [concat [dict values $cells] [dict values $ends]] {
        set b [$inst getBBox]
        if {$west_side} {
            set distance [expr {double([$box xMin] - [$b xMax]) / $units}]
        } else {
            set distance [expr {double([$b xMin] - [$box xMax]) / $units}]
        }
        if {$distance < 0} { incr wrong }
        if {abs($distance) > $worst} {
            set worst [expr {abs($distance)}]
            set worst_name [$inst getName]
        }
    }
    set pass [expr {$wrong == 0 && $worst <= $limit}]
    if {!$pass} { incr failed }
    puts [format "bist_compare: %s %s: %d gates, %d end registers (%d fail), %d not on the pin side, farthest %.1f um from the pin edge (%s), limit %.0f um" \
        $lane [expr {$pass ? "PASS" : "FAIL"}] [dict size $cells] [dict size $ends] $fail_ends $wrong $worst $worst_name $limit]
}
if {$lanes != 2} { error "bist_compare: found $lanes state macros, not 2" }
if {$failed} {
    puts "BIST COMPARE CHECK FAIL"
    exit 1
}
puts "BIST COMPARE CHECK PASS"
