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
   * - TopMetal1, TopMetal2 fill
     - 126/22, 134/22

Layer names come from the kit's KLayout layer table. The pin (2) and text (25) datatypes of the top metals are not on the
list, so a moved supply pin or label fails the check. The XOR runs in KLayout's deep mode by default, which maps the new
file's cells onto identical cells of the reference and compares an SRAM or standard cell once. ``-rd mode=tiled`` gives a
flat XOR in 250 um tiles instead.

Release-12 against release-11
-----------------------------

The final GDS of release-12 was compared with release-11's, an identical build whose fill shapes are written in another
order (391 MB each). Four threads were used::

  make metal-only REF_GDS=/var/cache/pika-ces/release11_build/flow/results/ihp-sg13g2/ces_chip/base/6_final.gds \
    NEW_GDS=/var/cache/pika-ces/release12_build/flow/results/ihp-sg13g2/ces_chip/base/6_final.gds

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

  make metal-only-bad REF_GDS=/var/cache/pika-ces/release12_build/flow/results/ihp-sg13g2/ces_chip/base/6_final.gds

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
     - not reached
     -

The Metal3 copy failed as it should, with this line in its report::

  30/0     Metal3.drawing           3943428     3943428        0.142         2         0         0          0  DIFFERS, not allowed

The target itself then failed in the generator for the Metal5 copy (``gds_move_metal3: no free place for a square on
67/0``). The generator looked for a 2 um square with no Metal5 at all, and the 1 um fill strips at 0.42 um leave none in the
100 places that it tried. It now takes the first place where the square is not fully covered. That fix was checked on a
small generated file only, so ``make metal-only-bad`` has not yet passed end to end on the full chip.

Checks on errors
----------------

A missing, empty or unreadable file, a file with more than one top cell, an allow entry that is not in the kit's table and a
missing layer table each end in ``METAL ONLY FAIL`` with status 1. These and a moved label, an added Activ square, a changed
shape inside a placed cell and an allowed TopMetal1 fill difference were tried on small generated files only. On the full
chip, a label change and an allowed difference on the top metals were not run.

Note that ``klayout -b`` ignored SIGTERM during the XOR, so the make targets stop it with ``timeout -k 60``, which sends
SIGKILL a minute after the limit (3,600 s).
