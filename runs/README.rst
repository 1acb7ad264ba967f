Runs
====

Each row is one run of the flow that decided something. Setup timing is at the slow corner: with ideal clocks and wires
estimated from placement up to the placed runs, with propagated clocks from the clock-tree runs on, and with extracted wires
for the routed runs. Hold is the worst of the corners named. Records of the runs are the other files in this folder.
``signoff.csv`` is generated: ``signoff run signoff/ces_chip.toml --record`` wrote it from release-14's results, in the
full sign-off run of that release (``make signoff RECORD=1``, which ended SIGNOFF PASS). Release-11's and release-12's
runs had written the figures of release 1.1 before it. Sign-off's ``record`` check
compares later runs with it. ``mutants.rst`` lists the surviving mutants of that run and the tests that answer them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core (ns)
     - TNS core (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - synth-count
     - 48f5d08
     - synthesis at widths 4, 8, 16
     -
     -
     -
     -
     -
     -
     - first_synthesis.rst
   * - place-1
     - 48f5d08
     - global placement, stopped (RSZ-2008)
     -
     -
     -
     -
     -
     -
     - placement.rst
   * - place-2
     - 174d25d
     - detailed placement, no placed repair
     - -6.86
     - -4,056
     -
     -
     -
     - 1.19
     - placement.rst
   * - place-3
     - 4d3d5b1
     - placed repair
     - -0.06 (functional paths)
     - -102 (with scan-in paths)
     -
     -
     -
     - 1.19
     - placement.rst
   * - regions
     - ea39b1d (uncommitted trial)
     - global placement, stopped (no convergence)
     -
     -
     -
     -
     -
     -
     - place_regions.rst
   * - place-5
     - ea39b1d
     - placed repair, core 2,895 um
     - -0.69
     - -4.93
     -
     -
     -
     - 1.18
     - placement.rst
   * - place-6
     - 30a9579
     - placed repair
     - -1.68
     - -4.39
     -
     -
     -
     - 1.19
     - placement.rst
   * - place-7
     - fb833a7
     - placed repair
     - -0.61
     - -0.69
     -
     -
     -
     - 1.20
     - placement.rst
   * - place-8
     - c7bec87
     - placed repair, bond pads on all 96 pads
     - -0.61
     - -0.69
     -
     -
     -
     - 1.20
     - placement.rst
   * - place-9
     - dcf0d49
     - placed repair, four receive slots, registered decoder requests
     - -0.35
     - -1.06
     -
     -
     -
     - 1.31
     - placement.rst
   * - core-size
     - dcf0d49 (trial, core 3,005 um)
     - placed repair
     - -0.12
     - -0.37
     -
     -
     -
     - 1.32
     - core_size.rst
   * - cts-trial
     - c7bec87
     - stock clock tree and its repair (trial, not in make)
     - -2.46 (ports); -0.68 (registers)
     - -8.46
     - 0.00 (slow)
     -
     -
     -
     - cts_trial.rst
   * - cts-6
     - dcf0d49 (flow in 738e69c)
     - designed clock trees and repair at both corners
     - -0.22
     - -0.34
     - +0.05
     -
     -
     - 1.47
     - cts.rst
   * - cts-7
     - dcf0d49 (trial)
     - clock trees, clock gates moved to their registers
     - -0.48
     - -1.39
     - +0.05
     -
     -
     -
     - cts.rst
   * - route-1
     - dcf0d49 (flow in 738e69c)
     - routed, filled, GDS with seal ring and fill; ECO stopped
     - -1.83 (extracted)
     - -44.5
     - -0.21 slow, -0.46 fast
     - 0
     - 0 (router)
     - 1.53
     - route.rst, gds.rst
   * - route-2
     - dcf0d49 (trial)
     - routed without the repair at global route; ECO stopped
     - -5.71 (extracted)
     -
     - -0.61
     - 0
     - 0 (router)
     - 1.51
     - route.rst
   * - full-1
     - dcf0d49 (flow in 738e69c)
     - sign-off run on route-1, both modes
     - -2.58 (sign-off)
     - -290
     - -0.37 fast (func); -2.39 slow (shift)
     - 0
     - 1,061 (deck not finished)
     - 1.53
     - signoff_full.rst
   * - eco-1
     - dcf0d49 (ECO of 76d7d25)
     - ECO on route-1's routed database
     - -0.41 (flow's extraction)
     -
     - +0.012
     - 0
     - 0 (router)
     -
     - eco.rst
   * - fill-4
     - GDS of route-1 (fill of 47d54c8)
     - second metal fill, density deck only
     -
     -
     -
     -
     - 0 (density)
     -
     - drc.rst
   * - release-1
     - bac7b2e RTL, flow of 5aedd51
     - ``make signoff`` from a clean checkout: GDS, sign-off in both modes (no DRC figure), own checks; ECO stopped
     - -2.19 (sign-off)
     - -600
     - -0.38 fast (func); -0.34 slow (shift)
     - 0
     - not finished (1,061 Pad.fR, 36 density)
     - 1.55
     - release.rst
   * - clock-slew
     - release-1 placement (trial)
     - clock trees with long branches repaired at 300 to 600 um
     - -0.34 to -0.92
     - -0.81 to -4.44
     - -0.10 to -0.16
     -
     -
     -
     - clock_slew.rst
   * - eco-2
     - release-1 with the ECO of 76d7d25 and fill of 47d54c8
     - ECO, GDS, full sign-off run
     - -1.69 (sign-off)
     - -277
     - -0.009 fast (func); -0.002 fast (shift)
     - 0
     - not finished (1,061 Pad.fR, 7 minimum area, 0 density)
     - 1.57
     - release.rst
   * - eco-3a
     - release-1 with the ECO of 36d3328 (trial)
     - ECO with the clock nets held; sign-off routing check only
     - -0.94 (flow's extraction)
     -
     - -0.001
     - 0
     - 2 open trunk nets, 7 minimum area (routing check)
     -
     - eco.rst
   * - eco-3b
     - release-1 with the ECO of 5b1bd3b (trial)
     - ECO routing without the non-default rules; sign-off routing check only
     - -1.04 (flow's extraction)
     -
     - -0.051
     - 0
     - 1 open trunk net, 2 minimum area (routing check)
     -
     - eco.rst
   * - release-2
     - bac7b2e RTL, flow of 36d3328, ECO of 5b1bd3b
     - ``make signoff`` from a clean checkout: GDS, sign-off in both modes with DRC and LVS, own checks
     - -1.71 (sign-off)
     - -221
     - +0.06 fast (func); -0.13 fast (shift)
     - 0
     - 0 counted (1,061 Pad.fR noted; extra rules not run); LVS 24 of 25
     - 1.52
     - release.rst
   * - wire-rc-1
     - release-2 placement with ``WIRE_CAP_SCALE=1.25`` (trial, flow of b8cfe64)
     - routed, extracted, ECO of 5b1bd3b; no sign-off
     - -0.82 before the ECO, -1.00 after (flow's extraction); -1.87 after (sign-off, timing checks only)
     - -72 (sign-off)
     - -0.33 before, -0.10 after; sign-off -0.011 fast (func), -0.228 fast (shift)
     - 0
     - 0 (router)
     -
     - wire_rc.rst, eco.rst
   * - fences-1
     - release-2 floorplan, flow of e1c944d with ``UNIT_FENCES=1`` (trial)
     - placed repair
     - -5.02
     - -345
     -
     -
     -
     -
     - place_fences.rst
   * - fences-2
     - as fences-1, strict unit assignment (trial)
     - placed repair
     - -5.20
     - -461
     -
     -
     -
     -
     - place_fences.rst
   * - no fences
     - release-2 placement, flow of e1c944d (trial)
     - placed repair
     - -0.87
     - -3.05
     -
     -
     -
     -
     - place_fences.rst
   * - eco-4
     - wire-rc-1's routed database, ECO of e1c944d (trial)
     - ECO with corner parasitics, all repairs; result refused by its guard
     - -1.045 before, -2.180 after (flow's extraction, corner-scaled)
     - -79.9 before, -67.7 after
     - -0.262 before, -0.198 after
     - 0
     - 0 (router)
     -
     - eco.rst
   * - eco-5
     - wire-rc-1's routed database, ECO of be55fd6 (trial)
     - ECO repairing hold only; result kept
     - -1.044 after (flow's extraction, corner-scaled)
     - -79.6
     - -0.211 after
     - 0
     - 0 (router)
     -
     - eco.rst
   * - release-3
     - bac7b2e RTL, flow of dde55ff to resizing, 87a3312 on, ECO of dbfeb6b (refused by its guard)
     - ``make signoff`` from a clean checkout, restarted once from detailed placement: GDS, ECO gate, sign-off in both modes with DRC and LVS, own checks
     - -1.41 (sign-off)
     - -25.0
     - -0.076 fast (func); -0.056 fast (shift)
     - 0
     - 0 counted (1,061 Pad.fR noted; extra rules not run); LVS passes
     - 1.52
     - release.rst
   * - base
     - 51b2159 (release-3's design), rebuilt on this machine
     - placed repair
     - -0.87
     - -3.05
     -
     -
     -
     -
     - link_stage.rst
   * - c1
     - 0870db0 (link on every circuit) with the read-register move
     - global route, stopped in its hold repair
     - -0.92 placed (-0.64 core clock); -1.41 tree, -0.94 with rebuffer chains removed; -1.27 global route
     - -10.3 placed; -15.1 tree; -13.9 global route (end points)
     - +0.04 after the tree; -2.08 at global route (952 endpoints)
     - 0 after 15 extra iterations
     -
     -
     - link_stage.rst
   * - t1
     - c1's placed database, flow/clock_channels.tcl (24955e0) in a session of our own
     - clock trees, before repair (group arrivals only)
     -
     -
     -
     -
     -
     -
     - clock_groups.rst
   * - c1a
     - c1's placed database, flow of 24955e0 (channel trees, first balancing version), 6 threads
     - global route, stopped (GRT-0116, one overflow after 30 rounds)
     - -0.94 tree
     - -9.88 tree
     - +0.01 after the tree (1,442 hold buffers)
     - 1 after 30 extra iterations
     -
     -
     - clock_groups.rst
   * - r5b
     - release-5's placed database, flow of fd1c49d (channel trees for all clocks, balance v3, UTOPIA source buffer), 6 threads
     - global route, stopped (GRT-0116, one overflow after 30 rounds)
     - -0.39 tree
     - -0.61 tree
     - -0.13 after the tree (RSZ-0064)
     - 1 after 30 extra iterations
     -
     -
     - clock_groups.rst
   * - release-5
     - 4822190 to placement, 7fe2f3d from the tree
     - release 1.0: ``make signoff RECORD=1`` from a clean clone: GDS, ECO gate passed; SIGNOFF OPEN (27 passed; slack, clocks, electrical open), CHECKS PASS, hand-off built
     - -0.657 core clock, -1.580 all (sign-off)
     - -7.76 (all clocks)
     - func +0.050 fast; shift -0.025 fast
     - 0 after 28 extra iterations
     - 0 (591 rules and density)
     - 1.64
     - release.rst, clock_groups.rst
   * - release-6
     - release-5's placement, r5b's tree (fd1c49d), global route of 3583c8b
     - global route, stopped by GRT-0116 in the incremental route after its repair
     - -0.417 global route (``utp_tx_clav``)
     - -0.8 global route (end points)
     - -1.13 before the hold repair (895 endpoints), -0.027 after it
     - 1 kept after 30 extra iterations
     -
     -
     - release.rst, clock_groups.rst
   * - release-7
     - release-5's placement, release-6's tree (fd1c49d), global route on at 12804bb
     - detailed route; sign-off of slack, clocks, electrical on the routed database before the ECO
     - -1.153 (sign-off, before the ECO; every UTOPIA budget met)
     - -20.24 (all clocks)
     - func -0.122 slow, -0.018 fast, before the ECO
     - 1 kept after 30 extra iterations, 0 router violations
     -
     -
     - release.rst
   * - swap-1 to swap-4
     - 753988a (flow/eco_moves.tcl)
     - timing sessions on release-7's routed database with its ECO extraction
     - -1.153 before, +0.001 after the swaps (slow and fast corners)
     - -20.98 before, 0 after
     - -0.122 (left to the hold repair)
     -
     -
     -
     - eco.rst
   * - skew-stock, skew-change
     - 404965f (UTOPIA clock gates)
     - tree step on release-7's placed database, no repair
     - UTOPIA port skew 1.631, then 0.642 (placement parasitics)
     -
     -
     -
     -
     -
     - clock_groups.rst
   * - release-8
     - release-7's routes, ECO of 753988a
     - ``make signoff RECORD=1`` from the ECO: ECO (cell swaps, accepted), ECO gate passed, GDS; SIGNOFF OPEN (27 passed; slack, clocks, electrical open)
     - -0.147 (sign-off; 2 endpoints)
     - -0.223 (all clocks)
     - func and shift +0.043 fast
     - 0 router violations after 4 antenna rounds
     - 0 (591 rules and density)
     - 1.61
     - release.rst
   * - eco2-a, eco2-b
     - b61bdbb (second ECO pass), 4 threads each
     - second ECO pass alone on release-8's ECO database; eco2-a swaps only (accepted), eco2-b with ``repair_design`` (refused by the guard)
     - eco2-a -0.083 after its route (+0.067 after the swaps); eco2-b -4.919 (ECO's extraction)
     - eco2-a -0.083; eco2-b -150.1
     - +0.043 / +0.044
     - 0 router violations (1 and 2 antenna rounds)
     -
     -
     - eco.rst
   * - release-8b
     - release-8's ECO, second pass of b61bdbb (eco2-a)
     - ``make signoff RECORD=1`` from the ECO gate: ECO gate passed, GDS; SIGNOFF OPEN (27 passed; slack, clocks, electrical open)
     - -0.083 (sign-off; 1 endpoint)
     - -0.083 (all clocks)
     - func and shift +0.043 fast
     - 0 router violations
     - 0 (591 rules and density)
     - 1.61
     - release.rst
   * - release-10
     - a055947, 10 threads, a clean build
     - synthesis to the tree, then global route stopped in its timing repair for release-11; placement figures equal to release-5's
     - -0.21 (tree, estimate); -1.105 in the global-route repair when stopped
     -
     - +0.02 (tree, estimate)
     -
     -
     -
     - release.rst
   * - release-11
     - fc7c4a5 (tree to GDS, 12 threads), release-10's placement; sign-off at 53eae43
     - tree, global route (69 min, no overflow; setup +0.004, hold +0.007 after repair), detailed route (56 min, 0 violations), two ECO passes, ECO gate, GDS; full sign-off ``SIGNOFF PASS`` (30 passed), ``CHECKS PASS``
     - +0.157 (sign-off, after the ECO; -1.215 on the routed database before it)
     - 0
     - +0.048 fast (sign-off, after the ECO)
     - 0
     - 0 markers in 591 rules and density
     - 1.614
     - release.rst
   * - release-12
     - 87226f0, clean clone, 12 threads (sign-off at 8)
     - one ``make signoff RECORD=1``: synthesis to GDS, full sign-off ``SIGNOFF PASS`` (30 passed), ``CHECKS PASS``, in 4 h 30 min; every database from placement on the same as release-11's
     - +0.157 (sign-off)
     - 0
     - +0.048 fast (sign-off)
     - 0
     - 0 markers in 591 rules and density
     - 1.614
     - release.rst
   * - release-13
     - 3123c97, clean clone, 12 threads
     - ``make signoff`` stopped in the ECO gate; every database through the ECO the same as release-12's
     - +0.157 (ECO's extraction)
     - 0
     - -0.013 (ECO's extraction)
     - 0
     -
     -
     - release.rst, clock_trunks.rst
   * - release-14
     - d284e46, clean clone, 12 threads (sign-off at 8); own checks from 05cb2fb on its build
     - one ``make signoff RECORD=1``: synthesis to GDS, full sign-off ``SIGNOFF PASS`` (31 passed), in 4 h 40 min; its own checks ``CHECKS FAIL: checks-scan`` (a stale flop name in the check), ``CHECKS PASS`` from 05cb2fb; release bars ``SIGNOFF PASS ces_chip: 32 passed; not applicable: levels, faults``
     - +0.181 (sign-off)
     - 0
     - +0.010 fast, shift (sign-off; +0.038 func)
     - 0 (global route)
     - 0 markers in 591 rules and density; the kit's recommended TM2.bR, which sign-off does not report, gives 2 on the core ring
     - 1.615
     - release.rst, supply.rst, clock_trunks.rst, drc.rst
   * - release-15
     - ffd9d3f, clean clone, 12 threads; release bars, own checks and hand-off from a clean clone of a4fb4d5 on its build (sign-off at 8)
     - ``make gds``: synthesis to the GDS, every timing figure through the ECO as release-14's; release bars ``SIGNOFF PASS ces_chip: 32 passed; not applicable: levels, faults``, record check passing; own checks ``CHECKS PASS``; hand-off built
     - +0.181 (sign-off)
     - 0
     - +0.010 fast, shift (sign-off; +0.038 func)
     - 0 (global route)
     - 0 markers in 591 rules and density, and 0 TM2.bR markers from the project's deck (``own/topmetal2``)
     - 1.615
     - release.rst, drc.rst, supply.rst
   * - entries-40
     - 63f87c7 (pad entries 40 um), release-12's ECO database, 8 threads
     - pad entries stage, final report, GDS; sign-off ``--only drc,lvs,frozen``: all pass
     -
     -
     -
     -
     - 0 markers in 591 rules and density
     -
     - pad_entries.rst
   * - entries-30
     - 98f58e9 (pad entries 30 um), sign-off at 7899209, its IR rerun with the feed points of d58b25b; release-12's ECO database, 8 threads
     - pad entries stage, GDS; full sign-off ``SIGNOFF FAIL`` (31 passed; ir on a stale feed point), ``--only ir`` then passes; with the points corrected, ``--release`` ``SIGNOFF PASS`` (32 passed) and ``CHECKS PASS``; hand-off views; metal-only comparison passes
     - +0.157 (sign-off)
     - 0
     - +0.048 fast (sign-off)
     - 0
     - 0 markers in 591 rules and density
     - 1.614
     - pad_entries.rst, supply.rst, metal_only.rst
   * - grt-clock (base, m45, gap, far)
     - a055947 and the tree changes of this record, 3 and 4 threads
     - global route of release-10's tree database without repair; register clock pins over 150 / 200 ps at the slow corner: base 22 / 9, gap and far 10 / 0
     -
     -
     -
     -
     -
     -
     - clock_slew.rst
   * - eco3-a
     - ba474b4 (0.25 ns margin, repeaters), 6 threads
     - third ECO pass alone on release-8b's ECO database (accepted); sign-off of slack, clocks, electrical, routing and parasitics: slack and electrical met, clocks open
     - +0.160 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0 router violations (1 antenna round)
     -
     -
     - eco.rst, release.rst
   * - trunks-1
     - 3123c97's routed database; the ECO of 1c6e8c6 (one pass, 4 threads) beside 3123c97's own (12 threads)
     - ECO pass 1; trunk check on the routed and both ECO databases: PASS before the ECO, FAIL after 3123c97's (58 narrow stretches, 7 spacing misses), PASS after 1c6e8c6's
     - +0.157 (ECO's extraction)
     - 0
     - -0.012 (ECO's extraction)
     -
     - 0 router violations (3 antenna rounds)
     -
     - clock_trunks.rst
   * - utopia-1
     - 3204fa6 (the mended UTOPIA RTL), the ECO of 1c6e8c6; 4 threads, the ECO 3
     - ECO pass 1 stopped in its second antenna round; 132,179 cells at synthesis
     - +0.003 (global route), +0.176 (ECO's extraction after the cell swaps)
     - 0
     - +0.050 (global route)
     - 0 (19.08%)
     - 0 router violations before the antenna rounds
     -
     - utopia_repair.rst
