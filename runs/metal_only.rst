Metal-only comparison
=====================

The next revision redraws the core supply pad entries on the top metals, and nothing below TopMetal1 may change. ``make
metal-only REF_GDS=...`` compares the flow's final GDS (or ``NEW_GDS``) with the signed-off one, layer by layer, with a
KLayout XOR of the whole chip flattened from the top cell (``scripts/gds_compare.py``). Text labels are compared per layer
by string and position. Only these layers may differ:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
   * - TopVia1, TopVia2
     - 125/0, 133/0
   * - TopMetal1, TopMetal2
     - 126/0, 134/0
   * - TopMetal1, TopMetal2 pins and labels
     - 126/2, 134/2, 126/25, 134/25 and the label datatypes
   * - TopMetal1, TopMetal2 fill
     - 126/22, 134/22

Layer names come from the kit's KLayout layer table. The pins and labels of the top metals are on the list because the
revision removes the port shapes that the grid generator drew on its straps to the pad ring. The XOR runs in KLayout's deep mode by default, which maps the new
file's cells onto identical cells of the reference and compares an SRAM or standard cell once. ``-rd mode=tiled`` gives a
flat XOR in 250 um tiles instead.

Release-12 against release-11
-----------------------------

The final GDS of release-12 was compared with release-11's, an identical build whose fill shapes are written in another
order (391 MB each). Four threads were used::

  make metal-only REF_GDS=<release-11>/build/flow/results/ihp-sg13g2/ces_chip/base/6_final.gds \
    NEW_GDS=<release-12>/build/flow/results/ihp-sg13g2/ces_chip/base/6_final.gds

Every one of the 57 layers present has an empty XOR and the same labels. Some lines of ``build/metal_only/report.txt``::

  XOR in deep mode with 4 threads: 218 s
  layer    name                  ref shapes  new shapes      xor um2 xor polys ref texts new texts text diffs  result
  6/0      Cont.drawing            34936630    34936630        0.000         0         0         0          0  same
  10/25    Metal2.text                    0           0        0.000         0   5721540   5721540          0  same
  30/0     Metal3.drawing           3943428     3943428        0.000         0         0         0          0  same
  67/22    Metal5.filler             745969      745969        0.000         0         0         0          0  same
  126/0    TopMetal1.drawing          46560       46560        0.000         0         0         0          0  same
  134/25   TopMetal2.text                 0           0        0.000         0      2288      2288          0  same
  METAL ONLY PASS: 57 layers, none differs outside the allow list (allowed ones that differ: none) (349 s)

Shape and text counts are flat counts under the top cell. Reading both files takes about 10 s, the XOR 218 s and the label
comparison most of the rest, because the SRAMs and standard cells carry about 9.5 million labels on Metal1 to Metal3.

An earlier state of the script ran the same pair the other way round (release-12 as reference) with the flat tiled XOR,
which is kept as ``mode=tiled``. It also ended ``METAL ONLY PASS`` with every XOR empty, but took 10 min 10 s on four threads
and 5.1 GB, against 5 min 52 s and 5.5 GB in deep mode.

Bad inputs
----------

``make metal-only-bad REF_GDS=...`` writes copies of the reference with one change each
(``tests/cases/gds_move_metal3.py``) and passes only if the comparison fails and names that layer alone. The generator keeps
a change only if the merged layer around it changes, since a wire moved inside wider metal of its own net would leave the
XOR empty. It was run on release-12::

  make metal-only-bad REF_GDS=<release-12>/build/flow/results/ihp-sg13g2/ces_chip/base/6_final.gds

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Verdict
     - Time
   * - ``moved_metal3.gds``
     - Metal3 box (612.38,1861.34;617.38,1861.54) of ``ces_chip`` moved 0.5 um in x
     - ``METAL ONLY FAIL: 1 of 57 layers differ outside the allow list: Metal3.drawing (30/0)``
     - 6 min 5 s with the copy
   * - ``added_metal5.gds``
     - 2 um square on Metal5
     - ``METAL ONLY FAIL: 1 of 57 layers differ outside the allow list: Metal5.drawing (67/0)``
     - 6 min 26 s

The first attempt stopped in the generator for the Metal5 copy, which looked for a 2 um square with no Metal5 at all
and found none among the fill strips. It now takes the first place where the square is not fully covered. The target was
then run again end to end on release-12's GDS, with the allow list that now holds the top metals' pins and labels, and
ended ``METAL-ONLY-BAD PASS: the comparison failed on Metal3 and on Metal5`` (both failures 386 to 397 s). The Metal3 copy's
report line::

  30/0     Metal3.drawing           3943428     3943428        0.142         2         0         0          0  DIFFERS, not allowed

Trial entries-30 against release 1.1
------------------------------------

Trial entries-30 is release-12's ECO database with the pad entries of ``flow/pad_entries.py`` drawn on it, streamed and
filled by the flow as in a release (runs/pad_entries.rst). Its final GDS was compared with release-12's, four threads,
6 min 26 s::

  make metal-only REF_GDS=<release-12>/build/flow/results/ihp-sg13g2/ces_chip/base/6_final.gds \
    METAL_ONLY_DIR=build/metal_only/trial30

  layer    name                  ref shapes  new shapes      xor um2 xor polys ref texts new texts text diffs  result
  126/0    TopMetal1.drawing          46560       46005     1727.000         2         0         0          0  differs, allowed
  133/0    TopVia2.drawing           394466      377330    15330.195     19158         0         0          0  differs, allowed
  134/0    TopMetal2.drawing          11471       10172   164462.853       374         0         0          0  differs, allowed
  134/2    TopMetal2.pin               2787        2412   161192.073       375         0         0          0  differs, allowed
  134/22   TopMetal2.filler            8525       11985   175000.000      3500         0         0          0  differs, allowed
  METAL ONLY PASS: 57 layers, none differs outside the allow list (allowed ones that differ: TopMetal1.drawing,
    TopVia2.drawing, TopMetal2.drawing, TopMetal2.pin, TopMetal2.filler) (386 s)

The other 52 layers, from Activ to TopVia1 and every label, have an empty XOR. TopMetal1 changes only by the two 30 um
``VSS`` entries of the north and south pads. TopMetal2 loses the 375 straps toward the pad ring and their port shapes and
gains the ten entries, and the kit's filler puts 3,460 more fill squares where the straps were. TopVia1 is the same.

Checks on errors
----------------

A missing, empty or unreadable file, a file with more than one top cell, an allow entry that is not in the kit's table and a
missing layer table each end in ``METAL ONLY FAIL`` with status 1. These and a moved label, an added Activ square, a changed
shape inside a placed cell and an allowed TopMetal1 fill difference were tried on small generated files only. On the full
chip, a label change outside the allow list was not run.

Note that ``klayout -b`` ignored SIGTERM during the XOR, so the make targets stop it with ``timeout -k 60``, which sends
SIGKILL a minute after the limit (3,600 s).
