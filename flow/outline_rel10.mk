# ------------------------------------------------------------------
#  outline_rel10.mk    release 1.1's die and core, as recorded
# ------------------------------------------------------------------

# Release 2.0 keeps release 1.1's package, pad ring and core. These are
# the die and core areas that flow/size.tcl wrote from release 1.1's
# netlist in run rel10 (and again in rel13, whose netlist and DEF equal
# rel10's). They are not sized again from release 2.0's netlist, whose
# two added flip-flops would widen the core by one site and move every
# macro and row with it.
export DIE_AREA  = 0 0 2080.00 2080.00
export CORE_AREA = 456.96 457.38 1623.36 1625.40
