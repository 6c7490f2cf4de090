# ------------------------------------------------------------------
#  clock_skew.tcl    core clock insertion delay and skew
# ------------------------------------------------------------------

# Run in openroad from the repository root with CLOCK_DB, SDC_FILE
# and SLOW_LIBS set. SPEF_FILE, REPORT_FILE, CLOCKS, INSERTION_LIMIT
# and SKEW_LIMIT are optional.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL clock_skew: $message"
    exit 1
}

set clocks          [setting CLOCKS "core_clk byte_clk"]
set insertion_limit [setting INSERTION_LIMIT 3.5]
set skew_limit      [setting SKEW_LIMIT 0.6]
set spef_file       [setting SPEF_FILE ""]
set report_file     [setting REPORT_FILE build/jbe_chip/reports/clock_skew.txt]
set fanout_limit    8

# ------------------------------------------------------------------
#  Design at the slow corner
# ------------------------------------------------------------------

if {[catch {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(CLOCK_DB)
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    if {$spef_file ne ""} {
        read_spef $spef_file
    } else {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
    }
} message]} {
    fail "design not loaded ($message)"
}

# ------------------------------------------------------------------
#  Register and macro clock pins
# ------------------------------------------------------------------

# all_registers -clock also returns pins that a clock reaches only
# through a mux held off by case analysis, so the pins are sorted by
# the clocks that the timer propagates to them instead.
proc clock_pins {clocks} {
    set pins [dict create]
    foreach clock_name $clocks {
        dict set pins $clock_name {}
    }
    foreach pin [all_registers -clock_pins] {
        foreach clock [get_property $pin clocks] {
            set clock_name [get_full_name $clock]
            if {[dict exists $pins $clock_name]} {
                dict lappend pins $clock_name $pin
            }
        }
    }
    return $pins
}

# A register that launches a generated clock (the byte clock divider)
# belongs to that clock's source path. It is clocked early on purpose,
# so it is reported on a line of its own and left out of the skew.
proc source_registers {} {
    set names {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        foreach source [get_property $clock sources] {
            if {[catch {sta::sta_to_db_pin $source} pin] || $pin eq "NULL"} {
                continue
            }
            set inst [$pin getInst]
            while {$inst ne "NULL"} {
                set register_clocks [get_pins -quiet -of_objects [get_cells [$inst getName]] \
                    -filter "is_register_clock"]
                if {[llength $register_clocks] > 0} {
                    foreach register_clock $register_clocks {
                        lappend names [get_full_name $register_clock]
                    }
                    break
                }
                if {![string match *buf* [[$inst getMaster] getName]]} {
                    break
                }
                set driver [[[$inst findITerm A] getNet] getFirstOutput]
                set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
            }
        }
    }
    return $names
}

# ------------------------------------------------------------------
#  Arrivals
# ------------------------------------------------------------------

# Latest rising arrival at each pin, with the late derate, counted
# from the clock port. A divided clock carries its source latency.
set lines {}
set misses {}
set measured 0
if {[catch {
    set pins_by_clock [clock_pins $clocks]
    set sources [source_registers]
    foreach clock_name $clocks {
        if {[get_clocks -quiet $clock_name] eq ""} {
            lappend misses "$clock_name not defined"
            continue
        }
        set count 0
        set macros 0
        set wide_nets 0
        set earliest ""
        set latest ""
        foreach pin [dict get $pins_by_clock $clock_name] {
            set name [get_full_name $pin]
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                continue
            }
            if {[lsearch -exact $sources $name] >= 0} {
                lappend lines [format "%-10s %6s %7s %10.3f %10s %10s  %s (clock source)" \
                    $clock_name 1 0 $arrival - - $name]
                continue
            }
            if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
                set earliest [list $arrival $name]
            }
            if {$latest eq "" || $arrival > [lindex $latest 0]} {
                set latest [list $arrival $name]
            }
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                incr macros
            }
            # A pin on a net above the kit's fanout limit has no tree
            set net [get_nets -of_objects $pin]
            if {[llength [get_pins -of_objects $net -filter "direction == input"]] > $fanout_limit} {
                incr wide_nets
            }
            incr count
        }
        incr measured $count
        if {$count == 0} {
            lappend misses "$clock_name has no register or macro clock pin with an arrival"
            continue
        }

        set insertion [lindex $latest 0]
        set skew [expr {$insertion - [lindex $earliest 0]}]
        lappend lines [format "%-10s %6d %7d %10.3f %10.3f %10.3f  %s, %s" $clock_name $count $macros \
            [lindex $earliest 0] $insertion $skew [lindex $earliest 1] [lindex $latest 1]]
        if {$insertion > $insertion_limit} {
            lappend misses [format "%s insertion %.3f ns over %.3f" $clock_name $insertion $insertion_limit]
        }
        if {$skew > $skew_limit} {
            lappend misses [format "%s skew %.3f ns over %.3f" $clock_name $skew $skew_limit]
        }
        if {$wide_nets > 0} {
            lappend misses "$clock_name has $wide_nets pins on nets of more than $fanout_limit loads"
        }
    }
} message]} {
    fail "arrivals not measured ($message)"
}

# ------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------

if {[catch {
    file mkdir [file dirname $report_file]
    set report [open $report_file w]
    puts $report "Clock arrivals at the slow corner (max), from the clock port, in ns"
    puts $report "Database $::env(CLOCK_DB), parasitics [expr {$spef_file eq {} ? {estimated from placement} : $spef_file}]"
    puts $report "Limits: insertion $insertion_limit, skew $skew_limit"
    puts $report ""
    puts $report [format "%-10s %6s %7s %10s %10s %10s  %s" clock pins macros earliest insertion skew \
        "earliest pin, latest pin"]
    foreach line $lines {
        puts $report $line
    }
    close $report
} message]} {
    fail "report not written ($message)"
}
puts [exec cat $report_file]

if {$measured == 0} {
    lappend misses "no pins measured"
}
if {[llength $misses] > 0} {
    fail [join $misses "; "]
}
puts "PASS clock_skew: $measured pins, insertion at most $insertion_limit ns, skew at most $skew_limit ns"
