Unit fences in global placement (trial fences-1, failed)
========================================================

Release-2 placed most of circuit 0's and circuit 3's logic in the middle channel, about 710 um from the pin edges of their
macro rows, while the plan puts each circuit in the channel that its macro row faces. The region trial of
``place_regions.rst`` fenced only registers and did not converge. This trial fences whole units.

What was tried
--------------

``flow/unit_groups.py`` gives every cell a unit: registers and macros by their instance path, and every other cell the unit
of most of its neighbours over nets of up to 20 pins, where that unit holds at least 60% of them (11 sweeps). Of 64,247
cells at global placement, 62,000 were assigned. ``flow/unit_fences.tcl`` then fences circuit 0 with the UTOPIA receive
port into the north channel and circuit 3 with the tributary port into the south channel (exclusive regions, full width,
10 um from the macro halo) for global placement only, and ``flow/unit_fences_remove.tcl`` takes the fences off in the
stitch hook. Both runs below start from release-2's floorplan (36d3328) with the flow of e1c944d (``UNIT_FENCES=1`` for
fences-1). The run without fences also had the technology LEF's cut resistance in its estimates, which the fenced run,
started earlier, did not.

Global placement converged with the fences (overflow 0.0998 at iteration 1,665), but with 1.5 times the wire length and
more routing congestion::

    fences-1   1665 |   0.0998 |  5.505734e+06 |          |  6.20e-07 |
    release-1  1114 |   0.0993 |  3.735737e+06 |          |  4.33e-07 |
    fences-1   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1576
    release-1  [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0790

Placement
---------

``scripts/placement_report.py`` on the globally placed databases (cell area by channel; distance is the cell-area
weighted mean from the pin edge of the unit's own macro row):

.. list-table::
   :header-rows: 1

   * - Unit
     - without fences: north / middle / south
     - distance
     - fences-1: north / middle / south
     - distance
   * - circuit 0
     - 12.9% / 82.7% / 0%
     - 714 um
     - 100% / 0% / 0%
     - 75 um
   * - circuit 1
     - 0% / 100% / 0%
     - 215 um
     - 0% / 95.8% / 0.1%
     - 225 um
   * - circuit 2
     - 0% / 96.5% / 0%
     - 143 um
     - 0% / 99.8% / 0.1%
     - 304 um
   * - circuit 3
     - 0% / 76.1% / 23.9%
     - 709 um
     - 0% / 0% / 100%
     - 76 um
   * - channel density, north / middle / south
     - 10.2% / 48.3% / 2.9%
     -
     - 18.7% / 33.0% / 13.8%
     -

Timing
------

The placed repair (slow corner, estimated wires) started and ended as follows:

.. list-table::
   :header-rows: 1

   * - Run
     - Before repair: WNS / TNS / endpoints
     - After repair: WNS / TNS
   * - without fences
     - -9.28 ns / -6,906 ns / 2,963 (worst ``u_reasm.slot_word``)
     - -0.87 / -3.05 ns
   * - fences-1
     - -13.70 ns / -13,495 ns / 4,239 (worst ``u_decoder.u_key_equation.erasure_locator``)
     - -5.02 / -344.9 ns
   * - fences-2 (a cell joins a unit only if every neighbour that has a unit is of that unit)
     - -16.80 ns / -13,588 ns / 3,773 (worst ``u_decoder.u_key_equation.erasure_locator``)
     - -5.20 / -460.8 ns (worst in circuit 0's ``u_playout``)

Trial fences-2 assigned 59,500 cells (strict rule, ``UNIT_FENCE_SHARE=1.0``) and placed circuit 0 67 um and circuit 3
79 um from their pin edges, at 6.32 m of wire length (overflow 0.0998 at iteration 894) and a congestion of 1.200.

Outcome
-------

The fences hold the circuits beside their macros, but the worst paths moved into the decoder, whose key-equation logic
is in the middle channel. Which fenced cells those paths pass through was not examined; the unit assignment gives a cell
to a circuit when most of its neighbours are that circuit's, which can take decoder-side logic of the register links
into the fence. The fences are off (``UNIT_FENCES ?= 0``) and release-3 is placed without them. The stricter
assignment of fences-2 kept the decoder's worst path and did no better, so the decoder's key-equation paths stretch for
another reason, which was not found. The next attempt is a register stage in each link between the decoder and the
outer circuits in the RTL, with the fences, judged at the placed repair again.
