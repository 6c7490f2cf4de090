# ------------------------------------------------------------------
#  driver_table.tcl    load and slew of the ECO's touched drivers
# ------------------------------------------------------------------

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(DRIVER_DB)
read_spef $::env(DRIVER_SPEF)
read_sdc $::env(DRIVER_SDC)

set table [open $::env(DRIVER_TABLE) w]
puts $table "driver,cell,fanout,load_pf,slew_ns"
set listing [open $::env(DRIVER_LIST)]
gets $listing header
set rows 0
while {[gets $listing line] >= 0} {
    set driver [lindex [split $line ,] 1]
    set pin [get_pins $driver]
    if {$pin eq ""} {
        error "driver_table: no pin $driver"
    }
    set net [get_nets -of_objects $pin]
    set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $report -> low - high]} {
        error "driver_table: no capacitance for $driver"
    }
    set load [expr {$high ne "" ? $high : $low}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts $table [format "%s,%s,%d,%.4f,%.3f" $driver [get_property [get_cells -of_objects $pin] ref_name] $fanout $load $slew]
    incr rows
}
close $table
puts "driver_table: $rows drivers written to $::env(DRIVER_TABLE)"
