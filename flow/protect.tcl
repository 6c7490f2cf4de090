# ------------------------------------------------------------------
#  protect.tcl    dont_touch on the clock wrapper cells
# ------------------------------------------------------------------

# The divider buffer and the test clock mux carry the SDC's clock
# definitions, so buffer removal and sizing must leave them alone.
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {($master eq "sg13g2_buf_8" && [string match *clk_div* $name]) ||
        ($master eq "sg13g2_mux2_2" && [string match *clk_mux* $name])} {
        $inst setDoNotTouch 1
        puts "dont_touch $name ($master)"
    }
}
