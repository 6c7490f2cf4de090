# ------------------------------------------------------------------
#  hold_fast.tcl    hold at the fast corner alone, with repair
# ------------------------------------------------------------------

# Run by the flow's own environment (make run RUN_SCRIPT=...) with
# HOLD_DB set. HOLD_SPEF names a nominal extraction to read, otherwise
# placement estimates are used. HOLD_OUTPUT asks for repair to
# HOLD_MARGIN and names the database to write.
#
# The flow times both corners in one session, where the divided
# byte_clk takes the slow corner's latency up to its divider at the
# fast corner too, so its SDC cuts some holds. This session loads the
# fast corner alone, as sign-off does, and times those holds too.

proc fail {message} {
    puts "FAIL hold_fast: $message"
    exit 1
}

proc setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

set database [setting HOLD_DB]
set spef     [setting HOLD_SPEF]
set output   [setting HOLD_OUTPUT]
set margin   [setting HOLD_MARGIN]
set results  $::env(RESULTS_DIR)

if {$database eq ""} {
    fail "HOLD_DB is not set"
}
if {$output ne "" && ![string is double -strict $margin]} {
    fail "HOLD_MARGIN is not set"
}

# ------------------------------------------------------------------
#  Constraints without the flow's hold cuts
# ------------------------------------------------------------------

# The flow's SDC less its own hold cuts is the functional mode with
# scan_en free. Every cut becomes a group whose worst hold is reported.
set sdc_file [open $::env(JBE_SDC)]
set sdc_text [string map [list "\\\n" " "] [read $sdc_file]]
close $sdc_file

set cuts {}
set kept [list "# Written by flow/hold_fast.tcl: $::env(JBE_SDC) without its hold cuts"]
foreach line [split $sdc_text \n] {
    if {[regexp {^\s*set_false_path\s+-hold\s+(.*)$} $line -> arguments]} {
        lappend cuts $arguments
    } else {
        lappend kept $line
    }
}
if {[llength $cuts] == 0} {
    fail "no hold cut found in $::env(JBE_SDC)"
}
set session_sdc $results/hold_fast.sdc
set sdc_file [open $session_sdc w]
puts $sdc_file [join $kept \n]
close $sdc_file

# ------------------------------------------------------------------
#  Design at the fast corner
# ------------------------------------------------------------------

# The corner is named, so that flow/set_rc.tcl gives its wires 12% less
# capacitance, as sign-off's fast extraction has
if {[catch {
    define_corners fast
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc $session_sdc
    set_propagated_clock [all_clocks]
    source $::env(LAYER_PARASITICS_FILE)
} message]} {
    fail "design not loaded ($message)"
}

# A nominal extraction is read with the fast corner's capacitance unit
# (C_UNIT), as in the repair stage and sign-off. With HOLD_OUTPUT too
# (a repair), the placement estimates come first and the extraction of
# the routed input replaces them on every net that it holds, so that
# only the nets that the repair step made or split keep estimates, and
# the hold buffers are judged on the wires that the router drew. On
# rel7's final database, placement estimates gave SRAM address and data
# inputs 0.05 ns to over 0.2 ns more hold than its extraction (lane 1's
# row buffer address, +0.122 against +0.006 ns), since the estimate's
# signal wire resistance is three times that of the Metal4 and Metal5
# on which the router takes long nets (runs/margins.rst, section 5).
# A net that the repair step split keeps its old extraction, and the
# round's check after routing judges the result.
set scaled $results/hold_fast.spef
if {$spef ne ""} {
    if {[catch {
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT 0.88 PF/" $spef > $scaled
        exec grep -q "^\\*C_UNIT 0.88 PF" $scaled
    } message]} {
        fail "$spef not read with C_UNIT 0.88 ($message)"
    }
}
proc load_wires {} {
    if {$::spef eq "" || $::output ne ""} {
        estimate_parasitics -placement
    }
    if {$::spef ne "" && [catch {read_spef $::scaled} message]} {
        fail "$::scaled not read ($message)"
    }
}
load_wires

# ------------------------------------------------------------------
#  Hold groups
# ------------------------------------------------------------------

# Each cut's objects, and a name of launch and capture such as
# core_clk>byte_clk (any for a side that the cut leaves open, ports
# or pins for design objects)
set groups {}
foreach arguments $cuts {
    set objects [dict create]
    set key ""
    foreach word [uplevel #0 [list subst $arguments]] {
        if {[string match -* $word]} {
            set key $word
        } elseif {$key eq ""} {
            fail "unread hold cut: $arguments"
        } else {
            dict lappend objects $key $word
        }
    }
    set sides {}
    foreach key {-from -to} {
        if {![dict exists $objects $key]} {
            lappend sides any
            continue
        }
        set names {}
        foreach object [dict get $objects $key] {
            switch [sta::object_type $object] {
                Clock   { lappend names [get_name $object] }
                Port    { lappend names ports }
                default { lappend names pins }
            }
        }
        lappend sides [join [lsort -unique $names] +]
    }
    lappend groups [join $sides >] $objects
}

proc worst_hold {objects} {
    set ends [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack {*}$objects]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    set start [[[$end path] start_path] pin]
    return [list [sta::time_sta_ui [$end slack]] [get_full_name $start] [get_full_name [$end pin]]]
}

# One line a group and one for the worst hold of the design:
#   hold_fast: STATE NAME slack VALUE ns from START to END
# STATE is report, before or repaired. Returns the number of misses.
proc report_groups {state} {
    set misses 0
    foreach {name objects} $::groups {
        set worst [worst_hold $objects]
        if {$worst eq ""} {
            fail "no timed path in group $name"
        }
        lassign $worst slack start end
        puts [format "hold_fast: %-8s %-20s slack %8.3f ns from %s to %s" $state $name $slack $start $end]
        if {$slack < 0} {
            incr misses
        }
    }
    set worst [worst_hold {}]
    if {$worst eq ""} {
        fail "no timed hold path"
    }
    lassign $worst slack start end
    puts [format "hold_fast: %-8s %-20s slack %8.3f ns from %s to %s" $state worst $slack $start $end]
    if {$slack < 0} {
        incr misses
    }
    return $misses
}

# ------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------

if {$output eq ""} {
    report_groups report
    foreach {name objects} $groups {
        report_checks -path_delay min -digits 3 {*}$objects
    }
    file delete $scaled
    exit 0
}

# ------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------

# Each stage passes the hold margin of its own two-corner repair, so
# that only the holds that the two-corner session misreads are mended
# here. Only the fast corner is loaded, so setup is judged again in the
# flow's two-corner session afterwards.
report_groups before
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
load_wires

# The resizer leaves a hold miss at an output port in place (bo_valid
# at -0.045 ns on the first trial of the tree through the gates, with
# three buffers inserted elsewhere and none before its pad). Each such
# port gets delay cells in front of its pad, one a pass, beside the
# cell that drives the pad. The byte outputs' setup at the slow corner
# has over 4 ns (runs/margins.rst), and the flow's two-corner session
# judges setup again afterwards.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_cell sg13g2_dlygate4sd1_1
set port_count 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set ports {}
    foreach end [find_timing_paths -path_delay min -to [all_outputs] -slack_max $margin \
                     -group_path_count 1000 -endpoint_path_count 1] {
        lappend ports [get_full_name [$end pin]]
    }
    set ports [lsort -unique $ports]
    if {[llength $ports] == 0} {
        break
    }
    foreach name $ports {
        set net [$block findNet $name]
        set pad ""
        if {$net ne "NULL"} {
            foreach pin [$net getITerms] {
                if {[[[$pin getInst] getMaster] isPad]} {
                    set pad [$pin getInst]
                }
            }
        }
        if {$pad eq ""} {
            fail "no pad found on output port $name"
        }
        set input [$pad findITerm c2p]
        set driver ""
        foreach pin [[$input getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            fail "no driver of [$pad getName]/c2p"
        }
        lassign [$driver getAvgXY] found x y
        set cell_name hold_port_$port_count
        insert_buffer -buffer_cell $port_cell -load_pins [get_pins [$pad getName]/c2p] \
            -buffer_name $cell_name -net_name $cell_name \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr port_count
        puts "hold_fast: $port_cell $cell_name before [$pad getName] for $name, pass $pass"
    }
    detailed_placement
    load_wires
}
global_connect
check_placement

set misses [report_groups repaired]
foreach {name objects} $groups {
    report_checks -path_delay min -digits 3 {*}$objects
}
if {$misses > 0} {
    fail "hold still missed after repair ($misses of the lines above)"
}
file delete $scaled
write_db $output
puts "hold_fast: wrote $output"
