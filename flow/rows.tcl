# ------------------------------------------------------------------
#  rows.tcl    row cutting around the macro halos
# ------------------------------------------------------------------

# The kit has no tap or end cap cells. Rows are cut 10 um around every
# macro, which keeps cells out of the halo.
cut_rows -halo_width_x 10 -halo_width_y 10
