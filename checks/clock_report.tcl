# ------------------------------------------------------------------
#  clock_report.tcl    clock network figures per clock
# ------------------------------------------------------------------

# Run in openroad from the repository root with CLOCK_DB and SDC_FILE
# set, and LIBS with the Liberty files of CORNER (slow, typ or fast;
# slow and SLOW_LIBS by default). SPEF_FILE, CLOCKS, REPORT_FILE and
# POWER_TABLE are optional. Without SPEF_FILE the wires are estimated
# from placement. One corner is loaded per session.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL clock_report: $message"
    exit 1
}

# The extraction is nominal. Sign-off reads it with 12% more
# capacitance at the slow corner and 12% less at the fast one (its
# C_UNIT), so a copy with that unit is read here.
set capacitance_unit [dict create slow 1.12 typ 1 fast 0.88]

set corner      [setting CORNER slow]
set libs        [setting LIBS [expr {$corner eq "slow" ? [setting SLOW_LIBS ""] : ""}]]
set spef_file   [setting SPEF_FILE ""]
set report_file [setting REPORT_FILE ""]
set power_table [setting POWER_TABLE ""]
if {![info exists ::env(PLATFORM_DIR)] && [info exists ::env(FLOW_HOME)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
}

# ------------------------------------------------------------------
#  Design at one corner
# ------------------------------------------------------------------

if {[catch {
    foreach name {CLOCK_DB SDC_FILE} {
        if {[setting $name ""] eq ""} {
            error "$name is not set"
        }
    }
    if {![dict exists $capacitance_unit $corner]} {
        error "no corner $corner"
    }
    if {$libs eq ""} {
        error "no Liberty files for corner $corner (LIBS)"
    }
    foreach file [list {*}$libs $::env(CLOCK_DB) $::env(SDC_FILE) {*}$spef_file {*}$power_table] {
        if {![file readable $file]} {
            error "no file $file"
        }
    }
    define_corners $corner
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $::env(CLOCK_DB)
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set unit [dict get $capacitance_unit $corner]
    if {$spef_file ne ""} {
        if {[catch {exec grep -q "^\\*C_UNIT 1 PF" $spef_file}]} {
            error "C_UNIT of $spef_file is not 1 PF (no nominal extraction)"
        }
        close [file tempfile spef_copy /tmp/clock_report.spef]
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $unit PF/" $spef_file > $spef_copy
        read_spef $spef_copy
        set parasitics "$spef_file, C_UNIT $unit PF"
    } else {
        source [file join [file dirname [info script]] .. flow set_rc.tcl]
        estimate_parasitics -placement
        set parasitics "estimated from placement, capacitance x $unit"
    }
} message]} {
    if {[info exists spef_copy]} {
        file delete $spef_copy
    }
    fail "design not loaded ($message)"
}
if {[info exists spef_copy]} {
    file delete $spef_copy
}

# ------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------

# A forwarded clock defined on an output port (bo_clk) has no network
# of its own and is left out unless CLOCKS names it.
set traced {}
foreach clock [all_clocks] {
    set inward 0
    foreach source [get_property $clock sources] {
        set port [get_ports -quiet [get_full_name $source]]
        if {$port eq "" || [get_property $port direction] ne "output"} {
            set inward 1
        }
    }
    if {$inward} {
        lappend traced [get_full_name $clock]
    }
}
set clocks [setting CLOCKS $traced]
foreach clock_name $clocks {
    if {[get_clocks -quiet $clock_name] eq ""} {
        fail "clock $clock_name is not defined in $::env(SDC_FILE)"
    }
    if {[lsearch -exact $traced $clock_name] < 0} {
        fail "clock $clock_name has no network to trace"
    }
}

set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}

proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_full_name $clock}]
}

# ------------------------------------------------------------------
#  Network from the pad
# ------------------------------------------------------------------

# Breadth first from the clock's source net. A level is one cell
# between the pad and a sink. The pad itself is not counted, and a
# cell is followed through each output that the timer gives the clock.
proc trace_network {clock_name root level} {
    set net_levels [dict create [get_full_name $root] $level]
    dict set ::net_objects [get_full_name $root] $root
    set queue [list $root $level]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net level]
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set name [get_full_name $pin]
            if {[dict exists $::sinks $name]} {
                dict set ::sink_levels $clock_name $name $level
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell liberty_cell] in {"" NULL} || [get_property $cell is_memory]} {
                continue
            }
            set pad [[[sta::sta_to_db_inst $cell] getMaster] isPad]
            set step [expr {$pad ? 0 : 1}]
            if {!$pad} {
                dict lappend ::reached [get_full_name $cell] $clock_name
                dict set ::cell_objects [get_full_name $cell] $cell
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[lsearch -exact [clock_names $output] $clock_name] < 0} {
                    continue
                }
                set next [get_nets -quiet -of_objects $output]
                if {$next in {"" NULL} || [dict exists $net_levels [get_full_name $next]]} {
                    continue
                }
                if {$pad && [llength [[sta::sta_to_db_net $next] getBTerms]] > 0} {
                    continue
                }
                dict set net_levels [get_full_name $next] [expr {$level + $step}]
                dict set ::net_objects [get_full_name $next] $next
                lappend queue $next [expr {$level + $step}]
            }
        }
    }
    dict set ::net_levels $clock_name $net_levels
}

# A generated clock starts at its source pin (the divider's buffer).
# The path back to the register that launches it adds the register and
# the cells between, on top of the register's own level.
proc source_level {clock} {
    set source [lindex [get_property $clock sources] 0]
    set cell [get_cells -of_objects $source]
    dict lappend ::reached [get_full_name $cell] [get_full_name $clock]
    dict set ::cell_objects [get_full_name $cell] $cell
    set count 1
    while {1} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set name [get_full_name $pin]
            if {![dict exists $::sinks $name]} {
                continue
            }
            foreach master [clock_names $pin] {
                if {[dict exists $::sink_levels $master $name]} {
                    dict set ::source_registers $name [get_full_name $clock]
                    return [expr {[dict get $::sink_levels $master $name] + $count}]
                }
            }
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            error "source path of [get_full_name $clock] not traced at [get_full_name $cell]"
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "source path of [get_full_name $clock] has no single driver at [get_full_name $inputs]"
        }
        set cell [get_cells -of_objects $driver]
        incr count
    }
}

set sink_levels [dict create]
set net_levels [dict create]
set reached [dict create]
set cell_objects [dict create]
set net_objects [dict create]
set source_registers [dict create]
if {[catch {
    set generated {}
    foreach clock_name $traced {
        set clock [get_clocks $clock_name]
        if {[get_property $clock is_generated]} {
            lappend generated $clock
            continue
        }
        set port [[ord::get_db_block] findBTerm [get_full_name [get_property $clock sources]]]
        trace_network $clock_name [get_nets [[$port getNet] getName]] 0
    }
    foreach clock $generated {
        set source [lindex [get_property $clock sources] 0]
        trace_network [get_full_name $clock] [get_nets -of_objects $source] [source_level $clock]
    }
} message]} {
    fail "clock network not traced ($message)"
}

# ------------------------------------------------------------------
#  Cells by clock
# ------------------------------------------------------------------

# A cell belongs to the first clock, by name, that the timer propagates
# to its output. A cell that passes no clock on (a dummy load, or a mux
# input held off by case analysis) belongs to the first that reaches it.
proc cell_class {cell} {
    set reference [get_property $cell ref_name]
    set loaded 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_nets -quiet -of_objects $output] ni {"" NULL}} {
            set loaded 1
        }
    }
    if {[string match clk_delay_* [get_full_name $cell]]} {
        return padding
    } elseif {[string match *lgcp* $reference]} {
        return gate
    } elseif {!$loaded} {
        return load
    } elseif {[get_property $cell is_buffer]} {
        return buffer
    } elseif {[get_property $cell is_inverter]} {
        return inverter
    } elseif {[string match *mux* $reference]} {
        return mux
    }
    return other
}

set block [ord::get_db_block]
if {[catch {
    set owner [dict create]
    foreach cell_name [dict keys $reached] {
        set cell [dict get $cell_objects $cell_name]
        set passed {}
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend passed {*}[clock_names $output]
        }
        set candidates {}
        foreach clock_name [dict get $reached $cell_name] {
            if {[lsearch -exact $passed $clock_name] >= 0} {
                lappend candidates $clock_name
            }
        }
        if {[llength $candidates] == 0} {
            set candidates [dict get $reached $cell_name]
        }
        set master [[sta::sta_to_db_inst $cell] getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDefUnits]) ** 2}]
        dict set owner $cell_name [list [lindex [lsort $candidates] 0] [cell_class $cell] \
            [get_property $cell ref_name] $area]
    }
} message]} {
    fail "cells not sorted by clock ($message)"
}

# Padding chains by the cell that each feeds, counted from its last cell
set chains [dict create]
if {[catch {
    dict for {cell_name entry} $owner {
        if {[lindex $entry 1] ne "padding"} {
            continue
        }
        set cell [dict get $cell_objects $cell_name]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set fed {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            lappend fed [get_cells -of_objects $pin]
        }
        if {[lsearch -glob [lmap load $fed {get_full_name $load}] clk_delay_*] >= 0} {
            continue
        }
        set length 0
        while {[string match clk_delay_* [get_full_name $cell]]} {
            incr length
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
            set cell [get_cells -of_objects $driver]
        }
        set key [list [lindex $entry 0] [join [lsort -unique [lmap load $fed {get_property $load ref_name}]] ,]]
        set sums {0 0 0}
        if {[dict exists $chains $key]} {
            set sums [dict get $chains $key]
        }
        lassign $sums number cells longest
        dict set chains $key [list [incr number] [incr cells $length] [expr {max($longest, $length)}]]
    }
} message]} {
    fail "padding chains not traced ($message)"
}

# ------------------------------------------------------------------
#  Power table
# ------------------------------------------------------------------

# Instance power in watts, one line an instance after a header, with
# the instance first and the total last (checks/power_report.tcl's
# POWER_INSTANCES, or any table of that shape)
set power [dict create]
if {$power_table ne ""} {
    if {[catch {
        set table [open $power_table]
        gets $table header
        if {[lindex [split $header \t] 0] ne "instance"} {
            error "no instance column in $power_table"
        }
        while {[gets $table line] >= 0} {
            set fields [split $line \t]
            dict set power [lindex $fields 0] [lindex $fields end]
        }
        close $table
        set missing {}
        dict for {cell_name entry} $owner {
            if {![dict exists $power $cell_name] || ![string is double -strict [dict get $power $cell_name]]} {
                lappend missing $cell_name
            }
        }
        if {[llength $missing] > 0} {
            error "[llength $missing] clock cells without power, first [lindex $missing 0]"
        }
    } message]} {
        fail "power table not read ($message)"
    }
}

# ------------------------------------------------------------------
#  Sinks, slews and fanout
# ------------------------------------------------------------------

# Latest rising arrival at each register and macro clock pin, with the
# late derate, from the clock port, as checks/clock_skew.tcl measures
# it. A register that launches a generated clock is reported apart and
# left out of the levels and the skew.
proc slew_ps {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "no slew at [get_full_name $pin]"
    }
    return [expr {1000.0 * max($rise, $fall)}]
}

set figures [dict create]
set source_lines {}
set measured 0
if {[catch {
    set pins_by_clock [dict create]
    dict for {name pin} $sinks {
        foreach clock_name [clock_names $pin] {
            dict lappend pins_by_clock $clock_name $name
        }
    }
    foreach clock_name $clocks {
        if {![dict exists $pins_by_clock $clock_name]} {
            error "$clock_name reaches no register or macro clock pin"
        }
        set count 0
        set macros 0
        set earliest ""
        set latest ""
        set shallowest ""
        set deepest ""
        set worst_slew ""
        foreach name [dict get $pins_by_clock $clock_name] {
            set pin [dict get $sinks $name]
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                error "no arrival of $clock_name at $name"
            }
            if {![dict exists $sink_levels $clock_name $name]} {
                error "$name not reached from the $clock_name pad"
            }
            set level [dict get $sink_levels $clock_name $name]
            if {[dict exists $source_registers $name]} {
                lappend source_lines [format "%-10s %-10s %8.3f %6d  %s" $clock_name \
                    [dict get $source_registers $name] $arrival $level $name]
                continue
            }
            set slew [slew_ps $pin]
            if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
                set earliest [list $arrival $name]
            }
            if {$latest eq "" || $arrival > [lindex $latest 0]} {
                set latest [list $arrival $name]
            }
            if {$shallowest eq "" || $level < [lindex $shallowest 0]} {
                set shallowest [list $level $name]
            }
            if {$deepest eq "" || $level > [lindex $deepest 0]} {
                set deepest [list $level $name]
            }
            if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
                set worst_slew [list $slew $name]
            }
            if {[get_property [get_cells -of_objects $pin] is_memory]} {
                incr macros
            }
            incr count
        }
        if {$count == 0} {
            error "$clock_name has no register or macro clock pin apart from its source register"
        }
        incr measured $count

        # Every input pin of the clock's nets: tree slew and fanout
        set widest ""
        set tree_slew ""
        foreach net_name [dict keys [dict get $net_levels $clock_name]] {
            set loads [get_pins -of_objects [dict get $net_objects $net_name] -filter "direction == input"]
            if {$widest eq "" || [llength $loads] > [lindex $widest 0]} {
                set widest [list [llength $loads] $net_name]
            }
            foreach pin $loads {
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell liberty_cell] in {"" NULL} || [[[sta::sta_to_db_inst $cell] getMaster] isPad]} {
                    continue
                }
                set slew [slew_ps $pin]
                if {$tree_slew eq "" || $slew > [lindex $tree_slew 0]} {
                    set tree_slew [list $slew [get_full_name $pin]]
                }
            }
        }
        dict set figures $clock_name [list $count $macros $shallowest $deepest $earliest $latest \
            $worst_slew $tree_slew $widest]
    }
} message]} {
    fail "clock figures not measured ($message)"
}

# ------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------

set lines {}
lappend lines "Clock network at the $corner corner: times in ns from the clock port (latest rising arrival, late derate), slews in ps"
lappend lines "Database    $::env(CLOCK_DB)"
lappend lines "Parasitics  $parasitics"
lappend lines "Constraints $::env(SDC_FILE)"
lappend lines "Liberty     [join $libs {, }]"
if {$power_table ne ""} {
    lappend lines "Power       $power_table (the table's own corner and activity)"
}

set class_order {buffer padding gate inverter mux load other}

# Count, area and power added up under one key
proc tally {name key area watts} {
    upvar $name tallies
    set sums {0 0.0 0.0}
    if {[dict exists $tallies {*}$key]} {
        set sums [dict get $tallies {*}$key]
    }
    lassign $sums number total_area total_power
    dict set tallies {*}$key [list [incr number] [expr {$total_area + $area}] [expr {$total_power + $watts}]]
}

set groups [dict create]
set summary [dict create]
dict for {cell_name entry} $owner {
    lassign $entry cell_clock class reference area
    set watts [expr {$power_table ne "" ? [dict get $power $cell_name] : 0.0}]
    tally groups [list $cell_clock [list [lsearch -exact $class_order $class] $class $reference]] $area $watts
    tally summary [list $cell_clock $class] $area $watts
    tally summary [list $cell_clock all] $area $watts
}
lappend lines "" "Cells by clock"
set heading [format "%-10s %-9s %-16s %6s %10s" clock class cell count "area um2"]
if {$power_table ne ""} {
    append heading [format " %9s" "power mW"]
}
lappend lines $heading
foreach clock_name $clocks {
    if {![dict exists $groups $clock_name]} {
        continue
    }
    set keys [dict keys [dict get $groups $clock_name]]
    foreach key [lsort -integer -index 0 [lsort -index 2 $keys]] {
        lassign $key order class reference
        lassign [dict get $groups $clock_name $key] number total_area total_power
        set line [format "%-10s %-9s %-16s %6d %10.1f" $clock_name $class $reference $number $total_area]
        if {$power_table ne ""} {
            append line [format " %9.4f" [expr {$total_power * 1e3}]]
        }
        lappend lines $line
    }
}

lappend lines "" "Totals by clock (buffers without padding)"
set heading [format "%-10s %-9s %6s %10s" clock class count "area um2"]
if {$power_table ne ""} {
    append heading [format " %9s" "power mW"]
}
lappend lines $heading
foreach clock_name $clocks {
    set totals [dict create all {0 0.0 0.0}]
    if {[dict exists $summary $clock_name]} {
        set totals [dict get $summary $clock_name]
    }
    foreach part [list {*}$class_order all] {
        if {![dict exists $totals $part]} {
            continue
        }
        lassign [dict get $totals $part] number total_area total_power
        set line [format "%-10s %-9s %6d %10.1f" $clock_name $part $number $total_area]
        if {$power_table ne ""} {
            append line [format " %9.4f" [expr {$total_power * 1e3}]]
        }
        lappend lines $line
    }
}

lappend lines "" "Padding chains by the cell they feed"
lappend lines [format "%-10s %-24s %6s %6s %7s" clock "fed cell" chains cells longest]
foreach clock_name $clocks {
    foreach key [lsort [dict keys $chains]] {
        if {[lindex $key 0] ne $clock_name} {
            continue
        }
        lappend lines [format "%-10s %-24s %6d %6d %7d" $clock_name [lindex $key 1] {*}[dict get $chains $key]]
    }
}

lappend lines "" "Sinks, levels, arrivals, slew and fanout"
lappend lines [format "%-10s %6s %6s %6s %6s %8s %8s %7s %9s %9s %6s" clock sinks macros \
    "levels" "" earliest latest skew "sink slew" "tree slew" fanout]
lappend lines [format "%-10s %6s %6s %6s %6s %8s %8s %7s %9s %9s %6s" "" "" "" min max "" "" "" "" "" max]
foreach clock_name $clocks {
    lassign [dict get $figures $clock_name] count macros shallowest deepest earliest latest \
        worst_slew tree_slew widest
    lappend lines [format "%-10s %6d %6d %6d %6d %8.3f %8.3f %7.3f %9.1f %9.1f %6d" $clock_name $count $macros \
        [lindex $shallowest 0] [lindex $deepest 0] [lindex $earliest 0] [lindex $latest 0] \
        [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $worst_slew 0] [lindex $tree_slew 0] \
        [lindex $widest 0]]
}

lappend lines "" "Pins and nets of the extremes"
foreach clock_name $clocks {
    lassign [dict get $figures $clock_name] count macros shallowest deepest earliest latest \
        worst_slew tree_slew widest
    foreach {label entry} [list "fewest levels" $shallowest "most levels" $deepest "earliest" $earliest \
        "latest" $latest "sink slew" $worst_slew "tree slew" $tree_slew "widest net" $widest] {
        lappend lines [format "%-10s %-14s %s" $clock_name $label [lindex $entry 1]]
    }
}

if {[llength $source_lines] > 0} {
    lappend lines "" "Registers that launch a generated clock (left out of levels and skew)"
    lappend lines [format "%-10s %-10s %8s %6s  %s" clock launches arrival levels pin]
    lappend lines {*}$source_lines
}

if {[catch {
    if {$report_file ne ""} {
        file mkdir [file dirname $report_file]
        set report [open $report_file w]
        puts $report [join $lines \n]
        close $report
    }
} message]} {
    fail "report not written ($message)"
}
puts [join $lines \n]
puts "PASS clock_report: [llength $clocks] clocks, $measured sinks, [dict size $owner] clock cells"
