# ------------------------------------------------------------------
#  exceptions.tcl    timing exceptions and the clocks they cover
# ------------------------------------------------------------------

# Run in openroad from the repository root with SDC_FILE, SLOW_LIBS and
# DATABASE set. SPEF_FILE and REPORT_FILE are optional.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL exceptions: $message"
    exit 1
}

# ------------------------------------------------------------------
#  Allowed same-clock paths
# ------------------------------------------------------------------

# Each entry holds the SDC file's name, the exception's first line as
# written, and the launch and capture clock. A same-clock path under an
# exception passes only when its entry is listed here, with its reason
# in the constraints notes.
#
# The flow drops the output hold at the byte port, from byte_clk to its
# forwarded copy bo_clk, because it times both corners in one session
# and reads a false -3.5 ns there. Sign-off times that hold in every mode.
set allowed {
    {jbe_chip.flow.sdc {set_false_path -hold -to [get_ports {bo_data[*] bo_lane bo_valid bo_eos}]} byte_clk bo_clk}
}

set sdc_file    [setting SDC_FILE ""]
set spef_file   [setting SPEF_FILE ""]
set report_file [setting REPORT_FILE ""]
set path_limit  1000000
set shown_limit 10

# ------------------------------------------------------------------
#  Exceptions as the SDC states them
# ------------------------------------------------------------------

# Exception commands are recorded while the SDC is read, and applied
# only after each has been traced in the design without exceptions.
set exceptions {}
set generated {}
set this_script [file normalize [info script]]

proc exception_origin {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [file normalize [dict get $frame file]] ne $::this_script} {
            return [list [dict get $frame file] [dict get $frame line] [dict get $frame cmd]]
        }
        if {[dict exists $frame cmd] && [dict exists $frame proc]
            && [dict get $frame proc] eq "::sta::include_file"} {
            return [list $::sdc_file 0 [dict get $frame cmd]]
        }
    }
    return [list $::sdc_file 0 ""]
}

proc record_exception {command arguments} {
    lappend ::exceptions [dict create command $command arguments $arguments origin [exception_origin]]
}

foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
    rename $command ::sdc_$command
    proc $command {args} "record_exception $command \$args"
}

rename create_generated_clock ::sdc_create_generated_clock
proc create_generated_clock {args} {
    set clock [uplevel 1 [list ::sdc_create_generated_clock {*}$args]]
    lappend ::generated $args
    return $clock
}

# ------------------------------------------------------------------
#  Design at the slow corner
# ------------------------------------------------------------------

# Without their bounds the crossings have no common period, and the
# timer warns of it at every query.
suppress_message STA 1010

if {$sdc_file eq ""} {
    fail "SDC_FILE not set"
}
if {[catch {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(DATABASE)
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    if {$spef_file ne ""} {
        read_spef $spef_file
    }
} message]} {
    fail "design not loaded ($message)"
}

# ------------------------------------------------------------------
#  Source lines
# ------------------------------------------------------------------

# A command in a sourced file carries its own line. One in the file
# that read_sdc takes is found by its text, in the order of the file.
proc file_lines {file} {
    set channel [open $file r]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

if {[catch {
    set claimed {}
    set numbered {}
    foreach exception $exceptions {
        lassign [dict get $exception origin] file line text
        set text [string trim [lindex [split $text "\n"] 0]]
        if {$line == 0} {
            set index 0
            foreach source_line [file_lines $file] {
                incr index
                if {[string trim $source_line] eq $text && "$file:$index" ni $claimed} {
                    set line $index
                    break
                }
            }
        }
        if {$line == 0 || $text eq ""} {
            fail "[dict get $exception command] in $file not found in its source"
        }
        lappend claimed "$file:$line"
        dict set exception file [file tail $file]
        dict set exception line $line
        dict set exception text [regsub -all {\s+} $text " "]
        lappend numbered $exception
    }
    set exceptions $numbered
} message]} {
    fail "exception sources not read ($message)"
}

# ------------------------------------------------------------------
#  Clock classes
# ------------------------------------------------------------------

# A generated clock that neither divides, multiplies nor moves an edge
# of its master is the master's waveform at another pin (bo_clk is
# byte_clk at the pad), so it counts as the same clock.
set class [dict create]
foreach clock [all_clocks] {
    dict set class [get_full_name $clock] [get_full_name $clock]
}

proc class_of {name} {
    while {[dict exists $::class $name] && [dict get $::class $name] ne $name} {
        set name [dict get $::class $name]
    }
    return $name
}

if {[catch {
    foreach arguments $generated {
        set keys [dict create]
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            set word [lindex $arguments $i]
            if {$word in {-invert -combinational -add}} {
                dict set keys $word 1
            } elseif {[string match -* $word]} {
                dict set keys $word [lindex $arguments [incr i]]
            }
        }
        set ratio 1
        foreach key {-divide_by -multiply_by} {
            if {[dict exists $keys $key]} {
                set ratio [dict get $keys $key]
            }
        }
        if {$ratio != 1 || [dict exists $keys -invert] || [dict exists $keys -edges]
            || [dict exists $keys -edge_shift] || [dict exists $keys -duty_cycle]} {
            continue
        }
        if {[dict exists $keys -master_clock]} {
            set master [get_full_name [get_clocks [dict get $keys -master_clock]]]
        } else {
            set master [get_full_name [lindex [get_property [lindex [dict get $keys -source] 0] clocks] 0]]
        }
        dict set class [dict get $keys -name] $master
    }
} message]} {
    fail "generated clocks not read ($message)"
}

# ------------------------------------------------------------------
#  Path filters
# ------------------------------------------------------------------

proc object_names {objects} {
    set names {}
    foreach object $objects {
        if {[sta::is_object $object]} {
            lappend names [get_full_name $object]
        } else {
            lappend names $object
        }
    }
    return $names
}

# The clocks of a -from or -to list, or nothing when it holds any pin,
# port or instance.
proc clock_objects {objects} {
    set clocks {}
    foreach object $objects {
        if {[sta::is_object $object]} {
            if {[sta::object_type $object] ne "Clock"} {
                return {}
            }
            lappend clocks $object
        } else {
            set found [get_clocks -quiet $object]
            if {$found eq ""} {
                return {}
            }
            lappend clocks {*}$found
        }
    }
    return $clocks
}

# Filters keep their order and their rise and fall forms, so that
# find_timing_paths selects what the exception selects. Clock groups
# become one filter set for each ordered pair of groups.
proc exception_filters {exception} {
    set command [dict get $exception command]
    set arguments [dict get $exception arguments]
    set filters {}
    set groups {}
    set setup [expr {"-setup" in $arguments}]
    set hold [expr {"-hold" in $arguments}]
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -from - -rise_from - -fall_from - -to - -rise_to - -fall_to -
            -through - -rise_through - -fall_through {
                lappend filters [list $word [lindex $arguments [incr i]]]
            }
            -group {
                lappend groups [clock_objects [lindex $arguments [incr i]]]
            }
            -name - -comment {
                incr i
            }
        }
    }

    # A setup multicycle moves the hold edge too
    switch -- $command {
        set_max_delay { set sides {max} }
        set_min_delay { set sides {min} }
        set_multicycle_path { set sides [expr {$hold && !$setup ? {min} : {max min}}] }
        default {
            set sides {max min}
            if {$setup && !$hold} {
                set sides {max}
            } elseif {$hold && !$setup} {
                set sides {min}
            }
        }
    }

    if {$command eq "set_clock_groups"} {
        if {[llength $groups] == 1} {
            set others {}
            foreach clock [all_clocks] {
                if {[get_full_name $clock] ni [object_names [lindex $groups 0]]} {
                    lappend others $clock
                }
            }
            lappend groups $others
        }
        set filter_sets {}
        foreach launch $groups {
            foreach capture $groups {
                if {$launch ne $capture} {
                    lappend filter_sets [list [list -from $launch] [list -to $capture]]
                }
            }
        }
        return [list $sides $filter_sets]
    }

    # find_timing_paths matches nothing when a -from of several clocks
    # meets a -through, so each clock of a -from or -to list is traced
    # on its own.
    set filter_sets [list {}]
    foreach filter $filters {
        lassign $filter key objects
        set choices [list $objects]
        if {[regexp {from$|to$} $key] && [llength [clock_objects $objects]] > 1} {
            set choices [clock_objects $objects]
        }
        set expanded {}
        foreach filter_set $filter_sets {
            foreach choice $choices {
                lappend expanded [concat $filter_set [list [list $key $choice]]]
            }
        }
        set filter_sets $expanded
    }
    return [list $sides $filter_sets]
}

# Narrow one filter set to paths that launch and capture in one clock
# class. A -from or -to of clocks is cut to the class, one of pins is
# kept, and a missing one becomes the class.
proc class_filters {filters clocks} {
    set names [object_names $clocks]
    set narrowed {}
    set have_from 0
    set have_to 0
    foreach filter $filters {
        lassign $filter key objects
        if {[string match *from $key] || [string match *to $key]} {
            if {[string match *from $key]} {
                set have_from 1
            } else {
                set have_to 1
            }
            set filter_clocks [clock_objects $objects]
            if {$filter_clocks ne ""} {
                set kept {}
                foreach clock $filter_clocks {
                    if {[get_full_name $clock] in $names} {
                        lappend kept $clock
                    }
                }
                if {$kept eq ""} {
                    return {}
                }
                set objects $kept
            }
        }
        lappend narrowed [list $key $objects]
    }
    if {!$have_from} {
        lappend narrowed [list -from $clocks]
    }
    if {!$have_to} {
        lappend narrowed [list -to $clocks]
    }
    return $narrowed
}

proc path_ends {side filters unconstrained} {
    set arguments [list -path_delay $side -group_path_count $::path_limit -endpoint_path_count 1]
    if {$unconstrained} {
        lappend arguments -unconstrained
    }
    foreach filter $filters {
        lappend arguments {*}$filter
    }
    return [find_timing_paths {*}$arguments]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    return [get_full_name $clock]
}

# An unconstrained path names no capture clock. At a register it is
# shown with the register's clocks, in parentheses.
proc register_clocks {pin} {
    if {[sta::object_type $pin] ne "Pin"} {
        return none
    }
    set names {}
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
        foreach clock [get_property $clock_pin clocks] {
            lappend names [get_full_name $clock]
        }
    }
    if {$names eq ""} {
        return none
    }
    return "([join [lsort -unique $names] /])"
}

# Worst path at each endpoint, as a dict of endpoint to slack, launch
# clock, capture clock and startpoint. Path ends are read out before any
# other query, which would free them.
proc worst_paths {side filters} {
    set found {}
    foreach path_end [path_ends $side $filters 1] {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack] || $slack > 1e29} {
            set slack 1e30
        }
        lappend found [list [get_property $path_end endpoint] $slack \
            [clock_name [get_property $path_end startpoint_clock]] \
            [clock_name [get_property $path_end endpoint_clock]] \
            [get_full_name [get_property $path_end startpoint]]]
    }

    set worst [dict create]
    foreach path $found {
        lassign $path pin slack launch capture startpoint
        set endpoint [get_full_name $pin]
        if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} {
            continue
        }
        if {$capture eq "none"} {
            set capture [register_clocks $pin]
        }
        dict set worst $endpoint [list $slack $launch $capture $startpoint]
    }
    return $worst
}

# ------------------------------------------------------------------
#  Trace of each exception
# ------------------------------------------------------------------

set rows {}
set listing {}
set same_clock {}
set covered [dict create max {} min {}]
set open_worst [dict create]

if {[catch {
    foreach side {max min} {
        dict set open_worst $side [worst_paths $side {}]
    }

    set classes {}
    foreach clock [all_clocks] {
        dict lappend classes [class_of [get_full_name $clock]] $clock
    }

    set number 0
    foreach exception $exceptions {
        incr number
        lassign [exception_filters $exception] sides filter_sets
        foreach side $sides {
            set matched [dict create]
            foreach filters $filter_sets {
                dict for {endpoint path} [worst_paths $side $filters] {
                    if {![dict exists $matched $endpoint] || [lindex [dict get $matched $endpoint] 0] > [lindex $path 0]} {
                        dict set matched $endpoint $path
                    }
                }
            }

            set worst_count 0
            set pairs [dict create]
            dict for {endpoint path} $matched {
                lassign $path slack launch capture startpoint
                set open_slack 1e30
                if {[dict exists $open_worst $side $endpoint]} {
                    set open_slack [lindex [dict get $open_worst $side $endpoint] 0]
                }
                if {abs($open_slack - $slack) < 1e-6} {
                    incr worst_count
                }
                dict incr pairs "$launch>$capture"
                dict set covered $side $endpoint 1
                lappend listing [format "E%-4d %-5s %-12s %-12s %s from %s" $number $side $launch $capture \
                    $endpoint $startpoint]
            }

            # Each clock class is traced on its own, since the worst path
            # at an endpoint can hide another launch clock behind it.
            set same 0
            dict for {root clocks} $classes {
                foreach filters $filter_sets {
                    set narrowed [class_filters $filters $clocks]
                    if {$narrowed eq ""} {
                        continue
                    }
                    foreach path_end [path_ends $side $narrowed 0] {
                        set launch [clock_name [get_property $path_end startpoint_clock]]
                        set capture [clock_name [get_property $path_end endpoint_clock]]
                        if {$launch eq "none" || $capture eq "none"
                            || [class_of $launch] ne $root || [class_of $capture] ne $root} {
                            continue
                        }
                        set entry [list [dict get $exception file] [dict get $exception text] $launch $capture]
                        lappend same_clock [list $number $side $launch $capture \
                            [get_full_name [get_property $path_end endpoint]] \
                            [get_full_name [get_property $path_end startpoint]] \
                            [expr {$entry in $::allowed}]]
                        incr same
                    }
                }
            }

            set pair_text {}
            foreach pair [lsort [dict keys $pairs]] {
                lappend pair_text "$pair [dict get $pairs $pair]"
            }
            lappend rows [list $number $side [dict size $matched] $worst_count $same [join $pair_text ", "]]
        }
    }
} message]} {
    fail "exceptions not traced ($message)"
}

# ------------------------------------------------------------------
#  Exceptions applied
# ------------------------------------------------------------------

# Timed endpoints are counted with every exception in place. An endpoint
# whose worst slack moves must lie in some exception's trace, or the
# trace missed a path (a -through at an endpoint pin does this).
set unexplained {}
if {[catch {
    foreach exception $exceptions {
        ::sdc_[dict get $exception command] {*}[dict get $exception arguments]
    }
    set timed [dict create]
    foreach side {max min} {
        set applied [worst_paths $side {}]
        set constrained 0
        dict for {endpoint path} $applied {
            if {[lindex $path 0] < 1e29} {
                incr constrained
            }
            set before 1e30
            if {[dict exists $open_worst $side $endpoint]} {
                set before [lindex [dict get $open_worst $side $endpoint] 0]
            }
            if {abs($before - [lindex $path 0]) > 1e-6 && ![dict exists $covered $side $endpoint]} {
                lappend unexplained "$side $endpoint"
            }
        }
        dict for {endpoint path} [dict get $open_worst $side] {
            if {![dict exists $applied $endpoint] && ![dict exists $covered $side $endpoint]} {
                lappend unexplained "$side $endpoint (no path left)"
            }
        }
        dict set timed $side $constrained
    }
} message]} {
    fail "exceptions not applied ($message)"
}

# ------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------

set all_covered [dict create]
foreach side {max min} {
    foreach endpoint [dict keys [dict get $covered $side]] {
        dict set all_covered $endpoint 1
    }
}

set lines {}
lappend lines "Timing exceptions of [file tail $sdc_file] at the slow corner"
lappend lines "Database $::env(DATABASE), parasitics [expr {$spef_file eq {} ? {none (paths only)} : $spef_file}]"
lappend lines ""
set number 0
foreach exception $exceptions {
    incr number
    lappend lines [format "E%-3d %s:%d  %s" $number [dict get $exception file] [dict get $exception line] \
        [dict get $exception text]]
}
lappend lines ""
lappend lines [format "%-5s %-5s %9s %7s %6s  %s" exception side endpoints worst same "launch>capture endpoints"]
foreach row $rows {
    lassign $row number side count worst same pairs
    lappend lines [format "E%-4d %-5s %9d %7d %6d  %s" $number $side $count $worst $same $pairs]
}
lappend lines ""
lappend lines [format "Timed endpoints: %d setup, %d hold; under an exception: %d setup, %d hold, %d in all" \
    [dict get $timed max] [dict get $timed min] [dict size [dict get $covered max]] \
    [dict size [dict get $covered min]] [dict size $all_covered]]
foreach row $rows {
    if {[lindex $row 2] == 0} {
        lappend lines "note: E[lindex $row 0] [lindex $row 1] matches no path in this mode"
    }
}

set same_lines {}
foreach path $same_clock {
    lassign $path number side launch capture endpoint startpoint listed
    lappend same_lines [format "same clock: E%d %s %s>%s %s from %s%s" $number $side $launch $capture \
        $endpoint $startpoint [expr {$listed ? " (allowed)" : ""}]]
}

puts [join $lines "\n"]
foreach line [lrange $same_lines 0 [expr {$shown_limit - 1}]] {
    puts $line
}
if {[llength $same_lines] > $shown_limit} {
    puts "same clock: [expr {[llength $same_lines] - $shown_limit}] more in the report file"
}

if {$report_file ne ""} {
    if {[catch {
        file mkdir [file dirname $report_file]
        set channel [open $report_file w]
        puts $channel [join $lines "\n"]
        puts $channel [join $same_lines "\n"]
        puts $channel ""
        puts $channel "Endpoints, each with its worst path under the exception"
        puts $channel [join $listing "\n"]
        close $channel
    } message]} {
        fail "report not written ($message)"
    }
}

set misses {}
if {[llength $unexplained] > 0} {
    lappend misses "[llength $unexplained] endpoints change slack outside every trace ([lrange $unexplained 0 4])"
}
set refused 0
foreach path $same_clock {
    if {![lindex $path end]} {
        incr refused
    }
}
if {$refused > 0} {
    lappend misses "$refused same-clock endpoints under an exception that is not allowed"
}
if {[llength $misses] > 0} {
    fail [join $misses "; "]
}
puts "PASS exceptions: [llength $exceptions] exceptions over [dict size $all_covered] endpoints, no same-clock path outside the allowed list"
