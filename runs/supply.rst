Supply analysis of both core rails from sign-off's solve
========================================================

The core rails ``VDD`` and ``VSS`` are each fed at five points, where a TopMetal2 strap of the core ring meets the pad
ring beside one of the rail's five supply pads (``[power] sources`` in ``signoff/ces_chip.toml``). Sign-off's IR check
solves each rail statically over the workload's decode burst at the typical corner (``typ_1p20V_25C``, 1.2 V), with
every memory at its simulated power plus the 12 mW budget of ``power.macro_mw``. The drop and the per-segment currents
for the hand-off now come from that one solve. We scale its currents and drops by 1.25, the margin on the workload's
peak, and judge every core supply wire and via against 60% of the technology LEF's ``DCCURRENTDENSITY``.

The hand-off figures are those of release 1.3, run release-15, in the first section below. Release 1.2's (run
release-14) follow with both maps, beside release 1.1's (run release-12) in the section after. Release 1.2 is fed at the pins of the supply pads,
where its pad entries land (``flow/pad_entries.py``); release 1.1 at the points where its straps met the pad ring. Release-5's
(release 1.0) and release-3's follow. The check and the report were first written and run on trial wire-rc-1
(``build/flow_dev12``, ``6_1_fill.odb``); the later sections give that run, whose figures differ from release-3's by at
most 0.1 points, and the format of sign-off's files.

Release 1.3 (release-15): hand-off figures
------------------------------------------

``make checks SIGNOFF_RUN=build/signoff/release`` on release-15 ran ``checks-current`` on the release bars' sign-off
run and the final database, and it ended ``CURRENT DENSITY PASS`` with every layer and the pad entries passing. The
report was then run the same way as on release-14 (below), on ``build/signoff/release`` with the check's grid, with
``--label release-15``; its maps were not committed. The solve carries the same 238.0 mW (297.5 mW at 1.25 x), over
the same window, with the feed points 56 to 59 um (``VDD``) and 74 to 76 um (``VSS``) from the pad centres. At 1.25 x
peak, from the report's ``supply.txt``::

    VDD        9.5   0.79      6.2  FILLER_346_2399/VDD (1511.5, 1670.8)
    VSS        9.2   0.76      5.9  clkbuf_1_0_0_core_clk_trunk_middle/VSS (1505.0, 1667.4)
    Metal1        0.6 mA/um    1031224   33.8%   36.2%  VSS 0.096 mA, 0.44 um wide, (1496.7, 1667.0), 1356 um from u_pad_vss_3
    Via1         0.24 mA/cut     31496   12.0%   12.0%  VDD 0.058 mA, 2 cuts, (1504.5, 1670.8), 1450 um from u_pad_vdd_2
    Metal5        1.2 mA/um      26524   24.7%   27.8%  VSS 0.668 mA, 2.00 um wide, (487.1, 2720.4), over u_core.gen_circuit[0].u_tx_mem.u_sram.u_macro (E)
    TopVia1      0.84 mA/cut     35144   12.1%   10.5%  VDD 1.122 mA, 11 cuts, (504.5, 864.9), over u_core.gen_circuit[3].u_tx_mem.u_sram.u_macro (E)
    TopMetal1       9 mA/um      39599   15.5%   20.1%  VSS 18.062 mA, 10.00 um wide, (1929.5, 365.1), 136 um from u_pad_vss_2
    TopVia2         6 mA/cut      7539    8.7%    8.3%  VDD 13.064 mA, 25 cuts, (3354.5, 1354.1), 142 um from u_pad_vdd_1
    TopMetal2     9.6 mA/um      43125   31.5%   31.2%  VDD 30.288 mA, 10.00 um wide, (3360.6, 1354.1), 136 um from u_pad_vdd_1

Via2 to Via4 read as Via1. Each entry charged with its pad's whole current (``build/checks/current/density.log``)::

    VDD    u_pad_vdd_0     58.8 mA  TopMetal2 30.00 um wide 20.4%  TopVia2 30 cuts 32.7%
    VDD    u_pad_vdd_1     51.0 mA  TopMetal2 23.40 um wide 22.7%  TopVia2 66 cuts 12.9%
    VDD    u_pad_vdd_2     51.5 mA  TopMetal2 30.00 um wide 17.9%  TopVia2 30 cuts 28.6%
    VDD    u_pad_vdd_3     34.2 mA  TopMetal2 30.00 um wide 11.9%  TopVia2 90 cuts 6.3%
    VDD    u_pad_vdd_4     52.4 mA  TopMetal2 30.00 um wide 18.2%  TopVia2 90 cuts 9.7%
    VSS    u_pad_vss_0     46.1 mA  TopMetal1 30.00 um wide 17.1%  TopVia2 90 cuts 8.5%
    VSS    u_pad_vss_1     49.1 mA  TopMetal2 30.00 um wide 17.0%  TopVia2 135 cuts 6.1%  TopVia2 90 cuts 9.1%
    VSS    u_pad_vss_2     44.9 mA  TopMetal1 30.00 um wide 16.6%  TopVia2 90 cuts 8.3%
    VSS    u_pad_vss_3     54.9 mA  TopMetal2 30.00 um wide 19.1%  TopVia2 135 cuts 6.8%  TopVia2 90 cuts 10.2%
    VSS    u_pad_vss_4     52.9 mA  TopMetal2 30.00 um wide 18.4%  TopVia2 135 cuts 6.5%  TopVia2 90 cuts 9.8%
    note: worst pad entry 32.7% of the derated limit, against an aim of 45%

Against release-14, only the ``VDD`` side moved, and by less than half a point: ``u_pad_vdd_0`` carries 58.8 mA
(58.4) and its cuts stand at 32.7% (32.4%), ``u_pad_vdd_2`` 51.5 mA (51.7), ``u_pad_vdd_4`` 52.4 mA (52.6), TopMetal2
31.5% (31.6%) and TopMetal1 ``VDD`` 15.5% (15.6%). The north and south ``VDD`` entries end on the ring's outer rail,
which release 1.3 draws 3 um further out, so those two entries are 3 um shorter (runs/drc.rst); why ``u_pad_vdd_0``
then takes more current and ``u_pad_vdd_2`` less was not examined. The ``VSS`` figures are release-14's. Sign-off's
drop at the workload's peak is ``VDD`` 0.635% and ``VSS`` 0.610%.

Release 1.2 (release-14): hand-off figures
------------------------------------------

``make signoff`` on release-14 ran ``checks-current`` on its own sign-off run and database, and it ended ``CURRENT
DENSITY PASS`` with every layer and the pad entries passing. Afterwards we ran the report on the same sign-off folder,
with the grid that the check had read from the database::

    python3 scripts/supply_report.py <release-14>/build/signoff/full --grid <release-14>/build/checks/current/grid.tsv \
      --label release-14 --out <report folder>

The solve carries 238.0 mW (297.5 mW at 1.25 x). Of that, the logic cells draw 93.1 mW simulated and the memories
144.9 mW (12 x 12 mW budget plus 0.92 mW simulated, an estimate, E). The pad ring's 23.1 mW is left out. The window is
2,912,293 to 3,009,086 ns of the workload, as on release 1.1. The ten feed points lie on the pads' own pins, 56 to 59 um
(``VDD``) and 74 to 76 um (``VSS``) from the pad centres. At 1.25 x peak, from the report's ``supply.txt``::

    VDD        9.5   0.79      6.2  FILLER_346_2399/VDD (1511.5, 1670.8)
    VSS        9.2   0.76      5.9  clkbuf_1_0_0_core_clk_trunk_middle/VSS (1505.0, 1667.4)
    Metal1        0.6 mA/um    1031224   33.8%   36.2%  VSS 0.096 mA, 0.44 um wide, (1496.7, 1667.0), 1356 um from u_pad_vss_3
    Via1         0.24 mA/cut     31496   12.0%   12.0%  VDD 0.058 mA, 2 cuts, (1504.5, 1670.8), 1450 um from u_pad_vdd_2
    Metal5        1.2 mA/um      26524   24.7%   27.8%  VSS 0.668 mA, 2.00 um wide, (487.1, 2720.4), over u_core.gen_circuit[0].u_tx_mem.u_sram.u_macro (E)
    TopVia1      0.84 mA/cut     35144   12.1%   10.5%  VDD 1.123 mA, 11 cuts, (504.5, 864.9), over u_core.gen_circuit[3].u_tx_mem.u_sram.u_macro (E)
    TopMetal1       9 mA/um      39599   15.6%   20.1%  VSS 18.062 mA, 10.00 um wide, (1929.5, 365.1), 136 um from u_pad_vss_2
    TopVia2         6 mA/cut      7539    8.7%    8.3%  VDD 13.078 mA, 25 cuts, (3354.5, 1354.1), 142 um from u_pad_vdd_1
    TopMetal2     9.6 mA/um      43124   31.6%   31.2%  VDD 30.325 mA, 10.00 um wide, (3360.6, 1354.1), 136 um from u_pad_vdd_1

Via2 to Via4 read as Via1. The current-density check charges each entry with its pad's whole current, since sign-off's
feed point sits on the pad end of the entry (``build/checks/current/density.log``)::

    VDD    u_pad_vdd_0     58.4 mA  TopMetal2 30.00 um wide 20.3%  TopVia2 30 cuts 32.4%
    VDD    u_pad_vdd_1     51.1 mA  TopMetal2 23.40 um wide 22.7%  TopVia2 66 cuts 12.9%
    VDD    u_pad_vdd_2     51.7 mA  TopMetal2 30.00 um wide 17.9%  TopVia2 30 cuts 28.7%
    VDD    u_pad_vdd_3     34.2 mA  TopMetal2 30.00 um wide 11.9%  TopVia2 90 cuts 6.3%
    VDD    u_pad_vdd_4     52.6 mA  TopMetal2 30.00 um wide 18.3%  TopVia2 90 cuts 9.7%
    VSS    u_pad_vss_0     46.1 mA  TopMetal1 30.00 um wide 17.1%  TopVia2 90 cuts 8.5%
    VSS    u_pad_vss_1     49.1 mA  TopMetal2 30.00 um wide 17.0%  TopVia2 135 cuts 6.1%  TopVia2 90 cuts 9.1%
    VSS    u_pad_vss_2     44.9 mA  TopMetal1 30.00 um wide 16.6%  TopVia2 90 cuts 8.3%
    VSS    u_pad_vss_3     54.9 mA  TopMetal2 30.00 um wide 19.1%  TopVia2 135 cuts 6.8%  TopVia2 90 cuts 10.2%
    VSS    u_pad_vss_4     52.9 mA  TopMetal2 30.00 um wide 18.4%  TopVia2 135 cuts 6.5%  TopVia2 90 cuts 9.8%
    note: worst pad entry 32.4% of the derated limit, against an aim of 45%

.. list-table:: Worst segment of each layer as a share of the derated limit at 1.25 x peak, ``VDD`` / ``VSS``
   :header-rows: 1

   * - Layer
     - Release 1.1 (release-12)
     - Release 1.2 (release-14)
   * - TopMetal2
     - 59.1 / 36.7
     - 31.6 / 31.2
   * - TopVia2
     - 22.9 / 15.4
     - 8.7 / 8.3
   * - TopMetal1
     - 22.1 / 20.0
     - 15.6 / 20.1
   * - TopVia1 (E)
     - 19.1 / 11.9
     - 12.1 / 10.5
   * - Metal5 (E)
     - 37.5 / 31.0
     - 24.7 / 27.8
   * - Via1 to Via4
     - 28.1 / 19.3
     - 12.0 / 12.0
   * - Metal1
     - 51.0 / 35.1
     - 33.8 / 36.2
   * - Worst pad entry with its pad's whole current
     - 98.0 (``u_pad_vdd_4``'s west strap)
     - 32.4 (``u_pad_vdd_0``'s TopVia2 cuts)
   * - Drop at the workload's peak, sign-off (%)
     - 1.072 / 0.812
     - 0.636 / 0.610

Two shares are higher on release 1.2 than on release 1.1: ``VSS`` Metal1, 36.2% against 35.1%, on a rail in the
middle channel 1,356 um from ``u_pad_vss_3``, and ``VSS`` TopMetal1, 20.1% against 20.0%, on the stripe under
``u_pad_vss_2``. Release 1.2's RTL, placement and routing differ from release 1.1's, so these figures compare two
builds, not the pad entries alone; trial entries-30 (below) gives the entries on release 1.1's own database.

.. figure:: supply_vdd_release14.png

   Static drop of ``VDD`` at 1.25 x peak on release-14 (release 1.2), drawn by ``scripts/supply_report.py`` (3 to 10
   mV from dark blue to yellow). White frames mark the memories and the rail's pads, squares the feed points and the
   cross the worst drop (9.5 mV).

.. figure:: supply_vss_release14.png

   Static drop of ``VSS`` at 1.25 x peak on release-14, drawn the same way (worst 9.2 mV).

Release 1.1 (release-12): hand-off figures
------------------------------------------

``make signoff`` on release-12 ran ``checks-current`` on its own sign-off run and database, and it ended ``CURRENT
DENSITY PASS`` with every layer passing. Afterwards we ran the report on the same sign-off folder, with the grid that
the check had read from the database::

    python3 scripts/supply_report.py <release-12>/build/signoff/full --grid <release-12>/build/checks/current/grid.tsv \
      --label release-12 --out <report folder>

The solve carries 236.6 mW (295.7 mW at 1.25 x). Of that, the logic cells draw 91.7 mW simulated and the memories
144.9 mW (12 x 12 mW budget plus 0.92 mW simulated, an estimate, E). The pad ring's 23.1 mW is left out. The window is
2,912,293 to 3,009,086 ns of the workload, and the ten feed points are those of release-3 and release-5. At 1.25 x
peak, from the report's ``supply.txt``::

    VDD       16.1   1.34     13.2  FILLER_343_3144/VDD (1870.6, 1655.6)
    VSS       12.2   1.01      9.7  FILLER_393_2664/VSS (1640.2, 1848.4)
    Metal1        0.6 mA/um    1030397   51.0%   35.1%  VDD 0.135 mA, 0.44 um wide, (348.5, 1005.5), 128 um from u_pad_vdd_3
    Via1         0.24 mA/cut     31496   28.1%   19.3%  VDD 0.135 mA, 2 cuts, (335.5, 1005.5), 116 um from u_pad_vdd_3
    Metal5        1.2 mA/um      26524   37.5%   31.0%  VDD 0.900 mA, 2.00 um wide, (2948.9, 1500.7), over u_core.gen_circuit[2].u_rx_mem_b.u_sram.u_macro (E)
    TopVia1      0.84 mA/cut     35144   19.1%   11.9%  VDD 1.765 mA, 11 cuts, (504.5, 2846.4), over u_core.gen_circuit[0].u_tx_mem.u_sram.u_macro (E)
    TopMetal1       9 mA/um      39900   22.1%   20.0%  VDD 23.850 mA, 12.00 um wide, (3389.2, 1383.5), 118 um from u_pad_vdd_1
    TopVia2         6 mA/cut      8096   22.9%   15.4%  VDD 49.512 mA, 36 cuts, (289.0, 2592.5), 79 um from u_pad_vdd_4
    TopMetal2     9.6 mA/um      44866   59.1%   36.7%  VDD 47.250 mA, 8.33 um wide, (289.6, 2592.5), 79 um from u_pad_vdd_4

The worst drop lies in the middle channel beside the core clock trunk buffer ``clkbuf_1_0_1_core_clk_trunk``. By part
of the grid, the worst segments are:

- Pad entries: the TopMetal2 strap of ``u_pad_vdd_4`` (west), 8.33 um wide with 47.25 mA, at 59.1% of the derated
  limit, 0.9 points under the bar. Next come the 13.33 um strap of ``u_pad_vdd_1`` (east) with 57.6 mA at 45.0% and the
  13.33 um strap of ``u_pad_vss_3`` (west) with 47.0 mA at 36.7%. TopVia2 reaches 22.9% and the ring beside the entries
  22.1%.
- Via stacks over the memories (E): Via4 9.5% and TopVia1 19.1%, over circuit 0's transmit memory.
- Metal5 straps (E): 37.5% over circuit 2's receive memory B.
- TopMetal1 and TopMetal2 straps away from the entries: 13.6% and 13.8%.
- Core rails: Metal1 51.0% and the stacks from the rail to the ring 28.1%, at the west core edge near ``u_pad_vdd_3``.

The pad ring cells' own rails are not judged. They carry up to 31.0 mA on TopMetal1 inside a pad cell on ``VDD`` and
21.6 mA on ``VSS``.

Sign-off's own drop at the workload's peak is ``VDD`` 1.072% (12.9 mV at ``clkbuf_1_0_1_core_clk_trunk``) and ``VSS``
0.812% (9.74 mV at ``clkbuf_6_14_0_core_clk_trunk_middle_regs``), against 1.6%.

.. list-table:: Release 1.0 against release 1.1, at 1.25 x peak (share of the derated limit for the layers)
   :header-rows: 1

   * - Item
     - release-5 (release 1.0)
     - release-12 (release 1.1)
   * - Solved power
     - 238.8 mW
     - 236.6 mW
   * - ``VDD`` worst drop
     - 18.4 mV (1.53%)
     - 16.1 mV (1.34%)
   * - ``VSS`` worst drop
     - 14.7 mV (1.23%)
     - 12.2 mV (1.01%)
   * - Sign-off's drop at peak, ``VDD`` / ``VSS``
     - 1.227% / 0.981%
     - 1.072% / 0.812%
   * - Metal1
     - 53.2%
     - 51.0%
   * - Via1 to Via4
     - 29.3%
     - 28.1%
   * - Metal5 (E)
     - 37.8%
     - 37.5%
   * - TopVia1 (E)
     - 19.2%
     - 19.1%
   * - TopMetal1
     - 22.3%
     - 22.1%
   * - TopVia2
     - 23.1%
     - 22.9%
   * - TopMetal2
     - 59.6%
     - 59.1%

North and south pad entries
---------------------------

Reading release-12's database showed that the north and south entries do not reach the core ring. The TopMetal2 straps
that the grid generator drew from the pad ring toward the core ring stop 2 um short of it:

- North: the straps run from y 3396.2 um up, and the top edge of the ``VDD`` ring is at 3394.2 um.
- South: the straps end at y 327.1 um, and the ring starts at 329.1 um.

These straps therefore connect only to the pad ring cells' own rails. The north and south supply pads
(``u_pad_vdd_0``, ``u_pad_vss_0``, ``u_pad_vdd_2``, ``u_pad_vss_2``) reach the core grid only through the pad ring's
rails and the east and west entries. That is why the most loaded segments are the west and east entries
(``u_pad_vdd_4``, 8.33 um strap, 47.25 mA, 59.1%; ``u_pad_vdd_1``, 13.33 um strap, 57.6 mA, 45.0%), and why up to
31.0 mA flows on TopMetal1 inside pad ring cells. Sign-off's grid and IR checks pass with it, and LVS sees each rail as
one net. The pad entries are revised next for this reason.

.. figure:: supply_vdd.png

   Static drop of ``VDD`` at 1.25 x peak on release-12 (release 1.1), drawn by ``scripts/supply_report.py`` (9 to
   17 mV). Memories are drawn flat at their worst pin (E). White frames are the memories and the ``VDD`` pads, squares
   the feed points, and the cross the worst drop. The map dips only at the east and west feed points, because the north
   and south entries stop short of the core ring.

.. figure:: supply_vss.png

   Static drop of ``VSS`` at 1.25 x peak on release-12 (release 1.1), as above (6 to 13 mV).

Trial entries-30: the pad entries of release 1.2
------------------------------------------------

Trial entries-30 is release-12's ECO database with the entries of ``flow/pad_entries.py`` drawn on it, streamed and
filled as in a release (runs/pad_entries.rst). Each rail is fed at its five pads' own pins. Sign-off's full run on the
trial failed its IR check alone, because the configuration still held the feed points of an earlier draft with 40 um
entries and one of them lay on no wire. With the points read from the trial's database, the IR check was run again on
its own (``signoff run ... --only ir --out build/signoff/trial30_ir``, 530 s) and passed. ``checks-current`` and the report
were run on that folder::

    make checks-current SIGNOFF_RUN=build/signoff/trial30_ir CHECKS_DIR=build/checks_trial30
    python3 scripts/supply_report.py build/signoff/trial30_ir --grid build/checks_trial30/current/grid.tsv \
      --label entries-30 --out <report folder>

The solve is release-12's power (236.6 mW, 295.7 mW at 1.25 x), since no cell, wire or activity changed. Sign-off's drop
at the workload's peak is ``VDD`` 0.594% (7.13 mV at ``clkbuf_1_0_1_core_clk_trunk``) and ``VSS`` 0.567%, against 1.072%
and 0.812% on release 1.1. At 1.25 x peak, every layer's worst share fell on both rails:

.. list-table:: Worst share of the derated limit at 1.25 x peak, ``VDD`` / ``VSS``
   :header-rows: 1

   * - Layer
     - release-12 (release 1.1)
     - trial entries-30
   * - Worst drop
     - 16.1 mV (1.34%) / 12.2 mV (1.01%)
     - 8.9 mV (0.74%) / 8.5 mV (0.71%)
   * - Metal1
     - 51.0% / 35.1%
     - 34.2% / 27.9%
   * - Via1 to Via4
     - 28.1% / 19.3%
     - 10.7% / 9.5%
   * - Metal5 (E)
     - 37.5% / 31.0%
     - 24.5% / 27.7%
   * - TopVia1 (E)
     - 19.1% / 11.9%
     - 12.1% / 10.4%
   * - TopMetal1
     - 22.1% / 20.0%
     - 15.4% / 20.0%
   * - TopVia2
     - 22.9% / 15.4%
     - 8.7% / 8.2%
   * - TopMetal2
     - 59.1% / 36.7%
     - 31.5% / 31.0%
   * - Pad entries with the pad's whole current (wire, cuts)
     - 98.0% (``u_pad_vdd_4``, 8.33 um)
     - 22.6% wire (``u_pad_vdd_1``, 23.4 um), 32.2% cuts

The pads now share their rails evenly: 34.0 to 58.0 mA on ``VDD`` and 44.7 to 54.5 mA on ``VSS`` at 1.25 x, against 11.6
to 104.7 mA and 11.0 to 76.3 mA on release 1.1. The entry table of ``checks-current``::

    entry  pad             current  wire and cuts, share of the derated limit
    VDD    u_pad_vdd_0     58.0 mA  TopMetal2 30.00 um wide 20.2%  TopVia2 30 cuts 32.2%
    VDD    u_pad_vdd_1     50.9 mA  TopMetal2 23.40 um wide 22.6%  TopVia2 66 cuts 12.8%
    VDD    u_pad_vdd_2     51.4 mA  TopMetal2 30.00 um wide 17.8%  TopVia2 30 cuts 28.5%
    VDD    u_pad_vdd_3     34.0 mA  TopMetal2 30.00 um wide 11.8%  TopVia2 90 cuts 6.3%
    VDD    u_pad_vdd_4     52.2 mA  TopMetal2 30.00 um wide 18.1%  TopVia2 90 cuts 9.7%
    VSS    u_pad_vss_0     45.9 mA  TopMetal1 30.00 um wide 17.0%  TopVia2 90 cuts 8.5%
    VSS    u_pad_vss_1     48.9 mA  TopMetal2 30.00 um wide 17.0%  TopVia2 135 cuts 6.0%  TopVia2 90 cuts 9.1%
    VSS    u_pad_vss_2     44.7 mA  TopMetal1 30.00 um wide 16.5%  TopVia2 90 cuts 8.3%
    VSS    u_pad_vss_3     54.5 mA  TopMetal2 30.00 um wide 18.9%  TopVia2 135 cuts 6.7%  TopVia2 90 cuts 10.1%
    VSS    u_pad_vss_4     52.5 mA  TopMetal2 30.00 um wide 18.2%  TopVia2 135 cuts 6.5%  TopVia2 90 cuts 9.7%
    note: worst pad entry 32.2% of the derated limit, against an aim of 45%

The 30-cut arrays of ``u_pad_vdd_0`` and ``u_pad_vdd_2`` are the ring's own vias to a ``VDD`` stripe under the entry,
charged here with the pad's whole current, which in the solve also spreads along the TopMetal2 ring. Every entry is at
most 45% of the derated limit on both rails by this measure, which is stricter than the solve.

The comparison is by layer and rail. Single segments beside the new entries now carry more than they did, since the
north and south pads fed almost nothing before: the TopMetal2 stripe that meets the entry of ``u_pad_vdd_1`` carries
30.2 mA (31.5%, the new worst on TopMetal2), the ``VSS`` TopMetal1 stripe under the entry of ``u_pad_vss_2`` 18.0 mA
(20.0%), and the ``VDD`` TopMetal2 ring beside the north and south pads takes those pads' current. None is above release
1.1's worst share on its layer and rail. The pad ring cells' rails carry nothing in the solve now (0.000 mA on every
layer inside pad ring cells, against up to 31.0 mA on TopMetal1 on release 1.1), because no feed or load lies on them;
the pad ring's own 23.1 mW stays out of the solve as before.

.. figure:: supply_vdd_entries30.png

   Static drop of ``VDD`` at 1.25 x peak on trial entries-30, drawn by ``scripts/supply_report.py`` (3 to 9 mV). White
   frames are the memories and the ``VDD`` pads, squares the feed points, and the cross the worst drop.

.. figure:: supply_vss_entries30.png

   Static drop of ``VSS`` at 1.25 x peak on trial entries-30, as above (3 to 9 mV).

Release-5 (release 1.0): earlier hand-off figures
-------------------------------------------------

``make checks`` on release-5's full sign-off run ran ``checks-current`` (``PASS`` on every layer), and
``scripts/supply_report.py`` was run on the same folder afterwards. The solve carried 238.8 mW (298.5 mW at 1.25 x),
with the memories at 144.9 mW (E). At 1.25 x peak the worst drop was 18.4 mV (1.53%) on ``VDD`` and 14.7 mV (1.23%) on
``VSS``, beside the middle channel's core clock leaf buffers between the receive memory columns. The worst segment was
the TopMetal2 entry strap of ``u_pad_vdd_4`` at 59.6% (47.7 mA in 8.33 um). Sign-off's own drop at the workload's peak
was ``VDD`` 1.227% and ``VSS`` 0.981%. The table above gives the other layers. Its maps were replaced by release-12's,
and ``scripts/supply_report.py`` draws them again from release-5's sign-off folder.

Release-3: hand-off figures
---------------------------

``make signoff`` on release-3 ran ``checks-current`` on its own sign-off run (``CURRENT DENSITY PASS``), and
``scripts/supply_report.py`` was run on the same folder afterwards. The solve carries 224.5 mW (280.6 mW at 1.25 x), of
which 145.0 mW is the memories' budget (E). At 1.25 x peak, from the report's ``supply.txt`` (per rail: worst drop in mV
and in % of 1.2 V, mean drop in mV, and the worst pin; per layer: the LEF's limit, the segments judged, the worst share of
the derated limit on ``VDD`` and on ``VSS``, and the worst segment)::

    VDD       18.4   1.53     12.5  FILLER_219_3722/VDD (2148.0, 1186.9)
    VSS       15.3   1.28      9.2  FILLER_218_3740/VSS (2156.6, 1183.1)
    Metal1        0.6 mA/um     992604   50.8%   48.5%  VDD 0.134 mA, 0.44 um wide, (342.1, 1549.8), 602 um from u_pad_vdd_3
    Via1         0.24 mA/cut     31496   27.9%   26.7%  VDD 0.134 mA, 2 cuts, (335.5, 1549.8), 601 um from u_pad_vdd_3
    Metal5        1.2 mA/um      26524   36.0%   29.5%  VDD 0.865 mA, 2.00 um wide, (2948.9, 1500.7), over u_core.gen_circuit[2].u_rx_mem_b.u_sram.u_macro (E)
    TopVia1      0.84 mA/cut     35144   18.2%   11.4%  VDD 1.682 mA, 11 cuts, (504.5, 2846.4), over u_core.gen_circuit[0].u_tx_mem.u_sram.u_macro (E)
    TopMetal1       9 mA/um      39900   20.9%   19.0%  VDD 22.613 mA, 12.00 um wide, (3389.2, 1383.5), 118 um from u_pad_vdd_1
    TopVia2         6 mA/cut      8096   21.8%   14.6%  VDD 47.026 mA, 36 cuts, (289.0, 2592.5), 79 um from u_pad_vdd_4
    TopMetal2     9.6 mA/um      44866   56.1%   34.9%  VDD 44.850 mA, 8.33 um wide, (289.6, 2592.5), 79 um from u_pad_vdd_4

The worst memory via stacks are Via4 at 9.0% and TopVia1 at 18.2% over circuit 0's transmit memory (E); the worst pad
entry is the TopMetal2 strap from ``u_pad_vdd_4`` at 56.1%, the highest share on the chip; the worst Metal5 strap is 36.0%
over circuit 2's receive memory B (E); the TopMetal1 and TopMetal2 straps away from the entries reach 12.9% and 13.1%.
Sign-off's own drop at the workload's peak is VDD 1.22% and VSS 1.02% (limit 1.6%). The figures differ from wire-rc-1's
by at most 0.1 points, since the grid and the placement are the same.

Release-3's maps were replaced by later ones; ``scripts/supply_report.py`` draws them again from release-3's sign-off
folder.

Power (wire-rc-1; release-3 solved 224.5 mW)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Window
     - 2,912,293 to 3,009,059 ns of ``test=workload`` (96.8 us, the decode burst), from the bench's
       ``power_window_start_ns`` and ``power_window_end_ns``
   * - Corner
     - ``typ_1p20V_25C``, 1.20 V
   * - Logic cells
     - 79.6 mW simulated
   * - Memories
     - 12 x 12 mW budget plus 1.04 mW simulated, 145.0 mW (estimate)
   * - Solved
     - 224.6 mW, 280.8 mW at 1.25 x peak
   * - Pad ring
     - 23.1 mW simulated, left out of the solve

The memory budget is the typical-corner power of a macro writing every cycle, not a simulated figure, and the solve
puts it on the pins of the macro's abstract. Figures marked (E) below rest on it directly and are estimates. Every other
figure carries it too, since the memories draw two thirds of the solved power.

Trial wire-rc-1: run
--------------------

Sign-off ran the grid and IR checks alone on the trial's filled database (9 minutes, 4 threads)::

    signoff run signoff/ces_chip.toml --only grid,ir -D results=build/flow_dev12/results/ihp-sg13g2/ces_chip/base \
      -D stage=6_1_fill --out build/signoff/h3_ir -j 4

    PASS  grid         11 of 11 items passed, 103 s
    PASS  ir           2 of 2 items passed, 513 s
          note: static, with ideal supplies: VSS at the 5 points of power.sources; VDD at the 5 points of power.sources
    drop/VDD: 1.1659 % (at most 1.6), 14 mV at clkbuf_leaf_5_core_clk_trunk (2144.88, 1186.41)
    drop/VSS: 0.99558 % (at most 1.6), 11.9 mV at clkbuf_leaf_2_core_clk_trunk (2152.56, 2717.43)

The check and the report were then run on its ``ir/`` folder::

    make checks-current SIGNOFF_RUN=build/signoff/h3_ir CHECKS_DIR=build/supply_dev/checks \
      FINAL_ODB=build/flow_dev12/results/ihp-sg13g2/ces_chip/base/6_1_fill.odb
    python3 scripts/supply_report.py build/signoff/h3_ir --grid build/supply_dev/checks/current/grid.tsv \
      --label wire-rc-1 --out build/supply_dev/report

``checks-current`` passes. It takes wire widths and via cut counts from the database through
``scripts/supply_grid.tcl``, and fails unless that database has the checksum that the run's ``report.json`` lists among
its inputs. ``make bad-current`` shows it failing on a via over its limit, on a truncated line, on a CSV with no row and
on a missing voltage file. ``supply.txt`` and the two maps below are the report's output.

Results at 1.25 x peak on wire-rc-1
-----------------------------------

.. list-table:: Static drop (limit 2%, 24.0 mV)
   :header-rows: 1

   * - Rail
     - Worst
     - Mean
     - Where
     - Worst memory pin (E)
   * - VDD
     - 17.5 mV (1.46%)
     - 12.5 mV
     - column gap between the receive A and B memories, where the rows of circuits 2 and 3 meet (2121, 1187)
     - 13.7 mV, circuit 2 receive A
   * - VSS
     - 14.9 mV (1.24%)
     - 9.2 mV
     - column gap between circuit 0's receive A and B memories (2146, 2718)
     - 10.3 mV, circuit 1 receive B

.. list-table:: Current density, worst segment as a share of the derated limit
   :header-rows: 1

   * - Layer
     - Limit
     - VDD
     - VSS
     - Worst segment
   * - Metal1
     - 0.6 mA/um
     - 52.2%
     - 49.7%
     - 0.138 mA on a 0.44 um rail at the west core edge (342, 1550)
   * - Via1 to Via4
     - 0.24 mA a cut
     - 28.7%
     - 22.4%
     - the two-cut stack from that rail to the ring
   * - Metal5
     - 1.2 mA/um
     - 36.1%
     - 29.5%
     - 0.865 mA on a 2 um strap over circuit 2's receive B memory (E)
   * - TopVia1
     - 0.84 mA a cut
     - 18.2%
     - 11.4%
     - 1.685 mA in 11 cuts over circuit 0's transmit memory (E)
   * - TopMetal1
     - 9 mA/um
     - 20.9%
     - 19.0%
     - 22.6 mA in the 12 um ring beside ``u_pad_vdd_1``
   * - TopVia2
     - 6 mA a cut
     - 21.8%
     - 14.6%
     - 47.1 mA in 36 cuts at the entry from ``u_pad_vdd_4``
   * - TopMetal2
     - 9.6 mA/um
     - 56.1%
     - 34.9%
     - 44.9 mA in the 8.33 um entry strap from ``u_pad_vdd_4``

By part of the grid, the worst segments are:

- Via stacks over the memories (E): Via4 9.0% (0.52 mA in 24 cuts) and TopVia1 18.2%, both on ``VDD`` over circuit 0's
  transmit memory.
- Pad entries (within 120 um of a feed point): TopMetal2 56.1% from ``u_pad_vdd_4`` and 42.7% from ``u_pad_vdd_1``
  (``VDD``), 34.9% from ``u_pad_vss_3`` (``VSS``); TopVia2 21.8%; the ring beside the entries 20.9%.
- Metal5 straps (E): 36.1%, 33.1% and 31.2%, at the east end of the receive B memories of circuits 2 and 3 and at the west
  end of circuit 0's transmit memory.
- TopMetal1 and TopMetal2 straps away from the entries: 12.9% and 13.1%.

Not judged, because the grid has no wire there: 59,369 (``VDD``) and 53,763 (``VSS``) pin pieces inside cells, up to
0.115 mA; 7,296 and 8,160 pieces of the memories' Metal4 pins, up to 0.74 mA (E); and the pad ring cells' own rails, up to
29.5 mA on TopMetal1 inside a pad cell.

Sign-off's files
----------------

Both files have a header line and are written by the solver (``analyze_power_grid``). Neither gives a wire width, a cut
count or a segment kind.

.. list-table::
   :header-rows: 1

   * - File
     - Columns
     - Rows on wire-rc-1
   * - ``ir/NET.current.csv``
     - Node0 Layer, Node0 X location, Node0 Y location, Node1 Layer, Node1 X location, Node1 Y location (um), Current (A,
       signed; the check takes its magnitude)
     - 740,938 (VDD), 725,378 (VSS)
   * - ``ir/NET.voltage.csv``
     - Instance (brackets escaped with a backslash), Terminal, Layer, X location, Y location (um), Voltage (V)
     - 415,485 (VDD), 415,473 (VSS)

A current row is one resistor of the solver's model. With both nodes on one layer it is a piece of wire, with nodes on
adjacent layers a via of the cut layer between them. The two nodes of a via row can lie apart, because the solver merges
nodes up to about 10 um apart, so a via row is given to the via array that holds one of its nodes, or else to the
nearest one within 10 um. Rows also model the supply pins inside cells (Metal1), the memories' Metal4 pins and the pad
ring cells' own rails (Metal2 to TopMetal2). These are not grid wires and are listed but not judged.

A voltage row is one supply pin of an instance: 415,048 cell pins, the memories' ``VDD!`` and ``VDDARRAY!`` (or
``VSS!``), the five bond pads and 408 pad ring cells. X is the middle of the instance and Y the rail that the pin sits
on; a memory pin is one point of its abstract. The layer column reads Metal1 on every row, whatever the pin's layer.

Why the two solves disagreed
----------------------------

The solve that ``checks-current`` ran until now used the same solver, the same feed points and each memory at 12 mW, yet
differed from sign-off's. We ran it once more on wire-rc-1 with sign-off's instance power (``build/supply_dev/own_solve``)
and judged both with the new check:

.. list-table::
   :header-rows: 1

   * - At 1.25 x peak
     - Own solve
     - Sign-off's solve
   * - VDD drop
     - 13.8 mV (1.15%)
     - 17.5 mV (1.46%)
   * - VSS drop
     - 18.1 mV (1.51%)
     - 14.9 mV (1.24%)
   * - Metal1
     - 49.7%
     - 52.2%
   * - Via1 to Via4
     - 28.9%
     - 28.7%
   * - Metal5
     - 61.2%
     - 36.1%
   * - TopVia1
     - 54.6%
     - 18.2%
   * - TopMetal2
     - 38.2%
     - 56.1%

The memory power was not the cause: sign-off puts 12.04 to 12.16 mW on each memory, and the own solve 12.00 mW. The
cause is the layer resistance. The own solve read the database's values, which the flow's ``set_layer_rc`` writes
(Metal1 1.37 ohm/sq, Via1 to Via4 2 ohm a cut, TopVia1 0.4 ohm), whereas sign-off uses the technology LEF's (Metal1
0.135 ohm/sq, Via1 to Via4 20 ohm, TopVia1 4 ohm). With ten times the via resistance, less current takes the Metal5
straps and TopVia1 over the memories and more stays on the top metals up to the pad entries. Which set matches the
silicon was not examined. The own solve's figures on release-2 (Metal5 61.3%, TopVia1 54.6%) are those of the first
column, not sign-off's.

Open
----

- The north and south pad entries stop 2 um short of the core ring on release-12, so those four pads feed the grid
  through the pad ring's rails only.
- Sign-off's other checks were not run on wire-rc-1 for this record, and release-2 was not solved again.
- The pad ring cells' own rails, the pin pieces inside cells and the memories' pins are not judged (see above).
- The drop map shows instance pins only. Between the Metal5 straps over a memory there is no pin to show.
