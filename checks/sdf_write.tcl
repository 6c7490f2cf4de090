# ------------------------------------------------------------------
#  sdf_write.tcl    routed delays of one corner as SDF
# ------------------------------------------------------------------

# Run in openroad from the repository root with SDF_DATABASE, SDF_LIBS
# and SDF_FILE set. SDC_FILE and RCX_RULES are optional.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL sdf_write: $message"
    exit 1
}

set sdc_file  [setting SDC_FILE constraints/jbe_chip.shift.sdc]
set rcx_rules [setting RCX_RULES $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules]

# ------------------------------------------------------------------
#  Design at one corner
# ------------------------------------------------------------------

if {[catch {
    foreach lib $::env(SDF_LIBS) {
        read_liberty $lib
    }
    read_db $::env(SDF_DATABASE)
    read_sdc $sdc_file
} message]} {
    fail "design not loaded ($message)"
}

# The scan test also runs capture cycles with scan_en low, so the
# functional arcs of the scan flip-flops and clock gates need delays too
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
#  Extraction
# ------------------------------------------------------------------

if {[catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
} message]} {
    fail "extraction failed ($message)"
}

set extracted 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getCapNodes]] > 0} {
        incr extracted
    }
}
if {$extracted == 0} {
    fail "extraction gave no parasitics"
}
puts "sdf_write: $extracted nets extracted with $rcx_rules"

# ------------------------------------------------------------------
#  SDF
# ------------------------------------------------------------------

# Parasitics pass to the timer through SPEF, as in the flow's final
# report
set spef_file [file rootname $::env(SDF_FILE)].spef
write_spef $spef_file
read_spef $spef_file

if {[catch {write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_FILE)} message]} {
    fail "SDF not written ($message)"
}
if {![file exists $::env(SDF_FILE)] || [file size $::env(SDF_FILE)] == 0} {
    fail "SDF not written"
}
puts "sdf_write: $::env(SDF_FILE) from $::env(SDF_DATABASE)"
