Clock trunks as drawn
=====================

The core and UTOPIA trunks, from the pad to the first branch, must be drawn at twice the minimum width and spacing. The
tree stage gives eight nets the ``clock_trunk`` rule (0.40 um wide and 0.42 um apart on Metal2 to Metal5), and the
clock report only checked that the rule is there. The ECO took every rule off for its incremental route and put them
back afterwards, so whatever that route drew again on a trunk net came out at the default width, and the clock report
still passed.

``make checks-trunks`` (``scripts/clock_trunks.py``) now measures the drawn wires of the final database. It follows the
trunk from each pad as the tree stage does, reads every wire segment, via landing and patch of the eight nets, and fails
on a segment under twice the layer's minimum width, on any trunk shape nearer than twice the minimum spacing to a shape
of another net on its layer (signal wires, special wires, instance pins and obstructions, ports), and on a trunk net
whose pins are not all on one piece of metal. The router draws a rule's wire at the default width and spacing inside a
taper box around each cell pin that it lands on; a narrow piece wholly within five Metal2 tracks (2.4 um) of the pin, on
the pin's layer or the one above, is listed as a pin taper and does not fail. The rule check in the clock report stays.

The ECO (``flow/eco.tcl``) still routes without the rules, but after the incremental global route it puts the trunk
rule back on the eight nets and destroys their wires, so that the detailed route draws them whole under the rule from
their global route. Its guard then runs the trunk check on the written database and refuses it if the trunks fail.

Trial trunks-1
--------------

The databases are those of the run in progress from 3123c97 (12 threads), whose RTL is the one before this repair: a
trial, not a release. Its ``5_route.odb`` (SHA-1 c54e23fb8fc90e53...) was copied into this clone's build folder.

Check on the routed database, before any ECO (34 s, 1,896,433 shapes of other nets read near the trunks)::

    PASS  core_clk trunk core_clk_trunk: rule clock_trunk, 2 pins, 2 segments, 695.9 um, widths 0.20, 0.40 um, 0 narrow stretches, 0 spacing misses, 1 pin tapers (1.04 um, 0 near neighbours)
    PASS  utp_clk trunk net12987: rule clock_trunk, 2 pins, 4 segments, 603.2 um, widths 0.40 um, 0 narrow stretches, 0 spacing misses, 0 pin tapers (0.00 um, 0 near neighbours)
    PASS  clock trunks: 8 nets, 75 segments, 0 narrow stretches, 0 spacing misses, 13 pin tapers, 0 nets failed (33 s)

The eight nets hold 3,471.7 um of trunk on Metal2 to Metal5. The 13 pin tapers add up to 21.7 um (longest 3.26 um, on
``clknet_0_core_clk_trunk``). One taper, at the ``utp_clk`` pad's core-side pin, touches the pad's own
obstruction.

Bad input (``make bad-trunks`` on the same database): the case encoded the longest ruled stretch again without the rule,
and the check failed on it::

    narrowed: core_clk_trunk Metal3 at (713.760, 1864.380) um, 695.040 um long
            narrow core_clk_trunk Metal3 at (713.760, 1864.380) um, 695.440 um long, 0.200 um wide (at least 0.400)
    FAIL  clock trunks: 8 nets, 75 segments, 1 narrow stretches, 0 spacing misses, 13 pin tapers, 1 nets failed (32 s)

Check on the same run's first ECO pass (``6_1_eco.odb``, SHA-1 e51b1e0679fb86b2..., the ECO of 3123c97 at 12 threads)::

    FAIL  core_clk trunk core_clk_trunk: rule clock_trunk, 2 pins, 2 segments, 696.1 um, widths 0.20 um, 1 narrow stretches, 1 spacing misses, 1 pin tapers (1.04 um, 0 near neighbours)
            narrow core_clk_trunk Metal3 at (713.760, 1864.380) um, 695.440 um long, 0.200 um wide (at least 0.400)
            spacing core_clk_trunk Metal3 segment at (960.480, 1864.590) um, 0.220 um from net net3838 (at least 0.420), alongside for 5.960 um
    FAIL  utp_clk trunk net12987: rule clock_trunk, 2 pins, 4 segments, 604.0 um, widths 0.20 um, 4 narrow stretches, 0 spacing misses, 0 pin tapers (0.00 um, 0 near neighbours)
    FAIL  clock trunks: 8 nets, 75 segments, 58 narrow stretches, 7 spacing misses, 17 pin tapers, 8 nets failed (29 s)

The old ECO did not redraw parts of the trunks, as its comment had it: it wrote all eight nets again whole at 0.20 um,
every one of the 75 segments, 3,472.0 um of narrow stretches in all, although the segments lie where they lay before
(the same count, and lengths within 4 um per net). Seven neighbours then came as close as 0.215 to 0.275 um, on Metal2,
Metal3 and Metal5, which the rule would have kept 0.42 um away. Each net still carries its rule, which is all that the
clock report's rule check reads.

The run's second ECO pass left the same trunks (its ``6_1_fill.odb``, 23 s, the same 58 narrow stretches and 7 spacing
misses). That file's SHA-1 (527b97432b3d4b3d...) is that of release-12's ``6_1_fill.odb``, the input of the pad entry
stage, and that stage changes nothing below TopMetal1. The trunks of release 1.1 and of trial entries-30 are therefore
0.20 um wide over their whole length as well. The run stopped in its ECO gate (make printed Terminated), so no
``6_final.odb`` exists from it, and the check was not run on a final database.

The new ECO on the same routed database
---------------------------------------

The fill step with the new ECO (``flow/eco.tcl`` of 1c6e8c6; ca34854 changes only a comment) ran on the copy of
``5_route.odb`` in this clone's build folder, four threads, ``ECO_PASSES=1`` so that it could end in the time left. It
started at 15:52, beside the run's own ECO at 12 threads. Up to the route it did what the run's ECO did, line for line::

    eco: before: worst setup -1.215 ns, setup TNS -17.127 ns, worst hold -0.640 ns, 232 slew, 117 capacitance and 54 fanout misses
    eco: after the cell swaps: worst setup 0.151 ns, setup TNS 0.000 ns, worst hold -0.640 ns, 65 slew, 32 capacitance and 54 fanout misses
    eco: 137 cells added by the repairs (hold)
    eco: 1165 nets touched by the repair, 1008 routed nets to route again
    eco: 8 trunk nets routed again under their rule

The first detailed route went from 8,275 violations to 0 in five passes (the run's ECO, without the trunks, from 8,248).
Antenna rounds followed on 45, 2 and 1 nets, as in the run's ECO.
The route ended clean, and the ECO's own trunk check on its ``6_1_eco.odb`` (SHA-1 4b13c852ce492a4c...) passed::

    eco: after routing: 0 router violations, 0 antenna violations, 3 antenna rounds
    eco: PASS  clock trunks: 8 nets, 88 segments, 0 narrow stretches, 0 spacing misses, 13 pin tapers, 0 nets failed (21 s)

Every trunk segment outside the pin tapers is 0.40 um wide. The route moved the trunks little: 3,488.5 um against
3,471.7 um before the ECO, with 88 segments in place of 75 (``net12985`` 20, ``clknet_0_core_clk_trunk`` 16 and
``clknet_0_utp_clk_trunk`` 28). The 13 pin tapers add up to 21.3 um.

The guard then kept the result. Its own extraction read, against the run's first pass (setup +0.157 ns, hold
-0.013 ns, 40, 34 and 62 misses)::

    eco: after: worst setup 0.157 ns, setup TNS 0.000 ns, worst hold -0.012 ns, 40 slew, 34 capacitance and 62 fanout misses
    eco: the repaired database replaces the routed one

The stage took 111 minutes at four threads (``Took 6660 seconds``), the run's fill step 85 minutes at twelve with both
passes.

.. list-table:: Trunks of the trial, on Metal2 to Metal5
   :header-rows: 1

   * - Database
     - Segments
     - Narrow stretches
     - Spacing misses
     - Pin tapers
     - Check
   * - ``5_route.odb`` (before the ECO)
     - 75, 3,471.7 um
     - 0
     - 0
     - 13, 21.7 um
     - PASS
   * - the run's ECO (3123c97), pass 1 and pass 2
     - 75, 3,484.1 um, all 0.20 um wide
     - 58, 3,472.0 um
     - 7 (0.215 to 0.275 um)
     - 17, 27.1 um
     - FAIL, 8 of 8 nets
   * - the new ECO (1c6e8c6), pass 1
     - 88, 3,488.5 um
     - 0
     - 0
     - 13, 21.3 um
     - PASS

Release-14: the trunks of release 1.2
-------------------------------------

Release-14 (runs/release.rst) routed the mended RTL with this ECO at twelve threads. Both ECO passes' own trunk checks
passed (``7 nets, 50 segments`` after the first, ``7 nets, 48 segments`` after the second, each with 0 narrow
stretches, 0 spacing misses and 17 pin tapers), and so did ``make checks-trunks`` on the final database
(``6_final.odb``, SHA-1 7cdcf8b6f16005b5...), in the release's own ``make signoff`` and again from 05cb2fb::

    PASS  core_clk trunk core_clk_core: rule clock_trunk, 3 pins, 8 segments, 60.5 um, widths 0.20, 0.40 um, 0 narrow stretches, 0 spacing misses, 3 pin tapers (5.45 um, 0 near neighbours)
    PASS  core_clk trunk core_clk_trunk: rule clock_trunk, 2 pins, 4 segments, 703.8 um, widths 0.20, 0.40 um, 0 narrow stretches, 0 spacing misses, 1 pin tapers (1.04 um, 0 near neighbours)
    PASS  core_clk trunk net13149: rule clock_trunk, 2 pins, 7 segments, 611.9 um, widths 0.20, 0.40 um, 0 narrow stretches, 0 spacing misses, 1 pin tapers (2.00 um, 0 near neighbours)
    PASS  core_clk trunk clknet_0_core_clk_trunk: rule clock_trunk, 3 pins, 6 segments, 172.6 um, widths 0.20, 0.40 um, 0 narrow stretches, 0 spacing misses, 3 pin tapers (4.50 um, 0 near neighbours)
    PASS  utp_clk trunk u_core.u_utp_chip_reset.clk: rule clock_trunk, 2 pins, 7 segments, 56.0 um, widths 0.20, 0.40 um, 0 narrow stretches, 0 spacing misses, 2 pin tapers (3.48 um, 1 near neighbours)
    PASS  utp_clk trunk utp_clk_trunk: rule clock_trunk, 2 pins, 8 segments, 1206.1 um, widths 0.20, 0.40 um, 0 narrow stretches, 0 spacing misses, 3 pin tapers (4.32 um, 0 near neighbours)
    PASS  utp_clk trunk clknet_0_utp_clk_trunk: rule clock_trunk, 3 pins, 8 segments, 387.0 um, widths 0.20, 0.40 um, 0 narrow stretches, 0 spacing misses, 4 pin tapers (5.24 um, 0 near neighbours)
    PASS  clock trunks: 7 nets, 48 segments, 0 narrow stretches, 0 spacing misses, 17 pin tapers, 0 nets failed (24 s)

The seven nets hold 3,197.9 um of trunk. The 17 pin tapers add up to 26.0 um (longest 2.00 um). One, at the ``utp_clk``
pad's core-side pin, touches the pad's own obstruction (``taper spacing u_core.u_utp_chip_reset.clk Metal2 at
(3339.975, 3404.050) um, 0.000 um from obstruction of u_pad_utp_clk``), as on trial trunks-1.

The UTOPIA trunk is one net shorter than on release 1.1: there, the global route's repair had put a repeater
(``wire12988``) between ``utp_clk_pad_buffer`` and ``clkbuf_0_utp_clk_trunk``; on the mended RTL's routed database it
put none, and the UTOPIA trunk after its pad's own net is ``utp_clk_trunk`` and ``clknet_0_utp_clk_trunk``. The pad's
own net now takes its name from the new reset synchronizer that it clocks (``u_core.u_utp_chip_reset.clk``).

Not run
-------

- On trial trunks-1: the second ECO pass, the ECO gate, the pad entries, the GDS and sign-off on the new ECO's
  database (release-14 ran them all on the mended RTL). Its routing was
  judged only by the router's count, the antenna check and the trunk check, not by sign-off's routing check.
- ``make bad-trunks`` on a ``6_final.odb``. It ran on trial trunks-1's routed database, with the same script;
  ``make checks-trunks`` ran on release-14's final database (above).
- The pin tapers are the router's own and are not measured against the requirement. They are listed in the check's
  log (``build/checks/trunks/check.log``) with their places and lengths.
