# ------------------------------------------------------------------
#  handoff_views.tcl    netlist, LEF, SPEF, SDC and Liberty views
# ------------------------------------------------------------------

set design $::env(HANDOFF_DESIGN)
set views  $::env(HANDOFF_DIR)

# ------------------------------------------------------------------
#  Timing model of one corner
# ------------------------------------------------------------------

# Each corner gets a session of its own. With several corners loaded,
# a generated clock takes the slow corner's latency at the others too.
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_db $::env(HANDOFF_DB)
    read_sdc $views/$design.func.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(HANDOFF_SPEF)
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib
    exit
}

read_db $::env(HANDOFF_DB)

# ------------------------------------------------------------------
#  Netlist with supply pins
# ------------------------------------------------------------------

# Every instance stays in, fill and pad ring spacers too, so that the
# netlist compares with the GDS
write_verilog -include_pwr_gnd $views/$design.pg.v

# ------------------------------------------------------------------
#  Abstract
# ------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/$design.lef

# ------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------

# The kit's extraction rules hold one process model, which every
# timing corner reads
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $views/$design.spef

# ------------------------------------------------------------------
#  Constraints by mode
# ------------------------------------------------------------------

# A mode's file sources the files that it shares with other modes by
# their path in the repository. Those lines are replaced by the files
# themselves, so that each mode reads alone.
proc inline_sdc {path} {
    set file [open $path]
    set text ""
    foreach line [split [read -nonewline $file] \n] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> included]} {
            append text "# ---- $included\n" [inline_sdc $included] "# ---- end of $included\n"
        } else {
            append text $line \n
        }
    }
    close $file
    return $text
}

foreach sdc $::env(HANDOFF_SDC) {
    set file [open $views/[file tail $sdc] w]
    puts -nonewline $file [inline_sdc $sdc]
    close $file
}
