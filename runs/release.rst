Clean build and sign-off (release-1), and the ECO on its routed database (eco-2)
================================================================================

release-1 is ``make signoff FLOW_CORES=8`` in a fresh clone of 8ef2d5e with an empty build folder (clone under
``/var/cache/pika-ces/release``). Synthesis, floorplan and global placement ran at 8ef2d5e. The run was stopped during
the placed repair, the clone was moved to 5aedd51, which changes only ``constraints/flow_scan.sdc`` (read from the placed
repair on), and ``make signoff`` was started again in the same folder, so that the flow rebuilt from the placed repair.
Every later stage, the GDS and the sign-off run come from 5aedd51. The ECO stage of that commit stopped (DRT-1010), so the
routed database was streamed and judged without ECO. Because the clone does not lie beside the locked limits' source, the
sign-off run reports ``lock`` as N/A there; the runs in the main checkout compare it.

eco-2 is the ECO of 76d7d25 run on release-1's routed database (``build/flow_dev10``, ``make ... do-6_1_fill``, 8 threads),
then the final report, the GDS with the fill of 47d54c8, and a full sign-off run into ``build/signoff/eco2``.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - Synthesis
     - 1 min
     - 125,045 cells
   * - Placement
     - 9 min
     - 49.7% of the 3,005 um core; placed repair to -0.09 ns (core_clk, slow, ideal clocks)
   * - Clock trees and repair
     - 3 min
     - 6 split buffers on the read clocks; setup -0.48 ns (UTOPIA Clav ports), hold +0.01 ns
   * - Global route and repair
     - 22 min
     - no overflow (16.8% of the resources); 499 buffers for slew and length; setup -0.89 ns (``utp_tx_clav``, global
       route wires), hold +0.029 ns; antennas 501 to 0
   * - Detailed route
     - 42 min
     - 29,601 violations in the first pass, 0 at the end; 0 antennas
   * - Fill step (ECO of 5aedd51)
     - 11 min
     - before: setup -1.529 ns, hold -0.496 ns; stopped on 77 DRT-1010 errors, routed database kept
   * - Final report, GDS
     - 6 min, 10 min
     - seal ring, the kit's metal fill and the Activ and GatPoly fill of 5aedd51
   * - ECO of 76d7d25 (eco-2)
     - 41 min
     - 114 buffers and 37 resized for the limits, 737 hold buffers, 4,874 nets rerouted, 0 router and antenna
       violations after three antenna rounds

The scan-in hold repair of 8ef2d5e shows at the tree: the paths from ``utp_tx_data[7:0]`` to the chain heads, which the
tree put up to 4.05 ns late, were repaired with the rest (901 hold endpoints, worst +0.01 ns after the repair). A trial of
the same tree with the false path left out for setup as well (8ef2d5e alone) timed UTOPIA data into the heads' SCD at
-13.6 and -21.4 ns and stopped the hold repair at -2.51 ns, which is why 5aedd51 keeps the setup false path.

The ECO's own extraction, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1 routed
     - eco-2
   * - Worst setup (ns)
     - -1.529
     - -0.936
   * - Worst hold (ns)
     - -0.496
     - -0.001
   * - Slew, capacitance, fanout misses
     - 227, 150, 47
     - 248, 114, 18

After the ECO the worst setup paths are the read-data registers of circuit 0's receive memory B (``rdata[0]``, -0.94 ns)
and the request skid registers of the circuit 0 and 3 memory links (``skid_data[60]``, -0.82 ns). The repairs ran on
routed parasitics for the nets that existed and with wire-load estimates for the nets they made (EST-0027), so the new
buffers were sized without their wires, and the slew count rose.

Sign-off
--------

release-1's run (``make signoff``, ``-j 8``) was stopped after 31 minutes by the machine's memory limit (the kernel ended
its 13.8 GB process) while the deck's front-end part was still running, because eco-2's sign-off run had been started
beside it. Every check but DRC had finished and printed its result. eco-2's run (``-j 7``) ran alone from then on.

.. list-table::
   :header-rows: 1

   * - Check
     - release-1 (no ECO)
     - eco-2
   * - slack, func setup, slow
     - -2.19 ns, 1,210 endpoints, 600 ns in all (reassembly into the decoder's request registers); ``utp_rx_clav`` -0.26 ns
     - -1.69 ns, 860 endpoints (worst the decoder write data into the link request registers of circuits 0 and 3); utp_clk -0.44 ns
       (``utp_tx_data[4]`` into the transmit Clav registers); recovery +0.03 ns
   * - slack, func hold, slow / typical / fast
     - -0.014 / -0.30 / -0.38 ns (circuit 0's link into receive memory B ``A_DIN``)
     - +0.22 / +0.08 / -0.009 ns
   * - slack, shift hold, slow / typical / fast
     - -0.34 (``utp_tx_data[2]`` to its chain head) / -0.30 / -0.38 ns
     - +0.22 / +0.11 / -0.002 ns
   * - electrical, slow
     - 351 slew, 194 capacitance pins
     - 380 slew, 163 capacitance pins (SRAM BIST address inputs at 2.82 ns against 0.60 ns)
   * - clocks
     - 13 clock pins over 150 ps at typical (849 ps); one shift port register 1.22 ns off its mean (limit 1.2)
     - 13 clock pins over 150 ps at typical (822 ps)
   * - grid, ir
     - 140 supply pins of the pad drivers on no net; IR not measured
     - the same
   * - parasitics
     - pass
     - 2 loaded nets with partial parasitics (net13085, net13086)
   * - routing
     - bond-pad ports above Metal5 only ('tool:' row)
     - net13085 and net13086 open, 7 minimum-area markers on them, a Metal2 short at the ``utp_clk`` pad
   * - LVS
     - pass (25 of 25)
     - 24 of 25: net13085 in 2 pieces, net13086 in 3
   * - antenna, gate-level simulation, power, crossings, equiv, rtl, mutants
     - pass
     - pass
   * - DRC
     - no figure (run stopped); in the parts that had finished, 1,061 Pad.fR markers and 36 density windows
     - extra0 not finished when these figures were taken; in the other parts 1,061 Pad.fR markers, 7 minimum-area
       markers on the open trunk nets (M2.d 4, M3.d 2, M4.d 1) and no density window

Worst slack by mode and corner, from the sign-off runs (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release-1
     - Hold, release-1
     - Setup, eco-2
     - Hold, eco-2
   * - func, slow
     - -2.19
     - -0.014
     - -1.69
     - +0.225
   * - func, typical
     - +1.88
     - -0.298
     - +1.88
     - +0.082
   * - func, fast
     - +2.70
     - -0.384
     - +2.70
     - -0.009
   * - shift, slow
     - +6.69
     - -0.336
     - +6.67
     - +0.217
   * - shift, typical
     - +11.63
     - -0.298
     - +11.59
     - +0.113
   * - shift, fast
     - +14.17
     - -0.384
     - +14.12
     - -0.002

The opens on eco-2 are the core and UTOPIA trunk nets from the pad buffers (``wire13086``, ``wire13087``) to the first
buffers of the trees. Their cells did not change in the ECO, so the ECO did not destroy their wires, yet the incremental
detailed route redrew them (release-1's net13085 has 191 wire steps, eco-2's 187, with the segments near
``clkbuf_0_core_clk_trunk`` gone). These nets carry the trunk's non-default rule. The router's own check reported 0
violations, so the ECO kept its result.

The power check gave the workload's decode-burst window from 2,912,290 to 3,009,060 ns. The project's own checks ran on
release-1 (``make checks`` in the same ``make signoff``): the scan shift simulation shifted 72,044 bits over five
patterns through all eight chains with no error; no control output was unknown after reset; every supply wire and via is
within the derated limit (worst Metal5 at 64.0% of it, Metal1 57.2%, the vias 34.2%, with every memory at 12 mW) and the
solve read VDD 1.44% and VSS 1.22% at 1.25 times peak; the clock report passed utilization (52.2% after routing), UTOPIA
insertion (1.48 to 2.72 ns slow, 0.72 to 1.28 ns fast), the trunk rules and the west branch (0.58 ns from the port at the slow corner, no
spread). ``make checks`` printed CHECKS PASS, and ``make signoff`` ended in error because its sign-off run had been
stopped. It took 224 minutes in all.

On eco-2 the current density and the solve gave the same figures (worst Metal5 at 64.0%, VDD 1.44%, VSS 1.21%;
``build/checks_eco2``). Its clock report is not quoted, since two trunk nets of that database are open.

Release-2
=========

``make signoff FLOW_CORES=8`` in a fresh clone of 36d3328 with an empty build folder (clone beside the main checkout, so
that the sign-off run compares the lock; ``lock`` passes). 36d3328 adds, against release-1's flow, a buffer of its own for
each chain head's scan input, the ECO's hold of clock nets, the global connection of the pad drivers (b490be7) and the DRC
setting without the kit's extra rules. The run was paused when its fill step started (09:30), because the ECO trial eco-3a
had just shown that holding the clock nets did not keep the trunk nets whole. Once eco-3b had been judged, the clone was
moved to 5b1bd3b, which changes only ``flow/eco.tcl``, the fill step's partial output was deleted, and ``make signoff`` was
started again in the same folder at 10:27. It went on from the fill step; every earlier stage comes from 36d3328.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - Synthesis, floorplan, placement
     - 10 min
     - 125,017 cells; placed repair to -0.44 ns (core_clk, slow, ideal clocks)
   * - Clock trees and repair
     - 4 min
     - 8 split buffers on the read clocks; setup -0.53 ns, hold +0.05 ns (estimate)
   * - Global route and repair
     - 32 min
     - 498 buffers for slew and length; setup -0.54 ns (``utp_tx_clav``, global route wires), hold +0.027 ns; 9 hold
       buffers
   * - Detailed route
     - 42 min
     - 0 violations, 0 antennas
   * - Fill step, ECO of 5b1bd3b
     - 29 min
     - before: setup -1.496 ns, hold -0.348 ns, 303 slew, 172 capacitance and 56 fanout misses; 2,596 clock nets held,
       70 nets routed without their non-default rule, 3,682 nets rerouted, 2 antenna rounds; after: setup -0.962 ns, hold
       -0.121 ns, 369 slew, 130 capacitance and 22 fanout misses (flow's extraction)
   * - Final report, GDS
     - 6 min, 12 min
     - seal ring, the kit's metal fill and the project's Activ and GatPoly fill
   * - Sign-off, both modes
     - 35 min
     - SIGNOFF FAIL; see below
   * - Own checks
     - 15 min
     - CHECKS PASS

Sign-off (``build/signoff/full`` of the clone):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - func setup -1.714 ns slow (644 of 14,516 endpoints, -221.4 ns), +2.82 ns typical, +3.90 ns fast; func hold +0.278 /
       +0.131 / +0.060 ns; shift setup met; shift hold -0.100 / -0.106 / -0.128 ns on one path (circuit 0's receive memory B
       ``rdata[21]`` into a link request register's SCD)
   * - electrical
     - 695 slew and 173 capacitance pins over at the slow corner, 16 and 118 at the typical, 12 and 84 at the fast
   * - clocks
     - 9 of 11,860 register clock pins over 150 ps at the typical corner (784 ps); every port skew item passes
   * - grid, ir
     - pass: VDD 1.27%, VSS 1.07% at the workload's peak (limit 1.6%), worst at ``clkbuf_leaf_5_core_clk_trunk``
   * - drc
     - pass in the kit's 591 main and density rules (1,061 Pad.fR markers in the kit's I/O cell noted, not counted); extra
       rules not run
   * - routing, parasitics, lvs
     - the UTOPIA trunk net net13082 open at ``clkbuf_0_utp_clk_trunk/A``, one Metal2 minimum-area marker; LVS 24 of 25;
       the top_layer 'tool:' row as before
   * - every other check
     - pass, or N/A with its reason (frozen, rebuilt, levels, faults)

The run's verdict was FAIL rather than OPEN for two reasons: the pending rows of grid, IR and DRC named misses that this
run no longer has, and ``runs/signoff.csv`` had no row yet. The rows were taken out (ff691f3), and a second sign-off run on
the same results at ff691f3 with ``--record`` wrote the figure record (``build/signoff/full2``, 36 minutes): SIGNOFF
OPEN, 23 checks passed, every miss on its pending row, with the same figures as the first run. The commits after 36d3328 change the ECO (run),
the wire scale of the estimates (read only by the placed repair, the tree and global route, which release-2 ran at
36d3328), records and pending rows, so none of them reaches a stage of release-2 other than its ECO.

Own checks on release-2: scan shift 72,044 bits with no error over five patterns in eight chains; no control output unknown
after reset; supply current density worst Metal5 61.3% of the derated limit, Metal1 55.2%, TopVia1 54.6%, vias 30.4%
(279.6 mW at 1.25 x peak, every memory at 12 mW), own IR VDD 1.20% and VSS 1.45% at 1.25 x peak; UTOPIA insertion 1.41 to
2.51 ns slow and 0.67 to 1.19 ns fast; the trunk nets on twice minimum width and spacing from pad to first branch; core
utilization 51.9%; the west branch 0.58 ns from the port at the slow corner.

Release-3
=========

``make signoff FLOW_CORES=8`` in a fresh clone of dde55ff beside the main checkout, started at 16:40. Against release-2,
the flow scales the wire capacitance of its estimates by 1.25 and by sign-off's corner factors (1.40 slow, 1.10 fast),
buffers each SRAM BIST input beside its pin, repairs hold against the shift minimum on the UTOPIA inputs, reads the ECO's
extraction with sign-off's corner scaling, keeps the ECO's result only if it is no worse, and gates the ECO stage with
sign-off's routing and parasitics checks; the board loads are 9.5 pF. The run stopped in global route at 17:40: the repair
could not buffer ahead of the BIST buffers, which were held with dont_touch (``RSZ-3006``). The clone was moved to
87a3312, which drops the dont_touch, the results from detailed placement on were deleted, and ``make signoff`` was
started again at 17:46; synthesis, floorplan, global placement and resizing come from dde55ff. Before its fill step began,
the clone was moved to dbfeb6b, whose ECO script also makes the scan-in branch buffers delay cells and which changes
nothing that an earlier stage reads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - Synthesis, floorplan, placement
     - 21 min to resizing, then 6 min of detailed placement and placed repair
     - 936 BIST buffers; placed repair to -0.87 ns, TNS -3.05 ns (slow, estimate)
   * - Clock trees and repair
     - 7 min
     - 8 split buffers on the read clocks; setup -1.35 ns, hold +0.04 ns (estimate, ``utp_rx_clav`` worst)
   * - Global route and repair
     - 28 min
     - 355 buffers in 349 nets for the limits; setup -1.75 ns (``utp_tx_clav``, global route wires), hold -0.033 ns left
       after 20 hold buffers (RSZ-0064)
   * - Detailed route
     - 42 min
     - 0 violations, 0 antennas
   * - Fill step, ECO (hold only)
     - 22 min
     - before: setup -1.407 ns, TNS -25.032 ns, hold -0.076 ns, 167 slew, 102 capacitance and 40 fanout misses; 8 scan-in
       buffers made delay cells, 340 nets touched, 238 rerouted; after: setup -1.408 ns, TNS -25.096 ns, hold +0.016 ns,
       the same misses. The guard refused the result for 1 ps of setup, so ``6_1_fill.odb`` is the routed database
   * - ECO gate
     - 7 min
     - sign-off's routing (0 opens, 0 shorts, 0 rule markers) and parasitics (0 nets without) pass
   * - Final report, GDS
     - about 20 min
     - seal ring, the kit's metal fill and the project's Activ and GatPoly fill
   * - Sign-off, both modes
     - 36 min
     - SIGNOFF FAIL: 27 checks passed; record failed; slack, clocks and electrical open (below)

Sign-off (``build/signoff/full`` of the clone)::

    SIGNOFF FAIL ces_chip (not signed off): 27 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, levels, faults
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 444, recorded as 446 (within 0.02)
            fail setup_slack_ns: -1.4065, recorded as -1.7137 (within 0.192)

The record check failed because runs/signoff.csv still held release-2's figures; ``signoff run ... --only
slack,exceptions --record`` on release-3's results then wrote the two figures that moved. Every other check passed:
routing (0 opens, 0 shorts, 0 rule markers), parasitics, LVS (416,280 instances, 82,387 nets, 84 ports), DRC (0 markers
in 591 rules and density; 1,061 Pad.fR markers inside the I/O cell noted; extra rules not run), antennas, grid, IR
(VDD 1.22%, VSS 1.02% at the workload's peak of 247.6 mW), power, crossings, equivalence, the bench on the netlist,
coverage, mutants, the rebuilt pin list and the die area goal.

.. list-table::
   :header-rows: 1

   * - Check
     - release-2
     - release-3
   * - setup, func, slow / typical / fast
     - -1.714 (644 endpoints, -221 ns) / +2.82 / +3.90 ns
     - -1.407 (52 endpoints, -25.0 ns) / +1.83 / +2.67 ns
   * - hold, func, slow / typical / fast
     - +0.278 / +0.131 / +0.060 ns
     - +0.236 / +0.033 / -0.076 ns (6 endpoints)
   * - hold, shift, slow / typical / fast
     - -0.100 / -0.106 / -0.128 ns
     - +0.227 / +0.099 / -0.056 ns (4 endpoints)
   * - setup, shift, slow
     - +14.4 ns
     - +4.79 ns
   * - slew / capacitance pins over, slow
     - 695 / 173
     - 136 / 70
   * - slew / capacitance pins over, typical
     - 16 / 118
     - 3 / 33
   * - register clock pins over 150 ps, typical
     - 9 (784 ps)
     - 9 (680 ps)
   * - routing, parasitics, LVS
     - one open trunk net
     - pass
   * - IR at the workload's peak, VDD / VSS
     - 1.27% / 1.07%
     - 1.22% / 1.02%

The typical and fast setup figures of this table are the worst of all endpoints in func, outputs included (the core-clock
paths alone have +2.89 and +4.12 ns). The worst setup path at the slow corner runs from the reassembly's bank valid flag
into the decoder's bank 0 request data register, then circuit 3's receive memory B read data. The hold misses at the fast
corner are a tributary frame register (``framed_q`` to ``frame_q[2]``) and the scan-in chain heads; the ECO had mended
both.

Own checks (``make checks`` in the same run): CHECKS PASS. The scan shift simulation shifted 72,044 bits over five
patterns in the eight chains with no error (576 s), no control output was unknown after reset, every supply segment is
within 60% of the LEF's DC limit on sign-off's solve at 1.25 x peak (worst TopMetal2 56.1%, Metal1 50.8%), and the clock
report gives ``utp_clk`` insertion of 1.48 to 2.68 ns at the slow corner and 0.72 to 1.24 ns at the fast. ``make
signoff`` ended with exit 1, because the sign-off verdict was FAIL.

After the run, from its database (``6_final.odb``) and outside ``make signoff``:

- ``make handoff`` wrote 14 views in 2 minutes: the GDS, the LEF abstract, the netlist with and without supply pins, the
  nominal SPEF and its slow and fast scalings, three timing models of ``func`` (their sessions read setup -1.41 ns slow
  and hold -0.08 ns fast, as sign-off does), the SDC of both modes and the pin list, with ``manifest.json`` (run from the
  main checkout at 3bc32ef, whose changes since 87a3312 reach no stage of the flow).
- ``make bist-netlist`` on its ``6_final.v``: 12 of 12 memories pass, 20,479 core cycles each, 1,810 s of wall time.
  ``make bist-netlist-bad`` was not run on this netlist.
- ``make placement-report``: 82.7% of circuit 0's and 76.1% of circuit 3's cell area in the middle channel, 714 and
  709 um from their pin edges; channel densities north 11.2%, middle 52.7%, south 3.5%.
- ``signoff run ... --only slack,exceptions --record`` renewed runs/signoff.csv (SIGNOFF PARTIAL, slack open).

Whole run: 16:40 to 17:40 (stopped in global route), then 17:46 to 20:51, so about 4 h 5 min of flow, sign-off and
checks in all.

Release-4 (stopped at global route)
===================================

Release-4 was meant as release 1.0: ``make gds FLOW_CORES=8`` in a fresh clone beside the main checkout
(``/work/release4``), then the sign-off run with ``--record``, the own checks and ``make handoff``. Synthesis and
floorplan ran at 4c3e247 (the RTL of 0870db0, links on every circuit). Global placement was started at 4c3e247 and
restarted at 5aec030, which switched the read-register move off; from there on the flow is 5aec030's. The run was
stopped twice more by hand: once at the start of global route to read the tree's hold (resumed from the same tree
database a minute later, nothing rebuilt), and finally in the hold repair of global route, 1 h 56 min after global
placement began, because detailed route, the ECO, the GDS and sign-off (about 2 h 10 min more) could no longer end
within the session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - Global placement to the placed repair
     - 25 min
     - ``worst slack max -1.24``, ``tns max -13.79`` (``u_reasm.slot_word[14]``); one rebuffer chain of 4 cells removed
   * - Clock trees and repair
     - 21 min (the hold repair alone 970 s)
     - 4 split buffers on the read clocks; ``worst slack max -0.91``, ``worst slack min -0.51``, ``tns max -15.53``; the
       hold repair stopped with RSZ-0064 at -0.500 ns on ``u_utp_tx.g_slot[0].data_q[3]``; 66 rebuffer chain cells
       removed
   * - Global route and repair, stopped
     - 65 min
     - 29 extra iterations to clear overflow (19.09% of the resources used, no overflow at the end); setup repair from
       -4.267 ns on 1,042 endpoints to -1.318 ns on 479 (end-point TNS -246.6 ns); hold 2,133 endpoints at -2.035 ns, at
       -1.047 ns when stopped

runs/link_stage.rst compares these figures with trial c1 and gives the cause of the hold misses at global route. No
database of release-4 beyond the tree was written, and nothing of it was judged by sign-off.

Release-5
=========

Release-5 is ``make signoff FLOW_CORES=8 RECORD=1`` in a fresh clone beside the main checkout (``/work/release5``).
Synthesis, floorplan and placement ran at 4822190 (``make place``; the RTL with the register on each counter event). The
clone was then moved to 24955e0 (channel trees for the core clock, group balance) and ``make signoff`` started; it was
stopped 14 minutes in, at the start of global route, once the first balancing version had been read on trial c1a
(runs/clock_groups.rst); the clone moved to 7fe2f3d (balance, second version), the tree results deleted and ``make signoff`` started again. Every stage
from the tree on comes from 7fe2f3d, whose changes against 4822190 reach no earlier stage. The figures are recorded with
``--record`` (runs/signoff.csv), since the synthesized netlist moved by 5.4% against the record of release-2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - Synthesis to the placed repair
     - 28 min
     - 131,848 cells synthesized; 768 read registers and 12 read clock gates moved beside their macros; placed
       ``worst slack max -1.05``, ``tns max -3.35``
   * - Clock trees and repair
     - 10 min
     - channel trees for the core clock (391, 8,227 and 487 loads); groups within -0.39 to +0.12 ns of the middle
       channel's mean arrival; ``worst slack max -1.75`` (``utp_rx_clav``; every core-clock endpoint met),
       ``worst slack min -0.07``, ``tns max -5.84``; the hold repair found 729 endpoints and stopped with RSZ-0064
       after 4 buffers
   * - Global route and repair
     - 69 min
     - 28 extra iterations (19.02% of the resources, no overflow at the end, 10 min 6 s); setup after the repair
       -2.121 ns on ``utp_rx_clav`` (9 endpoints, the UTOPIA outputs; end-point TNS -8.1 ns), every core-clock endpoint met; hold
       1,349 endpoints at -3.387 ns before its repair, -1.077 ns after it (``u_utp_tx.u_phy.select_phy[0]``, 134 hold
       buffers, RSZ-0064)
   * - Detailed route
     - 95 min
     - three antenna rounds (58, then 8 violations, then none); 0 violations; 7.97 m of wire, 695,211 vias
   * - ECO (hold) and its gate
     - about 40 min, then about 14 min
     - its own extraction before: ``worst setup -1.588 ns, setup TNS -7.854 ns, worst hold -0.317 ns, 262 slew, 131
       capacitance and 68 fanout misses``; after: ``worst setup -1.580 ns, setup TNS -7.831 ns, worst hold -0.025 ns,
       264 slew, 128 capacitance and 68 fanout misses``; 1,023 nets touched, 0 router and 0 antenna violations; ``the
       repaired database replaces the routed one``. The gate: ``PASS  parasitics   3 of 3 items passed`` and ``PASS
       routing      6 of 6 items passed``. The worst setup paths there: ``u_utp_tx.parity_bad_q`` (-1.588 ns, UTOPIA
       clock) and circuit 3's bank 1 link request register ``down_data[24]`` (-0.646 ns, the core clock's worst)

Sign-off of release-5's database (``make signoff`` had started its full sign-off run at the time of writing; a run of its
own with ``signoff run signoff/ces_chip.toml --only slack,clocks,electrical --out build/signoff/timing -j 4`` in the clone
gave these figures; DRC, LVS, IR, current density, the record and the project's own checks were not read):

- ``OPEN  slack        33 of 36 items passed``: ``setup/func/slow_1p08V_125C: -1.5804 ns``, ``utp_tx_soc to
  u_core.u_utp_tx.parity_bad_q$_DFFE_PN0P_/D; 14 of 15540 endpoints miss, by 7.758 ns in all``; ``output_setup``
  -0.07234 ns on ``utp_rx_clav``; ``hold/shift/fast_1p32V_m40C: -0.024717 ns`` on one scan input. The core clock's
  worst setup endpoints: circuit 3's ``g_bank[1].u_link.u_request.down_data[24]`` -0.657 ns, ``down_data[31]``
  -0.417 ns, ``u_tx_mem.bist_read_q`` -0.308 ns, ``u_reasm.slot_word[3]`` -0.252 ns, ``g_bank[0]...down_data[36]``
  -0.159 ns. Worst slack by corner: func setup -1.580 / +1.899 / +2.711 ns (slow, typical, fast), hold +0.080 /
  +0.052 / +0.050 ns; shift setup +4.691 / +10.646 / +13.590 ns, hold +0.080 / +0.052 / -0.025 ns.
- ``OPEN  clocks       16 of 19 items passed``: UTOPIA port skew 0.942 ns (at most 0.909, 66 of 128 port registers
  over); register clock slew at the typical corner 15 of 12,884 pins over, worst 1,214.6 ps on
  ``u_utp_tx.word_count_q[4]``.
- ``OPEN  electrical   9 of 19 items passed``: 233 slew and 97 capacitance pins over at the slow corner, 6 and 31 at the
  typical, 0 and 15 at the fast; fanout passes.

Against release-3 (sign-off, slow corner): setup -1.41 ns on 52 endpoints (25.0 ns) to -1.58 ns on 14 (7.76 ns), the
worst moving from the core clock to a UTOPIA input; the core clock's worst from -1.41 to -0.66 ns; func hold from -0.076
to +0.050 ns at the fast corner; slew misses from 136 to 233 and clock pins over 150 ps from 9 to 15.

Release-6 (stopped at global route)
===================================

Release-6 is a fresh clone at fd1c49d (``/work/release6``) holding release-5's synthesis and placement results (copied,
with their order of dates kept, so that make rebuilt nothing before the tree) and trial r5b's tree database (6 threads).
Its global route with 50 rounds (d2a9cc3, 8 threads) stopped with one overflow left (runs/clock_groups.rst); it was moved
to 3583c8b (the last overflow kept for the detailed router) and ``make route FLOW_CORES=7`` started again from global
route. After 30 rounds it kept one overflow, and the repair reached setup -0.417 ns (``utp_tx_clav``, 2 endpoints,
end-point TNS -0.8 ns) from -1.013 ns on 215 endpoints; its hold repair began with 895 endpoints at -1.132 ns
(``u_trib.add_data_q[5]``) and ended at -0.027 ns (``Took 3578 seconds: repair_timing``). The stage then stopped in the
incremental route after the repair::

    global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Elapsed time: 1:52:15[h:]min:sec.

The cause: ``global_route`` sets its ``-allow_congestion`` flag afresh on every call, and the stock script's incremental
routes do not pass it, so the overflow kept by the first route stopped the stage at the end. 12804bb adds the flag to
every incremental end while ``GLOBAL_ROUTE_ARGS`` asks for it (``flow/global_route.tcl``). An earlier version of this
record said that release-6 had been stopped by hand in its hold repair; its log shows the run ended by itself as above.
Release-6 has no routed database and no sign-off figures. Release-5's global route, for comparison: setup -2.121 ns on 9
endpoints, hold 1,349 endpoints at -3.387 ns before its repair.

Release-5: full sign-off and release 1.0
========================================

The full sign-off run that ``make signoff`` had started on release-5 was stopped with the session that started it. The
same command, ``signoff run signoff/ces_chip.toml --out build/signoff/full -j 8 --record``, was run again in the same
clone (7fe2f3d) on the same results, then ``make checks``, ``make handoff``, ``make bist-netlist-bad`` and ``make
release-bars``, each as the Makefile runs it. This run is release 1.0. Its verdict::

    SIGNOFF OPEN ces_chip (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, levels, faults, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared

It took 83 minutes at 8 threads, beside release-7's global route and ``make bist-netlist-bad``. Figures from its
report:

- ``PASS  drc``: 591 KLayout rules and density, 0 markers counted; 1,061 Pad.fR markers inside the kit's I/O cells, where
  a bond pad meets its cell, noted and not counted; the kit's extra rules not run (``decks.extra_rules`` false).
- ``PASS  lvs  25 of 25``: ``compared 412284 instances, 87525 nets and 84 ports``, 0 opens, 0 shorts.
- ``PASS  routing``: 0 of 86,572 signal nets open, 0 shorts, 0 violations. ``PASS  antenna``, ``PASS  parasitics``.
- ``PASS  ir``: ``drop/VDD 1.2273 % (at most 1.6), 14.7 mV at clkbuf_8_111__f_core_clk_trunk_middle_regs (1288.56,
  2199.45)``, ``drop/VSS 0.98075 %, 11.8 mV`` at the same buffer; ``PASS  power``: 261.9 mW on the workload at the
  typical corner.
- ``PASS  equiv`` (12,896 registers, 31 outputs, 3,432 macro inputs proved equal to the synthesized netlist, with
  scan_en and test_mode at 0), ``PASS  gatesim`` (22 of 22, synthesized and final netlists), ``PASS  crossings``,
  ``PASS  coverage`` (97.9% of lines, 96.5% of branches), ``PASS  mutants`` (28 of 30 and 19 of 20; survivors 17, 26
  and 101 as before).
- ``OPEN  slack``, ``OPEN  clocks``, ``OPEN  electrical``: the figures of the Release-5 section above, read again by this
  run to the picosecond. The UTOPIA transmit-side registers behind the inputs: ``parity_bad_q`` -1.580 ns,
  ``clav_phy_q[3]`` -0.923 ns, ``word_count_q[3]`` -0.842 ns, ``clav_phy_q[0]`` -0.804 ns, ``select_phy[0]`` -0.585 ns.

``make checks``: CHECKS PASS. The scan shift simulation shifted 79,228 bits over five patterns with no error; chains of
1,918 and 1,919 (six on core_clk), 970 (utp_clk) and 403 (trib_clk) flops. Current density at 1.25 x peak on sign-off's
solve: TopMetal2 59.6% of the derated limit, Metal1 53.2%, Metal5 37.8%, Via1 to Via4 29.3%, TopVia2 23.1%, TopMetal1
22.3%, TopVia1 19.2%. ``utp_clk`` insertion 1.867 to 3.247 ns at the slow corner, 0.945 to 1.729 ns at the fast.

``make handoff`` (5 min 34 s): 14 views in ``build/handoff`` of the clone and ``manifest.json``; the manifest names
commit 7fe2f3d with ``tree_dirty`` true, the one change being runs/signoff.csv as ``--record`` rewrote it. The timing
models' sessions read ``worst slack max -1.43 worst slack min 0.08`` (slow), ``2.09`` and ``0.05`` (typical), ``2.83``
and ``0.05`` (fast); each corner is written in a session of its own. The pin list it built equals doc/pins.rst.

``make bist-netlist-bad`` on release-5's ``6_final.v`` (34 min, three runs side by side)::

    FAIL  BIST macro 7 (circuit 2 receive A): BIST_STATUS 0x00000076, irq_n low 20479 core cycles after the start
    BIST NETLIST FAIL: 2 of 3 memories pass, macros 7-7 exit 1
    BIST-NETLIST-BAD PASS: only macro 7 fails, with BIST_STATUS FAIL

``make placement-report`` on release-5's placed database: circuit 0 has 57.7% of its cell area in the middle channel and
37.6% in the north (mean 529 um from its pin edge), circuit 3 54.9% in the middle and 44.8% in the south (513 um);
circuits 1 and 2 are 171 and 128 um from theirs; channel densities north 13.8%, middle 53.4%, south 5.5%.

``make release-bars`` (``signoff run --release``, ``build/signoff/release``, 81 min, beside release-7's detailed route
and ECO)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL ces_chip (not signed off): 28 passed; failed: slack, clocks, electrical; not applicable: frozen, levels, faults

Under ``--release`` nothing may be open, so the three pending items fail; the record check passes against the figures
that the full run wrote. Release 1.0 is not signed off.

Release-7 (HEAD's flow to detailed route)
=========================================

Release-7 is a fresh clone at 12804bb (``/work/release7``) holding release-5's synthesis and placement results and
release-6's tree database (fd1c49d, 6 threads; the flow's files that reach those stages are the same at 12804bb), copied
with their order of dates kept. ``make signoff RECORD=1 FLOW_CORES=7 SIGNOFF_CORES=8`` started from global route at
10:30. It is HEAD's flow after the tree: channel trees for all three clocks, balance v3, the UTOPIA source buffer beside
the logic, and the last overflow kept through the incremental routes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (7 threads)
     - Result
   * - Global route and repair
     - 96 min (``Elapsed time: 1:36:01``)
     - pin access 495 s; 30 extra iterations in 786 s, one Metal3 overflow kept (``GRT-0115``, 18.95% of the resources);
       ``repair_design`` 2,063 s (675 slew, 258 capacitance, 32 fanout violations; 799 buffers); setup after the repair
       -0.417 ns on ``utp_tx_clav`` (2 endpoints), as on release-6; hold from 895 endpoints at -1.132 ns to -0.266 ns
       (``Took 1798 seconds: repair_timing``); both incremental routes after the repairs kept the overflow
       (``FLW-0922``) and the stage ended
   * - Detailed route
     - 145 min (``Elapsed time: 2:25:22``)
     - the first pass 3,445 s with 31,604 violations after its first iteration and 0 at the end; two antenna rounds (6
       nets, then none); 7.89 m of wire
   * - ECO
     - about 50 min
     - its own extraction before: ``worst setup -1.153 ns, setup TNS -20.981 ns, worst hold -0.122 ns, 238 slew, 122
       capacitance and 65 fanout misses``; ``430 nets touched by the repair, 170 routed nets to route again``; ``0
       router violations, 0 antenna violations``; after: ``worst setup -1.154 ns, setup TNS -20.692 ns, worst hold
       0.044 ns``; ``the repaired database is worse in setup and is not used; 6_1_fill.odb is the routed database
       unchanged``

Sign-off of the routed database before the ECO (``signoff run signoff/ces_chip.toml --only slack,clocks,electrical -D
results=... -D stage=5_route --out build/signoff/timing_route -j 4``, SIGNOFF PARTIAL), against release-5's final
database:

.. list-table::
   :header-rows: 1

   * - Item
     - release-5, after its ECO
     - release-7, before its ECO
   * - setup, func, slow
     - -1.580 ns, 14 endpoints, 7.76 ns
     - -1.153 ns, 47 endpoints, 20.24 ns (circuit 3's ``play_req_q`` into its bank 1 link request data; five such
       endpoints from -1.153 to -0.894 ns, then ``u_mbist.rdata_q`` and link response data near -0.09 ns)
   * - UTOPIA transmit registers behind the inputs
     - -1.580 to -0.585 ns (five endpoints)
     - met; worst ``u_utp_tx.u_phy.clav_phy_q[1]`` +0.237 ns
   * - output budgets, slow
     - ``utp_rx_clav`` -0.072 ns
     - met; worst ``irq_n`` +0.159 ns
   * - recovery, func, slow
     - met (+0.887 ns)
     - -0.094 ns on 8 endpoints (the core reset synchronizer into ``u_mbist.rdata_q``)
   * - hold, func, slow / typical / fast
     - +0.080 / +0.052 / +0.050 ns
     - -0.122 / -0.047 / -0.018 ns (44, 48 and 16 endpoints, link request data into the receive memories' A_DIN and
       segmentation addresses into A_ADDR); the ECO repairs hold
   * - UTOPIA port skew, slow
     - 0.942 ns (66 of 128 over 0.909 ns)
     - 1.178 ns (96 of 128 over); typical 0.729 ns and fast 0.467 ns pass
   * - register clock pins over 150 ps, typical
     - 15, worst 1,215 ps
     - 3, worst 461 ps (circuit 3's bank 0 link skid register)
   * - slew / capacitance pins over, slow
     - 233 / 97
     - 207 / 90

HEAD's flow thus meets every UTOPIA input and output budget and cuts the clock slew misses to three, but it spreads the
UTOPIA port registers' arrivals further at the slow corner, and circuit 3's bank 1 link request path is 0.5 ns worse
than on release-5 with 33 more endpoints missing. Its ECO mended hold (-0.122 to +0.044 ns) and TNS, but lost 1 ps of
worst setup, so its guard refused it, as on release-3: the guard's rule on worst setup refuses a hold repair that costs
a picosecond on a path that already misses. Release-7 was stopped in its ECO gate, at the end of the session's time; it
has no GDS and no full sign-off run, and it does not replace release 1.0.

Release-8 (release-7's routed database through the cell-swap ECO)
=================================================================

Release-8 is a fresh clone at 753988a (``/work/release8``) holding release-7's results up to ``5_route.odb``, copied with
their order of dates kept, so that ``make signoff FLOW_CORES=8 SIGNOFF_CORES=8 RECORD=1`` started at the ECO. Synthesis
and placement are release-5's (RTL of 4822190), the tree release-6's and the routes release-7's. The ECO is the first
with the cell swaps of ``flow/eco_moves.tcl`` (runs/eco.rst).

The ECO took 1 h 58 min at 8 threads, four antenna rounds included (37, 7, 1 and 1 nets, then none). From
``6_eco.rpt``::

    before: worst setup -1.153 ns, setup TNS -20.981 ns, worst hold -0.122 ns, 238 slew, 122 capacitance and 65 fanout misses
    delay cells, round 0: 55 endpoints miss setup, 27 delay cells on their paths, 27 made lighter
    drivers: 104 swaps tried, 100 kept, 155 slew and capacitance misses left, 0 pins not found
    path cells, round 0: 12 endpoints under the setup margin, 41 cells made stronger
    after the cell swaps: worst setup 0.054 ns, setup TNS 0.000 ns, worst hold -0.122 ns, 118 slew, 37 capacitance and 65 fanout misses
    after routing: 0 router violations, 0 antenna violations, 4 antenna rounds
    after: worst setup -0.147 ns, setup TNS -0.223 ns, worst hold 0.043 ns, 119 slew, 37 capacitance and 72 fanout misses
    the repaired database replaces the routed one

The hold repair reported ``Found 131 endpoints with hold violations`` and ``Inserted 16 hold buffers`` (its iteration
table counts more buffers than that summary, which was not looked into). Between the swaps and the extraction after routing, two link skid registers of
circuit 3 lost 0.2 ns (``skid_data[41]`` of banks 0 and 1, from the decoder's write data), which the 0.05 ns margin of
the path sizing did not cover. The ECO gate then passed (``PASS parasitics 3 of 3 items``, ``PASS routing 6 of 6
items``).

Sign-off of slack, clocks and electrical on the ECO's database (``signoff run signoff/ces_chip.toml --only
slack,clocks,electrical -D results=... -D stage=6_1_fill -j 4``, SIGNOFF PARTIAL), against release-7's routed database
before its ECO:

.. list-table::
   :header-rows: 1

   * - Item
     - release-7, before its ECO
     - release-8, after the cell-swap ECO
   * - setup, func, slow
     - -1.153 ns, 47 endpoints, 20.24 ns
     - -0.147 ns, 2 endpoints, 0.223 ns (circuit 3's bank 0 and bank 1 link ``skid_data[41]``)
   * - setup, func, typical / fast
     - +1.899 / +2.711 ns
     - +1.899 / +2.712 ns
   * - setup, shift, slow / typical / fast
     - +4.930 / +10.720 / +13.668 ns
     - +4.941 / +10.730 / +13.676 ns
   * - recovery, func, slow
     - -0.094 ns, 8 endpoints
     - met
   * - hold, func, slow / typical / fast
     - -0.122 / -0.047 / -0.018 ns
     - +0.055 / +0.046 / +0.043 ns
   * - hold, shift, slow / typical / fast
     - -0.122 / -0.047 / -0.018 ns
     - +0.055 / +0.046 / +0.043 ns
   * - UTOPIA, tributary and SPI budgets
     - met
     - met
   * - UTOPIA port skew, slow, func / shift
     - 1.178 ns (96 of 128 over 0.909 ns) / passed
     - 1.210 ns (96 of 128 over) / 1.209 ns against 1.2 ns (36 of 48 over)
   * - register clock pins over 150 ps, typical
     - 3, worst 461 ps
     - 3, worst 461 ps
   * - slew / capacitance pins over, func, slow
     - 207 / 90
     - 88 / 6
   * - slew / capacitance pins over, func, typical and fast
     - 4 / 36 and 0 / 8
     - 3 / 6 and 0 / 3

The remaining capacitance misses are delay cells of the earlier hold repairs driving long nets (``hold14533`` at 466 fF,
``hold14202`` at 411 fF, against 300 fF), which the driver swaps cannot make stronger, and ``_119364_`` (471 fF in
shift). The worst slew, ``_119365_/B1`` at 4.68 ns against 2.51 ns, is that last net's load. The UTOPIA port skew is
the tree's (runs/clock_groups.rst), which the ECO does not touch.

The full sign-off run of ``make signoff`` (``signoff run signoff/ces_chip.toml --out build/signoff/full -j 8 --record``,
80 min) ended::

    SIGNOFF OPEN ces_chip (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, levels, faults, record

Its slack, clocks and electrical items read as in the table above. Other figures of that run: DRC ``deck ran 591 KLayout
rules, density`` with 0 markers; LVS ``compared 412868 instances, 85633 nets and 84 ports``; IR ``drop/VDD 1.0623 %
(at most 1.6)`` and ``drop/VSS 0.81842 %``; power 261.2 mW; 7.89 m of wire; utilization 52.9%. The record check is N/A,
since the run wrote its 18 figures to runs/signoff.csv. ``make release-bars`` and ``make handoff`` were not run on
release-8.

Release-8b (release-8's ECO database through a second ECO pass)
===============================================================

Release-8b is a fresh clone at b61bdbb (``/work/release8b``) holding release-8's results through its ECO, with
``6_1_fill.odb`` replaced by trial eco2-a's result: the ECO's second pass (``flow/eco_pass.tcl``) run alone on release-8's
ECO database (runs/eco.rst, eco2-a). ``make signoff FLOW_CORES=8 SIGNOFF_CORES=8 RECORD=1`` then ran the ECO gate, the
GDS, sign-off and the project's own checks. Synthesis and placement are release-5's, the tree release-6's, the routes
release-7's, the first ECO pass release-8's (753988a) and the second b61bdbb's. The flow at HEAD runs both passes in the
ECO stage, with a wider sizing margin and repeaters that release-8b does not hold.

The ECO gate passed (``PASS parasitics 3 of 3 items``, ``PASS routing 6 of 6 items``). The full sign-off run (``--record``,
8 threads) ended ``SIGNOFF OPEN ces_chip (not signed off): 27 passed; open: slack, clocks, electrical; not applicable:
frozen, levels, faults, record``, and wrote its figures to runs/signoff.csv, which now holds release-8b's record. Its
figures against release-8's:

.. list-table::
   :header-rows: 1

   * - Item
     - release-8
     - release-8b
   * - setup, func, slow
     - -0.147 ns, 2 endpoints (circuit 3's bank 0 and 1 link ``skid_data[41]``)
     - -0.083 ns, 1 endpoint (circuit 3's bank 0 link ``down_data[66]``, from ``u_reasm.current_onehot[3]``)
   * - setup, func, typical / fast
     - +1.899 / +2.712 ns
     - +1.899 / +2.712 ns
   * - setup, shift, slow / typical / fast
     - +4.941 / +10.730 / +13.676 ns
     - +4.929 / +10.718 / +13.671 ns
   * - hold, func, slow / typical / fast
     - +0.055 / +0.046 / +0.043 ns
     - +0.052 / +0.044 / +0.043 ns
   * - slew / capacitance pins over, func, slow
     - 88 / 6
     - 32 / 1 (worst ``_119365_/B1`` 4.66 ns, behind a 982 um net)
   * - slew / capacitance pins over, func, typical / fast
     - 3 / 6, 0 / 3
     - 3 / 0, 0 / 0 (shift: capacitance 1 at typical and fast, ``_119364_/Y``)
   * - UTOPIA port skew, slow, func / shift
     - 1.210 ns (96 of 128 over) / 1.209 ns against 1.2 ns
     - 1.225 ns (96 of 128 over) / 1.225 ns against 1.2 ns (41 of 48 over)
   * - register clock pins over 150 ps, typical
     - 3, worst 461 ps
     - 3, worst 460 ps
   * - DRC, LVS, antennas, routing
     - pass
     - pass: 0 markers in 591 rules and density; 412,880 instances, 85,633 nets and 84 ports compared; 0 antenna
       nets; 0 of 84,699 nets open, 0 shorts, 0 violations
   * - IR drop at the workload's peak, VDD / VSS
     - 1.062% / 0.818%
     - 1.062% / 0.818% (power 261.2 mW)
   * - wire
     - 7.89 m
     - 7.88 m

The six hold delay cells over their capacitance limit became buffers, and the 48 SRAM data inputs over their 0.60 ns limit
came under it, but for one at 0.600 ns against sign-off's 0.595 ns. The slew misses left are the long nets of runs/eco.rst
(eco2-a) that need a repeater.

Trial eco3-a, a third pass with the 0.25 ns sizing margin and the repeaters, ran on release-8b's ECO database
(runs/eco.rst). Sign-off on its result, ``--only slack,clocks,electrical`` and ``--only routing,parasitics`` with their
own --out (SIGNOFF PARTIAL runs, 4 threads each):

- slack: every item met (worst setup +0.160 ns at the slow corner, hold +0.025 ns); the check then failed only for the
  stale pending row (``nothing fails under the pending row ces_chip:slack``).
- electrical: every item met at every corner in both modes; likewise failed only for its stale pending row.
- clocks: open, UTOPIA port skew 1.3 ns (96 of 128 over 0.909 ns; 1.3 ns against 1.2 ns in shift) and the same 3 slow
  clock pins (460 ps).
- routing 6 of 6 and parasitics 3 of 3 items passed.

eco3-a's database was not streamed, and DRC, LVS, IR and the other checks were not run on it. Its clock figures moved
although it changed no clock net: the UTOPIA clock's mean arrival over its 970 registers went from 2.967 to 3.043 ns,
while the earliest port register stayed at 1.743 ns; why was not examined.

Release-9 (HEAD's tree stage on release-5's placement, stopped in global route)
===============================================================================

Release-9 is a clone at 604ebfc holding release-5's placed database (RTL of 4822190), with the global-route stage of
aee7a9a, run with ``make route FLOW_CORES=8`` (niced, beside the ECO trials of runs/eco.rst). It was to route the tree
stage of 404965f, which places the UTOPIA clock gates beside their registers (runs/clock_groups.rst).

- Tree: the stage placed each UTOPIA transmit slot gate beside its 416 registers.
- First global route: stopped after 1 h 59 min with ``EST-0005`` (no global routes) in the parasitics estimate after
  the antenna repair; aee7a9a routes again in that case.
- Second global route: no overflow after 22 extra iterations; after the repair the worst setup endpoint was
  ``utp_tx_clav`` at -0.022 ns; ``repair_timing`` took 5,330 s.

The run was in the antenna repair of global route when its machine was shut down. Its databases and logs did not survive
the machine, so the figures above are the ones noted while it ran, and release-9 has no routed database, extraction or
sign-off run. The UTOPIA port skew of the new tree stage after routing is therefore still unmeasured.

Release-10 (a clean build of a055947)
=====================================

Release-10 is a fresh clone of a055947 built from nothing with ``make signoff RECORD=1 FLOW_CORES=10 SIGNOFF_CORES=8``
(niced), started at 03:07 on 2026-12-25. It is the first build that holds HEAD's tree stage, the global-route stage with
its second route after ``EST-0005``, and the ECO with two passes, the 0.25 ns sizing margin and repeaters. A build from
nothing takes about eight to nine hours by the stage times above (release-5: 28, 10, 69 and 95 minutes to detailed
route; release-8: 1 h 58 min for one ECO pass; the GDS, sign-off and own checks about 2 h 15 min), more than was left
for it here.

- Synthesis to placement (about 22 minutes with CI beside it): the placement report (``make placement-report``) gave
  the same figures as release-5's placement, to the tenth of a percent: circuit 0 37.6% north and 57.7% middle (529 um
  mean distance from its pin edge), circuit 3 54.9% middle and 44.8% south (513 um), channel densities north 13.8%,
  middle 53.4%, south 5.5%.
- Tree (6 min): the UTOPIA transmit gates went beside their 416 registers each; after the tree's repair ``worst slack
  max -0.21``, ``worst slack min 0.02``, ``tns max -0.26``. A timing session of its own on the tree database
  (placement parasitics, slow corner) put the UTOPIA port registers at most 0.609 ns from the mean arrival over the
  clock's 970 registers (limit 0.909 ns; the platform's wire RC, without the flow's capacitance scale), and at the typical corner 6 register clock pins over 150 ps (worst 493 ps).
- Global route: the first route took 324 s and ``repair_design`` 403 s; ``repair_timing`` was at ``-1.105`` ns worst
  setup (circuit 3's bank 1 link ``down_data[24]``) after 1,160 iterations when the run was stopped at 04:34, to build
  release-11 from the same placement with the tree changes of runs/clock_slew.rst (trials grt-clock): the global-route
  trials on release-10's tree had shown its register clock pins up to 1,586 ps at the slow corner, so release-10 could
  not have closed the clock item. Its log of global route was lost when it was stopped.

Release-11 (release-10's placement, the tree of fc7c4a5)
========================================================

Release-11 is a clone of fc7c4a5 holding release-10's results up to ``3_place.odb`` (the flow before the tree is the
same in both), dated anew in their order so that make starts at the tree. ``make signoff RECORD=1 FLOW_CORES=12
SIGNOFF_CORES=8`` (niced) started at 04:35. Its tree stage moves the seven registers out of the macro gaps and puts the
far flip-flops behind buffers (runs/clock_slew.rst).
