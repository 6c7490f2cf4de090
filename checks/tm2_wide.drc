# ------------------------------------------------------------------
#  tm2_wide.drc    TopMetal2 spacing beside a wide line
# ------------------------------------------------------------------

# The kit's recommended rule TM2.bR (the kit's DRC rules, TopMetal2):
# 5.0 um of space beside a TopMetal2 line wider than 5.0 um, where the
# two run side by side for more than 50.0 um. The sign-off deck does
# not report it, so sign-off runs this script as an own deck (decks.own
# in signoff/jbe_chip_v22.toml); it also runs alone:
#   klayout -b -r checks/tm2_wide.drc -rd input=X.gds -rd top_cell=jbe_chip -rd report=X.lyrdb
# The layout has no inductor, whose area the kit's rule leaves out.

source($input, $top_cell)
report("TopMetal2 spacing beside a wide line", $report)
deep

space = 5.0
wide  = 5.0
run   = 50.0

topmetal2 = input(134, 0)
# What survives shrinking by half the width and growing back is wider
# than the width. The check is transparent (no shielding): shielded, it
# gave no marker for two straps 8.33 um wide, 4.005 um apart over
# 52.78 um, the first case of checks/tm2_wide_test.py.
wide_lines = topmetal2.sized(-wide / 2).sized(wide / 2)
topmetal2.sep(wide_lines, space.um, projection_limits(run.um + 0.001.um, nil), transparent).output(
  "TM2.bR", "TopMetal2 space beside a line wider than #{wide} um, over a parallel run of more than #{run} um: #{space} um")
