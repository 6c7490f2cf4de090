# ------------------------------------------------------------------
#  protect.tcl    dont_touch on the divider buffer
# ------------------------------------------------------------------

# The SDC defines byte_clk on the divider's kit buffer and finds it by
# its master, so buffer removal and sizing must leave it alone. The
# test clock mux stays free: it carries no clock definition, and the
# tree builder must reconnect both of its clock inputs (ODB-0370).
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "sg13g2_buf_8" && [string match *clk_div* $name]} {
        $inst setDoNotTouch 1
        puts "dont_touch $name ($master)"
    }
}
