# TopMetal2 spacing beside wide lines: the kit's recommended rule TM2.bR
# (design rules, TopMetal2: 5.0 um of space where at least one of two lines
# is wider than 5.0 um and they run side by side for more than 50.0 um; not
# checked within IND regions). The kit's deck holds the rule among those it
# leaves out of a pre-check run, and sign-off's DRC check does not report it,
# so sign-off runs this file as one of the project's own decks. Only drawn
# TopMetal2 (134/0) is read, as the kit's rule reads it: pins and fill are
# not lines of the rule.
#
# Inputs, as sign-off passes them: $input (GDS), $top_cell, $report (lyrdb).

source($input, $top_cell)
report("TopMetal2 spacing beside wide lines (TM2.bR)", $report)
flat

SPACE_UM = 5.0
WIDE_UM  = 5.0
RUN_UM   = 50.0

topmetal2 = polygons(134, 0).merged
inductor  = polygons(27, 0)

# Parts of lines wider than WIDE_UM: shrinking by half the width and growing
# back removes every part of WIDE_UM or less.
wide = topmetal2.not(inductor).sized(-WIDE_UM / 2.0).sized(WIDE_UM / 2.0)

# A parallel run of more than RUN_UM: projections of RUN_UM and less are left out.
# The check is transparent: with KLayout's default shielding, a line that is in
# both inputs hides the line facing it, so two wide lines side by side give no
# marker (case ring_sides_2um of the deck's cases). Shielding matters only with
# a third line between the two, and a line of 2 um between two spaces of 2 um
# already keeps them 6 um apart.
topmetal2.sep(wide, SPACE_UM, projection_limits(RUN_UM + 0.001, nil), transparent).output(
  "TM2.bR",
  "Min. space beside a line wider than #{WIDE_UM} um, over a run of more than #{RUN_UM} um, is #{SPACE_UM} um")
