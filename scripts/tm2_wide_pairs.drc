# ============================================================================
# tm2_wide_pairs.drc
# TopMetal2 lines wider than 5 um closer than 5 um to each other
# ============================================================================
#
# The kit's rule TM2.bR asks 5 um between TopMetal2 lines where at least one
# is wider than 5 um and the two run side by side for more than 50 um. The
# kit's deck checks it as a separation between TopMetal2 and the parts of it
# wider than 5 um. With this machine's KLayout (0.30.8) that separation gives
# no marker where both lines are wide: two 12 um lines 4 um apart over
# 200 um pass it, and a 3 um line 4 um beside a 12 um line fails it. This
# deck checks the pairs of wide lines that the separation leaves out, with
# the rule's figures, as a space check on the wide parts alone.
#
# Variables: input (GDS), topcell, report (KLayout report database).

source($input, $topcell)
report("TopMetal2 wide line pairs", $report)
deep

topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
wide.space(5.0.um, projection_limits(50.001.um, nil)).output(
    "TM2.bR.wide",
    "TM2.bR between two TopMetal2 lines wider than 5 um: space under 5 um over a parallel run of more than 50 um")
