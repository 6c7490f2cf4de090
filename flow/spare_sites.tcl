# ------------------------------------------------------------------
#  spare_sites.tcl    release 2.0.1's spare cluster corners, chosen once
# ------------------------------------------------------------------

# openroad -exit flow/spare_sites.tcl with SPARE_DB (a floorplan database
# of release 2.0's outline), SPARE_FILL (the bin fill at global routing
# of a trial without spares, from flow/check_density.py --table),
# SPARE_SITES_OUT (the list to write) and SPARE_SITES_NOTE (the trial's
# name and commit, copied into the list's header). flow/spares.tcl
# chooses the corners by its rules and the fill, writes them and makes
# no cell. The list is committed; the flow reads it with SPARE_SITES.

foreach name {SPARE_DB SPARE_FILL SPARE_SITES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spare_sites: $name is not set"
        exit 1
    }
}
if {[catch {
    read_db $::env(SPARE_DB)
    source [file join [file dirname [info script]] spares.tcl]
} message]} {
    puts "spare_sites: $message"
    exit 1
}
if {![file exists $::env(SPARE_SITES_OUT)]} {
    puts "spare_sites: $::env(SPARE_SITES_OUT) not written"
    exit 1
}
