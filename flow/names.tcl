# ------------------------------------------------------------------
#  names.tcl    instance names clear of net names
# ------------------------------------------------------------------

# Verilog readers refuse a cell and a net of one name. The designed
# clock trunk names each buffer after the net that it drives, which the
# database allows, so those cells take a suffix before the netlist is
# written.
set block   [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    set suffix 0
    set new_name "${name}_cell"
    while {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
        incr suffix
        set new_name "${name}_cell$suffix"
    }
    $inst rename $new_name
    incr renamed
}
puts "instances renamed clear of nets: $renamed"

source $::env(JBE_ROOT)/flow/port_pins.tcl
