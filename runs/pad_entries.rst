Pad entries: metal-only revision for release 1.2
================================================

Release 1.1 never sized the path from a core supply pad to the core ring. The grid generator (``add_pdn_ring
-connect_to_pads`` in ``flow/pdn.tcl``) joined the ring to the pad ring's rails at every pad cell, beside the supply pads
rather than on them. On the north and south sides its straps stop 2 um short of the ring, so those four pads fed the core
only through the pad ring cells' own rails. The west strap of ``u_pad_vdd_4`` carried 47.25 mA in 8.33 um of TopMetal2,
59.1% of the derated limit by segment. Judged with the pad's whole current it stands at 98.0% (below).

The revision is a stage of its own, ``make pad-entries`` (``flow/pad_entries.py``), run on the ECO's database after its
gate and before the GDS is streamed. It removes the grid generator's 375 straps toward the pad ring with their 564 via
arrays and 375 port shapes, and draws one entry per supply pad from the pad's own pin to the core ring. The floorplan
notes (Power grid, Pad entries) derive the widths and cut counts. Everything before the stage is release 1.1's, so the
stage's input, kept as ``6_1_base.odb``, is the same file as release-12's ``6_1_fill.odb`` (SHA-1 527b97432b3d4b3d...).
Sign-off's frozen check compares the final database with it.

Trials
------

Both trials are release-12's results, copied into the main checkout's build folder with their dates made even, so that make
rebuilt only the ECO gate, the stage, the final report and the GDS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Entries
     - Runs
   * - entries-40
     - 40 um wide, ``VSS`` 30 to 40 um between the ``VDD`` stripes
     - sign-off ``--only drc,lvs,frozen`` (its own ``--out``, eight threads): DRC 3 of 3 (2,025 s), LVS 25 of 25, frozen 14
       of 14
   * - entries-30
     - 30 um wide, east and west entries carried on to the mesh stripes
     - GDS, the metal-only comparison, the full sign-off run (eight threads) and ``make checks`` on it

The first pass of the stage left the generator's straps in the database as shapes of the ``VDD`` and ``VSS`` ports, which
the stage had not removed. The flow's final report stopped on it (``PSM-0069``, 119 unconnected shapes on ``VDD``), and
one of those shapes crossed a new ``VDD`` entry on the north side. The stage now removes those port shapes too.

Stage report on entries-30::

    entries: removed 375 floorplan pad straps, 564 of their via arrays and 375 of their port shapes
    entries: pad          side   layer      width um  length um  TopVia2 cuts
    entries: u_pad_vdd_0  north  TopMetal2     30.00      60.30  -
    entries: u_pad_vdd_1  east   TopMetal2     23.40      77.70  66
    entries: u_pad_vdd_2  south  TopMetal2     30.00      59.60  -
    entries: u_pad_vdd_3  west   TopMetal2     30.00      78.02  90
    entries: u_pad_vdd_4  west   TopMetal2     30.00      78.02  90
    entries: u_pad_vss_0  north  TopMetal1     30.00      55.80  90
    entries: u_pad_vss_1  east   TopMetal2     30.00      59.20  90 + 135
    entries: u_pad_vss_2  south  TopMetal1     30.00      55.10  90
    entries: u_pad_vss_3  west   TopMetal2     30.00      59.52  90 + 135
    entries: u_pad_vss_4  west   TopMetal2     30.00      59.52  90 + 135

``u_pad_vdd_1`` is narrowed to the room between two ``VSS`` stripes on its way to the mesh. The stage took 1 minute, the
final report 5 minutes and the GDS with its fill about 25 minutes.

Sign-off on trial entries-40 (early)
------------------------------------

DRC, LVS and the frozen check ran first, on a copy of entries-40's final files, each in its own output folder::

    signoff run signoff/ces_chip.toml --only drc,lvs,frozen -D results=build/trial40 -j 8 --out build/signoff/trial40_early

    PASS  frozen       14 of 14 items passed, 228 s
    PASS  drc          3 of 3 items passed, 2025 s
    PASS  lvs          25 of 25 items passed, 2145 s

The kit's deck found no counted marker near the pad ring or the seal ring, where the 40 um entries lie over the ``VDD``
pads' TopMetal2 obstruction and cross the inner ring (TopMetal1 and TopMetal2 spacing and density among its 591 rules).
The 1,061 Pad.fR markers inside the kit's I/O cells are noted as on release-12. The frozen table then left out the ports'
shapes (``pins``). With ``pins`` put back, ``--only frozen`` passed 15 of 15 on the same copy (125 s).

Sign-off on trial entries-30
----------------------------

The full run, ``signoff run signoff/ces_chip.toml --out build/signoff/trial30 -j 8`` with the pin list built first, took
about 40 minutes::

    PASS  frozen       15 of 15 items passed, 476 s
    PASS  grid         11 of 11 items passed, 330 s
    PASS  slack        36 of 36 items passed, 336 s
    ERROR ir           1 of 2 items passed, 1141 s
          error drop/VDD: power.sources: ['TopMetal2', 3438.5, 1330.0] lies on no wire of VDD
    PASS  drc          3 of 3 items passed, 2264 s
    PASS  lvs          25 of 25 items passed, 2403 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL ces_chip (not signed off): 31 passed; failed: ir; not applicable: levels, faults

The feed points in the configuration were still those of entries-40, where ``u_pad_vdd_1``'s entry lay about 20 um further
south. The points were read again from the trial's database and the IR check run alone (``--only ir``, its own output
folder, 530 s): ``drop/VDD`` 0.594% (7.13 mV) and ``drop/VSS`` 0.567% (6.8 mV), both passing. The own check
``checks-sources`` now compares the configuration's points with the database's, so a stale point fails even where it
still lies on a wire (``bad-sources`` moves one by 10 um). Frozen reports 0 cells added, removed, resized or moved and 2
nets rerouted (``VDD`` and ``VSS``).

Against release-12 the timing moves by about 10 fs, from the top metals' coupling in extraction (setup +0.157407 to
+0.157395 ns at the slow corner, hold +0.048 ns unchanged), and power, wire length and cell area are the same. The record
check passed 20 of 20 against runs/signoff.csv, so release 1.2 can run without ``RECORD=1``.

``make checks`` on the full run's folder passed the scan shift (438 s), reset, feed point and clock checks, and failed
current density (``build/signoff/trial30/ir/VDD.voltage.csv is missing``), since that run's ``VDD`` solve had not run.
``checks-current`` on the IR rerun's folder passed.

The supply figures of the trial (runs/supply.rst): every entry at most 32.2% of the derated limit with its pad's whole
current, TopMetal2 31.5% at worst against 59.1%, and the pads sharing each rail at 34 to 58 mA.

The metal-only comparison of the trial's GDS with release-12's passed, with only TopMetal1, TopVia2 and TopMetal2 and
their pins and fill differing (runs/metal_only.rst).

Release bars and hand-off on trial entries-30
---------------------------------------------

With the corrected feed points, sign-off ran once more on the trial with the release bars, in its own folder at twelve
threads (``signoff run signoff/ces_chip.toml --release --out build/signoff/trial30_release -j 12``, 39 minutes)::

    PASS  frozen       15 of 15 items passed, 366 s
    PASS  ir           2 of 2 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 2132 s
    PASS  lvs          25 of 25 items passed, 2286 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ces_chip: 32 passed; not applicable: levels, faults

Against release-12's release bars (31 passed), the frozen check is now applicable and passes. The drop is 0.594% on
``VDD``, setup +0.157395 ns and hold +0.048 ns, and the bench took 28.2 s. ``make checks`` on this folder passed
every check (scan shift, reset, feed points, current density with the worst entry at 32.2% and TopMetal2 at 31.5%, and
clocks) and ended ``CHECKS PASS``.

``make handoff`` on the trial wrote the 14 views with a manifest naming a9a5932 with ``tree_dirty`` false. The timing
models give setup and hold slack of +0.26 and +0.11 ns at the slow corner, +2.09 and +0.06 ns at the typical and
+2.83 and +0.05 ns at the fast, and its pin list is the same as ``doc/pins.rst``. These are the trial's views, not a
release's.

Not run on the trials
---------------------

- A clean build. Release 1.2 is one ``make signoff`` from a clean checkout of the commit that carries this revision, and
  its databases up to the ECO should repeat release-12's, as release-11's, release-12's and the repeat from 15345cf did.
