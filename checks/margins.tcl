# ------------------------------------------------------------------
#  margins.tcl    worst slack of each path group
# ------------------------------------------------------------------

# Run in openroad from the repository root with TIMING_DB, SPEF_FILE,
# SDC_FILE, MODE, CORNER, LIBS and MARGIN_TABLE set, one mode and corner
# a session as in routed_timing.tcl. NEW_CELLS may name a file of added
# instances, one name a line, whose paths get a row of their own.

source [file join [file dirname [info script]] load_routed.tcl]

proc fail {message} {
    puts "FAIL margins: $message"
    exit 1
}

foreach name {TIMING_DB SPEF_FILE SDC_FILE MODE CORNER LIBS MARGIN_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set table_file $::env(MARGIN_TABLE)
set new_cells_file ""
if {[info exists ::env(NEW_CELLS)]} {
    set new_cells_file $::env(NEW_CELLS)
}

# Without their bounds the crossings have no common period, and the
# timer warns of it at every query.
suppress_message STA 1010

# ------------------------------------------------------------------
#  Design, extraction and constraints
# ------------------------------------------------------------------

# The slow corner reads the nominal extraction with 12% more capacitance
# and the fast corner with 12% less, as routed_timing.tcl does. The
# scaled copy goes beside the table, because the SPEF's own folder can
# belong to a finished run.
if {[catch {
    file mkdir [file dirname $table_file]
    load_routed [file rootname $table_file].spef
} message]} {
    file delete [file rootname $table_file].spef
    fail $message
}

# ------------------------------------------------------------------
#  Worst path of each group
# ------------------------------------------------------------------

proc worst_path {min_max args} {
    set path_ends [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $path_ends] == 0} {
        return {}
    }
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
        fail "slack $slack not read"
    }
    return [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}

set checks [dict create setup max hold min]
set rows {}
foreach check [dict keys $checks] {
    set min_max [dict get $checks $check]
    set chip_worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
    set group_worst ""
    foreach group [sta::path_group_names] {
        set path [worst_path $min_max -path_group [list $group]]
        if {$path ne ""} {
            lappend rows [list $check $group {*}$path]
            set slack [lindex $path 0]
            if {$group_worst eq "" || $slack < $group_worst} {
                set group_worst $slack
            }
        }
    }

    # The groups must cover the chip's worst path, or the search missed one
    if {$group_worst eq ""} {
        fail "no $check path in $::env(MODE) $::env(CORNER)"
    }
    if {abs($group_worst - $chip_worst) > 0.0005} {
        fail [format "worst %s group slack %.4f ns against the chip's %.4f ns" $check $group_worst $chip_worst]
    }
}

# A group that has paths of one check only gets an empty row for the
# other, so that the table lists the same groups for both checks
foreach group [lsort -unique [lmap row $rows {lindex $row 1}]] {
    foreach check [dict keys $checks] {
        if {[lsearch -exact -index 1 [lsearch -all -inline -exact -index 0 $rows $check] $group] < 0} {
            lappend rows [list $check $group none "" ""]
        }
    }
}

# ------------------------------------------------------------------
#  Paths through the added cells
# ------------------------------------------------------------------

# One search through every pin of the listed cells, which takes in the
# paths that start or end at an added register as well
if {$new_cells_file ne ""} {
    if {[catch {open $new_cells_file r} channel]} {
        fail "$new_cells_file not read"
    }
    set names [split [read $channel] "\n"]
    close $channel

    set pins {}
    set cell_count 0
    foreach name $names {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1 || [get_full_name $cell] ne $name} {
            fail "instance $name of $new_cells_file not in the database"
        }
        lappend pins {*}[get_pins -of_objects $cell]
        incr cell_count
    }
    if {$cell_count == 0} {
        fail "no instance in $new_cells_file"
    }

    foreach check [dict keys $checks] {
        set path {}
        if {[llength $pins] > 0} {
            set path [worst_path [dict get $checks $check] -through $pins]
        }
        if {$path eq ""} {
            lappend rows [list $check "new paths" none "" ""]
        } else {
            lappend rows [list $check "new paths" {*}$path]
        }
    }
    puts "margins: $cell_count added instances read from $new_cells_file"
}

# ------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------

proc csv_field {text} {
    if {[string first "," $text] >= 0 || [string first "\"" $text] >= 0} {
        return "\"[string map {\" \"\"} $text]\""
    }
    return $text
}

set channel [open $table_file w]
puts $channel "mode,corner,check,group,slack,startpoint,endpoint"
foreach row $rows {
    lassign $row check group slack startpoint endpoint
    if {$slack ne "none"} {
        set slack [format "%.3f" $slack]
    }
    set fields [list $::env(MODE) $::env(CORNER) $check $group $slack $startpoint $endpoint]
    puts $channel [join [lmap field $fields {csv_field $field}] ","]
    puts [format "margins: %-5s %-4s %-5s %-14s %8s  %s" $::env(MODE) $::env(CORNER) \
        $check $group $slack $endpoint]
}
close $channel
