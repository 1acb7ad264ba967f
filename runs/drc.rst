DRC of the chip GDS
===================

Run full-1 ran the kit's KLayout deck on the GDS of route-1 (``build/flow_dev6n``, die 3,614.4 um) and left two kinds of
marker in the parts that finished: 38 windows of 800 um under the local metal density (MFil.h) and 1,023 on the pads'
recommended metal exit length (Pad.fR). One part of the extra rules (extra0) had not finished after an hour. The work
below was done on that same GDS, in ``build/drc_dev``, ``build/drc_dev_fill`` and the run folders named in each section.

Local metal density
-------------------

MFil.h asks for at least 25% of Metal(n) and Metal(n):filler together in every 800 x 800 um window of the chip, for
Metal1 to Metal5. The kit's density deck (``density.drc``) steps the windows by 400 um from the die's corner and adds a
row and a column of windows on the top and right edges. The same deck checks MFil.k (at most 75% in a window) and the
global density of each layer (35 to 60%). In full-1 it reported::

    5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00
    window_bbox_um    : (2400.000,1600.000) - (3200.000,2400.000)
    layer_area_um2    : 126244.541

.. list-table::
   :header-rows: 1

   * - Rule
     - Windows (full-1)
     - Density
     - Where
   * - M1Fil.h
     - 2
     - 21.6%
     - x 2,400 to 3,200 um, the empty rows around the east macro column
   * - M2Fil.h
     - 12
     - 19.7 to 22.5%
     - y 1,200 to 2,400 um, every column: the middle channel between the macro rows
   * - M3Fil.h
     - 12
     - 22.5 to 25.0%
     - the same windows as Metal2
   * - M4Fil.h
     - 4
     - 22.6 to 24.9%
     - the middle channel, west and east ends
   * - M5Fil.h
     - 8
     - 20.3 to 24.9%
     - the middle channel

We counted each layer in 100 um tiles of the GDS (a KLayout script in the build folder, not kept) to see what the
windows are made of. Its window sums agree with the deck, for example 19.7% for Metal2 at (2,400, 1,600). Two causes
stand out:

- In the routed logic of the middle channel the kit's metal fill (``filler.py``) placed almost nothing: the fill share
  of those tiles is 0 to 1% on Metal2, Metal3 and Metal5, so each layer stays at what the router drew (Metal2 12%,
  Metal3 13 to 19%). The kit fills with 1 um squares on a fixed 2.5 um (Metal1, Metal2) or 3.0 um (Metal3 to Metal5)
  grid and 3.5 um squares, 0.42 um from any wire, and gaps between wires seldom take a square at its grid positions.
  Metal2 and Metal3 over the macro rows beside the channel are at 36 to 44% (the SRAMs' own metal), so the windows that
  span both land at 20 to 25%.
- Around the east macro column the rows hold only filler cells. Their Metal1 is the rails (0.44 um in every 3.78 um row,
  11.6%) and the kit placed no Metal1 fill between the rails there, although the 2.5 um band between the rails'
  keep-outs would take a 1 um square. We did not find why.

The fix is a second metal fill in ``flow/chip_fill.py``, after the kit's. Every 100 um tile whose Metal(n) and fill
cover less than 30% gets strips of 1 x 3 um along the layer's routing direction and then 1 um squares, 0.42 um from
wires and from other fill (MFil.b, MFil.c) and 1 um from TRANS (MFil.d). It keeps out of the pad ring, and on Metal1 to
Metal4 out of the SRAMs. Each pass uses KLayout's ``fill_region`` with an origin of its own for every piece of free
ground. Neighbouring arrays of one pass came as close as 0.38 um (1,571 MFil.b markers on fill-2), so one shape of each
close pair is dropped before the next pass. Tiles at 30% or more are left as the kit filled them, which keeps the global
density below 60% and every window below 75%.

Four GDS files were made from route-1's ``6_2_metal_fill.gds``, in ``build/drc_dev``:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - fill-1
     - target 35%, KLayout's ``fill_region_multi``
     - tile count only: lowest windows 30 to 39%, but Metal5 at about 54% globally and 63% in the densest window
   * - fill-2
     - target 30%
     - density deck passes; 1,571 MFil.b markers (0.38 um between arrays of one call)
   * - fill-3
     - passes run one by one with ``fill_region``
     - 1,567 MFil.b markers (the arrays of one call still meet)
   * - fill-4
     - one shape of each close pair dropped
     - density deck and fill rules pass; this is ``flow/chip_fill.py``

The same deck alone, run with the kit's ``run_drc.py`` on route-1's ``6_final.gds`` (``build/drc_dev/density_route1``),
found the same 38 windows as full-1 in 17.2 minutes on four threads. The fill-4 step and the deck on its result were run
as::

    klayout -b -r flow/chip_fill.py -rd input=.../6_2_metal_fill.gds -rd output=build/drc_dev/fill4.gds -rd threads=4
    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=build/drc_dev/fill4.gds \
        --density_only --density_thr=4 --run_dir=build/drc_dev/density_fill4

    chip_fill: Metal layer 10: 363 tiles under 30%, 213613 fill shapes added (0.448 mm2)
    ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅

.. list-table::
   :header-rows: 1

   * - Layer
     - Global density, full-1
     - Global density, fill-4
     - Lowest window, full-1
     - Lowest window, fill-4
     - Fill added (mm2)
   * - Metal1
     - 36.85%
     - 46.71%
     - 21.6%
     - 34.1%
     - 1.288
   * - Metal2
     - 35.59%
     - 39.02%
     - 19.7%
     - 30.0%
     - 0.448
   * - Metal3
     - 41.54%
     - 46.77%
     - 22.5%
     - 32.9%
     - 0.683
   * - Metal4
     - 43.42%
     - 47.97%
     - 22.6%
     - 33.5%
     - 0.594
   * - Metal5
     - 41.39%
     - 47.99%
     - 20.3%
     - 35.6%
     - 0.863

Global densities and the full-1 windows are the deck's. The lowest windows after the fix come from the tile count, since
the deck reports only failing windows, and cover the windows on the 400 um grid (not the deck's extra row and column at
the top and right edges). The densest window after the fix is 57.6% (Metal5), against 75%.

Activ (36.71%), GatPoly (18.26%), TopMetal1 and TopMetal2 are unchanged. The step now takes 4.7 minutes in place of
about 2, and the GDS grows from 249 MB to 354 MB with 1.63 million more shapes. The density deck took 10.3 minutes on
four threads (full-1's, on one thread, 22.7 minutes).

The fill rules were run by hand on the same GDS: the main deck's table ``metalnfiller`` (MFil.c and MFil.a2) with
``run_drc.py``, and the filler blocks of the extra rules (MFil.a1, MFil.b and MFil.d), cut out of ``sg13g2_maximal.drc``
into the build folder, since the whole set takes hours here. On fill-4 both found nothing, in 3.7 minutes and 38 seconds
on four threads. A layout with five Metal2 fill shapes, each breaking one of those rules, was flagged five times. These
runs are diagnosis only and are not kept as make targets, since the sign-off command runs the kit's whole deck.

Pad metal exit
--------------

Pad.fR is a recommended rule (the R): metal on the pad's net on Metal2 to TopMetal2 should leave the pad opening (dfpad)
for at least 7 um. The markers are 4 um deep strips along the side of each bond pad that faces its I/O cell, for example
(367, 143) to (437, 147) on Metal3, Metal4, Metal5 and TopMetal1, one per pad on each layer (96 each), with 120 on
TopMetal2 and 557 smaller pieces on Metal2. At that pad the geometry is:

- ``bondpad_70x70`` is placed with its dfpad from y 70 to 140 um, and its metal stops at the cell's edge;
- the I/O cell (``sg13g2_IOPadOut16mA``, from y 140) has its pin ``pad`` as a 70 x 3 um strip on Metal2 to TopMetal2 at
  its outer edge (LEF ``RECT 5.000 0.000 75.000 3.000``);
- the cell's next shapes on Metal3 to TopMetal2 start 3.1 to 5.5 um further in and run the full 80 um width of the cell.
  They are the ring's supplies (labels ``iovdd`` and ``iovss``), and the pad net reaches the cell's circuits on Metal2
  only.

So on Metal3 to TopMetal2 the pad net leaves the opening for 3 um, and the 4 um strip is what is missing. Neither the
router nor our fill touches it: the router reaches the I/O cells only at their inner pins, 180 um from the bond pads,
and the fill keeps out of the pad ring. Extending the exit would short the pad to the ring's supplies, so no flow change
can clear it. It lies in the kit's I/O cell, whose pad pin is only 3 um long, with the platform's bond pad abutting it.
The sign-off command notes these markers and does not count them ('signoff help decks').

The extra rules
---------------

Sign-off splits the kit's extra rules (``sg13g2_maximal.drc``) into parts and runs each in flat mode on one thread.
extra0 holds the 179 front-end rules, from NW.a to CntB.f, and reads Activ, GatPoly, Cont, pSD and NWell flat: 13.4
million Activ and 10.8 million GatPoly polygons on route-1. Its log in full-1 shows only the reader's warnings, because
the deck's own log went to ``/dev/null``, so it tells nothing about where the time went.

We ran a copy of full-1's ``extra0.drc`` with a time stamp after each derived layer and each rule on four pieces clipped
from route-1's GDS (``build/drc_dev``, one thread each):

.. list-table::
   :header-rows: 1

   * - Piece
     - Area (um)
     - Contents
     - Derived layers (s)
     - Rules (s)
     - Slowest rule (s)
   * - logic
     - 400 x 400 at (1,000, 1,500)
     - routed logic of the middle channel
     - 20
     - 24
     - Cnt.b1, 4.2
   * - empty
     - 400 x 400 at (400, 2,900)
     - rows of filler cells only
     - 6
     - 9
     - pSD.d, 2.4
   * - SRAM
     - 400 x 400 at (800, 900)
     - inside two SRAMs
     - 149
     - 81
     - Gat.c, 12.9
   * - large
     - 800 x 800 at (1,000, 1,400)
     - middle channel and the edges of four SRAMs
     - 131
     - 253
     - Act.c, 108

For the same area the SRAMs took five times as long as routed logic and fifteen times as long as rows of filler cells.
The SRAM piece holds 625,467 Activ and 502,335 GatPoly polygons, 11 and 14 times the logic piece, because the deck reads
every bit cell flat. The twelve SRAMs cover 3.16 mm2. Scaled by area from these pieces, they would take about 78 minutes
of extra0, and the 5.2 mm2 of rows 8 to 24 minutes, which fits a part that had not finished after an hour. On this chip
the SRAMs, not the filler cells, set the time of extra0. The large piece (0.10 mm2 of SRAM) ran about a quarter longer
than its parts scale to, almost all of it in one rule (Act.c), which we did not follow further.

The markers that these pieces report (Act.c, Gat.c, pSD.i and others) were not read. Clipping cuts shapes at the edges
of a piece, which gives such markers.

Not run or not checked
----------------------

- The main deck's other rules, the rest of the extra rules and LVS were not run on the new GDS. The added fill is on the
  kit's fill datatype, as the kit's own fill that passed LVS in full-1, but LVS was not run with it.
- Sign-off extracts parasitics from the database, without fill. The denser fill beside wires in the channel adds
  coupling capacitance that no timing figure here includes.
- The next build has a 3,724.32 um die and a 3,005 um core. The fill was proved only on route-1's GDS.

Extra rules on release-11
-------------------------

Trial drc-extra ran sign-off's DRC check alone on release-11's GDS with the extra rules switched on, from a copy of the
sign-off configuration that is not committed (``extra_rules = true``, ``patience = 6``): ``signoff run
signoff/ces_chip_extra.toml --only drc --out build/signoff/drc_extra -j 8``, from 12:33 on 2026-12-25, alone on the
machine. Sign-off split the extra rules into six parts, each run flat on one thread:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Ended
     - Markers
   * - extra1 to extra4
     - latch-up: LU.a, LU.c, LU.c1, LU.d, LU.d1
     - 12:50 to 13:32
     - 0
   * - extra5
     - 88 back-end rules (metal end and extension, filler, via and TopMetal rules)
     - 13:09
     - 0
   * - extra0
     - 179 front-end rules, NW.a to CntB.f, which read the memories flat
     - not ended when the run was stopped at 14:33, after 116 minutes
     - not known

The main rules, density, wells and the front and back parts ran beside them with the same result as in the full
sign-off (1,061 Pad.fR markers inside the I/O cells in ``back.lyrdb``, noted and not counted). The run gave no verdict,
since it was stopped, so it is no DRC figure. What it shows is that the extra rules other than the front-end part leave
no marker on release-11's GDS, and that the front-end part still does not end in two hours on one thread.

Trial drc-extra2 ran the same check again on release-11's GDS, with ``patience = 12`` in the uncommitted copy, at three
threads and a lower priority beside the release-12 build, from 14:53 on 2026-12-25, and left it to end:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 7657 s
            note: not counted: 1061 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    SIGNOFF PARTIAL ces_chip_extra (not signed off): 1 passed; not run: lock, design, ...

Its deck item reads ``ran 863 KLayout rules, density`` (591 without the extra rules). Every part's report holds no
marker, except the 1,061 Pad.fR markers of ``back.lyrdb`` that sign-off does not count:

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s)
     - Peak memory (GB)
     - Markers
   * - extra0 (179 front-end rules)
     - 7,168
     - 8.0
     - 0
   * - extra1 to extra4 (latch-up)
     - 707, 1,039, 997, 3,144
     - 2.1 to 4.3
     - 0
   * - extra5 (88 back-end rules)
     - 781
     - 5.2
     - 0
   * - front, back, wells, density
     - 543, 666, 516, 1,419
     - 1.9 to 4.7
     - 0 counted

extra0 needs about two hours on one thread, which the sign-off configuration's ``patience = 3`` does not allow. The
trial is a partial run from a copy of the configuration, so it does not enter the verdict of a release. The committed
configuration keeps ``extra_rules = false``, as sign-off leaves the extra rules out of a release of over 10,000 cells.

TopMetal2 beside wide lines (TM2.bR)
------------------------------------

The kit's design rules, TopMetal2, recommend 5.0 um of space beside a TopMetal2 line wider than 5.0 um where the two run
side by side for more than 50.0 um (TM2.bR; not checked inside IND). The kit's deck holds the rule among those it runs
only when recommended rules are asked for outside a pre-check run. Sign-off's DRC check does not report it on release
1.2: release 1.2's sign-off passed with the two places below in its GDS.

Sign-off's run of the kit's deck does execute the rule. Release-15's DRC log (its ``back`` part) reads ``RECOMMENDED
enabled: true`` and ``Executing rule TM2.bR``, and likewise for the kit's other recommended rules, MIM.gR, the npn
rules (npn13G2.bR, npn13G2L.cR, npn13G2V.cR) and Pad.fR; release-14's logs are not kept. The kit writes TM2.bR as the
space from all TopMetal2 to its parts wider than 5 um (outside IND), measured with KLayout's default shielding. In
that form each wide line is in both inputs and hides the line facing it. A probe outside the repository ran that form
and the project's deck's form side by side on four of the deck cases (below): the kit's form gave no marker on the
two 12 um lines 2 um apart, on the same lines 4.99 um apart, or on the 51 um run, and one marker on the 12 um line
beside a 2 um line; the project's deck gave 2, 2, 2 and 1. So the kit's rule, as sign-off runs it, finds no wide line
beside another wide line, and the project's deck stands in for it.

Release 1.2's GDS breaks it twice, once on each TopMetal2 side of the core ring, with the markers at the die's centre
line::

    ces_chip:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um,
    is 5.0 um' at (1862.16, 342.10) in ces_chip, (1862.16, 3381.20) in ces_chip

The power grid script drew the ring's two rails 12 um wide and 2 um apart on both its layers. The north and south
sides are on TopMetal2 and run about 3,065 um, so the two rails stood 2 um apart over the core's whole width. The
ring now keeps 2 um on TopMetal1 (the east and west sides; TopMetal1 has no such rule) and 5 um on TopMetal2. Read
from the floorplan database of release-15:

.. list-table::
   :header-rows: 1

   * - Side
     - ``VDD`` (um)
     - ``VSS`` (um)
   * - south, TopMetal2 (y)
     - 326.1 to 338.1
     - 343.1 to 355.1
   * - north, TopMetal2 (y)
     - 3,385.2 to 3,397.2
     - 3,368.2 to 3,380.2
   * - west, TopMetal1 (x)
     - 329.52 to 341.52
     - 343.52 to 355.52

The core is (359.52, 359.1) to (3,364.8, 3,364.2), so the inner rail stays 4 um from it, and the outer TopMetal2 rail
ends 6.1 um from the south pads' inner edge (320.0) and 6.8 um from the north ones' (3,404.0). The core does not
move, and release-15's timing through the ECO equals release-14's (runs/release.rst). The pad entries
(runs/pad_entries.rst) reach the ring's outer rail, so the ``VDD`` entries on the north and south are 3 um shorter than
with the old ring (57.30 and 56.60 um, against 60.30 and 59.60); the others are the same.

The project's deck
~~~~~~~~~~~~~~~~~~

``signoff/decks/topmetal2.drc`` checks the rule, and sign-off runs it on the final GDS as one of the configuration's own
decks (``[decks] own``), so its markers are items ``own/topmetal2/TM2.bR`` of the DRC check. It reads drawn TopMetal2
(134/0) flat and merged, takes the parts wider than 5 um outside IND (shrunk by 2.5 um and grown back), and measures
the space between them and all of TopMetal2, over projections longer than 50.0 um. It measures without shielding
(``transparent``): with KLayout's default, each wide line is in both inputs and hides the line facing it, and the
deck gave no marker on two 12 um lines 2 um apart.

``make deck-cases`` (part of ``make test``) draws nine small layouts of tests/cases with ``scripts/deck_cases.py`` and
runs the deck on each. Four must give markers: the ring's two sides 2 um apart and 4.99 um apart, a 12 um line 3 um
from a 2 um line, and a run of 51 um. Five must give none: the sides 5 um apart, two lines exactly 5 um wide, a run of
50 um, the lines inside IND, and fill (134/22) beside a line. Written with the default shielding the deck failed 3 of
the 9; it passes all nine now, in about a minute.

Before the release run, the deck ran on the TopMetal2 shapes written out of the floorplan database of a build of
96d186b, which has the same power grid script as release-15 (the power grid's wires and vias and the pads' LEF pins
and obstructions), on the same shapes after ``flow/pad_entries.py`` drew the pad entries on them, and on each of the
kit's I/O cells alone: no marker in any. These inputs are not the final GDS, so they are no DRC figure.

Release-15 (release 1.3, a clean build of ffd9d3f; runs/release.rst) ran to the GDS. The deck, run by itself outside
sign-off on its GDS before the fill (``6_1_merged.gds``; the fill adds TopMetal2 only on 134/22), read 10,172 drawn
TopMetal2 shapes and gave no TM2.bR marker, in 12 s. On a copy of that GDS with a 12 um TopMetal2 line added 2 um
outside the ring's south ``VDD`` rail over 1,000 um it gave 4. On the final GDS, ``6_final.gds``, run the same way at
00:00, it read 10,172 drawn TopMetal2 shapes and gave 0 markers (13 s).

Release-15's release bars (``make release-bars``, runs/release.rst) ran the deck inside sign-off's DRC check on
``6_final.gds``, on one thread, beside the kit's rules::

    PASS  drc          4 of 4 items passed, 4267 s

with the item ``own/topmetal2`` reading ``1 rules ran`` and the deck's report holding the category TM2.bR with no
marker: release 1.3's final GDS has no TM2.bR marker. The kit's main and density rules gave no counted marker, and
the 1,061 Pad.fR markers inside the kit's I/O cells are noted and not counted, as on release-14.

Not checked: the kit's recommended rules other than TM2.bR run inside sign-off's run of the kit's deck (above), and
sign-off counts no marker of theirs on release 1.3 outside the Pad.fR markers in the I/O cells; whether the kit's
forms of MIM.gR and the npn rules have a weakness like TM2.bR's was not examined.
