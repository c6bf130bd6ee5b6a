# ============================================================================
# tm2_wide_space.drc: the kit's rule TM2.bR, own implementation
# ============================================================================
#
# Usage: klayout -b -r scripts/tm2_wide_space.drc -rd input=GDS -rd topcell=TOP -rd report=FILE
#
# TM2.bR (design rules, TopMetal2): the space between TopMetal2 lines, of
# which at least one is wider than 5.0 um and which run side by side for
# more than 50.0 um, is at least 5.0 um. The kit's deck states the rule
# (beol/5_25_topmetal2.drc), but its separation check between TopMetal2 and
# the wide part of TopMetal2 itself returns no marker, even for two 20 um
# straps 4 um apart over 300 um (KLayout 0.30.8), so the rule is checked
# here: every space under 5.0 um with a projection over 50.0 um, kept where
# it touches a line wider than 5.0 um. Inductor areas are left out, as the
# kit's deck leaves them out.

source($input, $topcell)
report("TM2.bR, own implementation", $report)
deep
threads(($threads || 1).to_i)

topmetal2 = input(134, 0)
inductor = input(27, 0)
lines = topmetal2.not(inductor)
wide = lines.sized(-2.5.um).sized(2.5.um)
spaces = topmetal2.space(5.0.um, projection_limits(50.001.um, nil))
spaces.polygons(0.001.um).interacting(wide).output("TM2.bR",
  "Min. space of TopMetal2 lines if at least one line is wider than 5.0 um and the parallel run is more than 50.0 um: 5.0 um")
