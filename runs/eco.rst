ECO on the routed database
==========================

``flow/eco.tcl`` runs in the flow's fill step on route-1 (``5_route.odb`` of ``build/flow_dev6n``, copied to
``build/flow_dev9``). It reads parasitics extracted from the routed database, repairs slew, capacitance, fanout and long
wires, then setup by sizing and buffering (no buffer removal) and hold by buffering with the configured margin. It
legalizes only new and resized cells, destroys the wires of every net whose pins changed, and routes those again
incrementally. Any error leaves ``6_1_fill.odb`` as the routed database and puts the reason in ``6_eco.rpt``.

DRT-1010
--------

Attempt 3 of the record of routing stopped in the router's first pass with 46 errors of this kind, all on nets that end on
an SRAM pin or a pad's ``c2p`` pin::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(523.545, 2132.05) end=(523.68, 2131.2), layer Metal2 on net net364
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1132.32, 319.855) end=(407.04, 320.88), layer Metal4 on net net13826

Most of these nets were not touched by the repair (``net364`` joins a tie cell to ``A_BIST_BM[3]`` of an SRAM). We checked
three things on route-1:

- Decoding every signal wire of ``5_route.odb`` as the router does (odb ``dbWireDecoder``) gave no non-orthogonal
  segment in 80,627 nets.
- ``detailed_route`` on the unchanged ``5_route.odb``, in a session without extraction, ran clean (161 violations in the
  first pass, 0 after the fourth, 16 minutes on two threads).
- The same decoding after ``extract_parasitics`` in that session gave 1,867 nets with a non-orthogonal segment,
  ``net364`` among them.

The extractor rewrites each routed wire of its session as one chain of points from the driver. Where such a chain turns
into a point with an extension, as at the off-track SRAM and pad pins (``net364``: Metal2 from x 523.68 to 523.545 at
y 2131.2, then up to the pin edge at 2132.05 with no extension), the router's reader misses the turn and joins the first
and last points into one diagonal segment. The repair was therefore not the cause.

The ECO now extracts the routed database in a session of its own (``flow/eco_extract.tcl``, started from the ECO) and
reads the SPEF from there, so that its own wires are never reordered. The parasitics after the ECO are extracted only
once ``6_1_fill.odb`` has been written.

The fill step sets no cells aside of its own, so earlier attempts repaired with every cell of the library allowed. The
ECO now applies ``DONT_USE_CELLS`` before the repair.

Run eco-1
---------

Build folder ``build/flow_dev9``, four threads. The repair inserted 167 buffers and resized 31 cells for the electrical
limits, sized 58 cells and swapped 8 pins for setup, and inserted 304 hold buffers. 4,392 nets were touched and 3,855
routed nets were routed again::

    eco: before: worst setup -1.827 ns, worst hold -0.459 ns, 252 slew, 200 capacitance and 84 fanout misses
    [INFO RSZ-0038] Inserted 167 buffers in 298 nets.
    [INFO RSZ-0032] Inserted 304 hold buffers.
    eco: 4392 nets touched by the repair, 3855 routed nets to route again

The first detailed route went from 13,358 violations to 0 in five passes. Three rounds of antenna repair followed, on 56,
7 and 1 nets (132, 20 and 8 diodes), each with another detailed route. The stage took 80 minutes, about 70 of them in the
four detailed routes::

    eco: after routing: 0 router violations, 0 antenna violations, 3 antenna rounds
    eco: after: worst setup -0.407 ns, worst hold 0.012 ns, 243 slew, 169 capacitance and 29 fanout misses

Both columns are from the flow's own extraction of route-1, before and after the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup (ns)
     - -1.827
     - -0.407
   * - Worst hold (ns)
     - -0.459
     - 0.012
   * - Slew misses (pins)
     - 252
     - 243
   * - Capacitance misses (pins)
     - 200
     - 169
   * - Fanout misses (pins)
     - 84
     - 29
   * - Router violations
     -
     - 0
   * - Antenna violations
     -
     - 0

The worst setup path is now a new one, into ``u_core.u_reasm.circuit_erase_pos`` (-0.41 ns on about ten bits). The
electrical misses fell less than the repair's own count suggests. Of the 243 slew misses after the ECO, 31 are pad pins
with a board load, and of the 29 fanout misses, 11 are clock buffers of the read-clock trees (up to 21 sinks), which
``repair_design`` leaves alone. Buffers that the ECO inserted itself also miss (``load_slew14907`` drives 22 loads), which
points to the open point below.

Open points
-----------

- The resizer warns ``EST-0027`` (no estimated parasitics, wire load models used) before each repair. It reads the
  extracted SPEF for the nets as they were, but new and changed nets are timed without wires until the extraction after
  routing, so the repair can fall short on them.
- The figures above are the flow's own extraction with both corners loaded in one session. Sign-off was not run on the
  result, and ``6_report`` and the GDS were not made from it.
- The loop allows five antenna rounds. This run needed three, and with fewer the ECO would have fallen back.

eco-2 on release-1
------------------

The same script ran on release-1's routed database (``build/flow_dev10``, 8 threads, 41 minutes; runs/release.rst). In its
own extraction it took setup from -1.529 to -0.936 ns and hold from -0.496 to -0.001 ns, rerouted 4,874 nets and needed
three antenna rounds. Sign-off on the result found what the router's own check did not: the core and UTOPIA trunk nets
beside the clock pad buffers (net13085 and net13086, under the trunk's non-default rule) are open, with 7 minimum-area
markers on them and a Metal2 short at the ``utp_clk`` pad::

    fail opens: 2 of 82611 signal nets open: net13086 (clkbuf_0_utp_clk_trunk/A on Metal1 at 2508.290 2114.705 um does
    not reach wire13087/X), net13085 (clkbuf_0_core_clk_trunk/A on Metal1 at 1536.290 2031.545 um does not reach wire13086/X)

None of the cells on these nets changed, so the ECO did not destroy their wires; the incremental detailed route redrew
parts of them. The ECO keeps its result when the router and antenna counts are 0, so it has to check connectivity as well,
or leave the trunk nets out of the route. Not fixed yet.

Trunk nets: two trials on release-1's routed database
-----------------------------------------------------

Both trials ran the ECO on a copy of release-1's ``5_route.odb`` at 6 threads, and sign-off's routing check alone
(``signoff run ... --only routing -D stage=6_1_fill``) then judged ``6_1_fill.odb``.

- eco-3a (``build/flow_dev11``, ECO of 36d3328): the 3,016 clock nets and nets with a non-default rule are marked
  do-not-touch for the repair. The repair touched the same 5,725 nets as in eco-2, and no cell on the trunk nets moved or
  changed (their masters, places and status were compared between ``5_route.odb`` and ``6_1_fill.odb``). The router's
  figures matched eco-2 (setup -0.936 ns, hold -0.001 ns after the ECO), and so did the routing check: both trunk nets
  open, 7 minimum-area markers, the Metal2 short at the ``utp_clk`` pad. The wires of 159 clock nets had been redrawn
  in part by the incremental route, although none of them had been destroyed. Holding the nets from the repair is kept,
  but it was not the cause.
- eco-3b (``build/flow_dev13``, ECO of 5b1bd3b): the 72 non-default rules are taken off for the incremental route and put
  back afterwards. The core trunk net13085 and the short at the ``utp_clk`` pad are clean. The UTOPIA trunk net13086 is
  still open at ``clkbuf_0_utp_clk_trunk/A`` (``does not reach wire13087/X``), with 2 Metal2 minimum-area markers. The ECO
  took 67 minutes with five antenna rounds (62, 7, 2, 1 and 1 nets), the limit of its loop::

      eco: after routing: 0 router violations, 0 antenna violations, 5 antenna rounds
      eco: after: worst setup -1.038 ns, worst hold -0.051 ns, 231 slew, 115 capacitance and 20 fanout misses

The router's own check passes the open net in both trials. The ECO therefore still needs a check of its own on the trunk
nets, or a route of those nets from scratch after the incremental route; neither has been tried.

Corner parasitics, the guard and the gate (eco-4)
-------------------------------------------------

Sign-off on wire-rc-1's ECO result (``signoff run ... --only parasitics,slack,electrical,clocks``, ``build/signoff/wrc1_timing``)
read setup -1.868 ns where the ECO's own extraction had read -1.004 ns. Sign-off extracts once with the technology LEF's
cut resistance (20 ohm for Via1 to Via4, where the platform's settings leave 2 ohm in the database) and then scales the
capacitance by 1.12 for the slow corner and 0.88 for the fast one (the ``*C_UNIT`` line of its corner SPEF files). The ECO
now does both: ``flow/cut_resistance.tcl`` sets the LEF's cut resistance before each extraction, and each corner reads the
SPEF with its capacitance unit scaled. The estimates of the earlier stages take the same factors (``flow/wire_rc.tcl``).
The cut resistance changed nothing in the flow's extraction: eco-5, with it, wrote a SPEF of the same size and read the
same slack before the repair as eco-4, without it. Where the rest of the gap to sign-off's figure comes from was not
found.

The ECO also writes its result to ``6_1_eco.odb`` first, and ``6_1_fill.odb`` takes it only if it is no worse than the
routed database in worst setup, setup TNS, worst hold and the count of electrical misses. After the ECO stage, ``make``
runs sign-off's routing and parasitics checks on ``6_1_fill.odb`` (``eco-gate``) and falls back to the routed database if
they fail, so an open net can no longer reach the GDS unseen.

eco-4 (``build/flow_eco4``, 6 threads, e1c944d, wire-rc-1's ``5_route.odb``; the cut resistance was not yet in) ran the
electrical, setup and hold repairs as before, with the corner-scaled SPEF::

    eco: before: worst setup -1.045 ns, setup TNS -79.867 ns, worst hold -0.262 ns, 224 slew, 143 capacitance and 42 fanout misses
    eco: 3337 nets touched by the repair, 3086 routed nets to route again
    eco: after routing: 0 router violations, 0 antenna violations, 3 antenna rounds
    eco: after: worst setup -2.180 ns, setup TNS -67.745 ns, worst hold -0.198 ns, 247 slew, 108 capacitance and 10 fanout misses
    eco: the repaired database is worse in setup and is not used; 6_1_fill.odb is the routed database unchanged

Before the ECO the worst setup paths were circuit 0's receive memory B read data (-1.04 ns). After it they were the
decoder's write data into the link request registers of all four circuits (``skid_data[59]``, -2.10 to -2.18 ns), the
same paths as the worst in sign-off's reading of wire-rc-1: the repair buffered these four-circuit nets for wires that the
new buffers did not yet have. The ECO therefore repairs hold only by default (``ECO_REPAIRS ?= hold``).

eco-5 (``build/flow_eco5``, 6 threads, be55fd6, the same database) repaired hold only. It took 50 minutes, with two
antenna rounds::

    eco: before: worst setup -1.045 ns, setup TNS -79.867 ns, worst hold -0.262 ns, 224 slew, 143 capacitance and 42 fanout misses
    eco: 752 nets touched by the repair, 501 routed nets to route again
    eco: after routing: 0 router violations, 0 antenna violations, 2 antenna rounds
    eco: after: worst setup -1.044 ns, setup TNS -79.587 ns, worst hold -0.211 ns, 224 slew, 143 capacitance and 42 fanout misses
    eco: the repaired database replaces the routed one

The repair found 178 hold endpoints and inserted 124 buffers. It left the scan input of a link response register of
circuit 3 at -0.211 ns, and why it stopped there was not examined. Sign-off's parasitics and slack checks on eco-5's
result (``build/signoff/eco5_timing``) read what the ECO read::

    setup/func/slow_1p08V_125C  -1.044 ns, u_core.gen_circuit[0].u_rx_mem_b.u_sram.u_macro/A_DOUT[21] to
        u_core.gen_circuit[0].u_rx_mem_b.rdata[21]$_DFF_PN0_/D; 296 of 14515 endpoints miss, by 79.05 ns in all
    output_setup/func/slow_1p08V_125C  -0.19936 ns, u_core.u_utp_rx.u_phy.phy_addr_q[15]$_DFF_PN0_/Q to utp_rx_clav
    hold/func/fast_1p32V_m40C   0.043353 ns
    hold/shift/fast_1p32V_m40C  -0.21139 ns, utp_tx_data[2] to u_core.gen_circuit[3].g_bank[0].g_link.u_link.response_data[5]$_DFF_PN0_/SCD

With the corner parasitics the flow and sign-off now agree on this database. The ECO then makes each chain's scan-in
branch buffer a delay cell (dbfeb6b); sign-off's routing check was not run on eco-5.

Cell swaps before the hold repair (swap-1 to swap-4)
----------------------------------------------------

Release-7's worst setup path (-1.153 ns, circuit 3's ``play_req_q`` into its bank 1 link request data) ran through three
``sg13g2_dlygate4sd3_1`` cells from the hold repairs of the tree and global route stages: ``hold14190`` 0.669 ns,
``hold14191`` 0.915 ns and ``hold14432`` 1.176 ns, 2.76 ns of the path, while the capture clock arrived 0.61 ns before the
launch clock and so left hold ample room. The recovery miss (-0.094 ns, the core reset synchronizer into
``u_mbist.rdata_q``) ran through one more, ``hold14692`` (0.621 ns). Those repairs judged hold on estimated clock arrivals
and wires (runs/link_stage.rst); the routed and extracted database no longer needs the delay.

Four timing sessions on release-7's ``5_route.odb`` read the ECO's own extraction of it (``6_eco_before_slow.spef`` and
``6_eco_before_fast.spef``) with the flow's constraints, as the ECO reads them, and tried cell swaps (``replace_cell``)
with no cell added or removed, so that every swap is timed on the extracted wires:

- swap-1 and swap-2 made every delay cell on a missing path a buffer if the hold slack through it stayed at 0.05 ns or
  more. 32 of them were swapped, each with 0.3 to 1.4 ns of hold left. swap-2 showed that ``sta::worst_slack_cmd``, asked
  between swaps, can report a stale figure (-4.546 ns, on no path that ``report_checks`` found), so the sessions after it
  judge each swap by the slacks at the pins it touches and read the chip's figures from the path ends.
- swap-3 added stronger drives for the drivers of pins over their slew or capacitance limit (next larger size of the same
  cell, kept only if the chip's count of misses fell and no touched slack got worse), then tried ``repair_timing -setup
  -skip_buffering``, which stopped with signal 11 in the global router's callback (``GlobalRouter::addDirtyNet``, a
  session without an incremental global route).
- swap-4 replaced that repair by the project's own sizing of the cells on each path still missing, from the endpoint
  back.

The figures of swap-4 (worst setup from the path ends at the slow and fast corners; misses as sta counts them, pad pins
included):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Slew / capacitance misses
   * - extracted routed database
     - -1.153 ns, 55 endpoints, TNS -20.98 ns
     - -0.122 ns, 46 endpoints
     - 238 / 122
   * - 32 delay cells made ``sg13g2_buf_1`` (3 rounds)
     - -0.718 ns, 10 endpoints, TNS -2.65 ns (the decoder's write data into circuit 0's bank 1 link ``skid_data[8]``,
       through an ``sg13g2_inv_2`` driving 0.68 pF in 2.73 ns)
     - -0.122 ns
     - 238 / 122
   * - 100 of 104 driver swaps kept (240 s)
     - -0.376 ns, 9 endpoints, TNS -1.93 ns
     - -0.122 ns
     - 118 / 37
   * - 40 path cells made stronger (2 rounds)
     - +0.001 ns, none missing
     - -0.122 ns
     - 118 / 37

The swaps are ``flow/eco_moves.tcl``, run by the ECO after its extraction and before its hold repair (``ECO_MOVES``). The
path sizing stops at 0.05 ns of setup (``ECO_SETUP_MARGIN``), since the hold repair and the incremental route after the
swaps still move a path by some picoseconds. The guard of the ECO is unchanged: the result replaces the routed database
only if it is no worse in worst setup, TNS, worst hold and electrical misses. Those sessions read the slow and fast
corners only, as the ECO does; the typical corner is judged by sign-off.

After the route (swap-5)
------------------------

On release-8 (runs/release.rst) the ECO's own extraction after its route read -0.147 ns on two link skid registers of
circuit 3 that had 0.05 ns or more after the swaps. A timing session on release-8's ECO database with that extraction
(``6_eco_after_slow.spef``, ``6_eco_after_fast.spef``) ran the path sizing once more::

    eco: path cell load_slew13686: sg13g2_buf_8 to sg13g2_buf_16, endpoint slack -0.147 to 0.006 ns
    eco: path cell wire13687: sg13g2_buf_8 to sg13g2_buf_16, endpoint slack 0.006 to 0.117 ns
    eco: path cell fanout2226: sg13g2_buf_2 to sg13g2_buf_4, endpoint slack 0.040 to 0.111 ns
    eco: path cells, round 1: 0 endpoints under the setup margin, 0 cells made stronger

Worst setup went to +0.067 ns with hold unchanged (+0.043 ns). A second pass of swaps and incremental route after the
first route would therefore close setup in the ECO's reading. It is not in the flow yet, and its route was not run.

Second pass (eco2-a, eco2-b)
----------------------------

The ECO now starts a second pass in a session of its own (``flow/eco_pass.tcl``, ``ECO_PASSES = 2``), since the
extraction after the first pass's route reorders that session's wires. The second pass extracts ``6_1_fill.odb`` as the
first pass's guard left it, swaps cells (``ECO_LATER_MOVES``), runs the repairs of ``ECO_LATER_REPAIRS``, routes what it
touched, extracts again and keeps its result only by the same guard. Two changes to the driver sizing came with it: a
delay cell that drives a net over its slew or capacitance limit may become ``sg13g2_buf_2`` or ``sg13g2_buf_4``
(``ECO_DELAY_DRIVERS``) where hold at its output keeps the 0.05 ns margin, and where a pin's own driver has no larger
drive, the drivers of that driver's inputs are sized instead. A timing session on release-8's ECO database showed the
second case: 48 SRAM data inputs of circuits 1 and 2 were over their 0.60 ns limit behind ``sg13g2_o21ai_1`` gates,
because the write data multiplexer's ``sg13g2_nand2_1`` select gates before them switched in 1.8 ns; one of them made
``sg13g2_nand2_2`` took its three SRAM pins under the limit.

Two trials ran the second pass alone on a copy of release-8's ``6_1_fill.odb`` (flow scripts of b61bdbb without its
cell-count line, 4 threads each, side by side): eco2-a with swaps only, eco2-b with ``ECO_LATER_REPAIRS = design``
as well. The ECO's own lines of eco2-a (``6_eco2.rpt``; misses as sta counts them at the slow and fast corners, pad
pins included)::

    before: worst setup -0.147 ns, setup TNS -0.223 ns, worst hold 0.043 ns, 119 slew, 37 capacitance and 72 fanout misses
    delay cells, round 0: 2 endpoints miss setup, 1 delay cells on their paths, 1 made lighter
    drivers: 829 swaps tried, 33 kept, 93 slew and capacitance misses left, 0 pins not found
    path cells, round 0: 1 endpoints under the setup margin, 1 cells made stronger
    after the cell swaps: worst setup 0.067 ns, setup TNS 0.000 ns, worst hold 0.043 ns, 62 slew, 31 capacitance and 72 fanout misses
    81 nets touched by the repair, 81 routed nets to route again
    after routing: 0 router violations, 0 antenna violations, 1 antenna rounds
    after: worst setup -0.083 ns, setup TNS -0.083 ns, worst hold 0.043 ns, 63 slew, 32 capacitance and 73 fanout misses
    the repaired database replaces the routed one

The 33 driver swaps were 25 ``sg13g2_nand2_1`` select gates made ``sg13g2_nand2_2``, six hold delay cells on nets of
350 to 470 fF made ``sg13g2_buf_2`` (0.9 to 2.1 ns of hold to spare), and two ``sg13g2_nor4_1`` made ``sg13g2_nor4_2``.
The route then moved one more link endpoint, circuit 3's bank 0 ``down_data[66]``, from 0.05 ns or more to -0.083 ns,
while both ``skid_data[41]`` endpoints of release-8 were met. Twice now a route after the swaps has taken 0.13 to
0.20 ns from a long link path that the swaps had left at 0.05 ns, so the path sizing's margin (``ECO_SETUP_MARGIN``) is
now 0.25 ns. That margin has not been run yet.

The misses that no swap could mend are nets that need a repeater: eleven single-load or few-load nets of 400 to 1,800 um
driven by ``sg13g2_nand2_1`` to ``sg13g2_a221oi_1`` gates (worst ``_119364_`` to ``_119365_``, 982 um, 4.6 ns), one
``sg13g2_buf_8`` fanout buffer across 1.8 mm, and the test mode pad's core-side pin, which drives 44 loads over 2 mm.
eco2-b's ``repair_design`` inserted 114 buffers in 84 nets (its own count, RSZ-0038), which touched 1,284 nets.
Its result, as the ECO read it after the route::

    after routing: 0 router violations, 0 antenna violations, 2 antenna rounds
    after: worst setup -4.919 ns, setup TNS -150.131 ns, worst hold 0.044 ns, 344 slew, 89 capacitance and 17 fanout misses
    the repaired database is worse in setup, tns, electrical misses and is not used; 6_1_fill.odb is the database of pass 1 unchanged

The worst paths were the decoder's write data into the link skid registers of circuits 1 to 3 (-4.92 ns) and the
decoder's own ``write_data_q[52]`` (-4.13 ns), and the worst slews (6.9 ns) were at SRAM BIST buffers, antenna diodes
and a hold delay cell. Why the repair's buffers made those nets so slow once routed and extracted was not examined. The
guard refused the result, as it should; ``repair_design`` on the routed database stays out of the flow
(``ECO_LATER_REPAIRS`` is empty), and the long nets above stay open until their repeaters are placed on purpose.

Repeaters and the 0.25 ns margin (eco3-a)
-----------------------------------------

Trial eco3-a ran a further pass alone (``ECO_PASS=3``, flow scripts of ba474b4, 6 threads) on eco2-a's result, which is
release-8b's ECO database (runs/release.rst), with the path sizing's 0.25 ns margin and the repeater move of
``flow/eco_moves.tcl``: each net still over its slew or capacitance limit after the swaps, and not a port's or a clock's
net, gets one ``sg13g2_buf_8`` (``sg13g2_buf_16`` for more than four loads) a tenth of the way from its driver to its
loads' centre, off the macros. A first try placed the repeater halfway, which on the worst net (``_119364_`` to
``_119365_``, 982 um across a macro column) fell on a macro and was moved 234 um aside, so the driver would still have
driven 627 um; the repeater now stands beside the driver and drives the long wire itself. A first run of eco3-a
stopped in the path sizing with a TypeError on an output port under the wider margin (no instance to swap); ba474b4
skips such points, and the run was made again from the same input. The ECO's lines (``6_eco3.rpt``)::

    before: worst setup -0.083 ns, setup TNS -0.083 ns, worst hold 0.043 ns, 63 slew, 32 capacitance and 73 fanout misses
    drivers: 167 swaps tried, 3 kept, 92 slew and capacitance misses left, 0 pins not found
    path cells, round 0: 28 endpoints under the setup margin, 41 cells made stronger
    path cells, round 1: 3 endpoints under the setup margin, 3 cells made stronger
    path cells, round 2: 2 endpoints under the setup margin, 0 cells made stronger
    repeaters: 13 inserted on 44 nets over their limits
    after the cell swaps: worst setup 0.064 ns, setup TNS 0.000 ns, worst hold 0.043 ns, 54 slew, 31 capacitance and 73 fanout misses
    161 nets touched by the repair, 148 routed nets to route again
    after routing: 0 router violations, 0 antenna violations, 1 antenna rounds
    after: worst setup 0.160 ns, setup TNS 0.000 ns, worst hold 0.025 ns, 31 slew, 31 capacitance and 74 fanout misses
    the repaired database replaces the routed one

The 13 repeaters went on the eleven long gate nets, the 1.8 mm fanout buffer net (``net9593``) and the test mode pad's
core-side net. Worst setup read +0.064 ns after the swaps, with no extracted wires on the repeaters' new nets, and
+0.160 ns after the route and extraction, so this time the route took no endpoint under zero. Hold fell from +0.043 to
+0.025 ns, still met; which path lost it was not examined.
